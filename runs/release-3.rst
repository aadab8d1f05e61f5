======================================================================
release-3: release 1.2 from a fresh clone to sign-off
======================================================================

The run was made in a fresh clone of commit cd72b69 with ``build/`` an
empty folder, by ``make gds``, started at 23:43:20 UTC on 2026-12-24. The
flow ran at its committed thread counts: 4 up to placement and 12 from the
tree on. Before sign-off the clone was brought to commit 3f511f9, whose
later commits changed only the model, the bench, the cases and the
documents, and sign-off was run by

    signoff run signoff/lanyard_rx.toml -j 10 --record --out build/signoff/lanyard_rx

from 03:06 to 04:08 UTC on 2026-12-25, beside the own checks. ``--record``
was given because the repairs were known to move the recorded figures; the
moves are read below. Two earlier starts of this run, from commits f16b8f8
and 7af92da at 22:56 and 23:23 UTC, were stopped in placement when the SFD
search's rule changed again (section Repairs).

Verdict
-------

Sign-off read SIGNOFF OPEN: 27 checks passed, the routing check's
top-layer item was open on its 'tool:' row of ``signoff/pending`` (the 45
signal bond pads, whose pins the kit draws on TopMetal2 only, counted as
nets above Metal5), and lock, frozen, rebuilt, levels, faults and record
were not applicable (no locked folder beside the clone, and record because
``--record`` wrote ``runs/signoff.csv`` anew). ``make measure-top-layer``
found no net wired on TopMetal1 or TopMetal2 in the final DEF. The drc
check passed on the main, density and well decks; the kit's extra rule
decks were not run (``[decks] extra_rules = false``).

The recorded figures that moved against release 1.1's ``runs/signoff.csv``
are given in the following table.

==================  ===========  ===========  ==============================================
Figure              Release 1.1  Release 1.2  Cause
==================  ===========  ===========  ==============================================
synth_cells         185,034      193,443      the repairs' logic: the SFD search's preamble
                                              sums, reference moves and peak comparison,
                                              the measurement's turn choice, the tracking
                                              flags and the SPI arm flag
cell_area_um2       1.923e6      2.0114e6     the same logic and its repair buffers (+4.6%)
power_mw            124.43       126.88       the same logic, 2.0% more on the workload;
                                              clock network 36.43 to 37.48 mW
setup_slack_ns      +0.325       +0.405       the raw route came closer (section Route and
                                              ECO)
hold_slack_ns       +0.092       +0.087       shift mode at fast, above the ECO's hold
                                              margin of 0.05 ns
timed_endpoints     92,481       95,121       +2,640: the 429 added flops' data, reset and
                                              scan checks; not broken down further
exceptions          22           23           the new 8 ns bound of rst_n to the SPI
                                              transfer flops (constraints/func.sdc)
max_delays_ns       38.695       46.695       the same bound, +8 ns
excepted_endpoints  14,740       15,230       +490, under the new bound and the existing
                                              exceptions; not traced to its cells
wire_length_um      8.0066e6     8.0011e6     within 2%
==================  ===========  ===========  ==============================================

The RTL check compared the repaired RTL with the netlist (7 of 7 items,
3,642 s). The mutant and coverage checks gave the figures of
runs/function-11 (26 of 30 and 19 of 20; lines 98.49%, branches 96.93%).

The figures of both releases, from sign-off's report unless an own script
is named, are given in the following table.

