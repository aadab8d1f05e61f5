======================================================================
release-2: release 1.1 from a fresh clone, up to the fourth ECO round
======================================================================

The run was made in a fresh clone of commit cd220e0 with ``build/`` an
empty folder, by

    make signoff SIGNOFF="signoff run signoff/lanyard_rx.toml -j 10"

started at 22:03:56 UTC on 2026-12-23. The command line replaced the
Makefile's sign-off command only to give 10 jobs. The flow ran at its
committed thread counts: 4 up to placement and 12 from the tree on. Two
faults of the ECO stopped it, and each time its fix was committed, pulled
into the clone, and ``make signoff`` started again with the same command,
so that make redid only the stages whose inputs had changed:

* at 23:50 UTC the second ECO round stopped on clock trunk nets that the
  first round had left open (below); commit 2613997 was pulled and the run
  started again at 00:31 UTC from the first ECO round;
* at 02:18 UTC the sign-off step, on the layout of the third round, had
  failed its slack and electrical checks (below) and was stopped; commit
  c1b3f56, which adds a fourth ECO round, was pulled, and the run started
  again at 02:49 UTC from that round. The change to ``flow/eco.tcl`` in
  c1b3f56 acts only in the fourth round, so the results of rounds 1 to 3
  were marked up to date by hand (``touch``) rather than made again.

No input of synthesis, placement, the tree or routing changed between
cd220e0 and c1b3f56, so the layout is that of c1b3f56.

A first run of the same flow, from a fresh clone of 5c2c629 at 17:52 UTC
with cd220e0's ``flow/eco.tcl`` pulled in before the first ECO round, was
stopped at 21:50 UTC in its second ECO round when its machine was shut down,
and its build folder was lost. Every figure that it printed up to that
round, read from its logs while it ran, equals this run's.

Stages
------

=============================  ================  =================================
Stage                          Time              Note
=============================  ================  =================================
synthesis                      3 min 43 s        185,080 cells, 4.55 mm2
floorplan, pads, grid          37 s              51.25% utilization
global placement               5 min 07 s        spares and chains
resizing, detailed placement   2 min 01 s        53.32% utilization
clock tree and repair          4 min 06 s        1,365 gate copies
shift-mode hold repair         51 s
global route                   12 min 41 s       no overflow
detailed route                 35 min 24 s       0 violations
ECO rounds 1 to 3              68 min            from 00:31 UTC, after the fix
final report, fill, GDS        13 min            to 01:52 UTC
=============================  ================  =================================

The stage times are those of the result files. The first run took 4 min
35 s, 8 min 49 s and 24 min 49 s for synthesis, global placement and global
route, beside a CI run. The synthesized netlist has the cell count and area
of runs/backend-7.

Gating and the tree
-------------------

``make measure-enable-slack`` read the enables into the 199 synthesized
gates on the placed database at +1.345 ns of setup (slow corner) and
+0.103 ns of hold (fast corner), and into the 1,365 copies after the tree
at +0.381 and +0.157 ns, with no gate pin untimed and none negative, so no
enable was taken off the list. ``flow/scan_enable_tree.tcl`` removed 2,632
buffers of ``scan_en`` and built 2,340 in four levels for its 15,953 loads.
After the tree and its repair the functional mode read +0.32 ns of setup and
+0.03 ns of hold, and the shift mode +0.39 and +0.03 ns, on placement
parasitics. ``make measure-clock-skew`` on the tree, with placement
parasitics, read 0.491 ns of arrival spread at the slow corner (2.547 to
3.038 ns, SRAM clock pins 2.701 to 2.842 ns) and 0.343 ns at the fast
corner (1.340 to 1.683 ns), as in runs/backend-7.

The tree on placement parasitics, before and after the gating, is compared
in the following table; release 1.0's figures are those of its flow on the
same estimate (runs/backend-7).

==========================================  ================  ================
Tree on placement parasitics                Release 1.0       Release 1.1
==========================================  ================  ================
Arrival spread, slow corner                 0.433 ns          0.491 ns
Arrival spread, fast corner                 0.324 ns          0.343 ns
Arrivals, slow corner                       2.529 to 2.962    2.547 to 3.038
SRAM clock pins, slow corner                2.657 to 2.838    2.701 to 2.842
Clock gates: synthesized, copies            none              199, 1,365
==========================================  ================  ================

The gated tree spreads its arrivals 0.058 ns more at the slow corner,
within the 0.6 ns target with 0.109 ns to spare.

