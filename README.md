# Lanyard-RX

Lanyard-RX is the blink receiver of a UWB location anchor. It takes the RF
front end's sample bus at 99.84 MHz, acquires each tag blink on its preamble
over a carrier offset of up to 20 ppm, timestamps the first path to 1/128
chip, demodulates and decodes the payload (Viterbi and Reed-Solomon), and
queues reports that a host reads over SPI. It is built flat in IHP SG13G2 at
115 MHz: 89,200 logic cells by sign-off's size count (runs/release-2), eight
two-port 512x32 banks, two 256x32 report memories and an 81-pad ring in an
88-lead QFN, on a die of 3,840 by 2,570 um.

![Routed chip of release 1.1 (runs/release-2, commit 5c19364), Metal2 to TopMetal2, fill left out](runs/routed.png)

**Status: not signed off, with only a sign-off item against the command
itself open.** Release 1.1 is commit 5c19364: the second RTL freeze
(69bf26e), unchanged, laid out again with clock gates on the registers that
idle under an enable, spare cells, and a global route that reads the long
nets as extraction does. Its release run (runs/release-2) built it from a
fresh clone and an empty build folder to a filled GDS with its seal ring;
three faults of the new fourth ECO round were fixed and pulled into the run
on the way, and a fifth round was added (runs/release-2). Sign-off read
27 checks passed, the top-layer 'tool:' item open (below) and its record
check failed on the four figures that the gating moved from release 1.0's
record: power, synthesized cells, timed and excepted endpoints. Those
figures were read and explained in the run record, and a second sign-off
run on the same layout with `--record` wrote them into `runs/signoff.csv`
and read SIGNOFF OPEN, with the top-layer item the only one open
(runs/release-2). Setup, hold, slew, capacitance and fanout are met in both modes
at every corner, and LVS, DRC with density and fill, antennas, gate-level
simulation and equivalence pass, and every own check passed on the same
layout.

Release 1.0 is commit 7e73c77, the same RTL with its flow. Its release run
(runs/release-1) read SIGNOFF OPEN with the same one open item, and a second
build from a fresh clone (runs/signoff-8) gave the same verdict and figures.
Release 1.0 is rebuilt from its commit with `git checkout 7e73c77` and
`make signoff` in a fresh clone, as runs/release-1 and runs/signoff-8 did.

What release 1.1 changed:

- `make gating-analysis` measures each enable's activity on the workload
  and selects 181 enables with 4,066 flops, for a predicted net saving of
  14.68 mW, 10.4% of release 1.0's workload power (runs/gating-1,
  specification 9.1). Synthesis gates them with 199 `sg13g2_slgcp_1` cells
  whose test enable is on `scan_en`, and the tree script copies each gate
  for at most four of its registers in place of a leaf buffer (1,365 copies).
  Sign-off measured 124.43 mW on the workload against release 1.0's
  141.37 mW, a saving of 16.94 mW (12.0%), of which 4.33 mW in the clock
  network (36.43 against 40.76 mW).
- 146 spare groups (NAND, NOR, inverter, multiplexer, buffer and scan flop)
  stand in every logic band and join the scan chains (integration notes,
  section 12).
- The global route's repair reads layer RC fitted to an extracted test
  block (`make route-rc-fit`), `scan_en` is buffered as a tree by location
  after the clock tree (`flow/scan_enable_tree.tcl`), and the ECO moves
  detour buffers back to their pins' box. The raw detailed route read
  -0.374 ns of functional setup with 17 nets over a limit, against release
  1.0's -2.911 ns and 142 nets: better, but short of the aim of about
  0.3 ns with no net over a limit.
- The ECO routes the clock tree's double-width nets again in every round,
  because the router wrote them back open, checks every extraction for open
  nets (`flow/spef_opens.py`). A fourth round repairs setup on the third
  round's wires and copies a clock buffer over the fanout limit, and a
  fifth resizes the weak buffers that are slow on the fourth round's wires.

![Units and macros of release 1.1 (runs/release-2), drawn from its final database without the grid](runs/units.png)

The following table gives every target and figure of both releases, each
from its release run unless another run is named (records in `runs/`).

