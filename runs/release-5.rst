======================================================================
release-5: release 1.4 from a fresh clone to sign-off
======================================================================

Release 1.4 is release 1.3 with the rule for a detection two lags from the
SFD search mended (commit cedfec2, specification 4.4, test noise_lag in
runs/function-14) and the placer's routability pass turned off (commit
9561fcc). The run was made in a fresh clone of commit 9561fcc with
``build/`` an empty folder, by ``make grt BACKEND_CORES=6`` from 15:22 UTC
on 2026-12-25, stopped at 15:44 in the global route's repair once its first
route had shown no overflow, and then by ``make gds`` at the committed
thread counts (4 up to placement, 12 from the tree on), which ran the global
route again from the clock tree's database. Sign-off was run in the same
clone by

    signoff run signoff/lanyard_rx.toml -j 12 --record --out build/signoff/lanyard_rx

Placement
---------

The first start, a fresh clone of cedfec2 by ``make gds`` from 14:26 UTC,
failed in the global route::

  Metal3         1175878        523445           44.52%             1 /  0 / 1636
  Metal5         1681542        367524           21.86%             4 /  0 / 411
  Total          4797912       1316931           27.45%             5 /  2 / 2055
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed tile but two lay in the pad ring west and east of the
core, at the heights of the two bank rows. The 43 nets in them joined
cells on both sides of a bank row, which a net can cross only in the
channels between and beside the banks, since the banks block Metal2 to
Metal4 and signals stay below TopMetal1. Each ran about 360 um through
the ring. The placement that led there had a half-perimeter wire length
of 7.71 m against 6.65 m in runs/release-4. The placer's routability pass
had inflated cells for 13 rounds against 6 in runs/release-4, aiming at a
congestion of 1.01 by its own estimate, which neither run came near
(1.18 and 1.17 at best), and kept its tenth round, so that the
demodulator and the correlator each lay in three pieces across the bank
rows (``reports/.../placed.png`` of that start).

Four changes were tried on that netlist, each to the global route or the
point where it failed:

=============================  ===========  ==========  ===============================
Change                         HPWL         Placement   Global route
                                            setup
=============================  ===========  ==========  ===============================
none (first start)             7.71 m       -0.633 ns   2,055 overflow
Metal3 reserve 0.40 to 0.30    7.71 m       -0.633 ns   2,277 overflow
in the global route alone
congestion taken from the      7.56 m       -2.777 ns   not run
global router
(-routability_use_grt), one
timing pass
routability target 1.25        7.05 m       -0.280 ns   overflow still being removed at
                                                        extra iteration 15 of 30, stopped
no routability pass            6.68 m       -0.010 ns   no overflow, 10.71 m
=============================  ===========  ==========  ===============================

With the global router as the placer's congestion estimate, the target was
reached in 8 rounds, but the placer's second timing pass then crashed in
the resizer (signal 8 in ``dpl::Opendp::pointOffMacro``), and with the
second pass moved ahead of the routability rounds it was not run at all,
which left -2.78 ns. The last two rows ran side by side in fresh clones of
their commits at 4 threads up to placement and 6 from the tree on. Without
the routability pass the units stay in the blocks of runs/release-4, with
the demodulator south of the banks and east in the centre band and the
correlator west and north, and the global route had no overflow. Commit
9561fcc keeps that setting, the other was dropped, and the run went on
from it.

Stages
------

The stage times are those of the result files and logs. The run had the
machine to itself but for the trial sessions of section Placement before
15:44 and the checks of the seventh round's script beside the ECO rounds.

=============================  ================  =========================================
Stage                          Time              Note
=============================  ================  =========================================
synthesis                      2 min 42 s        204,199 cells, as in the first start
floorplan, pads, grid          35 s
global placement               4 min             no routability pass
resizing, detailed placement   2 min             -0.010 ns core_clk setup
placement checks, clock tree   5 min             +0.28 ns after the tree's repair
global route                   30 min            from 15:44 at 12 threads, no overflow,
                                                 repair to -0.936 ns
detailed route                 40 min            0 violations, to 16:54 UTC
ECO rounds 1 to 6              29 + 20 + 19 +    5,823, 2,760, 874, 430, 85 and 258
                               11 + 10 + 10 min  touched nets
ECO round 7                    10 min            271 buffers removed, 5 sized up, its
                                                 fourth form (below)
final report, fill, GDS        13 min            to 19:46 UTC with the pictures
=============================  ================  =========================================

``make gds`` was stopped four times in its final stages to take in the
seventh round and its three changes (commits a84fc09, a7cad9e, 69b34c4 and
46bb88a),
each time after the sixth round's database and extraction had been written,
and was started again in the same clone, where it found every stage up to
the sixth round up to date. From the first start of the clone at 15:22 to
the GDS took 4 h 24 min.

