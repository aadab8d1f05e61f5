=========================
Lanyard-RX: Design Review
=========================

1 Plan Review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row of the following table gives a failing
case that was found, its severity, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named by
their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The host raises spi_cs_n 20 ns after the last SCLK edge of a write. A chip-select reset of the bridge's toggle and held data loses the write, and a reset synchronizer on SCLK loses the first bits after rst_n.
     - spi_cs_n resets only the bit counter and shift register and is released on its own fall. The toggles and held address and data follow rst_n alone. Reads return data after eight dummy cycles derived from the bridge's round trip.
     - test=registers, test=resets_hard
   * - R2
     - serious
     - At one word per cycle three consecutive banks are free, and one read port gives about 0.76 words per cycle, so a pass overruns its block.
     - The correlator reads on both SRAM ports of a free bank into a 16-word reorder window. S is sized at 101.6 cycles per symbol with 10% margin (44 at L = 16).
     - test=workload
   * - R3
     - serious
     - A flush pattern shifted through the reset synchronizers or the control register resets domains in mid-shift.
     - In shift mode each domain's reset comes from rst_n through a multiplexer after its synchronizer, and spi_cs_n and CTRL.soft_reset are blocked.
     - scan flush simulation (scripts/scan_flush), test=shift_mode in part
   * - R4
     - serious
     - A full final pass after the SFD takes 4,572 cycles at L = 16 and 8,636 at L = 8, so both accumulators are still busy when the next preamble starts.
     - The final pass covers a window of 64 lags, and it and the first-path search end within 4,000 cycles at every L from 8 to 32.
     - test=workload
   * - R5
     - serious
     - Detection comes 70 to 105 symbols into the preamble, so a 64-symbol preamble is lost.
     - The specification derives the shortest preamble (section 7.2), and the benches use 128 symbols.
     - test=workload
   * - R6
     - moderate
     - Clearing capture_en reset the FIFO's write pointer alone, and the read side could see a mixed Gray code.
     - Only rst_n resets the FIFO pointers. capture_en gates the stream after the chip counter.
     - test=resets_soft
   * - R7
     - moderate
     - A 127-byte blink lasts about 36,000 cycles, so a 50,000-cycle run always leaves one unreported.
     - The workload sends two 12-byte blinks and stops in time. A separate run sends 127 and then 12 bytes.
     - test=workload, test=long_short
   * - R8
     - moderate
     - The SRAM inputs need 0.85 to 1.1 ns of hold at the slow corner, on 792 pins, outside the cell estimate.
     - The delay cells are counted after the first synthesis, and the pin strips keep room for them.
     - flow run with hold repair
   * - R9
     - minor
     - A falling-edge flop between rising-edge flops adds no shift cycle, so its chain is one bit short.
     - The falling-edge MISO flop stands at the head of its chain. At the head it still adds no shift cycle, so its chain shifts one cycle fewer than its flop count, which the specification (section 10) states.
     - scan flush simulation
   * - R10
     - minor
     - Five soft symbols per word give 12.4 maximum-length blinks in the queue.
     - Sixteen symbols are packed into three words, which gives 13.3 blinks.
     - packing checked by the model tests. No bench run fills the queue.
   * - R11
     - minor
     - The plan gave 116.8 cycles per symbol and 1,450 um to the farthest bank pin.
     - Corrected to 117.03 cycles (101.6 at one word per cycle) and about 1,610 um.
     - none needed
   * - R12
     - minor
     - The host cannot read a 508-lag channel estimate before the next acquisition overwrites it.
     - The report carries the first-path, peak and noise figures. P8 serves memory test while the receiver is stopped.
     - test=workload (report figures), test=registers (MEM_DATA)
   * - R13
     - minor
     - Output pads state limits of 2.6 pF or less against 10 pF, and a 4 mA pad misses the IRQ budget.
     - Outputs use 16 mA pads, and each output pad's outside pin is listed as a macro pin.
     - signoff electrical check

2 Second Review
===============

