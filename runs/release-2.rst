======================================================================
release-2: release 1.1 from a fresh clone to sign-off
======================================================================

The run was made in a fresh clone of commit 6e87a90 with ``build/`` an
empty folder, by

    make signoff SIGNOFF="signoff run signoff/lanyard_rx.toml -j 10"

started at 03:32:45 UTC on 2026-12-24, and then ``make handoff``. The
command line replaced the Makefile's sign-off command only to give 10 jobs.
The flow ran at its committed thread counts: 4 up to placement and 12 from
the tree on. The fourth ECO round failed twice and then left a path at
-1.29 ns, and the three fixes (commits abca3c0, 7e205cf and 5c19364, section
"Fourth and fifth rounds") were pulled into the clone in turn and ``make
signoff`` started again with the same command. After each pull, the
results of the ECO rounds before the changed one were marked up to date by
hand (``touch``), because the fixes act only in the rounds that set their
variables, so that make redid only the fourth round and what follows. The
layout is therefore that of commit 5c19364's flow, which is the flow of
release 1.1.

Two earlier tries of the release run ended with their build folders lost
when their machines were shut down. The first, from a fresh clone of
5c2c629 at 17:52 UTC on 2026-12-23, stopped in its second ECO round. The
second, from a fresh clone of cd220e0 at 22:03 UTC, found two faults of the
ECO rounds (below), whose fixes 2613997, c1b3f56 and 6e87a90 were pulled
into it, and stopped at about 03:20 UTC in the fourth ECO round's detailed
route. Every figure that this run printed up to the fourth round equals
the second try's; the sections on the open clock trunk nets and on the
sign-off of the third round's layout describe that try.

Verdict
-------

The release run's sign-off (07:35 to 08:23 UTC, 2,880 s) read SIGNOFF FAIL:
27 checks passed, the routing check's top-layer item was open on its
'tool:' row of ``signoff/pending`` (the 45 signal bond pads, whose pins the
kit draws on TopMetal2 only, counted as nets above Metal5), and the record
check failed on four figures against release 1.0's ``runs/signoff.csv``:

==================  ===========  ===========  ==========================================
Figure              Release 1.0  Release 1.1  Cause
==================  ===========  ===========  ==========================================
power_mw            141.37       124.43       the clock gates stop 4,066 flops' clocks
                                              on most cycles (section Power)
synth_cells         201,997      185,034      the gating removes the enable multiplexers:
                                              16,963 cells, as runs/gating-1 predicted
timed_endpoints     88,117       92,481       +4,364: the 1,404 clock gates' enable and
                                              test-enable checks and the 146 spare flops'
                                              data, scan and reset checks add most of it;
                                              the count was not broken down further
excepted_endpoints  14,755       14,740       -15; not traced to its cells
==================  ===========  ===========  ==========================================

The checks frozen, rebuilt, levels and faults did not apply, and lock had
no locked folder beside the clone. After these figures were read, sign-off
was run again on the same layout with ``--record`` into a folder of its own
(``signoff run signoff/lanyard_rx.toml -j 10 --record --out
build/signoff/record``, 08:25 to 09:14 UTC), which wrote the 17 figures of
``runs/signoff.csv`` anew and read SIGNOFF OPEN: 27 checks passed, the
top-layer item open on its 'tool:' row, and record not applicable. That
file is committed with this record.

The drc check passed on the main, density and well decks; the kit's extra
rule decks were not run (``[decks] extra_rules = false``). The RTL check
compared 46,131 points, one of them
(``u_core.u_demod.u_timing.product[32]``) on 20,000 random cycles rather
than by proof. The mutant sets left survivors 4 (all) and 111 (control),
which ``make mutant-proof`` proves equivalent (runs/mutants-proof-1).

The figures of both releases, from sign-off's report unless an own script
is named, are given in the following table.

