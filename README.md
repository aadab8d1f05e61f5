# Lanyard-RX

Lanyard-RX is the blink receiver of a UWB location anchor. It takes the RF
front end's sample bus at 99.84 MHz, acquires each tag blink on its preamble
over a carrier offset of up to 20 ppm, timestamps the first path to 1/128
chip, demodulates and decodes the payload (Viterbi and Reed-Solomon), and
queues reports that a host reads over SPI. It is built flat in IHP SG13G2 at
115 MHz: 98,089 logic cells by sign-off's size count (runs/release-6), eight
two-port 512x32 banks, two 256x32 report memories and an 81-pad ring in an
88-lead QFN, on a die of 3,840 by 2,570 um.

![Routed chip of release 1.4 (runs/release-7, commit 7f49f66), Metal2 to TopMetal2, fill left out](runs/routed.png)

**Status: not signed off. One full sign-off run of the final GDS read
SIGNOFF OPEN: every check passed but the routing check's top-layer item,
which is open against the command itself.** Release 1.4 is the RTL of
commit cedfec2, release 1.3's design with one defect repaired (below). Its
layout is built with the flow of commit 7f49f66 by `make synth`, `make
floorplan` and `make gds` in one piece from an empty build folder
(runs/release-7), whose core ring keeps its TopMetal2 lines 5 um apart
(the kit's recommended rule TM2.bR; `make measure-wide-space` found no
marker on the final GDS). One full sign-off run of that final GDS
(runs/release-7) passed 28 checks, among them slack (functional setup
+0.094 ns at the slow corner, hold +0.098 ns), drc, LVS, antennas,
gate-level simulation, equivalence, the RTL check, electrical limits and
IR drop. The routing check's top-layer item is open on its 'tool:' row
(below). The run wrote its moved figures into `runs/signoff.csv`
(`--record`), which left it unchanged. The layout of runs/release-6 (flow of
commit 046ec3e) had its ring lines 4 um apart on TopMetal2; every figure
that the flow printed up to its eighth ECO round, and every recorded
figure of sign-off, is the same in both runs.

Release 1.3 (commits 2824949 and c14d3f6, runs/release-4) read SIGNOFF
FAIL on Metal2 density, and its refilled GDS passed the drc check alone. Release 1.2 (commit 3f511f9, runs/release-3)
read SIGNOFF OPEN with only the top-layer item open. Release 1.1 (commit
5c19364, runs/release-2) and release 1.0 (commit 7e73c77, runs/release-1)
are rebuilt from their commits with `make signoff` in a fresh clone.

What release 1.4 repaired, with a bench test that fails on release 1.3's
RTL and passes on 1.4's (runs/function-14):

- A search begun where no path lies, on noise detected at a lowered
  `DET_THRESH` or on a frame's tail, kept its lag through the detections
  of the next blink when that blink's path lay two lags away, beyond the
  fingers at L - 1 to L + 1, and the blink was lost. A detection two lags
  from the search now only restarts the time-out while the search holds a
  path by the SFD's energy condition (A > 8E), or waits for its first pass
  after a bin fix, which anchors the lag again. Otherwise it counts as a
  detection at another lag (specification 4.4). Test: `noise_lag`
  (test=sync_mid).

The layout of release 1.4 places without the placer's routability pass
(`flow/config.mk`). With it, the placement of the new netlist spread the
demodulator and the correlator across the bank rows, and the global route
overflowed into the pad ring beside the rows (runs/release-5).

The repairs of releases 1.2 and 1.3 are described in runs/release-3 and
runs/release-4.

![Units and macros of release 1.4 (runs/release-7), drawn from its final database without the grid](runs/units.png)

The following table gives every target and figure of releases 1.3 and
1.4, each from its release run unless another run is named (records in
`runs/`). Release 1.4's figures are those of its final layout and sign-off
run (runs/release-6) unless runs/release-5 is named. The rebuild of
runs/release-7 read the same figures in sign-off's record and the own
checks, with 28 checks passed and a run time given in the last row.

