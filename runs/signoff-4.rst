=========================================================
signoff-4: full sign-off run after the third ECO round
=========================================================

The run was ``signoff run signoff/lanyard_rx.toml -j 8 --record`` on the
layout of runs/backend-3 (RTL of 8f4780e, flow of dba72c3, first clock
tree), in both modes at the slow, typical and fast corners, with every check
but the kit's extra rule decks.

The verdict was SIGNOFF FAIL. 26 checks passed. The slack check failed only
because the pending row for func hold no longer matched a miss, and the
record check because ``runs/signoff.csv`` still held the figures of
runs/signoff-3. Both rows are updated since. The open items were the
following.

==========================  ===================================================
Item                        Figure
==========================  ===================================================
setup/func/slow             -0.880 ns, 1 endpoint, ``u_corr.u_peak.pass_peak_i[1]``
                            to ``u_corr.u_carrier.x[22]``
hold/func                   met at every corner
hold/shift, fast            -0.002 ns, 1 endpoint, scan data pin of
                            ``u_corr.u_engine.g_slot[15].data[5]``
slew, slow                  3 pins, worst 2.719 ns on the net of ``_187848_``
                            (a nand2_2 on the setup path above)
capacitance, slow           1 pin, ``u_dec.req[45]`` at 301.5 fF, both modes
routing/top_layer           the 45 signal bond pads ('tool:' row, tried again)
==========================  ===================================================

LVS, DRC, antennas, IR drop (0.91% of VDD), power (132.36 mW on the
workload), gate-level simulation, equivalence, coverage and the mutant sets
(28 of 30 caught in the first set) passed. Sign-off's own figures were a
core_clk skew of 1.676 ns, 58.49% utilization and 81,999 placed cells.

The following table compares the misses with those of runs/signoff-3.

======================  ============================  ============================
Item                    signoff-3                     signoff-4
======================  ============================  ============================
setup/func/slow         -0.653 ns, 1 endpoint         -0.880 ns, 1 endpoint
hold/func, fast         -0.003 ns, 1 endpoint         met
hold/shift, worst       -0.205 ns at slow             -0.002 ns at fast
slew pins               6 in each mode                3
capacitance pins        1 func, 6 shift               1 in each mode
======================  ============================  ============================

The own checks ran after sign-off (``make -k own-checks``). Only the
starting utilization was read from their log, 52.25% at the floorplan
against 52% (met). The build folder was lost with its machine before the
rest of that log was read, so the skew, bank slack, grid current and scan
flush figures of this layout are not recorded, and the pending skew row
keeps the figures of runs/signoff-3. The layout picture of this run was
lost the same way.
