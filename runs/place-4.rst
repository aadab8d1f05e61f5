=================================
place-4: placement met at e120cfd
=================================

The run was the place step of ``make ci`` in a fresh clone of commit
e120cfd, with an empty build folder, four threads and an empty ``HOME``.
The floorplan generator derived a core of 3,099.84 by 1,512.00 um (400 rows)
from 968,974 um2 of cells, 158,158 um2 more for 10,896 scan flops and
1,304,178 um2 of macros at 52%, which gives a die of 3,840 by 2,253 um.
Global placement ended at an overflow of 0.192, and the placed cells take
1.235 mm2 (54% with the macros).

::

  clock       setup WNS    setup TNS   hold WNS
  core_clk        0.000        0.000     -0.655
  smp_clk         0.000        0.000      0.482
  spi_sclk        0.000        0.000      0.485
  worst slack max 0.19
  PLACEMENT CHECKS PASSED

With the two demodulator port registers in, setup is met at the slow corner
with 0.19 ns to spare, against -0.675 ns in place-2 and -1.084 ns in place-3
on the same floorplan. The remaining misses are hold at the SRAM data and
address inputs (0.92 ns of library hold against about 0.30 ns of
clock-to-output), which the hold repair after the clock tree must fix. The
early sign-off, the floorplan and scan targets and the bad-input case of the
target check ran in the same trial; their results are in the CI log of the
landing.

The clock tree, routing and everything after them were not run on this
database. ``runs/placed.png`` was made from it by ``flow/picture.tcl`` and
``flow/picture.py``.