| Target | Limit | 1.3 (release-4, 2824949 and f011910) | 1.4 (release-6, cedfec2 and 046ec3e) |
|---|---|---|---|
| Sample words per core cycle, sustained | 1.0 | 1.0000 in every bench case | 1.0000 in every bench case |
| Report latency after the last payload symbol | 12,000 cycles | 2,554 cycles, worst bench case | 2,554 cycles, worst bench case |
| Blinks lost in the workload | 0 | 0 | 0 |
| Bank read latency, every port to every bank | 7 cycles | 7 cycles (function-7, aaba514) | same bank pool RTL and bench |
| Carrier offset received, 13 bins | +-129.8 kHz | +130 kHz and -100 kHz with 12- and 127-byte blinks (function-7), and a 20 ppm tag first detected at bin -6 of 13 (case far_bin) | as 1.3 |
| Coverage, lines and branches | 90%, 90% | 98.55%, 97.00% | 98.56%, 97.01% |
| Mutants caught, all and control | 85%, 70% | 86.7% (26 of 30), 100% (20 of 20); survivors 4, 6, 7 and 31 | 86.7% (26 of 30), 100% (20 of 20); survivors 4, 6, 7 and 31 |
| Logic cells by sign-off's size count | 99,000 (1.5 x 66,000) | 97,979 | 98,089 |
| Placed cells | none | 125,116, of them 1,168 spares | 125,521, of them 1,168 spares |
| Utilization at the floorplan, final | 52% (band 50 to 54%) at the floorplan | 53.67%, 60.08% | 53.70%, 60.10% |
| Power on the workload, typical corner | none | 130.36 mW | 131.71 mW |
| of it clock, SRAMs | none | 38.77 mW, 32.34 mW | 39.82 mW, 32.34 mW |
| Setup, extracted, slow corner at maximum RC | 0 ns | +0.079 ns `func`, +0.861 ns `shift` | +0.094 ns `func`, +1.017 ns `shift` |
| Hold, every corner | 0 ns | +0.101 ns `func`, +0.072 ns `shift`, at fast | +0.100 ns `func`, +0.098 ns `shift`, at fast |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes | met in both modes |
| `core_clk` insertion delay, slow / typ / fast | about 2.5 ns at slow | 2.442 / 1.585 / 1.081 ns | 2.457 / 1.593 / 1.085 ns |
| `core_clk` skew, SRAM pins included (own script) | 0.6 ns | 0.454 ns slow, 0.190 ns fast | 0.449 ns slow, 0.192 ns fast |
| Clock skew and clock slew by sign-off | none; 150 ps slew | 0.811 ns, 140 ps | 0.760 ns, 132 ps |
| Wire length, vias | none | 8.23 m, 906,681 | 8.34 m, 922,665 |
| Static IR drop, VDD | 3% | 0.72% | 0.74% |
| Grid current within the LEF's DC limits (own script) | 1.0 of the limit | 0.419, on a Metal1 rail | 0.559, on a VSS Metal1 rail |
| Global route, repair's setup estimate | none | -1.050 ns | -0.936 ns (release-5) |
| Raw detailed route, func setup, nets over a limit | none | -0.984 ns, 14 nets | -0.506 ns, 26 nets (release-5) |
| ECO rounds, touched nets | none | 6 rounds, 7,236 nets | 8 rounds, 10,856 nets; rounds 1 to 6 left -2.36 ns, round 7 -0.06 ns (release-5), round 8 +0.09 ns |
| Bank slack, request and return (own script) | 0 ns | setup +0.418 ns, hold +0.101 ns; farthest bank 4 at 1,805 um | setup +0.301 ns, hold +0.101 ns; farthest bank 0 at 2,015 um |
| Spare cells | about 1% | 1,168 cells in 146 groups, 0.93% of the placed cells | 1,168 cells in 146 groups, 0.93% of the placed cells |
| Routing rules, opens, shorts, antennas | none | none; top-layer item (below) | none; top-layer item (below) |
| LVS | clean | clean | clean |
| DRC and density with seal ring and fill | clean | clean on the main, density and well decks after c14d3f6's fill (drc check alone); 34.98% Metal2 density before it | clean on the main, density and well decks |
| Scan flush of the final netlist (own script) | 4 chains | 4 chains, 15,492 flops with the 146 spares, no mismatch | 4 chains, 15,494 flops with the 146 spares, no mismatch |
| Run time: flow to GDS, sign-off | none | 3 h 58 min for make gds with one stop, sign-off 3,437 s | 4 h 24 min for make gds with four stops (release-5), then 10 min for round 8 with its extraction and report and 14 min for the final stages; sign-off 3,009 s. Rebuild (release-7): 5 h 22 min from synthesis to GDS in one piece, sign-off about 3,880 s at 14 jobs |