Route and ECO
-------------

The global route's repair ended at -0.936 ns of functional setup on 90
endpoints, with the burst window's ``follow_q`` register the worst, against
-1.050 ns in runs/release-4. The detailed route and each round's input,
extracted as sign-off extracts them, read the figures of the following
table (slow corner, maximum RC).

==================  ===============  ===============  =============  ============
Round input         func setup       func hold        shift setup    nets over a
                                                                     limit
==================  ===============  ===============  =============  ============
raw route           -0.506 ns        -0.032 ns        +1.106 ns      26
round 2             -1.391 ns        +0.047 ns        +1.106 ns      0
round 3             -1.704 ns        +0.075 ns                       0
round 4             -2.422 ns        +0.089 ns                       0
round 5             -2.396 ns        +0.100 ns        +1.017 ns      0
round 6             -2.39 ns         +0.10 ns                        0
round 7             -2.36 ns         +0.10 ns         +1.02 ns       0
final               -0.06 ns         +0.10 ns         +1.02 ns       0
==================  ===============  ===============  =============  ============

Every round of ``flow/eco.tcl`` left its successor a worse input. The late
paths all ended in the symbol energy's term registers (``s1_term_q``) and
the burst window's ``follow_q``, and ran through runs of up to 21
``sg13g2_buf_1`` in series in one spot, named by the resizer's rebuffering,
2.8 ns at the slow corner, while the min paths through them kept more than
1.7 ns of hold slack. Why the repair builds such runs was not traced. The
seventh round (``flow/eco_unchain.tcl``) takes them out and then sizes up the
weak buffers left on late paths. Its three forms, each run on the sixth
round's database and extraction, gave the results of the following table.

=========================================  ========  ================  ============
Form (commit)                              Buffers   func setup,       func TNS
                                           removed   extracted
=========================================  ========  ================  ============
runs within 30 um (a84fc09)                233       -0.61 ns          -6.61 ns
runs within 100 um (a7cad9e)               271       -0.12 ns          -0.32 ns
and one weak buffer sized up (69b34c4)     271       -0.05 ns          -0.12 ns
and five below twice the margin (46bb88a)  271       -0.06 ns          -0.14 ns
=========================================  ========  ================  ============

The first form missed a run of 18 buffers ahead of ``follow_q[14]`` that
wanders over a box of about 70 um between cells 5 um apart. With the runs
out, three ``s1_term_q`` paths still passed through ``sg13g2_buf_1`` cells
that drive 0.07 pF at 0.46 ns of slew, below the fifth round's limit. The
round's own timing read +0.26 ns after sizing one of them up, against
-0.05 ns on its extracted wires, because the merged nets are timed on the
placement's estimate there. With the limit of the sizing raised to twice
the margin it sized up five buffers, but not the second one on those paths
(``place33509``), whose net the estimate likely left below 0.35 ns of slew
(reasoned, not traced), and the wires read -0.06 ns. The run was not
stopped again, and the layout went to sign-off with that miss.

Verdict
-------

Sign-off ran in the clone at commit 46bb88a from 19:46 to 20:37 UTC
(3,062 s) and read SIGNOFF FAIL: 26 checks passed, the slack check failed
on one item, the routing check's top-layer item was open on its 'tool:'
row of ``signoff/pending`` (the 45 signal bond pads, as in every release
run), and lock, frozen, rebuilt, levels, faults and record were not
applicable (no locked folder beside the clone, and record because
``--record`` wrote ``runs/signoff.csv`` anew).