A second reading of the plan gave six more cases, which the following table
lists with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - S1
     - serious
     - A tag carrier offset above about 11 kHz turns the phase by half a turn or more over a 44-symbol block, so the coherent sum cancels and nothing is detected.
     - Fixed at the second freeze (69bf26e). Acquisition searches the offset over 1 to 13 frequency bins of 22.35 kHz from zero outwards, the tracking removes the residual between blocks, and the SFD search and data reference follow it symbol by symbol (specification 4.8, R15 and C1 to C10 below). The model's detection and decoding rate against offset is in doc/verification.rst.
     - test=search (cases search_high at +130 kHz, search_low at -100 kHz, 12- and 127-byte blinks), test=carrier (case one_bin at +8 kHz), tests/model/test_offset.py
   * - S2
     - serious
     - Clearing capture_en or a soft reset stopped or reset the chip counter, so later timestamps lost the time base shared with other anchors.
     - Fixed. The FIFO, the chip counter and the rotator run whenever rst_n is high, and capture_en and the soft reset act on the stream after the counter.
     - test=resets_soft
   * - S3
     - serious
     - The first path is measured on a block whose centre lies 22 to 66 symbols before the SFD, so a 20 ppm tag clock moves it by up to 1.3 ns.
     - Fixed at the second freeze (69bf26e). The timestamp is defined at the first PHR chip, and the first path measured on the block is corrected by the tag's clock offset from the carrier estimate times the interval from the block's centre to that point (specification 4.8.7, R18 below).
     - test=carrier (case tag_drift, check_alignment of two block alignments within T_align), test_alignments_agree_within_the_tolerance
   * - S4
     - moderate
     - A throughput figure of words counted over words sent reads 1.0 at 0.87 words per cycle and hides a budget that is short at full rate.
     - Fixed. The workload runs smp_clk at the core_clk period, and the window pass and first-path search are held to 4,000 cycles.
     - test=workload
   * - S5
     - moderate
     - With scan_en held high in shift mode, capture paths between the three clock trees are never checked for hold.
     - Fixed. The shift-mode constraints hold test_mode alone, so capture paths between the trees are timed for hold at both corners.
     - signoff early run (constraints); hold repair and sign-off timing not run yet
   * - S6
     - moderate
     - A soft reset cleared the ring's write pointer alone, so the ring appeared to hold 477 words.
     - Fixed. Both ring pointers follow rst_n alone, and the write pointer moves only at a complete report.
     - test=resets_soft

3 Model and Testbench Findings
==============================

Running the reference model and the testbench against the specification and
the RTL gave the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - M1
     - serious
     - The reference model received a 12-byte blink with a 128-symbol preamble in only 17 of 44 block alignments. A partly filled block was detected, the SFD search timed out before the SFD arrived, and later detections were not passed while it ran.
     - Fixed in the specification (section 4.4). A detection during the search restarts it with the new lag and phase reference unless the search has settled on a preamble and the new peak is at most 1.5 times its own, and the demodulator is busy only from the SFD on.
     - test=workload, test=long_short
   * - M2
     - minor
     - At w = 0 the fraction rule placed the first path one chip before the window.
     - Fixed. For w = 0 the first path is the window's first lag.
     - model test test_first_path_at_window_start
   * - M3
     - moderate
     - A detection one lag away from the SFD search's lag moved the window pass to the new lag while data_start_count kept the search's timing, so the timestamp was one chip early.
     - Fixed. The demodulator hands its search lag to the correlator with sfd_found, and the window is centred on it.
     - test=sync_mid (case redetect: detections at lags 302 and 303)
   * - M4
     - serious
     - Near silence (noise of 0.11 to 0.125 steps rms, so nearly every sample is 0) passed detection, because floor(sum/512) of a block with a few nonzero samples is 1 while their flat level over half of one phase's lags reaches 14. A search begun there at a lag without a path settled on the next blink's preamble sidelobes, took a false SFD, and the blink was lost. Noise peaks also formed tracking pairs that moved ``CARRIER``.
     - Fixed in the specification (sections 4.3 and 4.4). The detection compares 4 peak with ``DET_THRESH`` times the exact level of the peak's own phase, at least 1, and the SFD also needs the preamble sum A above 8 times the running mean of the symbol energy at the three fingers.
     - test=sync_mid (cases silent_gap and silent_low, the latter with ``DET_THRESH`` at 8 so that searches begin in the gap), model tests test_near_silent_blocks_are_not_detected and test_sfd_needs_values_above_the_symbol_energy
   * - M5
     - moderate
     - Two consecutive detected blocks can peak on different paths within two lags, and their phase difference, up to half a turn, was taken for a frequency. ``CARRIER`` moved to -375 for a 0 Hz blink, and the report's amplitudes and timestamp followed.
     - Fixed in the specification (section 4.3). The phase step is taken from the second block's value at the first block's peak lag, so both phases are of one path.
     - test=carrier (case track_paths), model test test_blocks_two_and_three_give_the_bench_update
   * - M6
     - serious
     - With ``DET_THRESH`` at 8, a block of noise 0.3 steps rms was detected and started a search at its lag. The next blink's path lay two lags away, so each of its detections only restarted the search's time-out, while the fingers at L - 1 to L + 1 held noise and sidelobes. No SFD was found there and the blink was lost.
     - Fixed in the specification (section 4.4). Only a detection within one lag of L restarts the time-out alone. Two lags away it does so while the search holds a path by the SFD's energy condition, or waits for its first pass after a bin fix, which anchors the lag again. Otherwise it is a detection at another lag.
     - test=sync_mid (case noise_lag), test=carrier (case track_paths, a search on a path kept against detections two lags away), model test test_two_lags_keep_only_a_search_that_holds_a_path