=================================  ==========================  ==========================
Figure                             release-1 (1.0)             release-2 (1.1)
=================================  ==========================  ==========================
logic cells (size count)           96,272                      89,200
synthesized cells                  201,997                     185,034
registers                          14,399                      14,399
placed cells                       120,204                     113,013
utilization, own script            52.20 / 54.22 / 57.20%      51.25 / 53.32 / 56.90%
setup, func, slow / typ / fast     +0.306 / +2.856 / +3.570    +0.325 / +2.965 / +3.598 ns
hold, func, slow / typ / fast      +0.242 / +0.153 / +0.093    +0.193 / +0.136 / +0.101 ns
setup, shift, slow / typ / fast    +0.819 / +4.228 / +5.991    +0.548 / +4.065 / +5.894 ns
hold, shift, slow / typ / fast     +0.242 / +0.153 / +0.093    +0.193 / +0.136 / +0.092 ns
core_clk insertion, s / t / f      2.431 / 1.575 / 1.071       2.457 / 1.593 / 1.086 ns
smp_clk insertion, s / t / f       1.456 / 0.926 / 0.620       1.446 / 0.921 / 0.618 ns
spi_sclk insertion, s / t / f      1.611 / 1.025 / 0.686       1.480 / 0.933 / 0.614 ns
core_clk skew, own script          0.371 / 0.164 ns            0.404 / 0.168 ns
clock skew (sign-off's)            0.758 ns                    0.759 ns
port skew (sign-off's)             0.725 ns                    0.715 ns
clock slew                         45 ps                       127 ps
wire length, vias                  8.13 m, 876,314             8.01 m, 835,813
power, workload, typical           141.37 mW                   124.43 mW
of it clock network, SRAMs, pads   40.76, 32.32, 0.165 mW      36.43, 32.30, 0.167 mW
IR drop, VDD                       0.76% (9.141 mV)            0.69% (8.269 mV)
router and DRC violations          0 and 0                     0 and 0
exceptions                         22                          22
coverage, lines and branches       98.26%, 96.47%              98.44%, 96.74%
mutants, all and control           93.3%, 95.0%                96.7%, 95.0%
=================================  ==========================  ==========================

The clock slew rose from 45 to 127 ps against the 150 ps limit: the gate
copies, of drive 1, drive their registers' clock pins directly (R26).

Power
-----

``make gating-analysis`` predicted a net saving of 14.68 mW on the workload
from 181 enables with 4,066 flops (runs/gating-1, specification 9.1), 7.47
mW of it without credit for the replaced leaf buffers. Sign-off's power
check read 124.43 mW on the workload at the typical corner, 16.94 mW (12.0%)
below release 1.0's 141.37 mW, against the aim of about 127 mW. Its
per-instance table (``power/instances.tsv``) sums to 36.43 mW in the clock
network (1,404 gates 1.92 mW, 2,127 tree buffers 34.50 mW), 41.58 mW in the
14,545 flops, 32.30 mW in the SRAMs, 0.17 mW in the pads and 13.96 mW in the
rest of the logic. The measured saving exceeds the prediction by 2.26 mW;
the prediction takes a fixed wire share and typical tables, and the layout
also differs in its repair buffers, so the difference is not attributed
further.

Stages
------

=============================  ================  =================================
Stage                          Time              Note
=============================  ================  =================================
synthesis                      3 min 09 s        185,034 cells
floorplan, pads, grid          31 s              51.25% utilization
global placement               5 min 48 s        spares and chains
resizing, detailed placement   2 min 04 s        53.32% utilization
placement checks, clock tree   4 min 09 s        1,365 gate copies
shift-mode hold repair         45 s
global route                   13 min 39 s       no overflow
detailed route                 37 min 16 s       0 violations, to 04:40 UTC
ECO rounds 1 to 3              37 + 24 + 22 min  to 06:03 UTC
ECO round 4, two failed tries  6 + 6 min         06:03 to 06:09, 06:37 to 06:43
ECO rounds 4 and 5             12 + 10 min       06:52 to 07:04, 07:10 to 07:20
own checks                     15 min            08:23 to 08:38 UTC
final report, fill, GDS        14 min            to 07:34 UTC
sign-off                       48 min            07:35 to 08:23 UTC
=============================  ================  =================================

The stage times are those of the result files. The synthesized netlist has
the cell count and area of runs/backend-7, and every figure up to the third
ECO round equals the second try's.

Own checks
----------

``make signoff`` then ran every own check of ``make own-checks`` (08:23 to
08:38 UTC), and each passed, each with its bad-input cases failing as
expected:

* four-state reset check on the synthesized netlist: 3,004 output samples,
  none unknown;
* scan flush of the final netlist: four chains of 3,636, 3,636, 3,636 and
  3,637 flops (14,545: the 14,399 flops of the RTL and the 146 spare flops),
  chain 2 headed by the falling-edge ``spi_miso`` flop and shifting 3,635
  cycles, 200 bits more than each chain's shift cycles through it with no
  mismatch; the bad case with one gate copy's test enable off ``scan_en``
  failed as expected;
* utilization: 51.25% at the floorplan (band 50 to 54%), 53.32% placed and
  56.90% final;
* ``core_clk`` skew on sign-off's parasitics, SRAM clock pins included:
  0.404 ns at the slow corner (2.268 to 2.672 ns, SRAM pins 2.365 to
  2.547 ns) and 0.168 ns at the fast corner (1.006 to 1.174 ns), against
  0.6 ns;
* grid current: worst 0.410 of the LEF's limit, on a VDD Metal1 rail;
* bank slack: setup and hold met at both corners, worst +0.325 ns (return,
  bank 0, slow) and +0.101 ns (request, bank 7, fast), farthest bank 4 at
  1,934 um from the crossbar (doc/bank_slack.rst);
* pad ring and pad table: the 81 pads meet the specification's order and
  counts (doc/pad_table.rst);
* top layer: no net with wiring on TopMetal1 or TopMetal2.

``make signoff`` ended with exit status 1 at 08:38 UTC because sign-off had
failed its record check. From the first start at 03:32:45 UTC it took 5 h
05 min, of which the flow stood still for 37 minutes between the failed
tries of the fourth round and their restarts. ``make measure-spares`` on the
final database wrote the spare table of the integration notes (section 12):
1,168 cells in 146 groups, 1.03% of the 113,013 placed cells.

Hand-off views
--------------

``make handoff`` (08:38 to 08:44 UTC, beside the record run) wrote its 11
views: the GDS (276.6 MB), the LEF abstract (29 kB), the netlist (15.3 MB),
Liberty at three corners (26 kB each), SPEF at three corners (125.3 MB each)
and the SDC of each mode (8.8 and 2.6 kB). The model sessions, one a
corner, read the worst ``func`` slacks setup +0.32 / +3.07 / +3.69 ns and
hold +0.19 / +0.14 / +0.10 ns at the slow, typical and fast corners.

Not run
-------

The kit's extra rule decks; the stricter antenna deck of the kit's
documentation; a comparison of the hand-off SPEF with sign-off's; and a
build of commit 5c19364 from a fresh clone from start to end, since this
run pulled its last three commits in while it ran.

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
after round 3, func setup / hold  +0.31 / +0.09 ns    not run              -0.163 / +0.101 ns
ECO round 4, shift setup / hold   n/a                 not run              +0.492 / +0.100 ns
ECO round 5, func setup / hold    n/a                 not run              -1.288 / +0.101 ns
ECO round 5, shift setup / hold   n/a                 not run              +0.548 / +0.095 ns
after the last round, func        +0.31 / +0.09 ns    not run              +0.32 / +0.10 ns
after the last round, shift       n/a                 not run              +0.55 / +0.09 ns
touched nets, rounds 1 to 5       7,116 in all        4,352 / 2,075 / -    3,652 / 1,740 / 195 / 125 / 82
ECO time, rounds 1 to 5           90 min              stopped              37 + 24 + 22 + 12 + 10 min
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

Fourth and fifth rounds
-----------------------

In this run the fourth round failed twice before it ended, each time in
the repair pass of the ``shift`` mode, and each fix was committed, pulled
into the clone and ``make signoff`` started again with the same command.
Since the fourth round reads the third round's database, the results of
rounds 1 to 3 were marked up to date by hand (``touch``) after each pull, in
their order; neither change acts in rounds 1 to 3, which do not set the
variables that guard them.

* At 06:09 UTC, ``repair_design`` of the shift pass stopped with ORD-2018
  ("Pin is not ITerm or BTerm or modITerm") after the shift constraints and
  parasitics had been read again. The clock buffer copies had been made
  before the repair. Commit abca3c0 makes them after it, with no timing read
  after them; the round started again at 06:37 UTC.
* At 06:43 UTC the same call crashed on an assertion in the delay
  calculation (``GraphDelayCalc::enqueueTimingChecksEdges``), so the copies
  were not the cause. The shift mode met at the round's input, +0.492 ns of
  setup and +0.100 ns of hold with no net over a limit, and the functional
  repair before it resized two gates and added two buffers. Commit 7e205cf
  leaves the shift pass out of the last round when the shift mode meets at
  the round's input (``ECO_LAST_ROUND``); the round started again at 06:52
  UTC.

The fourth round (12 min) resized two gates on the functional paths to an
estimated +0.276 ns of setup with one endpoint below the margin, added two
buffers in the electrical repair, gave each of the two ``spi_sclk`` level-1
buffers a copy on its input net for 8 of its 16 sinks, and touched 125
nets. Its result read -1.29 ns of functional setup on the extraction after
it, on ``u_burst.candidate[17]`` to ``[13]``. A timing session on that
extraction traced the path through three ``sg13g2_buf_1`` of the earlier
rounds' fanout repair in series (``fanout42269``, ``fanout42346`` and
``fanout42361``), which drove 0.191, 0.192 and 0.239 pF at 1.20, 1.21 and
1.50 ns of slew with 0.97, 1.17 and 1.41 ns of delay. The repair estimates
the nets of a cell that it resizes from the placement, so it read them as
fast. Commit 5c19364 adds a fifth round that only resizes each
``sg13g2_buf_1`` or ``sg13g2_buf_2`` on a path below the setup margin whose
output slew at the slow corner exceeds 0.5 ns on the extracted wires to
``sg13g2_buf_8``, and routes their nets again. It was pulled, rounds 1 to 4
were marked up to date by hand as above, and ``make signoff`` started again
at 07:10 UTC.

The fifth round (10 min) resized ``fanout42361`` and ``fanout42346`` (the
third buffer's path was then above the margin) and touched 82 nets. On the
extraction after it (``eco_report.log``) the functional mode read +0.32 ns
of setup and +0.10 ns of hold, and the shift mode +0.55 and +0.09 ns, with
no slew or capacitance pin over its limit but the output pads' board side,
which the constraints load with 10 pF. The routed layout has 8.01 m of wire
and 835,813 vias.

The nets whose wires end at an extended point are no longer routed again in
every round (commit 0f136ea): in runs/backend-5, 3,498 such nets were in
each round's count.

