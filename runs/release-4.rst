======================================================================
release-4: release 1.3 from a fresh clone to sign-off
======================================================================

The run was made in a fresh clone of commit 2824949 with ``build/`` an
empty folder, by ``make gds``, started at 07:43:45 UTC on 2026-12-25. The
flow ran at its committed thread counts: 4 up to placement and 12 from the
tree on. Sign-off was run in the same clone by

    signoff run signoff/lanyard_rx.toml -j 14 --record --out build/signoff/lanyard_rx

``--record`` was given because the repairs were known to move the recorded
figures; the moves are read below. Three earlier starts of this run were
stopped, each at the stage that showed a cause in the new RTL (section
Starts).

Starts
------

Three starts of the run were stopped before this one, each at the stage
that showed a cause in the new RTL, and each cause was mended in the RTL
before the next start.

=====================  ==========  ====================  ==========================================
Start                  Commit      Stopped at            Cause and mend
=====================  ==========  ====================  ==========================================
06:04 UTC              7ae6eb9     placement, -3.14 ns   the symbol energy's squares and sum in one
                                                         cycle (11.2 ns); split over two stages
                                                         (70fee66)
06:24 UTC              70fee66     clock tree            the energy then counted the centre finger
                                                         only, which a model probe showed to be
                                                         wrong (b670f94); placement had read
                                                         -0.64 ns
06:48 UTC              b670f94     detailed route,       the global route's repair ended at
                                   first minutes         -0.972 ns with the detection product the
                                                         worst endpoint; its multiplicand and the
                                                         energy's word sum registered (2824949)
=====================  ==========  ====================  ==========================================

Verdict
-------

Sign-off read SIGNOFF FAIL: 26 checks passed, the drc check failed on one
item, the routing check's top-layer item was open on its 'tool:' row of
``signoff/pending`` (the 45 signal bond pads again), and lock, frozen,
rebuilt, levels, faults and record were not applicable (no locked folder
beside the clone, and record because ``--record`` wrote
``runs/signoff.csv`` anew). It ran from 11:41 to 12:38 UTC.

::

  FAIL  drc          3 of 4 items passed, 2026 s
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
  OPEN  routing      5 of 6 items passed, 964 s
        fail top_layer: 45 nets above Metal5
  SIGNOFF FAIL lanyard_rx (not signed off): 26 passed; failed: drc; open: routing

The global Metal2 density of the final GDS is 34.98% by a KLayout sum of
Metal2 and its fill over the die, made by hand for this record and not a
project check, against 35.43% on release 1.2's GDS by the same sum: the sixth round's wires and the
layout's other changes left 0.05 mm2 less room for Metal2 fill. Commit
c14d3f6 adds a second pass of fill squares in what the first leaves on the
layers with bars. A trial of the committed ``flow/seal_fill.py`` on this
run's merged GDS placed 8,438 more Metal2 squares and read 35.06% by the
same sum. The clone was then brought to c14d3f6 and ``make gds`` run again
(12:39 to 12:53 UTC); it remade only the filled GDS, with 8,438, 7,020 and
4,269 more squares on Metal2, Metal3 and Metal4. Sign-off's drc check alone
on that GDS, ``signoff run signoff/lanyard_rx.toml -j 12 --only drc --out
build/signoff/drc_fill`` (12:53 to 13:12 UTC), read::

  PASS  drc          3 of 3 items passed, 1402 s

The fill change does not touch the wires, cells or netlist, so the other
checks of the full run stand for the layout, but no single sign-off run
covers the final GDS. Setup, hold, slew, capacitance and fanout are met in both modes at
every corner, and LVS, antennas, gate-level simulation, equivalence and the
RTL check pass.

The recorded figures that moved against release 1.2's ``runs/signoff.csv``
are given in the following table.

==================  ===========  ===========  ==============================================
Figure              Release 1.2  Release 1.3  Cause
==================  ===========  ===========  ==============================================
synth_cells         193,443      203,929      the repairs' logic: phase sums, the value at
                                              the previous lag, the second CORDIC run, the
                                              symbol energy and its stages