4 Layout Findings
=================

The sign-off checks on the trial layout (runs/signoff-trial), the first
full pass (runs/backend-1, runs/signoff-1, runs/signoff-2) and the ECO
rounds (runs/backend-2) gave the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - L1
     - serious
     - In shift mode core_clk reaches the sample capture registers through the whole tree from the north pad, about 3 ns after the sample pads deliver their data, so a capture cycle missed hold by 2.2 ns at the slow corner and 1.06 ns at the fast one.
     - Fixed in the RTL. test_mode routes the 31 sample inputs through six delay cells each (sample_delay), and the functional path passes only the multiplexer.
     - signoff-1, hold/shift (the capture pins meet hold)
   * - L2
     - serious
     - The core_clk tree builder hangs the clock gates near the root, so the gated branches arrived 2.3 to 4.5 ns after the pad at the slow corner, and the register and SRAM clock pins spread over 2.1 ns against the 0.6 ns limit.
     - Open. The SRAM clock pins hang on the register tree, and delay cells ahead of the early gates bring the spread to 1.26 ns (slow) and 0.90 ns (fast) after the tree. The register tree and the demodulator's gated branch each still span more than 0.6 ns on their own.
     - scripts/measure/clock_skew.tcl on backend-1
   * - L3
     - moderate
     - repair_design skips a net held by case analysis. Both modes hold test_mode, so its pad net and the reset and sample multiplexers behind it kept slews up to 4.8 ns.
     - Fixed in the flow. The electrical repair after the tree runs with the case released. The slew misses left on the first GDS lie on functional nets such as the demodulator's burst logic, which no repair after routing reached.
     - signoff-1, electrical
   * - L4
     - moderate
     - MISO is launched on the falling edge and drives the 10 pF board load in half a 40 ns shift cycle against a 10 ns output budget. The trial layout missed it by 1.31 ns.
     - Fixed in the flow. The shift-mode session after the tree repairs setup as well as hold.
     - signoff-1, output_setup/shift
   * - L5
     - moderate
     - The shift-mode reset was bound by a 10 ns delay limit to every flop, which the reset tree missed by 1.44 ns, although the tester's 10 ns budget leaves 30 ns of the shift cycle.
     - Fixed in the constraints. The limit is 30 ns, derived from the budget.
     - signoff-1, recovery/shift
   * - L6
     - serious
     - The metal fill kept clear of macros, pads and pad fillers but not of the pad ring's corner cells, so fill squares on Metal3 to TopMetal2 overlapped their supply buses, and LVS found VDD shorted to VSS on the trial layout and on the first GDS.
     - Fixed in the flow. flow/seal_fill.py keeps metal fill off the corner cells too.
     - runs/signoff-2, lvs (clean)
   * - L7
     - moderate
     - The active and poly fill reached the seal ring's inner edge, so 708 Activ fill squares abutted the ring's Activ (AFil.c1) and six poly bars stood within 1.1 um of it at its corners (GFil.d) on the first GDS.
     - Fixed in the flow. The device fill keeps 1.5 um inside the ring's inner edge.
     - runs/signoff-2, drc (no AFil.c1 or GFil.d marker)
   * - L8
     - moderate
     - The density deck reads GatPoly at 13.2% against 15% and Metal2 at 28.4% against 35% over the chip, and 800 um windows under 25% on Metal1 to Metal5, because the fill cells carry little poly, fill keeps off the macros and pads, and 4 um squares find little room between the Metal2 wires.
     - Fixed in the flow. The fill cells are fill_8 to fill_1, wide first, and the GDS fill adds 1 um squares between the wires and upright bars on Metal2: GatPoly 15.50%, Metal2 35.93%. Two misses followed: the first Metal2 bars were 10 um long, over the kit's 5 um fill width (66,505 M2Fil.a2 markers), and ten Metal5 windows over the bank rows stayed under 25%. The bars are 4.8 um long since, and Metal5 fill also covers the SRAMs, which draw nothing on it.
     - runs/drc-4, drc (clean)
   * - L9
     - moderate
     - Top-metal fill kept 2 um from the pads' outlines, and the bond pads' TopMetal1 reaches theirs, so 344 squares between the bond pads and the seal ring broke the 3 um fill spacing (TM1Fil.c) on the refilled GDS.
     - Fixed in the flow. Top-metal fill keeps 4 um from the pads.
     - runs/signoff-3, drc (no TM1Fil.c marker)
   * - L10
     - serious
     - The flow met setup at its global-route estimate, and sign-off read -0.861 ns on 85 endpoints, with 87 slew and 42 capacitance misses. The same timing session read -0.00 ns with the global-route parasitics and -0.86 ns with sign-off's SPEF: nets that cross the bank rows from small drivers routed longer than estimated, and nothing repaired the routed wires. A first ECO, which extracted the wires in the repair session itself, made the router route every net again over the old wires (848,403 violations).
     - Fixed in the flow, in part. Two ECO rounds repair the routed chip on wires extracted in a session of their own, with the untouched cells locked, and the router converges in each. One setup path (-0.653 ns), one func and one shift hold endpoint and six slew pins remain, because the repair sizes its buffering from the placement's estimate of a net.
     - runs/backend-2, runs/signoff-3, slack and electrical
   * - L11
     - moderate
     - A few register clock pins hang on upper tree nets whose buffer stands across a bank row from them, so 16 pins saw up to 396 ps of slew at the typical corner against 150 ps.
     - Fixed in the flow. The ECO gives each register clock pin over 0.15 ns of slew at the slow corner a buffer at its centroid (17 buffers).
     - runs/signoff-3, clocks (every slew item met)

