======================================================================
release-6: release 1.4's layout after an eighth ECO round, sign-off
======================================================================

The sign-off of release 1.4's final GDS in runs/release-5 failed one item,
functional setup at the slow corner, by 0.057 ns. This run took the
routed database of that layout (the seventh ECO round's
``5_2_route_eco7.odb`` in the clone of runs/release-5) through an eighth
ECO round and the final stages again, with the flow of commit 046ec3e,
and signed off the new GDS with one full sign-off run in the same clone:

    signoff run signoff/lanyard_rx.toml -j 12 --record --out build/signoff/lanyard_rx

The RTL is release 1.4's (commit cedfec2), unchanged. Commit 63f78a3,
between the two, changes only the CI target check (runs/ci-10).

Diagnosis
---------

The three failing endpoints of runs/release-5 were the symbol energy's
term registers ``s1_term_q[23]``, ``[7]`` and ``[15]``, all on one path
of 46 cells from the scan flop ``u_search.lane_phase[8]``, which drove
51 fF at 0.33 ns of slew (0.549 ns clock to output), through
``place33175`` (``sg13g2_buf_1``, fanout 4, 0.331 ns) and a chain of
drive-1 XOR, NAND and AOI gates. The ECO report on the seventh round's
extraction read the same figure as sign-off (-0.06 ns). The buffers added
by the repair of the earlier rounds had ended as runs in one spot
(runs/release-5), so the eighth round adds none.

Eighth round
------------

``flow/eco_sizeup.tcl`` reads the seventh round's database and its
extraction (``eco/unchained``) and runs ``repair_timing -setup`` with a
margin of 0.15 ns and no move but ``sizeup``. The wires keep their
extracted parasitics; only the resized cells' pins change::

  [INFO RSZ-0094] Found 6 endpoints with setup violations.
  [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max 0.09
  worst slack min 0.10

Six cells ended with a new master: ``lane_phase[8]`` to
``sg13g2_sdfrbpq_2``, ``place33175`` to ``sg13g2_buf_2``,
``place33508`` and ``rebuffer48526`` to ``sg13g2_buf_16``, and
``_303691_`` and ``_303718_`` to drive 2. The warning is the margin of
0.15 ns, not met on three endpoints at +0.09 to +0.11 ns. With the other
125,515 cells locked, the detailed placement could move only the resized
cells. The round routed 98 touched nets again (81 of them had wires), the
clock tree's nets with a non-default rule among them; the detailed route went from 814
violations after its first pass to 0, with no antenna violation, and the
extraction of the result found no open net of 123,437.

The round's report on that extraction (slow and fast corners, maximum and
minimum RC) read:

==============  ============  ============  =============  =============
Mode            setup         hold          setup TNS      hold TNS
==============  ============  ============  =============  =============
func, round 7   -0.06 ns      +0.10 ns      -0.14 ns       0
func, round 8   +0.09 ns      +0.10 ns      0              0
shift, round 8  +1.02 ns      +0.10 ns      0              0
==============  ============  ============  =============  =============

The slew and capacitance violators of the report are the six
board-facing pad pins, whose load sign-off holds to their delay tables'
range; the seventh round's report listed the same pins.

Stages
------

==========================  ==============  =================================
Stage                       Time (UTC)      Note
==========================  ==============  =================================
ECO round 8                 about 21:00 to  with its extraction and report
                            21:11
final report, fill, GDS     21:12 to 21:26  ``make gds``, which found every
                                            stage up to round 7 up to date
sign-off                    21:26 to 22:17  3,009 s at 12 jobs
==========================  ==============  =================================

Verdict
-------

Sign-off read SIGNOFF OPEN: 27 checks passed, the routing check's
top-layer item was open on its 'tool:' row of ``signoff/pending`` (the
45 signal bond pads, as in every release run), and lock, frozen, rebuilt,
levels, faults and record were not applicable (no locked folder beside the
clone, and record because ``--record`` wrote ``runs/signoff.csv`` anew).