The open rows of `signoff/pending` are:

- `lanyard_rx:routing:top_layer`, 'tool:': 45 items, the signal bond pads
  (`bondpad_70x70`), whose pins the kit draws on TopMetal2 only, counted as
  ports above Metal5. `scripts/measure/top_layer.py` found no net wired on
  TopMetal1 or TopMetal2 in the final DEF of runs/release-1,
  runs/release-2, runs/release-3, runs/release-5, runs/release-6 and
  runs/release-7 (`make measure-top-layer`). Sign-off 1.6d counted them
  again in runs/signoff-8 and runs/release-2 to runs/release-7.

`tb/pending` does not exist: the bench has no open row.


Beyond these, the following are known and not closed:

- Sign-off's draw leaves mutants 4 (`burst_valid` never reset), 6
  (`strength_q[15]` stuck at 0 in the peak comparison), 7 (one bit of the
  preceding values stuck at 1), 31 (a constant bit of the data reference
  shift) and, in release 1.2's draw, the control mutant 111 (`phr_bits`
  also shifted at PHR symbol 0). `make mutant-proof` proves 4 and 111
  equivalent to the original from reset, on copies made by hand from the
  draw's description (run again on release 1.4's RTL, runs/release-6). 6, 7 and 31 are not proved: a peak
  magnitude never reaches bit 15 by the word widths, the stuck bit moves
  the preamble sum by about 128 a symbol against values of 0.85 to 13
  million, and the reference magnitudes that the constant acts on did not
  occur in six model cases. This is reasoning, not a tool's result.
- The proofs' probe found two reads that can leave their range in the RTL:
  `demod_burst` indexes the three search windows with a two-bit finger, and
  `demod_writer` selects `group[32*emit_word +: 32]`. Neither is shown to
  be reachable or unreachable.
- If `spi_cs_n` falls in the same instant as `rst_n` rises, the transfer
  works only if the release of `rst_n` reaches the arm flag first; if not,
  it is dropped with no access and MISO low. The bench drives both edges in
  one instant, and timing cannot check it because `rst_n` has no clock.
- A search held after a bin fix does not time out while `CTRL.rx_en` is
  clear (interface section 3), found by reading the RTL. The model has no
  way to clear `rx_en`.
- Without noise, a 0 Hz timestamp can fall on a correlation echo of the
  quantized samples, 2.5 to 4.7 chips early, at a few delays and phases
  (`make align-levels`, specification 4.8.7). Noise of 0.05 LSB rms removes
  it. The first-path rule is unchanged.
- The model writes a tracking update at the end of the pass, and the RTL up
  to 109 cycles later, so a measurement in those cycles is kept by the RTL
  and rejected by the model. The model counts the search's return to its
  bins with the `BINS` value at the release, the RTL only when the bin was
  fixed, and the model applies a re-anchor to the symbol in progress, the
  RTL at the next symbol end. No case hits these.
- With two bins, preambles of 145 to 180 symbols (below P_2 = 189) fail in
  one alignment in the model, as in release 1.1's model; the cause is not
  found.
- The first search after a bin fix starts at the detected lag, so the data
  can lie up to 1.2 chips off if the SFD comes before the first detection
  after the fix. Noisy far-bin blinks and the low-signal claim behind the
  rule for a rejected measurement (specification 4.8.3) are not tested.
- Five bench cases depart from the inputs that showed their defects:
  `restart_late` sends one blink with complex noise where the defect was
  seen with six blinks and noise on I only, and `restart_late` and
  `tail_search` reorder path gains so that the case's owner is clear.
  `silent_gap` sends one clean blink before the lost one, not five, and
  `track_paths` moves the third path from 11.79 to 11.25 chips, because
  the reported channel forms no pair of blocks on two paths within two lags
  in the model. On release 1.1 `tail_search` shows the false SFD as a
  dropped frame rather than a false report. `noise_lag` sends one block of
  noise before a 12-byte blink with a 128-symbol preamble, where the defect
  was seen after six blocks of noise with a 52-byte blink and a 173-symbol
  preamble, and it does not write `DET_THRESH` back after the blink.