5 Carrier Revision Review
=========================

The carrier search, tag clock and timestamp revision (specification section
4.8) was reviewed against the requirements before its RTL was written. The
plan's own review of that revision gave R14 to R18, and the review of the
specification, which ran its cases on the reference model, gave C1 to C10.
Each is listed in the following table with its fix and the model test or
bench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - serious
     - A 20 ppm tag's chip clock drifts 1.38 chips between the detected block's centre and the end of a 12-byte blink and 2.74 chips over a 127-byte one, while the SFD search and the demodulator correlate at the fixed detected lag.
     - The lag moves with a timing accumulator fed by the rotator frequency, and the SFD search correlates three fingers at the lag and its neighbours, whose references and SFD taps follow each move (specification 4.4, 4.8.5).
     - test_lag_follows_the_tag_clock, test_drift_rounds_at_half_a_chip; test=search, test=carrier (cases tag_drift, lag_move)
   * - R15
     - serious
     - A frequency-locked loop fed by products of the raw samples sums noise over all 508 positions, so a blink that a 44-symbol block detects at 14 dB gives an update at about -27 dB a symbol.
     - Acquisition searches the offset in bins of 751 units (22.35 kHz), one block a bin, from zero outwards, with BINS bins. A detection fixes the bin, a measurement on the first 16 search symbols removes a wrong bin, and the tracking and the symbol-by-symbol references follow the rest (4.8.1 to 4.8.4, 4.8.6).
     - test_bin_order_from_zero_outwards, test_thirteen_bins_receive_the_edge_of_the_range; test=search (cases search_high, search_low), test=carrier (case one_bin)
   * - R16
     - serious
     - At 52% the first outline leaves 23.0 um2 a cell for 49,171 cells, and the carrier, lag and timestamp logic adds 2,000 to 4,000 cells, so an outline locked before that change misses 52% by up to two points.
     - The outline is derived again from the changed RTL's synthesized area at the second freeze. The change, with the register stages that its timing needed, added far more than planned (59,322 to 96,272 logic cells by sign-off's size count, 10,896 to 14,399 flops), and the die grew from 2,253 to 2,570 um tall for 52.20% at the floorplan.
     - runs/place-7 (floorplan derivation and starting utilization)
   * - R17
     - moderate
     - The kit's only clock gate has drive 1, so a gate at its registers' centroid driving eight subtree buffers is 0.99 ns late at the slow corner.
     - Each gate stands beside its tap and drives one sg13g2_buf_16, with a matching stage on the tap's ungated sinks (flow/clock_tree.tcl). On the second freeze a gate whose registers span the regions of several taps gets a copy at each of them, since one gate stage for the demodulator's 4,119 registers clocked them 3 ns late.
     - runs/tree-1, runs/tree-2
   * - R18
     - minor
     - The timestamp drift was stated as 1.3 ns (64 symbols), while the block's centre lies up to 96 symbols before the first PHR chip (125 units at 20 ppm).
     - The correction K is sized for 96 symbols, and for 134 symbols after a bin fix (174 units), within its 9-bit range (4.8.7).
     - test_correction_arithmetic, test_correction_figures_at_twenty_ppm
   * - C1
     - serious
     - With 13 bins and a tag at -129.8 kHz, block 0 detects 5.81 bins from the tag, and the 4-symbol measurement wraps (-0.528 turn read as +0.472), so CARRIER moves 245 kHz away and the blink is lost. 7 and 6 of 24 alignments failed at plus and minus 129.8 kHz.
     - A 2-symbol phase picks the turn of the 4-symbol phase, and of the 2-symbol phase's turns, 16,513 units apart, the one that puts F within 4,881 units of the host's value is taken. A step beyond that limit is rejected (4.8.3).
     - test_measurement_covers_every_residual_in_range, test_measurement_reaches_the_far_end_bin, test_measurement_rejects_a_blink_beyond_the_limit, test_strong_blink_at_twenty_ppm_found_six_bins_away; test=search (case far_bin)
   * - C2
     - serious
     - With the bin fixed at +4, the lag moved at search symbol 10, inside the measurement's 16 symbols, the measurement read incoherent, and a false SFD gave a 98-byte report with a wrong payload.
     - The lag is held over the 16 measurement symbols, and a move that falls due is made before the 17th (4.8.5).
     - test_no_lag_move_inside_the_measurement
   * - C3
     - moderate
     - At an SFD time-out CARRIER returned to the host's value part-way through the block in progress, which then detected at a frequency that matched neither half, and a wrong measurement followed.
     - With BINS above 1 the block in progress is abandoned at a time-out and at frame end, and the next block starts at the next position 0 (4.8.8).
     - test_block_in_progress_is_abandoned_at_a_timeout, test_block_in_progress_is_abandoned_at_frame_end
   * - C4
     - moderate
     - Which accumulator the first block after a bin fix used was not stated, so an SFD inside it could give a window pass over a half-overwritten accumulator.
     - Each finished block switches the accumulator and an abandoned block does not (4.2, 4.8.2). The model reads two shared accumulators.
     - test_post_fix_block_takes_the_abandoned_accumulator
   * - C5
     - moderate
     - The timestamp bias moves with the offset: -119 to -131 units at 0 Hz and -55 to -94 at plus and minus 20 ppm on the same channel.
     - Stated as an accuracy limit (4.8.7): 20 ppm and 0 Hz timestamps of one channel agree within 96 units. The cause is the first-path rule on a path smeared over 0.45 chip, not the correction.
     - test_twenty_ppm_against_zero_hertz
   * - C6
     - minor
     - Half a bin (375.5 units, 11.17 kHz) equals the tracking's alias, with no margin.
     - The bins stay at 751 units, and the carrier measurement removes residuals above 5.6 kHz (4.8.4).
     - none: no case at the alias (listed)
   * - C7
     - minor
     - K at 134 symbols was given as 175, not 174.
     - Corrected.
     - test_correction_figures_at_twenty_ppm
   * - C8
     - minor
     - The timing accumulator's start value needs a division by 13 x 2^24 besides the multiplication, and F_d had no saturation rule.
     - F_d is limited to 16 bits and the interval to 17 bits, and the reduction is stated (4.8.5).
     - test_timing_start_is_limited
   * - C9
     - minor
     - After a BINS write from 13 to 5 with the step count at 11, the next bins were not defined.
     - A BINS write clears the 4-bit step count, so the next block is at bin 0.
     - test_bins_write_restarts_the_step_count, test=registers
   * - C10
     - minor
     - The claim that the carrier error adds under 0.2 unit to the alignment tolerance fails when a wrong bin stays uncorrected (21.5 units a bin at 96 symbols).
     - Qualified: it holds once the tracking is within its alias.
     - none: text only

