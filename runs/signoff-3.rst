=========================================================
signoff-3: full sign-off run after the ECO rounds
=========================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 12 --record`` on the
layout of runs/backend-2 (RTL of 8f4780e, flow, bench and configuration of
b80d1f0), in both modes at the slow, typical and fast corners, with every
check but the kit's extra rule decks. It started at 07:54, ended at 08:45
and wrote ``runs/signoff.csv``. The own checks ran after it on the same
layout (``make -k own-checks``).

The following table gives the result of each check.

============  ==========  ============================================
Check         Result      Items
============  ==========  ============================================
lock          pass        2 of 2
design        pass        14 of 14
bench         pass        17 of 17
coverage      pass        3 of 3, 98.7% lines, 96.8% branches
mutants       pass        2 of 2, 28 of 30 and 18 of 20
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
power         pass        5 of 5, 132.1 mW on the workload
ir            pass        2 of 2, 0.91% VDD, 0.76% VSS
drc           open        3 of 5
lvs           pass        25 of 25
corners       pass        12 of 12
parasitics    pass        3 of 3
slack         open        34 of 39
clocks        fail        16 of 17, only the stale pending row
electrical    open        14 of 19
sdc           pass        22 of 22
constrained   pass        19 of 19
exceptions    pass        3 of 3
rebuilt       n/a         no view listed
levels        n/a         no hardened block
goals         pass        3 of 3
faults        n/a         no fault listed
record        n/a         17 figures written
============  ==========  ============================================

The verdict was SIGNOFF FAIL on the clocks check alone: every clock item
passed, so its pending row no longer matched a miss and is removed since.

Timing
------

The following table compares the misses with those of runs/signoff-2, on
the layout before the ECO rounds.

======================  ============================  ============================
Item                    signoff-2                     signoff-3
======================  ============================  ============================
setup/func/slow         -0.861 ns, 85 endpoints       -0.653 ns, 1 endpoint
hold/func, slow         -0.019 ns, 4 endpoints        met
hold/func, typical      -0.061 ns, 6 endpoints        met
hold/func, fast         -0.103 ns, 12 endpoints       -0.003 ns, 1 endpoint
hold/shift, slow        -0.263 ns, 6 endpoints        -0.205 ns, 1 endpoint
hold/shift, typical     -0.244 ns, 11 endpoints       -0.176 ns, 2 endpoints
hold/shift, fast        -0.229 ns, 25 endpoints       -0.148 ns, 4 endpoints
slew, slow              87 pins                       6 pins in each mode
capacitance             42 slow, 18 typ, 6 fast       func 1 slow, shift 5 slow
                                                      and 1 typical
clock-pin slew, typ     16 pins, up to 396 ps         met
======================  ============================  ============================

The setup miss is ``u_corr.u_peak.pass_peak_i[1]`` to
``u_corr.u_carrier.x[22]``, the func hold miss
``u_capture.position[7]`` to ``u_demod.search_offset[8]``, and the shift
hold misses end on the scan data pin of ``u_corr.u_engine.code_nonzero[21]``.
Each is the figure that ``flow/eco_report.tcl`` gave after the second round
(runs/backend-2), so the flow's extraction and sign-off's agree.

DRC
---

GatPoly rose to 15.50% and Metal2 to 35.93%, and every 800 um window on
Metal1 to Metal4 passed. Two rules failed:

================  ======  =========================================================
Rule              Count   Cause
================  ======  =========================================================
M2Fil.a2          66,505  Metal2 fill bars 10 um long, over the 5 um fill width
                          limit
M5Fil.h           10      800 um windows over the bank rows under 25% on Metal5
================  ======  =========================================================

The densities read Activ 38.30%, GatPoly 15.50%, Metal1 36.67%, Metal2
35.93%, Metal3 45.59%, Metal4 48.89%, Metal5 45.21%, TopMetal1 41.06% and
TopMetal2 37.07%. The 1,116 pad exit markers were noted and not counted,
and the extra rule decks were not run. With the bars cut to 4.8 um and
Metal5 fill over the SRAMs, the rule decks and LVS passed on the refilled
GDS (runs/drc-4).

Own checks
----------

=========================  ===============================================  =======
Measurement                Figure                                           Verdict
=========================  ===============================================  =======
core_clk skew, slow        3.105 to 4.140 ns, 1.036 ns                      missed
core_clk skew, fast        1.362 to 1.923 ns, 0.561 ns                      met
SRAM clock pins, slow      3.252 to 3.452 ns                                inside
Bank slack, setup          0.354 ns worst (bank 4 request)                  met
Bank slack, hold           0.052 ns worst (banks 3 and 7 request)           met
Farthest bank              bank 4, 1,572 um from the crossbar               n/a
Grid current density       0.551 of the LEF limit (VSS Metal1)              met
Starting utilization       54.13% of the core (3_place.odb)                 missed
Bond and pad table         81 pads in the specification's order             met
Wiring above Metal5        0 nets                                           met
Scan flush, final netlist  4 chains of 2,724 flops, 0 mismatches            met
Four-state reset check     no unknown control output (synthesized netlist)  met
=========================  ===============================================  =======

Each self-test failed on its bad input as it must. Skew and utilization
come from the tree and the placement, which the ECO rounds did not change.