- Under the detection level of the peak's phase the frame tail of
  `tail_search` is no longer detected, so no bench case now begins a search
  on a frame's tail. The case still checks both blinks as sent.
- A data symbol's burst window on a path with a path of opposite sign about
  two chips earlier gives wrong soft values: over the channel of
  `track_paths`, a search at lag 56 gave 416 of 551 soft values wrong in
  the model, and over the reported channel a search on its strongest path
  gave all 21 PHR values wrong. `track_paths` is received because its
  search runs at lag 54. The cause is reasoned, not traced.
- The cases hold 12.7 MB against the model test's budget of 13 MiB, raised
  from 12 MiB for noise_lag.
- `flow/eco_unchain.tcl` repeats the set-up, snapshot and route steps of
  `flow/eco_drivers.tcl`. The eighth round takes them as procedures from
  `flow/eco_common.tcl`; the earlier scripts keep their copies, since a
  change to them would run their rounds again. Why the repair of `flow/eco.tcl` builds runs of
  buffers in one spot on release 1.4's late paths was not traced.
- `flow/eco_drivers.tcl` repeats the set-up, snapshot and route steps of
  `flow/eco.tcl` (found by `duplicates`), so that adding it did not run the
  release's five rounds again. The two are not merged.
- CI's new supply check compares supply types, so a supply pin on the wrong
  net of the same type passes it. The power-grid check runs only in `make
  place`: in its floorplanning mode, the only one that works before
  legalization, it did not fail with every top-layer VDD strap removed.
- The clock-gate list (`flow/gating/enables.txt`) is release 1.1's
  analysis, and the layout gates by it. `make gating-analysis` on release
  1.4's RTL (runs/release-6) keeps every line of that list and adds 404
  lines for 22 registers, `u_carrier.bins_fixed` and `u_search.preceding`
  among them, which are not gated now: 195 enables, 4,797 flops and a predicted
  saving of 17.33 mW, against 181 enables, 4,066 flops and 14.68 mW
  when the list was made (runs/gating-1). The list was not updated, since that
  changes the netlist of the laid-out release.
- One of the compare points of sign-off's RTL check
  (`u_core.u_demod.u_timing.product[32]`) rests on random cycles rather
  than a proof in release 1.1's sign-off run.
- The kit's extra rule decks have not been run, and there is no timing model
  of the `shift` mode and no power model among the hand-off views.
- The kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider
  than 5 um over a parallel run of more than 50 um) is run by its deck in
  sign-off's drc check, but on KLayout 0.30.8 that deck finds no marker even
  on two separate 10 um lines 4 um apart. `make measure-wide-space` measures
  the rule on the final GDS in its place (`scripts/measure/wide_space.py`).
  It is not a sign-off check, and no other recommended rule of the kit's
  deck was tried on such an input.

The locked size limit of 66,000 cells is a ceiling at twice the
requirements' first estimate of 33,000. The carrier revision took the logic
from 59,322 to 96,272 cells by sign-off's size count, within 3% of the
check's bound of 1.5 times that limit (specification, section 7.5), so the
die is 2,570 um tall.

## RTL freeze

The RTL is frozen at commit 69bf26e, the second freeze. Since the first
freeze (8f4780e) it searches the carrier offset over 1 to 13 frequency bins,
moves its lag with the tag's clock offset, corrects the timestamp from the
block's centre to the SFD, and registers the carrier tracking's input ahead
of its normalization, which was the last setup path of runs/signoff-4. Four
rounds of register stages then took its placement from -5.04 ns to
-0.221 ns of setup at the slow corner (runs/place-6, runs/place-7). A
later RTL change needs a reason from a report, a review finding or a failing
test. Release 1.2 changes the frozen RTL only by the repairs of commits
bbcb58e to cd72b69, each with a failing bench test (runs/release-3), which
took the logic from 89,200 to 92,997 cells and the flops from 14,399 to
14,828. Release 1.3 adds the repairs of commits 7ae6eb9, b670f94 and the
register stages of 70fee66 and 2824949 that placement and the global
route called for (runs/release-4). Release 1.4 adds the two-lag rule of
commit cedfec2, with its failing bench test (runs/function-14).