| Target | Limit | 1.0 (release-1, 7e73c77) | 1.1 (release-2, 6e87a90) |
|---|---|---|---|
| Sample words per core cycle, sustained | 1.0 | 1.0000 (test=workload) | 1.0000 in every bench case |
| Report latency after the last payload symbol | 12,000 cycles | 2,554 cycles, worst bench case (test=long_short) | 2,554 cycles, worst bench case |
| Blinks lost in the workload | 0 | 0 | 0 |
| Bank read latency, every port to every bank | 7 cycles | 7 cycles (function-7, aaba514) | same RTL and bench |
| Carrier offset received, 13 bins | +-129.8 kHz | +130 kHz and -100 kHz with 12- and 127-byte blinks (function-7, aaba514) | same RTL and bench |
| Coverage, lines and branches | 90%, 90% | 98.26%, 96.47% (98.4%, 96.7% in function-10) | 98.44%, 96.74% |
| Mutants caught, all and control | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) (96.7% in function-10) | 96.7% (29 of 30), 95% (19 of 20); survivors 4 and 111 |
| Logic cells by sign-off's size count | 99,000 (1.5 x 66,000) | 96,272 | 89,200 |
| Placed cells | none | 120,204 | 113,013, of them 1,168 spares |
| Utilization at the floorplan, placed, final | 52% (band 50 to 54%) at the floorplan | 52.20%, 54.22%, 57.20% | 51.25%, 53.32%, 56.90% |
| Power on the workload, typical corner | none | 141.37 mW | 124.43 mW |
| of it clock, SRAMs | none | 40.76 mW, 32.32 mW | 36.43 mW, 32.30 mW |
| Setup, extracted, slow corner at maximum RC | 0 ns | +0.306 ns `func`, +0.819 ns `shift` | +0.325 ns `func`, +0.548 ns `shift` |
| Hold, every corner | 0 ns | +0.093 ns at fast in both modes | +0.101 ns `func`, +0.092 ns `shift`, at fast |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes | met in both modes |
| `core_clk` insertion delay, slow / typ / fast | about 2.5 ns at slow | 2.431 / 1.575 / 1.071 ns | 2.457 / 1.593 / 1.086 ns |
| `core_clk` skew, SRAM pins included (own script) | 0.6 ns | 0.371 ns slow, 0.164 ns fast | 0.404 ns slow, 0.168 ns fast |
| Clock skew and clock slew by sign-off | none; 150 ps slew | 0.758 ns, 45 ps | 0.759 ns, 127 ps |
| Wire length, vias | none | 8.13 m, 876,314 | 8.01 m, 835,813 |
| Static IR drop, VDD | 3% | 0.76% | 0.69% |
| Grid current within the LEF's DC limits (own script) | 1.0 of the limit | 0.535 | 0.410, on a VDD Metal1 rail |
| Bank slack, request and return (own script) | 0 ns | setup +0.309 ns, hold +0.093 ns | setup +0.325 ns, hold +0.101 ns; farthest bank 4 at 1,934 um |
| Global route, repair's setup estimate | none | +0.111 ns (backend-5) | -0.833 ns |
| Raw detailed route, func setup, nets over a limit | none | -2.911 ns, 142 nets | -0.374 ns, 17 nets |
| ECO rounds, time, touched nets | none | 3 rounds, 90 min, 7,116 nets | 5 rounds, 105 min, 5,794 nets |
| Routing rules, opens, shorts, antennas | none | none; top-layer item (below) | none; top-layer item (below) |
| LVS | clean | clean | clean |
| DRC and density with seal ring and fill | clean | clean on the main, density and well decks | clean on the main, density and well decks |
| Scan flush of the final netlist (own script) | 4 chains | 4 chains, 14,399 flops, no mismatch | 4 chains, 14,545 flops with the 146 spares, no mismatch |
| Spare cells | about 1% | none | 1,168 cells in 146 groups, 1.03% of the placed cells |
| Run time: make signoff, of it sign-off | none | 14,638 s (4 h 04 min), 2,543 s | 18,315 s (5 h 05 min, 37 min of it stopped between tries), 2,880 s |

The open rows of `signoff/pending` are:

- `lanyard_rx:routing:top_layer`, 'tool:': 45 items, the signal bond pads
  (`bondpad_70x70`), whose pins the kit draws on TopMetal2 only, counted as
  ports above Metal5. `scripts/measure/top_layer.py` found no net wired on
  TopMetal1 or TopMetal2 in the final DEF of runs/release-1 and of
  runs/release-2 (`make measure-top-layer`). Sign-off 1.6d counted them
  again in runs/signoff-8 and runs/release-2.

