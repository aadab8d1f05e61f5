==========================================
regions-1: units held to their bands (failed)
==========================================

The run took the synthesized netlist of runs/place-5 (RTL of 8f4780e)
through floorplan and placement with placement regions derived from the
data flow (4 threads). Its scripts are kept on the branch ``regions``
(cc1facb) and are not part of the flow, because the placement misses setup
by far more than the free placement.

Cause
-----

The free placement at a density of 0.55 (runs/placed.png) put the
correlator in three pieces on both sides of both bank rows, the demodulator
in two, and the host interface in the centre band, so that nets across the
bank rows routed far longer than estimated (L10) and the clock tree spans
the whole core.

Attempt
-------

``flow/floorplan.py`` sized a box for each unit at a cell density of 0.62:
the demodulator and capture in the south band, the correlator, crossbar and
lanes in the centre band, and the decoder and host in the north band beside
the report memories and the SPI pads. The flat netlist names only 11,134 of
its 59,528 cells by unit, so the other cells were given the unit of most of
their neighbours. The placer's fence mode stopped with a negative target
density (GPL-0302), because it counts every fixed cell of the core against
each region, and the legalizer's fence mode moved cells up to 2,484 um
(DPL-0008, DPL-0033). The script therefore placed each unit alone inside its
box after the stock global placement, with timing-driven placement off.

Result
------

The following table compares the placement with place-5.

==============================  ====================  ====================
Figure                          place-5               regions-1
==============================  ====================  ====================
core_clk setup WNS, TNS         -0.369, -12.51 ns     -11.78, -4,557 ns
core_clk hold WNS               -0.667 ns             -0.670 ns
HPWL                            5.246 m               5.624 m
Nets across bands, length       1,114, 0.594 m        968, 0.754 m
Units outside their band        correlator 3 bands,   none
                                demodulator 2, host
                                in the centre
==============================  ====================  ====================

Each unit is compact in its band, but the paths between units grew: the
worst runs from the lanes' ``wr_valid`` to the host's ``read_data[29]``
through 21 weak gates at 1.4 to 2.1 ns of slew, since no timing-driven pass
sized or buffered them before the resize step. The placement of the host
and of the unassigned cells diverged (GPL-0305), and a global route of the
result was stopped after 12 minutes in its eleventh rip-up round, so no
overflow figure was taken.

Next attempt
------------

Synthesis with the hierarchy kept (``SYNTH_HIERARCHICAL``) names every cell
by its unit, which removes the neighbour vote. The regions then need to
enter one timing-driven global placement rather than a placement per unit,
for example as soft pulls towards each band's centre, so that paths between
units are placed and repaired together.
