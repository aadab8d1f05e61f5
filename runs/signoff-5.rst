=========================================================
signoff-5: the first freeze with the built clock tree
=========================================================

The run was the sign-off step of ``make signoff`` on the layout of
runs/backend-4 (commit 69f5ada: RTL of the first freeze, 8f4780e, the built
``core_clk`` tree and three ECO rounds), ``signoff run
signoff/lanyard_rx.toml -j 6``, in both modes at the slow, typical and fast
corners, with every check but the kit's extra rule decks. It took 64
minutes beside other runs.

The verdict was SIGNOFF FAIL. 26 checks passed, the routing check was open
on its 'tool:' row (tried again, same 45 bond pads), and three checks
failed:

* slack: setup in ``func`` at the slow corner, -0.496 ns on 1 endpoint,
  ``u_corr.u_peak.pass_peak_i[1]`` to ``u_corr.u_carrier.x[22]``, under its
  pending row; and that row's neighbour for shift hold, which no longer
  matched a miss.
* electrical: one pin over its capacitance limit in both modes at the slow
  corner, the report memory's output ``g_report[0].u_sram.u_macro/A_DOUT[18]``
  at 65.85 fF against the macro's 64 fF, under its pending row; and the slew
  row, which no longer matched a miss.
* record: ``runs/signoff.csv`` still held the figures of runs/signoff-4.

The stale rows and the record are updated since. The following table
compares the run with runs/signoff-4, whose layout had the first tree.

==============================  ==================  ==================
Figure                          signoff-4           signoff-5
==============================  ==================  ==================
setup, func, slow               -0.880 ns           -0.496 ns
setup, shift, slow              met                 +0.350 ns
hold, func, worst corner        met                 +0.092 ns (fast)
hold, shift, worst corner       -0.002 ns (fast)    +0.047 ns (fast)
slew pins                       3                   0
capacitance pins                1                   1 (an SRAM output)
core_clk insertion, slow        3.1 to 4.6 ns       2.464 ns
clock skew (sign-off's)         1.676 ns            0.956 ns
clock slew                      n/a                 60 ps
placed cells                    81,999              78,928
utilization                     58.49%              57.12%
power, workload                 132.36 mW           120.20 mW
IR drop, VDD                    0.91%               0.83%
==============================  ==================  ==================

LVS, DRC (main, density and well decks), antennas, gate-level simulation,
equivalence, the RTL comparison, coverage and both mutant sets passed. The
setup miss is the carrier tracker's input path, which the second freeze
removes with a register stage. The capacitance pin is the report memory's
``A_DOUT[18]``, whose net is routed over 65 fF. The flow's own report on the
final wires (``eco_report.log``) lists it too (0.07 pF against 0.06 pF), but
the ECO rounds buffered only nets driven by standard cells, and
``repair_design`` sized the net from its placement estimate. Later reading
of that report found this, and the ECO now buffers an SRAM output beside
its pin.

Own checks
----------

The own checks ran after sign-off on the same layout (``make -k
own-checks``). The following figures were read from their log.

=========================  ===============================================  =======
Measurement                Figure                                           Verdict
=========================  ===============================================  =======
core_clk skew, slow        2.230 to 2.867 ns, 0.637 ns                      missed
core_clk skew, fast        0.976 to 1.343 ns, 0.367 ns                      met
SRAM clock pins, slow      2.323 to 2.473 ns                                inside
Grid current density       0.507 of the LEF limit (VSS Metal1)              met
Starting utilization       52.25% at the floorplan (57.12% final)           met
Four-state reset check     no unknown control output                        met
Scan flush, final netlist  4 chains of 2,724 flops, 0 mismatches            met
=========================  ===============================================  =======

The built tree took the slow-corner skew from 1.036 ns (runs/signoff-3) to
0.637 ns, 37 ps over the limit. The latest sinks are correlator lag
registers and the earliest correlator slot registers. Bank slack, the pad
table and the top-layer check were still running when this record was
written and are not recorded here.