::

  FAIL  slack        38 of 39 items passed, 254 s
        fail setup/func/slow_1p08V_125C: -0.057461 ns (at least 0), u_core.u_demod.u_search.lane_phase[8]$_DFF_PN0_/Q to u_core.u_demod.u_search.s1_term_q[23]$_...
  OPEN  routing      5 of 6 items passed, 1053 s
        fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1640.000 2465.000 um, ...
  PASS  drc          3 of 3 items passed, 1786 s
  PASS  lvs          25 of 25 items passed, 2202 s
  SIGNOFF FAIL lanyard_rx (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other timing item was met: setup at the typical and fast corners,
the ``shift`` mode at every corner, hold in both modes at every corner,
and the slew, capacitance and fanout limits. The drc check passed its
main, density and well decks on the GDS with the second fill pass of
c14d3f6, including M2.j, which failed in runs/release-4.

The recorded figures that moved against release 1.3's ``runs/signoff.csv``
are given in the following table.

==================  ===========  ===========  ==============================================
Figure              Release 1.3  Release 1.4  Cause
==================  ===========  ===========  ==============================================
synth_cells         203,929      204,153      the two-lag rule's comparator, flops and
                                              gates, and synthesis around them
setup_slack_ns      +0.079       -0.057       the late paths left by the ECO rounds
                                              (section Route and ECO)
hold_slack_ns       +0.072       +0.098       shift mode at fast
power_mw            130.36       131.71       clock network 38.77 to 39.82 mW; not traced
                                              further
wire_length_um      8.2337e6     8.3383e6     +1.3%, a new placement
timed_endpoints     98,028       98,306       +278
excepted_endpoints  15,751       15,768       +17 under the existing exceptions
cell_area_um2       2.1029e6     2.1042e6     +0.06%
==================  ===========  ===========  ==============================================

The figures of both releases, from sign-off's report unless an own script
is named, are given in the following table.

=================================  ==========================  ==========================
Figure                             release-4 (1.3)             release-5 (1.4)
=================================  ==========================  ==========================
logic cells (size count)           97,979                      98,089
synthesized cells                  203,929                     204,153
registers                          15,346                      15,348
placed cells                       125,116                     125,521
utilization, floorplan / final     53.67 / 60.08%              53.70 / 60.10%
setup, func, slow / typ / fast     +0.079 / +2.774 / +3.499    -0.057 / +2.886 / +3.593 ns
hold, func, slow / typ / fast      +0.248 / +0.167 / +0.101    +0.240 / +0.158 / +0.100 ns
setup, shift, slow / typ / fast    +0.861 / +4.199 / +5.933    +1.017 / +4.308 / +6.013 ns
hold, shift, slow / typ / fast     +0.248 / +0.166 / +0.072    +0.240 / +0.158 / +0.098 ns
core_clk insertion, s / t / f      2.442 / 1.585 / 1.081 ns    2.457 / 1.593 / 1.085 ns
clock skew, clock slew (sign-off)  0.811 ns, 140 ps            0.760 ns, 132 ps
wire length, vias                  8.23 m, 906,681             8.34 m, 922,658
power, workload, typical           130.36 mW                   131.71 mW
of it clock network, SRAMs, pads   38.77, 32.34, 0.169 mW      39.82, 32.34, 0.141 mW
IR drop, VDD                       0.72% (8.628 mV)            0.74% (8.910 mV)
router and DRC violations          0 and 1 (M2.j)              0 and 0
coverage, lines and branches       98.55%, 97.00%              98.56%, 97.01%
mutants, all and control           86.7%, 100%                 86.7%, 100%
=================================  ==========================  ==========================

Own checks and tables
---------------------

Beside sign-off, ``make handoff`` wrote its 11 views in ``build/handoff``
(GDS, LEF, netlist, both modes' SDC, and Liberty and SPEF at three corners,
each corner's timing model in a session of its own), and ``make -k xcheck
xcheck-selftest scan-flush scan-flush-selftest`` ended with exit status 0,
each bad-input case failing as expected:

* four-state reset check on the synthesized netlist: passed;
* scan flush of the final netlist: four chains of 3,873 and 3,874 flops
  (15,494: the 15,348 flops of the RTL and the 146 spare flops), chain 3
  headed by the falling-edge ``spi_miso`` flop, no mismatch.

After sign-off, ``make doc-tables DOC_RUN=release-5`` wrote
``doc/pad_table.rst`` and ``doc/bank_slack.rst`` from the final database
and sign-off's parasitics, and ``make -k measure measure-selftest`` ended
with ``measure: all met`` and every bad input failing as expected:

* utilization: 53.70% at the floorplan (band 50 to 54%), 60.10% final;
* ``core_clk`` skew on sign-off's parasitics, SRAM clock pins included:
  0.449 ns at the slow corner (2.261 to 2.711 ns) and 0.192 ns at the fast
  corner (1.001 to 1.193 ns), against 0.6 ns;
* grid current: worst 0.559 of the LEF's limit, on a VSS Metal1 rail;
* bank slack: setup and hold met at both corners, worst +0.309 ns (return,
  bank 0, slow) and +0.101 ns (request hold, bank 5, fast), farthest bank 0
  at 2,015 um from the crossbar;
* pad ring: the 81 pads meet the specification's order and counts;
* top layer: no net with wiring on TopMetal1 or TopMetal2.

``make measure-spares`` counted 1,168 spare cells, 0.93% of the 125,521
placed cells.

Not run
-------

A further ECO round for the remaining 0.057 ns; the kit's extra rule
decks; the stricter antenna deck of the kit's documentation; ``make
gating-analysis`` on the new RTL; ``make mutant-proof`` on release 1.4's
RTL; a local CI run of the landed commit; and ``make signoff`` as one
command, since the flow, sign-off and the own checks were started as
separate commands of the same clone.