The outline at the frozen RTL is derived for 52% utilization of the core by
cells and macros at the first outline's core width (`flow/floorplan.py`,
derivation in `build/flow/floorplan/derivation.txt`), and
`signoff/lanyard_rx.toml` holds it as two goals:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 3,840.00 um | 2,570.00 um | 9,868,800 um2 |
| Core | 3,099.84 um | 1,829.52 um | 5,671,219 um2 |

Starting utilization is measured at the floorplan, on the mapped netlist
with its scan flops after the flow removes the synthesis buffers, and the
macros (`make measure-utilization`): 52.20% on the floorplan of
runs/place-7, whose placed design fills 54% of the core. On the first
freeze the routed chip filled 58.19% with the clock tree, repair and ECO
buffers and antenna diodes (runs/backend-2).

## Using it

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform,
KLayout with its Python module, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, and Python 3 with numpy and pytest. `.ci/run` installs the Python
packages and runs `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants and the model tests, side by side with the flow through global placement (without its timing pass), its macro and supply checks, early sign-off, floorplan and scan targets |
| `make place-gp` | synthesis, floorplan and global placement with the spares and stitched chains, without the resizing, legalization and placement checks of `make place` |
| `make check-place-gp` | the macro and supply sections of the placement checks on the globally placed database, then damaged copies of it (a misspelled SRAM array supply, banks overlapping, outside the core, off the grids and not fixed) that must fail them |
| `make cases` | regenerates the test cases from the reference model |
| `make place` | synthesis, floorplan, pad ring, power grid, scan and global placement |
| `make cts`, `make grt`, `make route` | clock trees with timing repair in both modes, global route, detailed route, eight ECO rounds and fill cells |
| `make final`, `make gds` | final database and extraction, merged GDS with seal ring and fill, routed picture |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at three corners, netlist and constraints of both modes in `build/handoff`; fails when a view is missing |
| `make own-checks` | four-state reset check, scan flush and measurements, each with its bad-input case |
| `make signoff` | the chip from a clean checkout to its GDS, the full sign-off run and every own check |
| `make gating-analysis` | enable activity on the workload and the gated-enable list `flow/gating/enables.txt` (`gating-selftest` for its bad inputs) |
| `make measure-enable-slack` | setup at slow and hold at fast of the enables into the clock gates, on a placed or clocked database |
| `make measure-spares` | the spare-cell table by kind and band |
| `make measure-wide-space` | the space beside TopMetal2 lines wider than 5 um on the final GDS, the kit's rule TM2.bR |
| `make align-levels` | the 20 ppm against 0 Hz timestamp sweep by chip amplitude at the quantizer (specification 4.8.7), about 11 minutes on three processes |
| `make mutant-proof` | sequential equivalence proofs of mutant survivors 4 and 111, with a failing case of each kind |
| `make route-rc-fit` | the layer RC of `flow/route_rc.tcl`, fitted on a routed and extracted test block |

`make ci` runs its two lanes side by side: the function checks with 6 jobs
and the flow through placement with 8 threads. On the first freeze the two
lanes took 21 minutes in a fresh clone (4 threads and 8 jobs), against 28
in sequence. On the second freeze it passed in 38 minutes in a fresh clone
(runs/ci-2), on a machine loaded by a routing run, so the split is not yet
timed on it. The CI runs of commits ee4eebd and e35c597 took 37 and 30
minutes, and that of 93a0cf3 passed in 928 s (15.5 minutes), within the aim
of 20. In a fresh clone on an otherwise idle machine, `.ci/run` passed in
855 s (runs/ci-3). The gated flow took it to 1,674 s (runs/ci-4): synthesis
selected the gated flops in one slow Yosys command (199 s), and the lane ran
the whole placement. Synthesis now reads them as a selection file (4.6
minutes in place of 8.5, the same netlist), and the flow lane stops at
global placement without the placer's timing and routability passes, which
its checks do not need: in a fresh clone, beside a routing run of 8
threads, that lane took 808 s (runs/ci-5). The whole `.ci/run` of commit
5c2c629 then passed in 917 s in a fresh clone with an empty `HOME`, beside
a global route, with the checks lane the longer at 913 s (runs/ci-6).
After global placement the flow lane also runs the macro and supply
sections of the placement checks (`make check-place-gp`). The other
sections, which need a legal placement or the resizer's netlist, run in
`make place` alone.

`build/` holds every result and is never committed. A stage runs again when
the content of its scripts or constraints changes. Global placement runs
its timing pass and not its routability pass, whose inflation spread the
units of release 1.4 across the bank rows (`flow/config.mk`,
runs/release-5). `core_clk`'s tree is
built as a structure (`flow/clock_tree.tcl`, specification section 9).
After detailed routing, up to five ECO rounds of `flow/eco.tcl` repair
setup, hold, slew, capacitance and clock-pin slew in both modes on wires
extracted as sign-off extracts them (`flow/eco_extract.tcl`), and route the
touched nets again. A net over its slew or capacitance limit, SRAM outputs
included, first gets a strong buffer beside its driver, and a buffer on a
path below the setup margin that stands more than 100 um outside the box of
its driver and loads is moved to the nearest point of that box. Each round
routes the touched nets and the clock tree's nets with a non-default rule
again, and every extraction of the routed wires fails the round when a net's
wires leave its pins apart (`flow/spef_opens.py`). A round whose input
already meets setup, hold with 0.05 ns to spare and every limit passes it
on unchanged. The fourth round also gives a clock buffer with more sinks
than the fanout limit a copy on its input net for half of them, and leaves
its shift pass out when the shift mode meets at its input. The fifth round
only resizes each `sg13g2_buf_1` or `sg13g2_buf_2` on a path below the setup
margin whose output slew exceeds 0.5 ns on the extracted wires to
`sg13g2_buf_8`. A sixth round (`flow/eco_drivers.tcl`) gives every cell
whose output lies on a path below the setup margin with more than 0.5 ns of
slew on the fifth round's extracted wires an `sg13g2_buf_8` beside it for
all its loads. A seventh round (`flow/eco_unchain.tcl`) takes out each
`sg13g2_buf_1` or `sg13g2_buf_2` on a path below the setup margin that has
one load, lies within 100 um of its load and its driver, and keeps a min
slack above the hold margin plus 0.2 ns, on the sixth round's extracted
wires, and then sizes up to `sg13g2_buf_8` each `sg13g2_buf_1` or
`sg13g2_buf_2` on a path below twice the setup margin above 0.35 ns of
slew. An eighth round (`flow/eco_sizeup.tcl`) sizes up the cells of every
path below 0.15 ns of setup slack on the seventh round's extracted wires,
with `repair_timing` allowed no move but sizing up, so that it adds no
buffer and the wires keep their extracted parasitics. On release 1.4's layout each round of `flow/eco.tcl` left its
successor a worse input, through runs of up to 21 such buffers in one spot
on the late paths (runs/release-5). The report of the final wires is
`eco_report.log` among the flow's reports, and `FLOW_ECO=0` leaves the rounds out. In release 1.2's run
the fourth and fifth rounds found their input clean and passed it on
unchanged (runs/release-3); their repairs acted in release 1.1's run of
commit 5c19364 (runs/release-2).

The sign-off configuration leaves out the kit's extra rule decks
(`[decks] extra_rules = false`), as a release run of a design over 10,000
cells does. Two of them ran for more than 2.5 hours without ending on the
first GDS (runs/signoff-1). The main, density and well decks run in full.

One sign-off item stands open against the command itself. Its top-layer
check counts the 45 signal bond pads, whose pins the kit draws on TopMetal2
only, as nets above Metal5. `scripts/measure/top_layer.py` checks the routed
wires of the final DEF in its place (`make measure-top-layer`), and the
item is a 'tool:' row in `signoff/pending`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: pins, SPI protocol and registers.
- `doc/integration.rst`: integration notes for the chip and board teams.
- `doc/pad_table.rst`, `doc/bank_slack.rst`: the bond and pad table and the
  per-bank slack table, generated from a sign-off run by `make doc-tables`.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the reference model, the cases and the testbench.
- `runs/`: the run table and a record of each run that decided something.
