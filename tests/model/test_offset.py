# ============================================================================
# test_offset.py : carrier bins, tag clock drift and timestamp correction
# ============================================================================

import numpy as np
import pytest

from model import channel, phy, receiver
from model.gen_cases import LONG_PATHS, SHORT_PATHS, SYMBOL, WORKLOAD_PATHS, payload_bytes, stream_words

BLOCK_CHIPS = receiver.block_symbols(16) * SYMBOL
PPM20_HZ = 129.8e3
PPM20_CARRIER = round(PPM20_HZ * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ)


def receive(blink, registers=None, sigma=0.4, seed=5, variant=None, tail_chips=600):
    stream = channel.Stream(stream_words([blink], tail_chips), [blink], [0], noise_sigma=sigma,
                            seed=seed)
    in_phase, quadrature, _ = channel.front_end(stream)
    words = channel.pack_words(in_phase, quadrature, [0])
    model = receiver.Receiver(words, registers=registers, variant=variant)
    return model.run(), model


def truth(blink):
    return 128 * (channel.arrival_chip(blink, blink.phr_chip) + blink.first_path().delay)


# ----------------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------------

def test_bin_order_from_zero_outwards():
    order = [receiver.bin_order(index) for index in range(13)]
    assert order == [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6]
    assert receiver.BIN_STEP == round((1 << 24) / (44 * phy.SYMBOL_CHIPS))
    assert 6.5 * receiver.BIN_STEP * phy.CHIP_RATE_HZ / (1 << 24) > PPM20_HZ


@pytest.mark.parametrize("written, used", [(0, 1), (1, 1), (7, 7), (13, 13), (14, 13), (15, 13)])
def test_bin_register_range(written, used):
    words = np.zeros(40000, dtype=np.int64)
    model = receiver.Receiver(words, registers=receiver.Registers(bins=written))
    assert model.bins() == used


def test_blocks_step_through_the_bins():
    words = channel.pack_words(np.zeros(300000, dtype=np.int64), np.zeros(300000, dtype=np.int64), [0])
    model = receiver.Receiver(words, registers=receiver.Registers(bins=5))
    model.run()
    bins = [block["bin"] for block in model.trace.blocks]
    assert bins[:12] == [0, 1, -1, 2, -2, 0, 1, -1, 2, -2, 0, 1]
    for chip, value in model.bin_points[1:]:
        assert model.position[chip] == 0 and value % receiver.BIN_STEP == 0


# ----------------------------------------------------------------------------
# Shortest preambles
# ----------------------------------------------------------------------------

def test_shortest_preamble_figures():
    figures = {1: 132, 2: 189, 3: 233, 5: 321, 7: 409, 9: 497, 11: 585, 13: 673}
    assert {bins: receiver.shortest_preamble(bins) for bins in figures} == figures


@pytest.mark.parametrize("offset", [130e3, -130e3])
@pytest.mark.parametrize("block", [0, 11, 12, 24])
def test_thirteen_bins_receive_the_edge_of_the_range(offset, block):
    # block 11 is bin +6 and block 12 bin -6, so the blink starts just after the
    # block of its own bin has begun
    start = block * BLOCK_CHIPS + 7 * SYMBOL + 300
    blink = channel.Blink(payload_bytes(3, 12), start, SHORT_PATHS, carrier_hz=offset,
                          preamble_symbols=receiver.shortest_preamble(13))
    reports, _ = receive(blink, receiver.Registers(bins=13), sigma=0.5)
    assert [report.payload for report in reports] == [blink.payload]


@pytest.mark.parametrize("offset", [11e3, -11e3])
def test_one_bin_receives_eleven_kilohertz(offset):
    blink = channel.Blink(payload_bytes(4, 12), 30 * SYMBOL + 300, SHORT_PATHS, carrier_hz=offset)
    reports, _ = receive(blink, sigma=0.5)
    assert [report.payload for report in reports] == [blink.payload]


