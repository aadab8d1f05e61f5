=====================================================
place-7: setup timing of the carrier revision
=====================================================

The runs were ``make place`` with four threads, each in an empty build
folder, on the RTL of the carrier revision after each round of timing work,
against run place-6 (-5.04 ns). Every path that placement missed was fixed
in the RTL, by a register stage, an arithmetic step split over cycles, a
lookup instead of a wrapped difference, a duplicated soft reset or a
registered select, and no timing exception was added. Each round kept all
twelve bench runs passing.

=========  ==========  ==========  =========  ===========  ==========  =========
Run        RTL         WNS ns      TNS ns     Endpoints    HPWL m      Die um
=========  ==========  ==========  =========  ===========  ==========  =========
place-6    f5e8cef     -5.039      -646.441   833          n/a         2,514
p7         d00eb88     -1.357      -13.030    43           6.742       2,555
p8         4ce04e7     -0.871      -9.263     35           6.710       2,567
p10        9026461     -2.411      -30.649    132          6.346       2,574
p11        69bf26e     -0.221      -0.305     3            6.634       2,570 
=========  ==========  ==========  =========  ===========  ==========  =========

The first round (d00eb88) split the demodulator's divisions, products and
SFD sums over cycles, summed the timestamp correction 20 bits a cycle, gave
each unit its own copy of the soft reset, and kept the Gray pointer
registers apart from the binary ones, which removed the smp_clk miss. In
p8 the worst path ran from capture's run select into the rotator's step,
and in p10, after the crossbar's arbitration moved to registered bank
claims, from the correlator's bank request through the crossbar's ready
into the demodulator's search distance. That ready reached the search
registers only through the demodulator's clear, which fans out over the
whole unit, so the search registers now take a clear without the frame's
ends (69bf26e).

p11 meets the target of -0.43 ns after placement. Three endpoints remain
under zero: the correlator engine's lag sum (``cur_word[20]`` to
``g_lag[13].lag_sum_q[23]``, -0.221 ns) and two bits of the search distance
(-0.055 and -0.030 ns), which the repair after the clock tree is left to
take.

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk       -0.221       -0.305     -0.671
  smp_clk         0.000        0.000      0.482
  spi_sclk        0.000        0.000      0.483
  Design area 3074840 um^2 54% utilization.

The outline follows each synthesis, so the die grew by a few rows with each
round, from 2,514 to 2,570 um, at 51.9 to 52.0% of the core. Global
placement took 16.5 minutes with four threads beside a routing run.
