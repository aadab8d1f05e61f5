==========================================
place-5: placement with the sample delay
==========================================

The run was ``make place`` on the RTL and placement scripts of commit
8f4780e (with the shift-mode delay on the sample inputs) and the functional
constraints of commit 5c99958, in an empty build folder with four threads.
The fanout limit and the ``-comment`` texts of 8f4780e came in after it. The
floorplan is that of place-4: a core of 3,099.84 by 1,512.00 um in a die of
3,840 by 2,253 um. Global placement took 11 minutes and ended at an overflow
of 0.193.

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk       -0.369      -12.510     -0.667
  smp_clk         0.000        0.000      0.482
  spi_sclk        0.000        0.000      0.482
  Design area 2537018 um^2 54% utilization.
  PLACEMENT CHECKS PASSED

Setup reads 0.37 ns short where place-4 read 0.19 ns to spare. The worst path
runs from ``u_control.acq_enable`` into the carrier tracker through a
``nor2_1`` that drives 0.18 pF at a 2.3 ns slew, which placement repairs only
for its electrical limits. Timing repair after the clock tree took it up
(runs/backend-1). The sample capture paths keep 1.77 ns of setup at the slow
corner with the delay multiplexer in them.