::

  PASS  slack        39 of 39 items passed, 295 s
  OPEN  routing      5 of 6 items passed, 1083 s
        fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1640.000 2465.000 um, ...
  PASS  drc          3 of 3 items passed, 1662 s
  PASS  lvs          25 of 25 items passed, 2044 s
  PASS  gatesim      24 of 24 items passed, 2061 s
  SIGNOFF OPEN lanyard_rx (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst functional setup path at the slow corner now starts at
``u_search.lane_negative[0]`` and ends at ``s1_term_q[23]``, +0.094 ns.
The recorded figures that moved against runs/release-5 are given in the
following table; every other figure of sign-off's report is unchanged to
the digits given in the README.

==================  ===========  ===========  ==========================================
Figure              release-5    release-6    Cause
==================  ===========  ===========  ==========================================
setup_slack_ns      -0.057461    +0.09413     the eighth round's six larger cells
cell_area_um2       2.10422e6    2.10429e6    the same
power_mw            131.709      131.713      the same
wire_length_um      8.33835e6    8.33839e6    the 98 nets routed again
==================  ===========  ===========  ==========================================

The vias went from 922,658 to 922,665.

Own checks and tables
---------------------

``make handoff`` wrote its 11 views in ``build/handoff`` (from 21:27 to
21:30). ``make -k xcheck xcheck-selftest scan-flush scan-flush-selftest``
ended with exit status 0, each bad-input case failing as expected: the
four-state reset check passed, and the scan flush of the final netlist
shifted four chains of 3,873 and 3,874 flops with no mismatch. After
sign-off, ``make -k measure measure-selftest`` ended with ``measure: all
met`` and every bad input failing as expected:

* utilization: 53.70% at the floorplan (band 50 to 54%), 60.10% final;
* ``core_clk`` skew on sign-off's parasitics, SRAM clock pins included:
  0.449 ns at the slow corner and 0.192 ns at the fast corner, against
  0.6 ns;
* grid current: worst 0.559 of the LEF's limit, on a VSS Metal1 rail;
* bank slack: setup and hold met at both corners, worst +0.301 ns (return,
  bank 0, slow) and +0.101 ns (request hold, bank 5, fast), farthest bank 0
  at 2,015 um from the crossbar;
* pad ring: the 81 pads meet the specification's order and counts;
* top layer: no net with wiring on TopMetal1 or TopMetal2.

``make doc-tables DOC_RUN=release-6`` wrote ``doc/pad_table.rst`` and
``doc/bank_slack.rst``, and ``make measure-spares`` counted 1,168 spare
cells, 0.93% of the 125,521 placed cells.

Two checks that runs/release-5 left out were run on release 1.4's RTL.
``make mutant-proof`` in a fresh clone of commit 046ec3e gave the
expected result in every case:

====================  ======  ========  ========  ======
Case                  Method  Expected  Result    Time
====================  ======  ========  ========  ======
mutant_4_held         sby     PASS      PASS      14 s
mutant_4_clocked      sby     PASS      PASS      15 s
mutant_111            equiv   PROVED    PROVED    68 s
bad_close_inverted    sby     FAIL      FAIL      25 s
bad_phr_inverted      equiv   UNPROVEN  UNPROVEN  52 s
====================  ======  ========  ========  ======

``make gating-analysis`` ran in the layout's clone from its synthesis
checkpoint, under ``nice``, beside sign-off. Its workload run printed
BENCH PASS (48,939 ``core_clk`` cycles). It found 1,450 registers of
15,551 bits, 617 of them under 312 enables, and its rule selected 195
enables, 1,284 copies and 4,797 gated flops, with a predicted saving of
17.33 mW, where the list in use (runs/gating-1) has 181 enables and 4,066
flops. The list it wrote keeps every line of ``flow/gating/enables.txt``
and adds 404 lines for 22 registers. The layout gates by the committed
list, so that file was restored from the commit in the clone; sign-off
does not read it, and ``make handoff`` had ended before it was rewritten.

Not run
-------

``make gds`` in one piece from a fresh clone of 046ec3e, which would run
the eight rounds in order on a new build; the kit's extra rule decks; the
stricter antenna deck of the kit's documentation; and ``make signoff`` as
one command.