logic_cells         92,997       97,979       the same logic
registers           14,828       15,346       +518 flops of the same logic
cell_area_um2       2.0114e6     2.1029e6     the same logic and its repair buffers (+4.5%)
power_mw            126.88       130.36       the same logic, 2.7% more on the workload;
                                              clock network 37.48 to 38.77 mW
setup_slack_ns      +0.405       +0.079       the rotator's phase sum, closed by the sixth
                                              ECO round with little margin (section Route
                                              and ECO)
hold_slack_ns       +0.087       +0.072       shift mode at fast
clock skew          0.762 ns     0.811 ns     sign-off's figure, not traced
clock slew          127 ps       140 ps       sign-off's figure, within 150 ps
timed_endpoints     95,121       98,028       +2,907 with the added flops
excepted_endpoints  15,230       15,751       +521 under the existing exceptions
wire_length_um      8.0011e6     8.2337e6     +2.9%
drc_violations      0            1            M2.j, above
==================  ===========  ===========  ==============================================

The figures of both releases, from sign-off's report unless an own script
is named, are given in the following table.

=================================  ==========================  ==========================
Figure                             release-3 (1.2)             release-4 (1.3)
=================================  ==========================  ==========================
logic cells (size count)           92,997                      97,979
synthesized cells                  193,443                     203,929
registers                          14,828                      15,346
placed cells                       119,008                     125,116
utilization, floorplan / final     52.37 / 58.46%              53.67 / 60.08%
setup, func, slow / typ / fast     +0.405 / +2.922 / +3.583    +0.079 / +2.774 / +3.499 ns
hold, func, slow / typ / fast      +0.178 / +0.135 / +0.100    +0.248 / +0.167 / +0.101 ns
setup, shift, slow / typ / fast    +0.542 / +4.059 / +5.886    +0.861 / +4.199 / +5.933 ns
hold, shift, slow / typ / fast     +0.178 / +0.135 / +0.087    +0.248 / +0.166 / +0.072 ns
core_clk insertion, s / t / f      2.453 / 1.589 / 1.082 ns    2.442 / 1.585 / 1.081 ns
clock skew, clock slew (sign-off)  0.762 ns, 127 ps            0.811 ns, 140 ps
wire length, vias                  8.00 m, 866,169             8.23 m, 906,681
power, workload, typical           126.88 mW                   130.36 mW
of it clock network, SRAMs, pads   37.48, 32.32, 0.165 mW      38.77, 32.34, 0.169 mW
IR drop, VDD                       0.69% (8.288 mV)            0.72% (8.628 mV)
router and DRC violations          0 and 0                     0 and 1 (M2.j)
coverage, lines and branches       98.49%, 96.93%              98.55%, 97.00%
mutants, all and control           86.7%, 95.0%                86.7%, 100%
=================================  ==========================  ==========================

Repairs
-------

Two defects of release 1.2 were found by simulating the chip at its ports
against the requirements and the specification. Each repair below has a
bench test that failed on release 1.2's RTL (commit c0bb820's ``rtl/``
with the new bench and cases) and passes on release 1.3's
(runs/function-13).

=====================================  ================================  ==========================================
Defect                                 Release 1.2 on its test           Test (run, case)
=====================================  ================================  ==========================================
a search begun on a near-silent        blink 1 never reported, one       ``sync_mid``, case ``silent_gap``
block took a false SFD on the next     frame dropped, ``EVENTS`` 6
blink's preamble, which was lost       against 5
the same with ``DET_THRESH`` at 8,     one frame dropped                 ``sync_mid``, case ``silent_low``
where searches begin in the gap
a tracking pair on two paths moved     ``CARRIER`` -375 against 0,       ``carrier``, case ``track_paths``
``CARRIER`` by half a bin              amplitudes 2,193 and 3,903
                                       against 3,099 and 5,505
=====================================  ================================  ==========================================