def test_one_bin_misses_the_edge_of_the_range():
    blink = channel.Blink(payload_bytes(4, 12), 30 * SYMBOL + 300, SHORT_PATHS, carrier_hz=130e3)
    reports, _ = receive(blink, sigma=0.5)
    assert reports == []


# ----------------------------------------------------------------------------
# Lag movement
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offset", [PPM20_HZ, -PPM20_HZ])
def test_lag_follows_the_tag_clock(offset):
    blink = channel.Blink(payload_bytes(6, 127), 20 * SYMBOL + 211, [channel.Path(0.3, 1.0)],
                          carrier_hz=offset)
    carrier = round(offset * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ)
    reports, model = receive(blink, receiver.Registers(carrier=carrier))
    assert [report.payload for report in reports] == [blink.payload]
    steps = [step for _, step in model.trace.lag_moves]
    assert steps and set(steps) == {-1 if offset > 0 else 1}

    # data start and last payload chip on the path, within half a chip
    report = reports[0]
    assert abs(report.data_start_chip - (channel.arrival_chip(blink, blink.phr_chip) + 0.3)) < 0.8
    drift = blink.chips * offset / phy.CARRIER_HZ
    assert drift > 2.7 or drift < -2.7
    assert abs(report.last_chip - (channel.arrival_chip(blink, blink.chips - 1) + 0.3)) < 0.8


def test_drift_rounds_at_half_a_chip():
    assert receiver.drift_chips(receiver.TIMING_HALF - 1) == 0
    assert receiver.drift_chips(receiver.TIMING_HALF) == 1
    assert receiver.drift_chips(-receiver.TIMING_HALF) == 0
    assert receiver.drift_chips(-receiver.TIMING_HALF - 1) == -1


# ----------------------------------------------------------------------------
# Timestamp correction
# ----------------------------------------------------------------------------

def test_correction_arithmetic():
    for carrier in (-4369, -1000, 0, 37, 4369):
        for span in (0, 11176, 48768, 65535):
            exact = 128 * carrier * span / (phy.CARRIER_CHIPS << receiver.PHASE_BITS)
            assert abs(receiver.stamp_correction(carrier, span) - exact) <= 0.51
    assert receiver.stamp_correction(4369, 96 * SYMBOL) == 125
    assert receiver.stamp_correction(30000, 1 << 17) == receiver.STAMP_LIMIT


def alignment_errors(paths, offset, variant=None, shifts=range(0, 44, 3)):
    carrier = round(offset * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ)
    errors = []
    for shift in shifts:
        blink = channel.Blink(payload_bytes(7, 12), (6 + shift) * SYMBOL + 301, paths,
                              carrier_hz=offset)
        reports, _ = receive(blink, receiver.Registers(carrier=carrier), seed=400 + shift,
                             variant=variant)
        assert [report.payload for report in reports] == [blink.payload]
        errors.append(reports[0].timestamp - truth(blink))
    return errors


@pytest.mark.parametrize("offset", [PPM20_HZ, -PPM20_HZ])
def test_alignments_agree_within_the_tolerance(offset):
    errors = alignment_errors(LONG_PATHS, offset)
    assert max(errors) - min(errors) <= receiver.ALIGNMENT_TOLERANCE


@pytest.mark.parametrize("offset", [PPM20_HZ, -PPM20_HZ])
def test_correction_removes_the_drift_for_a_peak_estimate(offset):
    # with the first path taken at its peak the estimate follows a sub-chip
    # move one for one, so what is left is the correction's own error
    variant = receiver.Variant(first_path="peak")
    errors = alignment_errors(SHORT_PATHS, offset, variant)
    assert max(errors) - min(errors) <= 8


# ----------------------------------------------------------------------------
# Events in mid-search
# ----------------------------------------------------------------------------

