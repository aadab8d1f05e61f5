=========================================
place-1: first placement on the floorplan
=========================================

The run was ``make place`` on commit a5ce3f8 with four threads: synthesis,
the generated floorplan, the pad ring, the power grid, scan replacement,
global placement with scan stitching, resizing and detailed placement. It
took about 20 minutes.

The floorplan generator derived a core of 3,099.84 by 1,500.66 um from the
synthesized area (958,171 um2 of cells, 155,632 um2 more for 10,722 scan
flops, 1,304,178 um2 of macros, at 52%), which gives a die of 3,840 by
2,242 um. After placement 71,216 standard cells take 1.211 mm2, and the
project's target check reads 53.71% utilization at global placement.

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk       -0.215       -3.706     -0.671
  smp_clk         0.000        0.000      0.482
  spi_sclk        0.000        0.000      0.487
  PLACEMENT CHECKS PASSED
  check_log: every constraint matched
  check_targets: utilization 53.71%, chains 2680 2681 2680 2681, 0 misses

The worst setup path runs from the correlator's detected lag through the
demodulator's search restart logic to the frame writer's state, 8.28 ns of
arrival against 8.06 ns required. It is within the 5% of the period
(-0.43 ns) allowed at placement and is left for repair after the clock tree.
The hold misses are all at the SRAM data and address inputs (0.92 ns of
library hold against 0.30 ns of clock-to-output), which the plan expects
and the hold repair after the clock tree must fix. The early sign-off run on
this database passed its sdc, constrained and exceptions checks.

Nothing after placement was run. The picture ``runs/placed.png`` was made by
``flow/picture.tcl`` and ``flow/picture.py`` from this database.