6 Power and Area Recovery Review
================================

Release 1.1 first planned to move the demodulator's per-symbol arithmetic
onto shared, sequenced datapaths. The review of that plan against the
requirements and the RTL of release 1.0 gave R19 to R24, and the plan was
replaced by clock gating of the registers that load under an enable, with
the RTL unchanged. The review of the replacement, against the kit's
Liberty, the tree script and the scan flow, gave R25 to R29. Each finding
is listed in the following table with its fix and the run or check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - serious
     - The sequencing plan budgeted 117 cycles a preamble symbol and 14.7 a payload symbol. At one word per core cycle they are 101.6 and 12.8, and the payload's burst, decision and data-reference loop must close within 12 cycles.
     - Withdrawn with the sequencing plan. The demodulator's architecture is unchanged.
     - RTL unchanged since 69bf26e
   * - R20
     - serious
     - A re-detection during the SFD search must load the new lag's phase within about 20 cycles, which a shared multiplier and divider would miss.
     - Withdrawn with the sequencing plan.
     - RTL unchanged since 69bf26e
   * - R21
     - serious
     - The bench reads CARRIER at fixed words and holds search_high, search_low and tag_drift at nominal cycle counts, so any change of when a decision lands fails it.
     - No cycle of behaviour changes: a gated register loads on exactly the cycles it loaded before. The bench and its cases are locked, and a bench failure blocks the release.
     - sign-off bench and gate-level runs on the gated netlist (runs/release-2: bench 17 of 17, gate-level 24 of 24)
   * - R22
     - serious
     - One datapath shared by the search and the frame phases brings back the bank pool's same-cycle ready, which missed by 2.4 to 3.7 ns.
     - Withdrawn with the sequencing plan.
     - RTL unchanged since 69bf26e
   * - R23
     - moderate
     - The demodulator's per-symbol arithmetic is already iterative and its cells are mostly per-word work and state.
     - Confirmed by a unit synthesis. The recovery is taken from the enables.
     - ``make measure-unit-cells``
   * - R24
     - moderate
     - Spare scan flops left out of the chains fail the scan checks.
     - Spare flops are made before stitching and join the chains within their balance.
     - scan flush (``make scan-flush``; runs/release-2, four chains of 3,635 to 3,637 shift cycles with the 146 spare flops, no mismatch)
   * - R25
     - serious
     - Synthesis makes one gate per enable signal, and a drive-1 gate for about 200 bits needs two buffer levels, or spans several tap regions and comes about 3 ns late.
     - Each synthesized gate is copied after placement, one copy for at most four of its registers, in place of the leaf buffer of their local tree, behind the unit gates too (``flow/clock_tree.tcl``). Only enables that idle most of the workload are gated.
     - tree stage, ``make measure-clock-skew`` (runs/release-2: 0.404 ns at slow, 0.168 ns at fast)
   * - R26
     - serious
     - A drive-1 gate driving eight registers or a buffer stage makes up to 0.94 ns of delay and a late clock, and needs its enable about 0.7 ns early.
     - A copy drives at most four registers on a short net and never a buffer stage. The enable paths into the copies are checked at placement and after the tree. On the routed wires the ECO gives a copy whose registers exceed 220 ps of clock slew at the slow corner a second copy for the farther half of them (``flow/eco.tcl``), since it puts no buffer behind a gate.
     - ``make measure-enable-slack``, ``make measure-clock-skew`` (runs/release-2; clock slew 127 ps against 150 ps at sign-off)
   * - R27
     - moderate
     - Gates behind the sample and SPI clock multiplexers would drive 31 to 33 clock pins with no tree.
     - Registers clocked by ``smp_clk`` or ``spi_sclk`` stay ungated (``scripts/gating``).
     - ``make gating-analysis`` (runs/gating-1)
   * - R28
     - moderate
     - A gate whose test enable is tied stops its chain in ``shift``, and the flush fails.
     - Synthesis connects every gate's test enable to the scan enable, copies keep it, and the scan flush fails on a gate whose test enable is off that net.
     - ``make scan-flush``, ``make scan-flush-selftest`` (case tie_gate_test_enable; runs/release-2)
   * - R29
     - moderate
     - Spare flops with every input tied are unclocked, made after stitching they are never stitched, and ``dont_touch`` on a flop stops the tree builder.
     - Spare flops tie D and the reset, are clocked from ``core_clk`` as tree sinks, are made before stitching and carry no ``dont_touch`` (``flow/spares.tcl``).
     - ``make measure-spares``, ``make scan-flush`` (runs/release-2)