=================================  ==========================  ==========================
Figure                             release-2 (1.1)             release-3 (1.2)
=================================  ==========================  ==========================
logic cells (size count)           89,200                      92,997
synthesized cells                  185,034                     193,443
registers                          14,399                      14,828
placed cells                       113,013                     119,008
utilization, own script            51.25 / 53.32 / 56.90%      52.37 / 54.60 / 58.46%
setup, func, slow / typ / fast     +0.325 / +2.965 / +3.598    +0.405 / +2.922 / +3.583 ns
hold, func, slow / typ / fast      +0.193 / +0.136 / +0.101    +0.178 / +0.135 / +0.100 ns
setup, shift, slow / typ / fast    +0.548 / +4.065 / +5.894    +0.542 / +4.059 / +5.886 ns
hold, shift, slow / typ / fast     +0.193 / +0.136 / +0.092    +0.178 / +0.135 / +0.087 ns
core_clk insertion, s / t / f      2.457 / 1.593 / 1.086 ns    2.453 / 1.589 / 1.082 ns
smp_clk insertion, s / t / f       1.446 / 0.921 / 0.618 ns    1.490 / 0.948 / 0.636 ns
spi_sclk insertion, s / t / f      1.480 / 0.933 / 0.614 ns    1.638 / 1.033 / 0.686 ns
core_clk skew, own script          0.404 / 0.168 ns            0.397 / 0.165 ns
clock skew (sign-off's)            0.759 ns                    0.762 ns
port skew (sign-off's)             0.715 ns                    0.729 ns
clock slew                         127 ps                      127 ps
wire length, vias                  8.01 m, 835,813             8.00 m, 866,169
power, workload, typical           124.43 mW                   126.88 mW
of it clock network, SRAMs, pads   36.43, 32.30, 0.167 mW      37.48, 32.32, 0.165 mW
IR drop, VDD                       0.69% (8.269 mV)            0.69% (8.288 mV)
router and DRC violations          0 and 0                     0 and 0
exceptions                         22                          23
coverage, lines and branches       98.44%, 96.74%              98.49%, 96.93%
mutants, all and control           96.7%, 95.0%                86.7%, 95.0%
=================================  ==========================  ==========================

Repairs
-------

Six defects of release 1.1 were found by simulating the chip at its ports
against the specification and the interface. Each repair below has a bench
test that failed on release 1.1's RTL (a bench built from copies of commit
ebe27a9's ``rtl/``) and passes on release 1.2's.

=====================================  ================================  ==========================================
Defect                                 Release 1.1 on its test           Test (run, case)
=====================================  ================================  ==========================================
SPI transfer cut by ``rst_n`` went on  ``DET_THRESH`` read 0x55 after    ``resets_hard``, six cuts after SCLK edges
as a new command                       every cut, expected 0x18          7 to 46 with pulses of 5 to 60 ns
tracking pair overwrote a later host   ``CARRIER`` read 294 and 298,     ``carrier``, case ``track_write``
write or measurement                   expected 235 and 430
20 ppm tag found at the far bin of 13  1 report and 1 dropped frame      ``search``, case ``far_bin``
lag move before the SFD                false frame R0 0x0706008c,        ``carrier``, case ``lag_move``
                                       every c1 inverted
false SFD after a late restart         blink never reported              ``sync_mid``, case ``restart_late``
false SFD on a frame's tail            1 frame dropped                   ``sync_mid``, case ``tail_search``
=====================================  ================================  ==========================================

SPI transfer reset (commit bbcb58e). The transfer reset was ``rst_n`` and
``spi_cs_n`` high, so with ``spi_cs_n`` low the transfer flops left reset
as ``rst_n`` rose and took the host's remaining bits as a command. An arm
flag (``u_armed``, a ``sg13g2_sdfbbp_1`` in the SPI domain on the scan
chain) is set while ``spi_cs_n`` is high and cleared by ``rst_n`` while it
is low, and the transfer flops are held in reset unless it is set. A
transfer cut by ``rst_n`` now stays in reset until ``spi_cs_n`` rises and
falls again. ``func.sdc`` bounds ``rst_n`` to the transfer flops by 8 ns,
and the ``rst_n`` crossing entry names the flag.

Carrier tracking (commit 1d9c7f2). A pair was checked for changes of F on
its two blocks and between them, not from the end of its second block to the
end of its pass, so a host write or a measurement in that time was
overwritten by the pair's update. The tracking now marks every change of F
from one pass end to the next and skips the pair evaluated in that pass.

Carrier measurement (commit f16b8f8). The 2-symbol phase selected the turn
of the 4-symbol phase only within about 11 bins, short of the 11.81 bins of
a 20 ppm tag detected at the far end of a 13-bin search, and the limit then
rejected the wrapped step, which left the search 11 bins from the blink.
The turn is now taken from the limit (the 2-symbol phase repeats every
16,513 units, more than twice the limit), and the first search after a bin
fix starts at the detected lag, because the lag moved from the far bin's
frequency pointed away from the tag.

SFD search (commits f16b8f8, 7af92da and cd72b69). The finger references
stayed in place when the lag moved, so a move within about four symbols of
the SFD left the data on a finger without the path. The references and the
SFD taps now follow each move. The SFD was decided on values formed while
the references held no preamble, after a restart at another lag or in a
search begun on a frame's tail. The decision now also needs the eight
values before the SFD window to be a settled preamble (4A > 3M,
sum abs(d) < 4A, 5 sum(s d) > A), and a search that has settled is
restarted by a detection at another lag only when its peak exceeds 1.5 times
the search's own. The first form of the decision (sum abs(d) < A, commit
f16b8f8) refused SFDs of noisy blinks, and keeping every settled search
(commit 7af92da) locked a search onto a weak path in the model's workload
channel with two bins, so the layout run was started again twice, at the
third of these commits.

CI placement checks (commit f3a046e). The CI lane stopped at global
placement and skipped the placement checks, so a misspelled SRAM supply
pattern or a bank moved onto its neighbour passed it. ``make
check-place-gp`` now runs the macro and supply sections of the placement
checks on the globally placed database, then damaged copies that must fail
them.

Stages
------

The stage times are those of the result files. Global and detailed routing
and the first three ECO rounds ran beside the bench, coverage, mutant and
model runs of the repairs and beside the CI run of runs/ci-8 (at
``nice -n 19``), so they took longer than on an idle machine.

=============================  ================  =================================
Stage                          Time              Note
=============================  ================  =================================
synthesis                      4 min 12 s        200 clock gates, 4,067 gated flops
floorplan, pads, grid          42 s
global placement               7 min 12 s        spares and chains
resizing, detailed placement   2 min 32 s        -0.765 ns core_clk setup
placement checks, clock tree   5 min 26 s        1,381 enable copies
shift-mode hold repair         1 min 16 s
global route                   26 min 41 s       no overflow, repair to -0.545 ns
detailed route                 53 min 19 s       0 violations, to 01:24 UTC
ECO rounds 1 to 3              25 + 22 + 27 min  4,061, 1,771 and 187 touched nets
ECO rounds 4 and 5             4 + 4 min         input clean, written unchanged
final report, fill, GDS        17 min            to 03:06 UTC with the pictures
=============================  ================  =================================

``make gds`` ended with exit status 0 after 12,039 s (3 h 21 min), with no
step repeated and no result marked up to date by hand.

Route and ECO
-------------

The global route's repair ended at -0.545 ns of functional setup on 43
endpoints (-2.2 ns total), against -0.833 ns in runs/release-2. The raw
detailed route, extracted as sign-off extracts it, read the figures of the
following table at each round's input (slow corner, maximum RC).

=============  ===============  ===============  =============  ============
Round input    func setup       func hold        shift setup    nets over a
                                                                limit
=============  ===============  ===============  =============  ============
raw route      +0.409 ns        -0.010 ns        +0.107 ns      9
round 2        -0.092 ns        +0.090 ns        +0.543 ns      4
round 3        +0.237 ns        +0.038 ns        +0.543 ns      0
round 4        +0.405 ns        +0.100 ns        +0.542 ns      0
=============  ===============  ===============  =============  ============

The raw route came within the aim of about 0.3 ns of setup from closure,
but with 9 nets over a limit and hold at -0.010 ns. The first round's
repair of those nets and of hold cost setup (-0.092 ns at its output), and
the second and third rounds brought it back. The fourth and fifth rounds
found their input clean in both modes and wrote it unchanged, so the fourth
round made no clock buffer copies; a session on its output found no clock
net with more than 8 sinks. On the extraction after the rounds
(``eco_report.log``) the functional mode read +0.41 ns of setup and
+0.10 ns of hold, and the shift mode +0.54 and +0.09 ns.

Own checks
----------

The own checks of ``make own-checks`` ran in the clone beside sign-off,
split in two commands because the measurements read sign-off's extraction:
``make -k xcheck xcheck-selftest scan-flush scan-flush-selftest`` (03:06 to
03:19 UTC) and, once sign-off had written its parasitics and IR results,
``make -k measure measure-selftest`` (03:54 to 03:59 UTC). Each passed, each
with its bad-input cases failing as expected:

* four-state reset check on the synthesized netlist: 3,004 output samples,
  none unknown;
* scan flush of the final netlist: four chains of 3,743, 3,744, 3,743 and
  3,744 flops (14,974: the 14,828 flops of the RTL and the 146 spare
  flops), 1,423 clock gates with the test enable on ``scan_en``, chain 2
  headed by the falling-edge ``spi_miso`` flop, no mismatch;
* utilization: 52.37% at the floorplan (band 50 to 54%), 54.60% placed and
  58.46% final;
* ``core_clk`` skew on sign-off's parasitics, SRAM clock pins included:
  0.397 ns at the slow corner (2.266 to 2.664 ns) and 0.165 ns at the fast
  corner (1.004 to 1.169 ns), against 0.6 ns;
* grid current: worst 0.407 of the LEF's limit, on a VDD Metal1 rail;
* bank slack: setup and hold met at both corners, worst +0.496 ns (return,
  bank 4, slow) and +0.100 ns (request, bank 4, fast), farthest bank 4 at
  1,940 um from the crossbar (doc/bank_slack.rst, ``make doc-tables
  DOC_RUN=release-3``);
* pad ring and pad table: the 81 pads meet the specification's order and
  counts (doc/pad_table.rst);
* top layer: no net with wiring on TopMetal1 or TopMetal2.

``make measure-spares`` counted 1,168 spare cells in 146 groups, 0.98% of
the 119,008 placed cells. ``make handoff`` (04:08 to 04:14 UTC) wrote its
11 views; the GDS is 280.9 MB, the netlist 15.9 MB and each corner's SPEF
129.5 MB, and the SPEF files equal sign-off's but for their date line. The
model sessions, one a corner, read the worst ``func`` slacks setup
+0.41 / +3.03 / +3.67 ns and hold +0.18 / +0.13 / +0.10 ns at the slow,
typical and fast corners.

Not run
-------

The kit's extra rule decks; the stricter antenna deck of the kit's
documentation; ``make gating-analysis`` on the repaired RTL, so the clock
gates are those of release 1.1's list and the registers that the repairs
added are not gated; and ``make signoff`` as one command, since the flow
(``make gds``), sign-off and the own checks were started as separate
commands of the same clone.
