====================================================
place-6: first placement of the carrier revision
====================================================

The run was ``make signoff`` with eight threads on commit 44afdd2 (RTL of
f5e8cef, flow of main's built clock tree and third ECO round), in an empty
build folder. It was stopped after placement.

Outline
-------

``flow/floorplan.py`` derived the outline from the new synthesis for 52% at
the first outline's core width. The logic grew from 972,363 to
1,357,182 um2 (ABC buffers left out) and the flops from 10,896 to 13,281,
so the core is 469 rows (1,772.82 um) tall instead of 400, and the die
3,840 by 2,514 um. Sign-off's size count went from 59,322 to 92,197 logic
cells, below its ceiling of 99,000. By unit (``make measure-unit-cells``),
the demodulator went from 8,717 to 30,916 cells, the correlator from 17,125
to 19,827 and capture from 3,469 to 5,070.

::

  Utilization of 2_floorplan.odb, core 3099.84 x 1772.82 um
  standard cells  94388  1564637   28.47
  macros          10     1304178   23.73
  utilization 52.20 % against 50 to 54 %: met

Timing
------

Global placement took 10.5 minutes. Placement repair inserted 3,234
buffers, and the placed design fills 56% of the core. Setup then missed far
beyond repair at the slow corner:

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk       -5.039     -646.441     -0.649
  smp_clk        -0.958       -0.958      0.482
  spi_sclk        0.000        0.000      0.487

833 endpoints fail. The following table gives the worst groups by start
and end register.

=======  =========  ======================================================================
WNS ns   Endpoints  Path
=======  =========  ======================================================================
-5.04    17         ``u_demod.u_search.signed_sum`` to ``u_demod.u_timing.span``
-5.00    1          ``u_demod.u_measure.fine_q`` to ``u_demod.u_measure.coherent``
-2.97    27         ``u_demod.search_lag`` to ``u_demod.next_start``
-2.38    24         ``u_demod.stream_q`` to ``u_demod.u_burst.s1_search_i``
-1.90    17         ``u_corr.u_first_path.start_count`` to ``u_corr.u_first_path.span``
-1.48    13         ``u_corr.u_first_path.found_lag`` to ``u_corr.u_first_path.timestamp``
-1.12    23         ``u_capture.position`` to ``u_lanes.open_first``
-1.06    25         ``u_host.u_regs.soft_reset`` to registers of ``u_corr``
-0.96    1          ``u_capture.u_fifo.rd_bin`` to the read pointer's synchronizer (smp_clk)
=======  =========  ======================================================================

The new logic computes the timing accumulator's start, the carrier
measurement and the timestamp correction in single cycles, with divisions
and wide products among them. The smp_clk miss is a crossing that the
constraints do not name: synthesis merged ``rd_gray[3]`` with ``rd_bin[3]``,
which are equal, so the synchronizer's first stage is fed from ``rd_bin[3]``
outside the Gray pointer's ``set_max_delay``. The RTL is changed for timing
before the next placement, and no exception is added.