Detection (commit 7ae6eb9). The detection compared 4 peak with
``DET_THRESH`` floor(sum/512). With noise of 0.11 to 0.125 steps rms
nearly every sample of silence is 0, and two nonzero samples in one phase
give a flat level of 14 over about half of that phase's lags, against a
level of 1 over all 508, so such blocks passed (2 in 100 blocks in the
model). A block is now a detection when 512 peak > ``DET_THRESH``
max(P, 128), P being the sum of the 127 magnitudes of the peak's phase. In
the model no block of silence is detected at any level from 0.05 to 1.0
steps (5,400 blocks at 0.105 to 0.18 steps).

SFD (commits 7ae6eb9 and b670f94). The decision compared the SFD window
only with the preamble values before it, so the sidelobes of another
blink's preamble at a lag without a path, small but of consistent sign,
settled a search and took an SFD. The SFD now also needs A > 8E, E being
the running mean of the symbol energy at the three fingers, kept exactly as
8E. A scan of 1,000 model stimuli with near-silent gaps, under release
1.2's detection rule, gave at most 0.37 for A/8E on the candidates that the
other conditions accepted, and no false frame; real SFDs in the cases give
10.5 (noisy) to 184. The first form (the centre finger's energy as a
truncated mean, 7ae6eb9) took a false SFD with ``DET_THRESH`` at 8 where the
mean had decayed to 0, and was replaced.

Tracking (commit 7ae6eb9). A pair took the phase step from the two blocks'
peaks, which can lie on different paths within two lags. corr_peak now
latches each block's value at the previous full pass's peak lag, and the
tracking runs its CORDIC on that value and on the own peak, so the step is
that of one path. The update lands up to 109 cycles after the pass.

Register stages (commits 70fee66 and 2824949). The symbol energy's squares
and sum took 11.2 ns in one cycle at placement, and at the global route the
detection multiplier's phase select and 41-bit add (-0.81 ns) and the
energy's word sum (-0.40 ns) were the worst paths. The energy now takes
three stages and the multiplier's first step only loads its multiplicand,
with the same results and cycle counts (the bench passed on each change).

Stages
------

The stage times are those of the result files. The run had the machine to
itself but for the function and CI runs of runs/function-13 and runs/ci-9
during synthesis and placement.

=============================  ================  =========================================
Stage                          Time              Note
=============================  ================  =========================================
synthesis                      2 min 48 s
floorplan, pads, grid          30 s
global placement               5 min 50 s        spares and chains
resizing, detailed placement   1 min 52 s        -0.46 ns core_clk setup (-4.32 ns total)
placement checks, clock tree   5 min 34 s        +0.19 ns after the tree's repair
global route                   28 min 14 s       no overflow, repair to -1.050 ns
detailed route                 39 min 18 s       0 violations, to 09:07 UTC
ECO rounds 1 to 5              23 + 22 + 23 +    4,221, 2,266, 366, 131 and 109 touched
                               20 + 21 min       nets
stopped, pulled f011910        11:00 to 11:06    the final stage of the fifth round's
                                                 database, stopped
ECO round 6                    20 min            6 drivers buffered, 143 touched nets
final report, fill, GDS        15 min            to 11:41 UTC with the pictures
=============================  ================  =========================================

``make gds`` of 2824949 ran with no step repeated or marked up to date by
hand until it was stopped at 11:05 UTC, in the fill and GDS of the fifth
round's database. The clone was then brought to commit f011910, which adds
the sixth round, and ``make gds`` was started again at 11:05:55. It found
every stage up to the fifth round up to date and ran the sixth round and
the final stages, ending with exit status 0 at 11:41:20. From the first
start to the GDS took 3 h 58 min.

Route and ECO
-------------

The global route's repair ended at -1.050 ns of functional setup on 139
endpoints (-8.5 ns total), against -0.545 ns in runs/release-3, with the
carrier rotator's phase sum worst. The detailed route and each round's
input, extracted as sign-off extracts them, read the figures of the
following table (slow corner, maximum RC).