Global route
------------

The global route had no overflow (10.20 m of wire, 922,522 vias; the
most used layer Metal3 at 36.2%). Its repair started from -4.178 ns on
1,086 endpoints and ended at -0.833 ns on 10 endpoints (-6.7 ns of total
slack) with 419 setup and 21 hold buffers, and +0.031 ns of hold; 375
antenna diodes were added. runs/backend-7, from the same placement with
the older scan_en buffering and 8 threads, ended at -0.122 ns on the same
endpoint, ``u_core.u_demod.u_burst.near[16]``.

A timing session on the global-route database, with placement parasitics
at the slow corner, traced that endpoint's path: an ``sg13g2_xnor2_1`` at
(812, 1833) drove a long-wire buffer ``wire41053`` (``sg13g2_buf_8``) at
(407, 1724), which drove a NAND at (824, 1569), so the path ran 800 um to
the west and back, with 1.26 ns of slew on the gate's output. 133 of the
placement repair's 737 long-wire buffers stand more than 100 um outside the
box of the pins that they join. The ECO now moves each such buffer on a
path below its setup margin to the nearest point of that box before its
setup repair (``eco_detour_buffers`` in ``flow/eco.tcl``). On the global
route database with placement parasitics the move took that endpoint from
+0.78 to +1.40 ns. On the raw route of runs/backend-7 with its extracted
wires, the step moved 6 buffers with slack below 0.6 ns by 119 to 353 um,
and the incremental global route and the detailed placer accepted them; the
placer's largest displacement was 117 um.

Raw route and ECO rounds
------------------------

Detailed routing took 35 min 24 s at 12 threads and ended with no
violation: 7.99 m of wire and 831,999 vias. The ECO reads the routed wires
as extracted in a session of its own with sign-off's rules. The following
table gives the worst slack at the slow corner (setup) and the fast corner
(hold) and the nets over a slew or capacitance limit at the input of each
round, as the round's log prints them, for both releases and the run of
the gated flow before this one.

================================  ==================  ===================  ==================
Input of                          Release 1.0         backend-7            release-2
================================  ==================  ===================  ==================
global route, func setup          +0.111 ns           -0.122 ns            -0.833 ns
raw route, func setup / hold      -2.911 / n/a ns     +0.284 / -0.046 ns   -0.374 / -0.055 ns
raw route, func nets over         142                 14                   17
raw route, shift setup / hold     n/a                 -3.632 / -0.047 ns   +0.044 / -0.130 ns
ECO round 2, func setup / hold    -0.751 / n/a ns     -0.218 / +0.061 ns   -0.144 / +0.086 ns
ECO round 2, nets over            7                   n/a                  0
ECO round 2, shift setup / hold   n/a                 -1.948 ns / n/a      +0.479 / +0.082 ns
ECO round 3, func setup / hold    -0.604 / n/a ns     not run              +0.243 / +0.014 ns
ECO round 3, shift setup / hold   n/a                 not run              +0.492 / +0.014 ns
after round 3, func setup / hold  +0.31 / +0.09 ns    not run              -0.16 / +0.10 ns
touched nets, rounds 1 / 2 / 3    7,116 in all        4,352 / 2,075 / -    3,652 / 1,740 / 195
ECO time, rounds 1 to 3           90 min              stopped              30 + 18 + 19 min
================================  ==================  ===================  ==================

The Release 1.0 column is runs/backend-5, whose stages gave the same slacks
as runs/release-1. The global route's figure is its repair's own estimate on
the fitted layer RC, which release 1.0 did not have; the raw route's comes
from the extracted wires.

The raw route met neither part of the aim of about 0.3 ns from closure
with no net over a limit: it was 0.374 ns short of setup in ``func``, and
17 nets were over a limit, driven by seven SRAM outputs, two register
outputs, five gates and three buffers. The ECO read the path through
``wire41053`` (above) at -0.316 ns; the placement leaves that buffer where
the repair put it, and the ECO moves it in its first round. The shift mode
had +0.044 ns of setup on the raw route, against -3.632 ns in
runs/backend-7, from the tree-built ``scan_en``.

