======================================================
backend-3: a third ECO round on the routed wires
======================================================

The run took the routed database of runs/backend-2 after its second ECO
round (``5_2_route_eco2.odb``, RTL of 8f4780e) through a third round, the
fill cells, the final stage and the GDS, with the ECO scripts of the commit
that adds the third round (``flow/eco.tcl``, 8 threads). The clock tree is
the first one: the built tree of runs/tree-1 came later.

Cause
-----

Sign-off on the second round's layout (runs/signoff-3) left six slew pins,
six capacitance pins and three hold misses. The slew nets were long nets
from weak gates that ``repair_design`` had judged by the placement's
estimate of their length, so it never buffered them. The capacitance pins
in ``shift`` were never seen, because the electrical repair ran with the
functional constraints only, which hold ``scan_en`` at 0. The second round
had repaired hold with a 0.05 ns margin, and its reroute took the margin,
so ``u_demod.search_offset[8]`` missed func hold by 3 ps and the scan data
pin of ``u_corr.u_engine.code_nonzero[21]`` missed shift hold by 0.205 ns.

Fix
---

Each net that breaks a slew or capacitance limit on the extracted wires
now gets an ``sg13g2_buf_8`` beside its driver, which then drives only that
buffer. The electrical repair runs again with the shift constraints, with
the same buffering. The hold margin is 0.10 ns in both modes, and an
endpoint that ``repair_timing -hold`` leaves gets delay cells on its own
pin where its setup slack covers them.

Result
------

The round buffered four nets in ``func`` (among them ``_120757_``, the
o21ai_1 at 3.53 ns) and four ``fanout`` nets in ``shift``, added 147 hold
buffers in ``func`` and 369 in ``shift`` (668 shift endpoints under the
margin), and left no endpoint for the delay-cell step. 7,511 nets were
routed again, and the router reached 0 violations in 7 iterations from
6,042, then 32 and 3 antenna diodes in two repair rounds. The round took
70 minutes. The following table gives the flow's own report on the
extracted wires (``eco_report.log``) before and after the round, slow and
fast corners.

=====================  ===========  ===========
Figure                 round 2      round 3
=====================  ===========  ===========
Setup, func            -0.65 ns     -0.88 ns
Setup, other paths     +0.31 ns     +0.31 ns
Hold, func             -0.00 ns     +0.09 ns
Setup, shift           +0.53 ns     +0.53 ns
Hold, shift            -0.21 ns     -0.00 ns
Slew pins, func        5            3
Capacitance pins       1            1
=====================  ===========  ===========

The one setup path, ``u_corr.u_peak.pass_peak_i[1]`` to
``u_corr.u_carrier.x[22]``, lost 0.23 ns, and two of the slew pins lie on
it. Every other setup path keeps +0.31 ns. Sign-off's figures on this
layout are in runs/signoff-4.