=============  ===============  ===============  =============  ============
Round input    func setup       func hold        shift setup    nets over a
                                                                limit
=============  ===============  ===============  =============  ============
raw route      -0.984 ns        +0.001 ns        +0.896 ns      14
round 2        -1.562 ns        +0.075 ns        +0.869 ns      1
round 3        -0.927 ns        +0.099 ns        +0.860 ns      0
round 4        -1.043 ns        +0.099 ns        +0.861 ns      0
round 5        -0.959 ns        +0.101 ns        +0.861 ns      0
round 6        -0.590 ns        +0.100 ns        +0.860 ns      0
final          +0.080 ns        +0.100 ns        +0.860 ns      0
=============  ===============  ===============  =============  ============

The worst path ran from ``word_freq`` to ``phase[23]`` in the carrier
rotator, whose cells lie in two groups about 400 um apart (y of 650 and
1,020 to 1,160 um). Weak gates drove the nets between them: a
``sg13g2_nand3_1`` at 2.2 ns of slew into 0.16 pF (1.74 ns of delay), an
``sg13g2_inv_1`` at 0.98 ns and the register's own output at 0.88 ns. Each
round's repair, which estimates the nets it touches from the placement,
reached about -0.50 ns, and the round's routing took it back to about
-0.95 ns. The fifth round's resizing of 13 slow buffers left -0.59 ns. The
sixth round (``flow/eco_drivers.tcl``) put an ``sg13g2_buf_8`` beside each
of six drivers above 0.5 ns of slew on paths below the 0.30 ns margin,
among them that ``nand3_1``, and its routed wires read +0.08 ns. The clock
gate enables of the demodulator (-1.56 ns at the second round's input)
were repaired by that round. The wires the rotator's logic spans come from
the placement, and the RTL of the rotator is release 1.2's; the cause of
the split was not traced.

Own checks
----------

The own checks ran in the clone: ``make -k xcheck xcheck-selftest
scan-flush scan-flush-selftest`` beside sign-off (11:41 to 12:02 UTC,
exit status 0) and, once sign-off had written its parasitics and IR
results, ``make -k measure measure-selftest`` from 12:38 UTC. The first
command's results, each with its bad-input cases failing as expected:

* four-state reset check on the synthesized netlist: passed;
* scan flush of the final netlist: four chains of 3,873 flops (15,492: the
  15,346 flops of the RTL and the 146 spare flops), chain 2 headed by the
  falling-edge ``spi_miso`` flop, no mismatch.

``make -k measure measure-selftest`` ended with ``measure: all met`` and
every bad input failing as expected (12:38 to 12:47 UTC):

* utilization: 53.67% at the floorplan (band 50 to 54%), 56.05% placed and
  60.08% final;
* ``core_clk`` skew on sign-off's parasitics, SRAM clock pins included:
  0.454 ns at the slow corner (2.267 to 2.721 ns) and 0.190 ns at the fast
  corner (1.013 to 1.203 ns), against 0.6 ns;
* grid current: worst 0.419 of the LEF's limit, on a VSS Metal1 rail;
* bank slack: setup and hold met at both corners, worst +0.418 ns (return,
  bank 4, slow) and +0.101 ns (request hold, banks 0 and 6, fast), farthest
  bank 4 at 1,805 um from the crossbar;
* pad ring: the 81 pads meet the specification's order and counts;
* top layer: no net with wiring on TopMetal1 or TopMetal2.

``make measure-spares`` counted 1,168 spare cells, 0.93% of the 125,116
placed cells. ``doc/pad_table.rst`` and ``doc/bank_slack.rst`` were not
generated again and stay at runs/release-3.

Not run
-------

A full sign-off run on the GDS of commit c14d3f6 (its drc check alone
passed); the kit's extra rule decks; the stricter antenna deck of the kit's
documentation; ``make gating-analysis`` on the new RTL, so the registers
that releases 1.2 and 1.3 added are not gated; ``make handoff``; and
``make signoff`` as one command, since the flow, sign-off and the own
checks were started as separate commands of the same clone.