def test_soft_reset_in_mid_search_returns_to_the_host_value():
    blink = channel.Blink(payload_bytes(8, 12), 3 * SYMBOL + 100, SHORT_PATHS, carrier_hz=45e3,
                          preamble_symbols=receiver.shortest_preamble(5) + 300)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.4, seed=9)
    in_phase, quadrature, _ = channel.front_end(stream)
    words = channel.pack_words(in_phase, quadrature, [0])
    probe = receiver.Receiver(words, registers=receiver.Registers(bins=5, carrier=-40))
    probe.run()
    fixed_at = probe.trace.bin_fixes[0][0]

    # soft reset 30 symbols after the first bin fix
    reset_word = int(fixed_at) + 30 * 102
    timing = receiver.Timing(actions=((reset_word, "soft_reset", 1),))
    model = receiver.Receiver(words, registers=receiver.Registers(bins=5, carrier=-40), timing=timing)
    reports = model.run()
    assert [report.payload for report in reports] == [blink.payload]
    after = [block for block in model.trace.blocks if block["start"] >= reset_word * 5]
    assert after[0]["bin"] == 0 and after[0]["frequency"] == -40
    assert [block["bin"] for block in after[:2]] in ([0, 1], [0, 0])
    assert len(model.trace.bin_fixes) >= 2


# ----------------------------------------------------------------------------
# Carrier measurement
# ----------------------------------------------------------------------------

def measure_residual(residual, carrier=0, host=0):
    """Step of the measurement on preamble symbols turning by residual CARRIER
    units per chip, with the rotator at carrier."""
    words = np.zeros(40000, dtype=np.int64)
    model = receiver.Receiver(words, registers=receiver.Registers(carrier=carrier))
    model.host_carrier = host
    turns = residual * phy.SYMBOL_CHIPS / (1 << receiver.PHASE_BITS)
    z = []
    for symbol in range(receiver.MEASURE_SYMBOLS):
        value = 3000 * np.exp(2j * np.pi * turns * symbol)
        fingers = [(int(0.3 * value.real), int(0.3 * value.imag)),
                   (int(value.real), int(value.imag)),
                   (int(0.5 * value.real), int(0.5 * value.imag))]
        z.append((1000 + symbol * phy.SYMBOL_CHIPS, fingers))
    search = {"z": z}
    return model.measure(search), search["measure_result"]


@pytest.mark.parametrize("bins_off", [-10.9, -8, -5.81, -4, 4, 5.81, 8, 10.9])
def test_measurement_covers_every_residual_in_range(bins_off):
    # the lag-4 phase alone wraps beyond 5.5 bins
    residual = round(bins_off * receiver.BIN_STEP)
    carrier = -round(bins_off * receiver.BIN_STEP / 2)
    step, result = measure_residual(residual, carrier=carrier)
    assert result == "applied"
    assert abs(step - residual) <= 2


@pytest.mark.parametrize("sign", [1, -1])
def test_measurement_reaches_the_far_end_bin(sign):
    # a 20 ppm tag seen from the far end bin lies 11.81 bins away, beyond
    # the 11 bins of the 2-symbol phase, and the limit picks the turn
    residual = sign * round(11.81 * receiver.BIN_STEP)
    step, result = measure_residual(residual, carrier=-sign * 6 * receiver.BIN_STEP)
    assert result == "applied"
    assert abs(step - residual) <= 2


@pytest.mark.parametrize("sign", [1, -1])
def test_measurement_rejects_a_blink_beyond_the_limit(sign):
    # 7 bins from the host's value, outside the limit at every turn
    residual = sign * 13 * receiver.BIN_STEP
    step, result = measure_residual(residual, carrier=-sign * 6 * receiver.BIN_STEP)
    assert step is None and result == "out of range"


def review_blink(offset_khz, alignment, paths=None, sigma=0.3):
    start = 2 * SYMBOL + alignment * 13 * BLOCK_CHIPS // 24 + 13
    return channel.Blink(payload_bytes(5, 12), start, paths or WORKLOAD_PATHS,
                         preamble_symbols=receiver.shortest_preamble(13),
                         carrier_hz=1000.0 * offset_khz)