`tb/pending` does not exist: the bench has no open row.

Beyond those rows, the following are known and not closed:

- Mutants 4 (`burst_valid` never reset) and 111 (`phr_bits` also shifted at
  PHR symbol 0) survive sign-off's draw. `make mutant-proof` proves both
  equivalent to the original module from reset for all input sequences
  (runs/mutants-proof-1), on copies made by hand from the draw's
  description, with undefined reads taken as 0 in both copies.
- The proofs' probe found two reads that can leave their range in the RTL:
  `demod_burst` indexes the three search windows with a two-bit finger, and
  `demod_writer` selects `group[32*emit_word +: 32]`. Neither is shown to
  be reachable or unreachable.
- The gating prediction exceeds its 7 mW threshold by only 0.47 mW if no
  credit is taken for the leaf buffers that the copies replace (7.47 mW
  against 14.68 mW with it). Sign-off measured 16.94 mW (runs/release-2).
- The raw detailed route of release 1.1 missed the aim of about 0.3 ns from
  closure with no net over a limit (-0.374 ns, 17 nets), and five ECO
  rounds closed it. The fanout repair of the ECO puts `sg13g2_buf_1` on
  long routed nets, which its placement estimate reads as fast; the fifth
  round resizes those it finds slow on the extracted wires. The placement
  repair leaves detour buffers, which the ECO moves only on paths below its
  margin.
- The router wrote the clock trunk's double-width nets back open in an ECO
  round, with no message; every round routes them again, and every
  extraction is checked for open nets.
- In release-2's fourth round the shift-mode `repair_design` crashed twice
  in OpenROAD's delay calculation; the round now leaves the shift pass out
  when the shift mode meets at its input, and sign-off times the result.
  The release run's rounds before each fix were marked up to date by hand
  after the fix was pulled, so a fresh build of 5c19364 has not been run
  from start to end.
- The stock tree of `spi_sclk` gave two level-1 buffers 16 sinks against a
  fanout limit of 8; only the fourth ECO round's buffer copies bring them
  within it. The clock gate copies raise the worst clock slew to 127 ps
  against 150 ps.
- One of the 46,131 compare points of sign-off's RTL check
  (`u_core.u_demod.u_timing.product[32]`) rests on 20,000 random cycles
  rather than a proof (runs/release-1, runs/signoff-8, runs/release-2).
- The kit's extra rule decks have not been run, and there is no timing model
  of the `shift` mode and no power model among the hand-off views.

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
test.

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
| `make ci` | the test command: function checks with coverage and mutants and the model tests, side by side with the flow through global placement (without its timing and routability passes), its macro and supply checks, early sign-off, floorplan and scan targets |
| `make place-gp` | synthesis, floorplan and global placement with the spares and stitched chains, without the resizing, legalization and placement checks of `make place` |
| `make check-place-gp` | the macro and supply sections of the placement checks on the globally placed database, then damaged copies of it (a misspelled SRAM array supply, banks overlapping, outside the core, off the grids and not fixed) that must fail them |
| `make cases` | regenerates the test cases from the reference model |
| `make place` | synthesis, floorplan, pad ring, power grid, scan and global placement |
| `make cts`, `make grt`, `make route` | clock trees with timing repair in both modes, global route, detailed route, five ECO rounds and fill cells |
| `make final`, `make gds` | final database and extraction, merged GDS with seal ring and fill, routed picture |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at three corners, netlist and constraints of both modes in `build/handoff`; fails when a view is missing |
| `make own-checks` | four-state reset check, scan flush and measurements, each with its bad-input case |
| `make signoff` | the chip from a clean checkout to its GDS, the full sign-off run and every own check |
| `make gating-analysis` | enable activity on the workload and the gated-enable list `flow/gating/enables.txt` (`gating-selftest` for its bad inputs) |
| `make measure-enable-slack` | setup at slow and hold at fast of the enables into the clock gates, on a placed or clocked database |
| `make measure-spares` | the spare-cell table by kind and band |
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
the content of its scripts or constraints changes. `core_clk`'s tree is
built as a structure (`flow/clock_tree.tcl`, specification section 9).
After detailed routing, up to five ECO rounds (`flow/eco.tcl`) repair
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
`sg13g2_buf_8`. The report of the final wires is `eco_report.log` among the
flow's reports, and `FLOW_ECO=0` leaves the rounds out.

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
