=====================================================
backend-6: first layout of release 1.1 to global route
=====================================================

The run was the flow of commit d5e634a (``make grt FLOW_BUILD=build/dev``,
8 threads for placement and 6 for the tree and the global route), with the
enable list that the first analysis wrote (1,377 lines, the register names
with their flattened aliases). The committed list of runs/gating-1 differs
from it in one merged bit and the alias form, so synthesis there makes 199
gates for 4,066 flops where this run made 200 for 4,067. The run stopped
in global routing and reached no detailed route. The release 1.0 flow was
built beside it in the same session (``build/base``) and reproduced
runs/backend-5 up to the global route exactly (setup +0.111 ns after its
repair, 52 hold buffers, 10.45 m of wire), so the figures of that build
stand for release 1.0 below.

Outline
-------

The first placement of this run was made on a die of 3,840 by 2,536 um,
because ``flow/floorplan.py`` derived the core again from the gated
netlist's smaller area. It was stopped after the tree. The script now holds
the second freeze's 484 rows while the utilization stays inside 50 to 54%,
and the run started again from the floorplan on the 3,840 by 2,570 um die.

Synthesis, placement and tree
-----------------------------

Synthesis made 200 clock gates for 4,067 flops in 8.7 minutes. The
following table compares the stages with the release 1.0 flow of the same
session. The utilization is the project's count (``make
measure-utilization``).

==========================================  ================  ================
Figure                                      Release 1.0 flow  This run
==========================================  ================  ================
Cells at synthesis, with ABC buffers        202,043           185,219
Cell area at synthesis                      4,671,979 um2     4,548,014 um2
Starting utilization, floorplan             52.20%            51.26%
Utilization after placement                 54.22%            53.32%
Utilization after the tree                  n/a               55.98%
Placed setup, slow corner (WNS, TNS)        -0.22, -0.31 ns   -0.232, -0.232 ns
Tree leaf buffers (level 1)                 1,861             1,349
Enable gate copies                          0                 1,329
Setup and hold after the tree's repair      +0.30, +0.03 ns   +0.29, +0.03 ns
Hold buffers, func and shift                820 and 223       845 and 146
==========================================  ================  ================

The enables into the gates met at placement (setup +0.783 ns slow, hold
+0.109 ns fast, 200 gate pins) and after the tree (setup +0.301 ns, hold
+0.153 ns, 1,329 copies), by ``make measure-enable-slack`` on placement
parasitics. The scan flush passed on the tree's database: four chains of
3,636 and 3,637 flops, 14,545 in all with the 146 spare flops, 1,368 clock
gates with their test enable on ``scan_en``, no mismatch. The case that ties
one copy's test enable low failed as expected (``1 clock gates have their
test enable off scan_en, first enable_gate_0_copy_1``).