@pytest.mark.parametrize("offset_khz", [129.8, -129.8])
def test_strong_blink_at_twenty_ppm_found_six_bins_away(offset_khz):
    # block 0 at bin 0 detects 5.81 bins from the blink
    blink = review_blink(offset_khz, 0)
    reports, model = receive(blink, receiver.Registers(bins=13), sigma=0.3, seed=5)
    assert [report.payload for report in reports] == [blink.payload]
    assert model.trace.bin_fixes[0][1] == 0
    assert not model.trace.sfd_timeouts
    target = PPM20_CARRIER if offset_khz > 0 else -PPM20_CARRIER
    assert abs(model.trace.measurements[0][1] - target) < receiver.MEASURE_DEAD


@pytest.mark.parametrize("units", [3900, PPM20_CARRIER, -3900, -PPM20_CARRIER])
def test_blink_from_the_far_end_bin(units):
    # the blink starts on the first chip of the block at the far end bin,
    # which detects it 11.2 to 11.8 bins away
    block = 12 if units > 0 else 11
    blink = channel.Blink(payload_bytes(7, 12), block * BLOCK_CHIPS, [channel.Path(0.0, 1.0)],
                          preamble_symbols=683,
                          carrier_hz=units * phy.CHIP_RATE_HZ / (1 << receiver.PHASE_BITS))
    reports, model = receive(blink, receiver.Registers(bins=13), sigma=0.0)
    assert [report.payload for report in reports] == [blink.payload]
    assert not model.trace.dropped and not model.trace.sfd_timeouts
    assert [fix[1] for fix in model.trace.bin_fixes] == [-6 if units > 0 else 6]
    assert model.trace.measure_results[0][2] == "applied"
    assert abs(model.trace.carrier_updates[0][2] - units) < receiver.MEASURE_DEAD


@pytest.mark.parametrize("offset_khz", [0.0, 129.8])
def test_no_lag_move_inside_the_measurement(offset_khz):
    # a fix at bin +4 drifts the lag half a chip inside the measurement symbols
    blink = review_blink(offset_khz, 13)
    reports, model = receive(blink, receiver.Registers(bins=13), sigma=0.3, seed=5)
    assert [report.payload for report in reports] == [blink.payload]
    assert model.trace.bin_fixes[0][1] == 4
    assert model.trace.measure_results[0][2] == "applied"
    fixed = model.trace.bin_fixes[0][0] * phy.WORD_SAMPLES
    window = (fixed, fixed + (receiver.MEASURE_SYMBOLS + 1) * SYMBOL)
    assert not [chip for chip, _ in model.trace.lag_moves if window[0] <= chip < window[1] - SYMBOL]


# ----------------------------------------------------------------------------
# Blocks at a time-out, at frame end and after a bin fix
# ----------------------------------------------------------------------------

def spanning(model, chip):
    return [block for block in model.trace.blocks if block["start"] < chip < block["end"]]


def test_block_in_progress_is_abandoned_at_a_timeout():
    # block 0 detects after the whole blink has gone by; without noise the
    # search then sees only zeros and times out
    blink = channel.Blink(payload_bytes(9, 12), SYMBOL, SHORT_PATHS, preamble_symbols=20)
    reports, model = receive(blink, receiver.Registers(bins=5), sigma=0.0, seed=11,
                             tail_chips=400 * SYMBOL)
    assert reports == [] and model.trace.sfd_timeouts
    chip = model.first_chip_at(model.trace.sfd_timeouts[0][0])
    assert not spanning(model, chip)
    after = [block for block in model.trace.blocks if block["start"] >= chip]
    assert after[0]["bin"] == 1 and not after[0]["held"]


def test_block_in_progress_is_abandoned_at_frame_end():
    blink = channel.Blink(payload_bytes(9, 12), 3 * SYMBOL + 200, SHORT_PATHS,
                          preamble_symbols=receiver.shortest_preamble(5))
    reports, model = receive(blink, receiver.Registers(bins=5), sigma=0.4, seed=12,
                             tail_chips=100 * SYMBOL)
    assert [report.payload for report in reports] == [blink.payload]
    chip = model.first_chip_at(reports[0].frame_end_cycle)
    assert not spanning(model, chip)
    after = [block for block in model.trace.blocks if block["start"] >= chip]
    assert after[0]["bin"] == 1


