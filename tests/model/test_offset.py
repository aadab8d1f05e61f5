# ============================================================================
# test_offset.py : carrier bins, tag clock drift and timestamp correction
# ============================================================================

import numpy as np
import pytest

from model import channel, phy, receiver
from model.gen_cases import LONG_PATHS, SHORT_PATHS, SYMBOL, payload_bytes, stream_words

BLOCK_CHIPS = receiver.block_symbols(16) * SYMBOL
PPM20_HZ = 129.8e3
PPM20_CARRIER = round(PPM20_HZ * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ)


def receive(blink, registers=None, sigma=0.4, seed=5, variant=None):
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=sigma, seed=seed)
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
    assert receiver.shortest_preamble(1) == 129
    assert receiver.shortest_preamble(13) == 673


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
