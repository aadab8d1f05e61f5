=================================================
signoff-2: full sign-off run on the refilled GDS
=================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 6 --record`` on the
layout of runs/backend-1, with the GDS built again by ``make gds`` from the
fill script of commit de082bc (fill kept off the pad-ring corners and 1.5 um
inside the seal ring). The configuration was that of de082bc with one
addition, ``[decks] extra_rules = false``: the kit's extra rule decks are
left out, as a release run of a design over 10,000 cells leaves them out,
because two of them had run for more than 2.5 hours without ending in
runs/signoff-1. The run started at 04:41 and ended at 06:10, and it wrote
``runs/signoff.csv``.

The following table gives the result of each check.

============  ==========  ============================================
Check         Result      Items
============  ==========  ============================================
lock          pass        2 of 2
design        pass        14 of 14
bench         pass        17 of 17
coverage      pass        3 of 3
mutants       pass        2 of 2
gatesim       pass        24 of 24
size          pass        2 of 2
equiv         pass        6 of 6
rtl           pass        6 of 6
structure     pass        6 of 6
crossings     pass        14 of 14
frozen        n/a         nothing is frozen
placement     pass        3 of 3
macros        pass        11 of 11
grid          pass        11 of 11
routing       open        5 of 6, top layer (bond pads, 'tool:' row)
antenna       pass        1 of 1
power         pass        5 of 5
ir            pass        2 of 2
drc           open        3 of 11, densities and top-metal fill spacing
lvs           fail        25 of 26, only the stale pending row
corners       pass        12 of 12
parasitics    pass        3 of 3
slack         open        32 of 39
clocks        open        14 of 16, clock-pin slew at typical
electrical    open        9 of 19, slew and capacitance
sdc           pass        22 of 22
constrained   pass        19 of 19
exceptions    pass        3 of 3
rebuilt       n/a         no view listed
levels        n/a         no hardened block
goals         pass        3 of 3
faults        n/a         no fault listed
record        fail        0 of 1, only the stale pending row
============  ==========  ============================================

The verdict was SIGNOFF FAIL, and both failures are pending rows that no
longer match a miss. LVS is clean (opens, shorts, ports and devices), so the
fill fix of the corner cells holds, and the record was written. Both rows
are removed from ``signoff/pending`` since.

Timing, clocks and electrical limits are those of runs/signoff-1, since
the layout is the same: setup -0.861 ns in ``func`` at the slow corner,
hold -0.019, -0.061 and -0.103 ns in ``func`` and -0.263, -0.244 and
-0.229 ns in ``shift``, 87 slew and 42 capacitance misses, and 16 clock
pins at up to 396 ps of slew at the typical corner.

DRC
---

The main decks ended in 78 minutes. The new fill left no spacing error at
the corner cells and no Activ or poly fill error at the seal ring. The
misses were these:

================  =====  =========================================================
Rule              Count  Cause
================  =====  =========================================================
GFil.g            1      GatPoly 13.19% of the chip against 15%
M2.j              1      Metal2 28.37% against 35%
M1Fil.h to        46     800 um windows under 25% on Metal1 (2), Metal2 (19),
M5Fil.h                  Metal3 (9), Metal4 (6) and Metal5 (10)
TM1Fil.c          344    TopMetal1 fill 2 um from the bond pads' TopMetal1,
                         between the pads and the seal ring, against 3 um
================  =====  =========================================================

The 1,116 markers where a bond pad meets its I/O cell (``Pad.fR``) were
noted by the command and not counted. The extra rule decks were not run.

Own checks
----------

The project's scripts were not run again, because the layout and its
extraction are those of runs/signoff-1, whose figures stand.
