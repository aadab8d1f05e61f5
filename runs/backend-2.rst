===========================================================
backend-2: ECO on the routed chip, wide fill cells and fill
===========================================================

The run took the detailed route of runs/backend-1 (``5_2_route_raw.odb``,
RTL and flow of 8f4780e) through two ECO rounds, the fill cells, the final
stage and the GDS, with the flow of the commit that adds this record
(``make gds``, 8 threads).

Cause
-----

On the first GDS, sign-off read setup at -0.861 ns where the flow had read
+0.046 ns at global route. The same timing session read -0.00 ns with the
flow's global-route parasitics and -0.86 ns with sign-off's SPEF, so the
difference lies in the wires, not in the tools. The demodulator's burst
logic, south of the south banks, drives flops north of them. The net of
``_182270_`` (a ``nand3_1``) had 0.2 pF at global route and 0.3 pF once
routed, with a 4.0 ns slew, and nothing repaired the routed wires.

The trial ECO of the previous pass opened with 848,403 router violations.
It extracted the wires in the repair session, and the router then read
every wire back as new (DRT-1010 on wires that the extraction had
rewritten) and routed all 735,179 guides over the old wires. The
extraction now runs in a session of its own (``flow/eco_extract.tcl``, the
rules and via resistances of sign-off's extraction, with its 1.12 and 0.88
capacitance scales), its SPEF is read in the repair session, and the cells
that the repair leaves alone are locked while the new ones are legalized.
With that, the extraction of the unrepaired database gave exactly sign-off's
figures (-0.8606 ns, TNS -16.70 ns).

ECO rounds
----------

Each round reads the extracted wires, repairs slew, capacitance and fanout
with ``test_mode`` released, gives a buffer to each register clock pin whose
slew exceeds 0.15 ns at the slow corner, repairs setup and hold in ``func``,
then setup and hold in ``shift``, legalizes, removes the wires of every
touched net and routes them again, with antenna repair. The following table
gives the rounds.

===========================  ===================  ===================
Step                         Round 1              Round 2
===========================  ===================  ===================
Slew, cap, fanout misses     61, 74, 38           86, 185, 9
Buffers for them             92 in 159 nets       111 in 240 nets
Clock-pin buffers            17                   0
Setup buffers, resized       14, 26               2, 7
Hold buffers, func + shift   90 + 98              18 + 19
Nets rerouted                5,640                4,728
Router violations, first     7,696                6,823
Iterations to 0              7                    7
Antenna nets, diodes         25, 79               21 + 3, 78
===========================  ===================  ===================

Round 2 uses an electrical margin of 25% against 10% in round 1, because
the repaired nets are estimated from the placement and several of their
routes came out longer. Each round took about 45 minutes.

Result
------

The following table compares the extracted timing before the ECO with that
after each round, read by ``flow/eco_report.tcl`` at the slow and fast
corners.

=====================  ===========  ===========  ===========
Figure                 before       round 1      round 2
=====================  ===========  ===========  ===========
Setup, func            -0.861 ns    -0.93 ns     -0.65 ns
Setup TNS, func        -16.70 ns    -2.15 ns     -0.65 ns
Hold, func             -0.10 ns     +0.02 ns     -0.00 ns
Setup, shift           n/a          +0.54 ns     +0.53 ns
Hold, shift            -0.26 ns     -0.09 ns     -0.21 ns
=====================  ===========  ===========  ===========

One setup endpoint is left (``u_corr.u_carrier.x[22]``), and one hold
endpoint in each mode (``u_demod.search_offset[8]`` by 4 ps, and the scan
data pin of ``u_corr.u_engine.code_nonzero[21]``). A few long nets keep
their slew: ``_120757_``, an ``o21ai_1`` south of the south banks, drives
one flop 314 um north of it through 236 fF, at 3.5 ns. Both rounds found
it and neither buffered it, since the repair sizes buffering from the
placement's estimate of the net. These are listed for a third round, which
this run did not make.

Fill
----

The fill cells are now ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``, wide
first, whose poly and active shapes carry the GatPoly density: 170,035 fill
cells in place of 502,434. ``flow/seal_fill.py`` adds small metal fill
between the wires: upright bars of 2 x 10, 1 x 10 and 1 x 3 um and 1 um
squares on Metal2 in place of its 4 um squares, and 1 um squares on Metal3
to Metal5 and between the rails of the fill cells on Metal1. Top-metal fill
keeps 4 um from the bond pads. This GDS is the one of runs/signoff-3, whose
DRC found the 10 um bars over the kit's 5 um fill width and ten Metal5
windows under 25%. The bars are 4.8 um long since, and Metal5 fill also
covers the SRAMs.
