==================================================
drc-4: rule decks and LVS on the refilled GDS
==================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 12 --only drc,lvs``
on the layout of runs/signoff-3 with its GDS built again by ``make gds``
from the fill script of ada65b6: Metal2 fill bars 4.8 um long in place of
10 um, and Metal5 fill also over the SRAMs. The extra rule decks were left
out, as in the full run. The run took 41 minutes.

::

  PASS  lvs          25 of 25 items passed, 2142 s
  FAIL  drc          3 of 4 items passed, 2482 s
          fail pending/*: nothing fails under the pending row lanyard_rx:drc: remove the row

The main, density and well decks found no marker, so the pending row for
DRC is removed. The densities read as follows.

=========  ========  ============
Layer      Density   Limits
=========  ========  ============
Activ      38.30%    35 to 55%
GatPoly    15.50%    15% or more
Metal1     36.67%    35 to 60%
Metal2     36.36%    35 to 60%
Metal3     45.79%    35 to 60%
Metal4     48.96%    35 to 60%
Metal5     51.40%    35 to 60%
TopMetal1  41.06%    25 to 70%
TopMetal2  37.07%    25 to 70%
=========  ========  ============

Every 800 um window met its limits. The 1,116 markers where a bond pad
meets its I/O cell were noted by the command and not counted. The kit's
extra rule decks were not run on this GDS or any other.