The following table gives the tree on placement parasitics
(``make measure-clock-skew`` on each flow's ``4_cts.odb``). Release 1.0's
routed figures are in runs/release-1.

=============================================  ================  ================
Figure                                         Release 1.0 flow  This run
=============================================  ================  ================
Arrival spread, slow corner                    0.433 ns          0.454 ns
Arrival spread, fast corner                    0.324 ns          0.322 ns
Arrivals, slow corner                          2.529 to 2.962    2.570 to 3.025
SRAM clock pins, slow corner                   2.657 to 2.838    2.693 to 2.839
Clock-pin slew at typical, worst               0.053 ns          0.165 ns
Register pins over 0.15 ns at typical          0                 8
=============================================  ================  ================

A copy lags a ``buf_16`` leaf by about 0.17 ns at the slow corner, so the
spread grows by 0.02 ns. On a trial with a cluster cost of 150 um, 16
register pins behind copies read over 0.15 ns of slew at the typical
corner; at 50 um eight still do, on the placement's wires. Those pins
would fail sign-off's clock slew limit if the routed wires read the same,
and the ECO's clock-pin repair puts a buffer behind the copy, which the
plan does not allow.

Global route
------------

The first global route of the tree's database ended with no overflow after
12 extra iterations, and its repair took setup from -2.242 to -0.260 ns on
the platform's layer RC. The reroute after the repair then stopped with
GRT-0116, as it did in every run with the placement's reserve of 0.65 on
Metal2 and 0.5 on Metal3. The overflow of the first route's iterations lies
on the edges of the north bank row, where the gcells over the banks have no
capacity, and the gated layout needs more of it than release 1.0's. The
following table counts the overflow of the fifth iteration by place.

=============================  ================  ==============
Overflow at iteration 5        Release 1.0 flow  This layout
=============================  ================  ==============
Violations                     1,858             3,246
On gcells without capacity     1,777             2,945
In the north bank row          all but 4         all but 5
Extra iterations to no overflow  11              13
=============================  ================  ==============

The layer RC was then replaced by the fitted values of ``flow/route_rc.tcl``
for the repair (section 4 of the release plan), in four runs from the same
tree database, each with 6 threads:

=====================================  ==========  ==========  ============  ================
Run                                    Start WNS   After       TNS after     Result
                                                   repair      repair
=====================================  ==========  ==========  ============  ================
platform RC, reserve 0.65 / 0.5        -2.242 ns   -0.260 ns   -1.8 ns       GRT-0116
fitted RC (first fit), same reserve    -3.002 ns   -0.689 ns   -7.4 ns       GRT-0116
fitted RC, reserve 0.55 / 0.40         -2.987 ns   -0.530 ns   -2.8 ns       no overflow
fitted RC, reserve 0.65 / 0.35         -2.902 ns   -0.535 ns   -3.8 ns       no overflow
=====================================  ==========  ==========  ============  ================

A fifth run lowered the Metal2 reserve to 0.3 inside the channels alone with
a region adjustment. Its first route still had overflow after 20 extra
iterations and it was stopped, because the region adjustment reduces the
channels' capacity further rather than restoring it. The first fit of the
layer RC took the load pins' capacitance off totals that hold none, which
left Metal3 16% low. The fit was corrected before the last two runs.

The run with a reserve of 0.55 on Metal2 and 0.40 on Metal3 goes on to the
detailed route, and ``flow/global_route_pre.tcl`` now sets that reserve for
global routing alone, so that the placement keeps its own. Its global route
has 10.17 m of wire against 10.45 m for release 1.0 and 15 antenna diodes
after three rounds, and its repair left 19 endpoints under the 0.3 ns
margin, the worst at ``u_core.u_demod.u_burst.candidate[14]``, with hold at
+0.031 ns. For comparison, release 1.0's global route read +0.111 ns on
the platform RC and -2.65 ns when timed again on the fitted values, and its
raw route measured -2.911 ns on extracted wires (runs/backend-5).

Copy clusters
-------------

The eight register pins over 0.15 ns of slew sit behind two copies whose
registers spread over 115 and 131 um, clusters that the cost rule of the
tree script keeps whole. Trials of the tree stage from this run's placement
(3 threads, placement parasitics, typical corner) gave:

==============================  ======  ====================  ==================
Copy clusters                   Copies  Worst pin slew        Pins over 0.15 ns
==============================  ======  ====================  ==================
cost 50 um (this run)           1,329   0.165 ns              8
cost 25 um                      1,840   0.116 ns              0
cost 50 um, cut above 40 um     1,849   0.100 ns              0
cost 50 um, cut above 80 um     1,351   0.122 ns              0
==============================  ======  ====================  ==================

The tree script now cuts a cluster wider than 80 um again. The detailed
route below was started from the tree of this run, before that change.

Detailed route
--------------

The detailed route of the global route above took 82.6 minutes at 10
threads, with three antenna rounds (4, 3 and 0 violations found), and ended
with no violation and 7.96 m of wire (release 1.0: 75 minutes at 12
threads, 8.14 m). The first ECO round's extraction of the raw route read
(``eco.tcl``, flow extraction in the sign-off manner):

=====================================  ==================  ==================
Figure of the raw detailed route       Release 1.0         This run
=====================================  ==================  ==================
Global route setup (repair's RC)       +0.111 ns           -0.530 ns
Func setup, extracted                  -2.911 ns           -0.155 ns
Func TNS, extracted                    -204 ns             -0.15 ns
Func hold, extracted                   -0.011 ns           -0.015 ns
Shift setup, extracted                 +0.812 ns           -5.694 ns
Nets over a slew, capacitance or
fanout limit (func)                    142                 30
Register clock pins over 0.15 ns
at the slow corner                     n/a                 943
=====================================  ==================  ==================

The functional setup of the raw route is within 0.16 ns of closure, against
2.9 ns in release 1.0, and the long bank-row nets of release 1.0 are gone
from the violators. Two faults of the gated flow remain, and both are fixed
in the flow for the next layout:

* The gate copies share their original's test enable net, which the tree's
  repair left unbuffered, because the functional constraints hold
  ``scan_en`` by case analysis. Most of the nets over a limit are those
  nets (one placement buffer of ``scan_en`` drove the test enables of 200
  copies of ``enable_gate_51`` at 11.2 ns of slew), and they make the shift
  setup miss. ``flow/cts_repair.tcl`` now releases ``scan_en`` with
  ``test_mode`` for the electrical repair after the tree. On a tree trial
  of this placement the worst test-enable slew fell from 11.17 to 1.78 ns
  at the slow corner (limit 2.51 ns), with 419 buffers in 87 nets.
* The 943 slow clock pins are nearly all behind gate copies, whose edges
  at the slow corner exceed the ECO's 0.15 ns threshold while sign-off
  judges clock-pin slew at the typical corner. The ECO gave 238 of those
  nets a ``buf_8`` behind the copy, a stage behind a gate that the plan
  does not allow. The round was stopped there, and the ECO now leaves a
  pin behind a clock gate to the tree, whose clusters are cut at 80 um.

No ECO round of this layout was completed, so there is no repaired figure,
no sign-off run and no power reading of the gated layout yet. The changes
to ``flow/cts_repair.tcl`` and ``flow/eco.tcl`` were checked on the tree
trial and on the tree's database only, not on a routed one.