def sfd_in_post_fix_block(variant=None):
    # the SFD falls inside the first block after the fix
    blink = channel.Blink(payload_bytes(10, 12), 2 * SYMBOL + 100, SHORT_PATHS,
                          preamble_symbols=128)
    return blink, receive(blink, receiver.Registers(bins=3), sigma=0.4, seed=13, variant=variant)


def test_post_fix_block_takes_the_abandoned_accumulator():
    blink, (reports, model) = sfd_in_post_fix_block()
    assert [report.payload for report in reports] == [blink.payload]
    detected = next(block for block in model.trace.blocks if block["detection"].passed)
    sfd_chip = reports[0].data_start_chip
    assert detected is model.trace.blocks[-1] and detected["end"] < sfd_chip
    # the window is the detected block's own correlation
    starts = [chip for chip in range(detected["start"], detected["end"]) if model.position[chip] == 0]
    model.accumulate(1 - detected["accumulator"], detected["start"], detected["end"], starts)
    own = model.window_pass(model.accumulators[1 - detected["accumulator"]],
                            int(model.position[sfd_chip]))
    assert reports[0].window == own

    # blocks that simply alternate overwrite the detected block before the window pass
    _, (others, _) = sfd_in_post_fix_block(receiver.Variant(block_accumulator="alternate"))
    assert not others or others[0].window != own


def test_bins_write_restarts_the_step_count():
    words = channel.pack_words(np.zeros(600000, dtype=np.int64), np.zeros(600000, dtype=np.int64), [0])
    written = 11 * BLOCK_CHIPS // phy.WORD_SAMPLES + 100
    timing = receiver.Timing(actions=((written, "bins", 5),))
    model = receiver.Receiver(words, registers=receiver.Registers(bins=13), timing=timing)
    model.run()
    bins = [block["bin"] for block in model.trace.blocks]
    assert bins[:11] == [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5]
    assert bins[12:18] == [0, 1, -1, 2, -2, 0]


def test_timing_start_is_limited():
    assert receiver.timing_start(4362, 134 * SYMBOL) == 4362 * 134 * SYMBOL
    assert receiver.timing_start(1 << 20, 1 << 20) == ((1 << 15) - 1) * ((1 << 17) - 1)
    assert receiver.timing_start(-(1 << 20), 100) == -(1 << 15) * 100


def test_correction_figures_at_twenty_ppm():
    assert receiver.stamp_correction(PPM20_CARRIER, 96 * SYMBOL) == 125
    assert receiver.stamp_correction(PPM20_CARRIER, 134 * SYMBOL) == 174


# ----------------------------------------------------------------------------
# Timestamp against offset
# ----------------------------------------------------------------------------

def offset_errors(offset_khz, variant=None):
    errors = []
    for alignment in range(0, 24, 6):
        blink = review_blink(offset_khz, alignment)
        reports, _ = receive(blink, receiver.Registers(bins=13), sigma=0.3, seed=5, variant=variant)
        assert [report.payload for report in reports] == [blink.payload]
        errors.append(reports[0].timestamp - truth(blink))
    return errors


@pytest.mark.parametrize("offset_khz", [129.8, -129.8])
def test_twenty_ppm_against_zero_hertz(offset_khz):
    # the edge rule's bias moves with the sub-chip phase of the window block,
    # within the alignment tolerance; the drift correction itself leaves little
    zero = offset_errors(0.0)
    tag = offset_errors(offset_khz)
    assert max(tag + zero) - min(tag + zero) <= receiver.ALIGNMENT_TOLERANCE
    peak = receiver.Variant(first_path="peak")
    assert abs(np.mean(offset_errors(offset_khz, peak)) - np.mean(offset_errors(0.0, peak))) <= 32