Round 1 (30 min) put a buffer beside the driver of each of the 17 nets,
repaired 51 nets with 35 buffers, moved the four detour buffers on paths
below the margin (``wire41053`` by 408 um), resized two gates, and added 314
functional and 148 shift hold buffers; its estimate before the reroute was
+0.308 ns of functional setup. It touched 3,652 nets, the 79 nets with the
tree's non-default rule among them (next section). Round 2 (18 min) started
from -0.144 ns with no net over a limit, moved two detour buffers, repaired
186 nets with 59 buffers, resized four gates to an estimated +0.322 ns, and
added 15 functional and 12 shift hold buffers on 1,740 touched nets. Round 3
(19 min) started from +0.243 ns of setup and +0.014 ns of hold, short of
its 0.05 ns hold margin, moved one detour buffer, resized two gates to an
estimated +0.314 ns, and added 4 functional and 6 shift hold buffers on 195
touched nets. Its result read -0.16 ns of functional setup on the extraction
after it (``eco_report.log``), with hold +0.10 ns in both modes.

Open clock trunk nets
---------------------

In the run's first try at the rounds, round 1 touched 3,580 nets and round 2
started from -0.224 ns of setup. Round 2's detailed route stopped at 23:50 UTC, after its fourth iteration,
with the router's connectivity error (DRT-0206): 28 nets of the clock
tree's trunk, ``clknet_clktree_west``, ``east`` and ``branch_*``, each had
pins that its wires did not reach. None of them was among round 2's touched
nets. The extraction that round 2 had made of round 1's result showed 34 such
trunk nets whose resistors did not join their pins (for example
``clknet_clktree_branch_38``: 0.102 pF on the raw route, 0.065 pF after
round 1), and the extraction of the raw route showed none. Round 1 had
therefore written those nets back with pieces missing, with no message. They
are nets with the tree's non-default rule (double width and spacing), whose
wires the router reads back from the database. Their wires end in extended
points, and the ECO of release 1.0 routed every net with an extended end
point again in every round, so it never read such wires back.

Commit 2613997 routes every net with a non-default rule again in each round
and checks each extraction of the routed wires for open nets
(``flow/spef_opens.py``), which finds the 34 nets in round 2's extraction
and none in round 1's. It was pulled into the clone, and ``make signoff``
was started again at 00:31 UTC; it made the ECO rounds again from the raw
route. Every extraction from then on had no open net.

Sign-off of the third round's layout
------------------------------------

The final report, fill, merge, seal ring and pictures ended at 01:52 UTC,
and sign-off started on that layout. By 02:18 UTC it had run 20 of its
checks. Eighteen passed, among them bench (17 of 17), equivalence, coverage,
antenna, grid, crossings, exceptions, clocks and power; two failed:

* slack: functional setup at the slow corner -0.163 ns on three endpoints,
  from ``u_core.u_demod.u_burst.decided`` to ``candidate[17]`` and
  ``candidate[16]`` (-0.192 ns in all). The path runs through two
  ``sg13g2_buf_1`` that the second and third rounds' fanout repair put on the
  net of an ECO drive buffer, ``fanout42269`` and ``fanout42346``, with 176
  and 223 fF of load, 1.11 and 1.39 ns of slew and 0.91 and 1.35 ns of
  delay. The third round's repair estimated +0.314 ns before its reroute.
* electrical: fanout in both modes at every corner, two level-1 buffers of
  the stock tree of ``spi_sclk`` (``clkbuf_1_0_0_u_core.spi_clk_tree`` and
  ``clkbuf_1_1_0``) with 16 sinks each against the limit of 8. The ECO's
  electrical repair leaves clock nets alone, and no earlier check of the
  flow reads the fanout of a clock net.

The power check passed. Summed from its per-instance table
(``power/instances.tsv``), that layout drew 124.43 mW on the workload at the
typical corner, of which 32.30 mW in the SRAMs and 0.167 mW in the pads,
against 141.37 mW in release 1.0. The sign-off step was stopped there, and
its own checks with it, before the routing, DRC, LVS, gate-level and mutant
checks had ended.

Commit c1b3f56 adds a fourth ECO round. It repairs setup on the third
round's extracted wires, where the slow buffers are seen as they are, and
gives each clock buffer over the fanout limit a copy on its input net for
the farther half of its sinks, so that no stage is added; on the third
round's database this makes two copies, one for each ``spi_sclk`` buffer,
each with 8 sinks.

Fourth round
------------

The fourth round was running when this record was written; its result and
the sign-off of its layout are not part of this record.

The nets whose wires end at an extended point are no longer routed again in
every round (commit 0f136ea): in runs/backend-5, 3,498 such nets were in
each round's count.

