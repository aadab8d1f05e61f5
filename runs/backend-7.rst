=======================================================================
backend-7: a release 1.1 run from a fresh clone, stopped in the ECO
=======================================================================

The run was ``make signoff`` in a fresh clone of commit 88e298f with an
empty build folder, started at 12:10 UTC on 2026-12-23 with the committed
thread counts, as a release run of version 1.1. Two later commits were
pulled into the clone while it ran, each before the stage that reads its
files: f3f873c (the ECO's gate-copy split, ``flow/eco.tcl``) before the
first ECO round, and e73367a (CI lane, documents) during detailed routing.
Between 88e298f and e73367a no input of synthesis, placement, the tree,
global or detailed routing changed.

The run was stopped at 17:12 UTC in its second ECO round, during the
detailed route of the touched nets. At 70 minutes a round it
would have reached sign-off after the end of the working session, and the
raw route showed a fault of the flow that changes the tree stage (below),
so the layout would not have been the release's. This is therefore not a
release record: no sign-off, power, IR drop or own-check figure of the
gated layout exists yet.

Stages
------

=============================  ================  ===========================
Stage                          Time              Note
=============================  ================  ===========================
synthesis                      4 min 38 s        185,080 cells, 4.55 mm2
floorplan, pads, grid          about 1 min       51.25% utilization
global placement               10 min 02 s       spares and chains 75 s
resizing, detailed placement   3 min 41 s        53.32% utilization
clock tree and repair          4 min 58 s        1,365 gate copies
shift-mode hold repair         1 min 50 s
global route                   27 min 52 s       no overflow
detailed route                 95 min 20 s       0 violations
ECO round 1                    70 min            4,352 nets rerouted
ECO round 2                    stopped           2,075 nets to reroute
=============================  ================  ===========================

Synthesis read the 4,066 gated flops as a selection file (commit 88e298f)
and took 4 min 38 s against 8 min 31 s in runs/ci-4; the netlist equals
ci-4's line by line once the clone's folder name is taken out of the source
attributes.

Gating, tree and global route
-----------------------------

``make measure-enable-slack`` read the enables into the 199 synthesized
gates on the placed database at +1.345 ns of setup (slow) and +0.103 ns of
hold (fast), and into the 1,365 copies after the tree at +0.380 and
+0.157 ns, with no gate pin untimed. ``make measure-clock-skew`` on the
tree, with placement parasitics, read 0.491 ns of arrival spread at the
slow corner (2.547 to 3.038 ns, SRAM clock pins 2.701 to 2.842 ns) and
0.343 ns at the fast corner. A typical-corner session on the same database
read the worst register clock pin at 0.125 ns of slew, none over 0.15 ns.

==========================================  ================  ==============  ==============
Tree on placement parasitics                Release 1.0 flow  backend-6       backend-7
==========================================  ================  ==============  ==============
Arrival spread, slow corner                 0.433 ns          0.454 ns        0.491 ns
Arrival spread, fast corner                 0.324 ns          0.322 ns        0.343 ns
Arrivals, slow corner                       2.529 to 2.962    2.570 to 3.025  2.547 to 3.038
SRAM clock pins, slow corner                2.657 to 2.838    2.693 to 2.839  2.701 to 2.842
Clock-pin slew at typical, worst            0.053 ns          0.165 ns        0.125 ns
Gate copies                                 none              1,329           1,365
==========================================  ================  ==============  ==============

The global route had no overflow (10.27 m of wire) and its repair ended at
-0.122 ns of setup on 11 endpoints and +0.030 ns of hold, with 457 setup
and 18 hold buffers and 443 antenna diodes, against -0.530 ns in
runs/backend-6 and +0.111 ns in release 1.0 (runs/backend-5).

Raw route and ECO rounds
------------------------

The ECO reads the routed wires as extracted in a session of its own with
sign-off's rules. The figures are the worst slack at the slow corner
(setup) and the fast corner (hold) and the nets over a slew or capacitance
limit, as each round's log prints them.

=============================  ==================  ==================  ===================
Input of                       Release 1.0         backend-6           backend-7
=============================  ==================  ==================  ===================
raw route, func setup / hold   -2.911 / n/a ns     -0.155 / -0.015 ns  +0.284 / -0.046 ns
raw route, func nets over      142                 30                  14
raw route, shift setup / hold  n/a                 -5.694 / -0.035 ns  -3.632 / -0.047 ns
ECO round 2, func setup / hold -0.751 / n/a ns     not run             -0.218 / +0.061 ns
ECO round 2, shift setup       n/a                 not run             -1.948 ns
ECO round 3, func setup        -0.604 ns           not run             not run
=============================  ==================  ==================  ===================

The functional raw route is the first of this design to reach the ECO with
positive setup. Its 14 nets over a limit were driven by nine SRAM outputs,
two register outputs, two gates and a buffer, and each got a buffer beside its
driver. No register
clock pin outside the gate copies was over 0.15 ns at the slow corner, and
no gate copy needed a split: 832 pins behind copies read over 0.15 ns at
the slow corner, none over the 0.22 ns split threshold.

Round 1 added 66 functional and 25 shift buffers on nets over a limit, 328
functional and 152 shift hold buffers, and rerouted 4,352 nets; with its
antenna rounds it took 70 minutes (runs/release-1 took 90 minutes for three
rounds). Round 2 started from -0.218 ns of functional setup and touched
2,075 nets.

The shift-mode setup miss
-------------------------

A timing session on round 2's input (its database and parasitics, shift
constraints, slow corner) traced the shift setup miss to the test enable of
the gate copies: from the ``scan_en`` pad to ``enable_gate_51_copy_173``
the signal passed 65 buffers, the placement repair's and the tree repair's,
strung along its Steiner route, and arrived after 33 ns, 1.95 ns after the
gate's setup time in the 40 ns shift period. scan_en drives 15,953 pins,
among them the test enables of every scan and spare flop and every gate
copy. Release 1.0 read +0.819 ns of shift setup at sign-off; which path set
it was not read here.

The cause is in the tree stage, so the flow now removes the buffering of
scan_en after the clock tree and builds a tree by location in its place
(``flow/scan_enable_tree.tcl``): groups of at most 8 loads, each driven by
a buffer at its centre, four levels up to the pad. The tree stage was run
again with it on this run's placed database, in a scratch folder with 6
threads: the script removed 2,632 buffers and made 2,340 in four levels. On
placement parasitics at the slow corner the shift-mode timing of the two
tree databases (``4_cts.odb``) read:

=====================================  ================  ==================
Shift mode, placement parasitics       backend-7 tree    with the new tree
=====================================  ================  ==================
Worst setup slack                      +0.150 ns         +0.390 ns
Worst setup endpoint                   gate copy SCE     ``spi_miso`` output
Arrival at the tightest test enable    41.90 ns          13.95 ns
Worst hold slack                       +0.04 ns          +0.04 ns
=====================================  ================  ==================

The arrival counts from the shift clock edge, with the pad's 10 ns input
delay. The functional repair after the tree read +0.32 ns of setup and
+0.03 ns of hold, as in this run. That layout was not routed.
