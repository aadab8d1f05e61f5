# ============================================================================
# test_receiver.py : receiver arithmetic and clean blinks
# ============================================================================

import itertools

import numpy as np

from model import channel, phy, receiver

SYMBOL = phy.SYMBOL_CHIPS


# ----------------------------------------------------------------------------
# Capture rotator
# ----------------------------------------------------------------------------

def test_rotator_table_has_no_half_steps():
    angles = 2 * np.pi * np.arange(32) / 32
    for value in np.concatenate([7 * np.cos(angles), 7 * np.sin(angles)]):
        assert abs(abs(value - np.floor(value)) - 0.5) > 1e-6


def test_rotated_sample_stays_within_40():
    worst = 0
    for in_phase, quadrature in itertools.product(range(-4, 4), repeat=2):
        for step in range(32):
            phase = np.array([step << 19])
            rotated = receiver.rotate(np.array([in_phase]), np.array([quadrature]), phase)
            worst = max(worst, abs(int(rotated[0][0])), abs(int(rotated[1][0])))
    assert worst == 40


def test_rotation_direction():
    phase = np.array([8 << 19])
    rotated_i, rotated_q = receiver.rotate(np.array([0]), np.array([1]), phase)
    assert (int(rotated_i[0]), int(rotated_q[0])) == (7, 0)


# ----------------------------------------------------------------------------
# Soft values, reference and first path
# ----------------------------------------------------------------------------

def test_soft_values_follow_the_quantizer():
    assert receiver.soft_values(0, 0) == (0, 0)
    assert receiver.soft_values(0, 100) == (3, -3)
    assert receiver.soft_values(0, -100) == (3, 3)
    assert receiver.soft_values(100, 0) == (-3, -3)
    assert receiver.soft_values(-40, 60) == (1, -2)
    assert receiver.soft_values(50, -50) == (0, 2)


def test_reference_keeps_four_bits():
    assert receiver.reduce_reference((7, -8)) == (7, -8)
    assert receiver.reduce_reference((1000, -300)) == (7, -3)
    assert receiver.reduce_reference((-1000, 10)) == (-8, 0)


def test_first_path_interpolation():
    window = [10] * 64
    window[57] = 100
    window[58] = 300
    window[59] = 1000
    w, fraction, distance, threshold = receiver.first_path(window, 5, 8, receiver.Variant())
    assert (w, threshold) == (58, 250)
    assert fraction == (128 * (250 - 100)) // (300 - 100)
    assert distance == 2 * 128 - fraction


def test_first_path_at_window_start():
    window = [600] + [10] * 58 + [1000] + [10] * 4
    w, fraction, distance, _ = receiver.first_path(window, 5, 8, receiver.Variant())
    assert (w, fraction, distance) == (0, 0, 59 * 128)


# ----------------------------------------------------------------------------
# Detection and SFD rules
# ----------------------------------------------------------------------------

def silence_words(sigma, seed, blocks=100):
    chips = blocks * receiver.block_symbols(16) * SYMBOL
    rng = np.random.default_rng(seed)
    in_phase = np.clip(np.round(sigma * rng.standard_normal(chips)), -4, 3).astype(np.int64)
    quadrature = np.clip(np.round(sigma * rng.standard_normal(chips)), -4, 3).astype(np.int64)
    return channel.pack_words(in_phase, quadrature, [0])


def test_near_silent_blocks_are_not_detected():
    # with the level over all 508 lags these seeds gave two detections each
    for sigma, seed in ((0.11, 110), (0.12, 120), (0.125, 125)):
        model = receiver.Receiver(silence_words(sigma, seed))
        model.run()
        assert len(model.trace.detections) == 99
        assert not any(detection.detected for detection in model.trace.detections)


def sfd_values(scale):
    preamble = [scale] * phy.SFD_SYMBOLS
    window = [scale * sign for sign in phy.SFD_SIGNS]
    return preamble + window


def test_sfd_needs_values_above_the_symbol_energy():
    # the energy is kept as eight times its mean, against A = 8,000
    values = sfd_values(1000)
    assert receiver.sfd_test(values, 7999)
    assert not receiver.sfd_test(values, 8000)
    assert not receiver.sfd_test(sfd_values(-1000), 0)


def test_two_lags_keep_only_a_search_that_holds_a_path():
    # A = 8,000 over the eight values before the window
    search = {"lag": 507, "values": [1000] * 16, "energy": 8000, "hold": False}
    assert receiver.near_search(search, 0)
    assert not receiver.near_search(search, 1)
    search["energy"] = 7999
    assert receiver.near_search(search, 1)
    assert receiver.near_search(search, 505)
    assert not receiver.near_search(search, 2)
    search["energy"] = 8000
    search["hold"] = True
    assert receiver.near_search(search, 1)
    assert not receiver.near_search(search, 2)


# ----------------------------------------------------------------------------
# Whole receiver
# ----------------------------------------------------------------------------

def clean_blink(delay, preamble=92):
    payload = list(range(40, 52))
    blink = channel.Blink(payload, 50 * SYMBOL + 211, [channel.Path(delay, 1.0)],
                          preamble_symbols=preamble)
    words = -(-(blink.start_chip + blink.chips + 600) // 5)
    stream = channel.Stream(words, [blink], [0], noise_sigma=0.05, seed=2)
    in_phase, quadrature, _ = channel.front_end(stream)
    return blink, channel.pack_words(in_phase, quadrature, [0])


def test_clean_blink_is_reported():
    blink, words = clean_blink(0.0)
    reports, trace = receiver.receive(words)
    assert len(reports) == 1 and not trace.sfd_timeouts
    report = reports[0]
    assert report.payload == blink.payload
    assert report.words[0] == 12 | 7 << 24
    expected_start = blink.start_chip + blink.phr_chip
    assert report.data_start_count == expected_start


def test_integer_delay_timestamp_bias():
    # a lone path at an integer delay crosses a quarter of its peak 0.75 chip early
    blink, words = clean_blink(0.0)
    reports, _ = receiver.receive(words)
    truth = 128 * (blink.start_chip + blink.phr_chip)
    assert abs(reports[0].timestamp - truth + 96) <= 1


def test_word_packing_round_trip():
    rng = np.random.default_rng(4)
    in_phase = rng.integers(-4, 4, 500)
    quadrature = rng.integers(-4, 4, 500)
    words = channel.pack_words(in_phase, quadrature, [0, 7])
    back_i, back_q, sync = channel.unpack_words(words)
    assert (back_i == in_phase).all() and (back_q == quadrature).all()
    assert list(np.flatnonzero(sync)) == [0, 7]
    assert int(words.max()) < 1 << 31
