# ============================================================================
# test_coding.py : code, PHR, Reed-Solomon and sizing rules
# ============================================================================

import itertools
import random

import numpy as np

from model import phy, receiver


# ----------------------------------------------------------------------------
# Preamble code and SFD
# ----------------------------------------------------------------------------

def test_legendre_autocorrelation():
    code = phy.CODE
    assert len(code) == 127 and code[0] == 0
    for shift in range(127):
        value = int(np.dot(code, np.roll(code, shift)))
        assert value == (126 if shift == 0 else -1)


def test_symbol_lengths():
    assert phy.SYMBOL_CHIPS == 508
    assert len(phy.preamble_symbol()) == 508
    assert abs(508 / phy.CHIP_RATE_HZ - 1.0176e-6) < 1e-9
    assert 508 / 5 == 101.6


def test_sfd_found_first_when_aligned():
    rng = random.Random(3)
    for trial in range(200):
        data = [rng.uniform(-0.3, 0.3) for _ in range(8)]
        values = [1.0] * 8 + [float(s) for s in phy.SFD_SIGNS] + data
        hits = []
        for end in range(8, len(values) + 1):
            last = values[end - 8:end]
            if 2 * sum(s * d for s, d in zip(phy.SFD_SIGNS, last)) > sum(abs(d) for d in last):
                hits.append(end)
        assert hits[0] == 16


# ----------------------------------------------------------------------------
# PHR
# ----------------------------------------------------------------------------

def test_phr_layout():
    bits = phy.phr_bits(100)
    assert len(bits) == 19 and bits[0] == bits[1] == 0 and bits[9:13] == [0, 0, 0, 0]
    assert phy.phr_length(bits) == 100
    assert sum(bits) % 2 == 0
    assert phy.PHR_SYMBOLS == 21


def test_secded_corrects_every_single_error():
    for length in range(12, 128):
        sent = phy.phr_bits(length)
        for position in range(19):
            received = list(sent)
            received[position] ^= 1
            fixed, corrected, failed = phy.secded_decode(received)
            assert not failed and corrected
            assert fixed[:13] == sent[:13]


def test_secded_flags_every_double_error():
    for length in (12, 55, 127):
        sent = phy.phr_bits(length)
        for first, second in itertools.combinations(range(19), 2):
            received = list(sent)
            received[first] ^= 1
            received[second] ^= 1
            _, corrected, failed = phy.secded_decode(received)
            assert failed and not corrected


# ----------------------------------------------------------------------------
# Convolutional code and Viterbi decoder
# ----------------------------------------------------------------------------

def test_convolutional_outputs():
    pairs = phy.convolve([1, 0, 0, 0])
    assert pairs == [(0, 1), (1, 0), (0, 1), (0, 0)]


def soft_pairs(bits, strength=3):
    return [((strength if c0 else -strength), (strength if c1 else -strength))
            for c0, c1 in phy.convolve(bits)]


def test_viterbi_decodes_clean_and_single_errors():
    rng = random.Random(5)
    for trial in range(40):
        bits = [rng.randrange(2) for _ in range(60)] + [0, 0]
        pairs = soft_pairs(bits)
        assert receiver.viterbi(pairs) == bits
        position = rng.randrange(len(pairs))
        v0, v1 = pairs[position]
        pairs[position] = (-v0, v1) if rng.randrange(2) else (v0, -v1)
        for depth in (0, 32):
            assert receiver.viterbi(pairs, traceback=depth) == bits


# ----------------------------------------------------------------------------
# Reed-Solomon
# ----------------------------------------------------------------------------

def test_generator_roots():
    assert len(phy.RS_GENERATOR) == 9
    for power in range(1, 9):
        assert phy.poly_eval(phy.RS_GENERATOR, phy.gf_pow(power)) == 0
    assert phy.poly_eval(phy.RS_GENERATOR, phy.gf_pow(9)) != 0


def test_field_is_primitive():
    assert sorted(phy.EXP[:63]) == list(range(1, 64))


def test_rs_corrects_up_to_four_errors():
    rng = random.Random(7)
    for trial in range(400):
        size = rng.randint(1, 55)
        data = [rng.randrange(64) for _ in range(size)]
        codeword = data + phy.rs_parity(data)
        errors = rng.randint(0, 4)
        received = list(codeword)
        for position in rng.sample(range(len(codeword)), min(errors, len(codeword))):
            received[position] ^= rng.randrange(1, 64)
        fixed, count, failed = phy.rs_decode(received)
        assert not failed and fixed == codeword and count == min(errors, len(codeword))


def test_rs_never_accepts_five_errors_as_the_sent_word():
    rng = random.Random(9)
    for trial in range(200):
        data = [rng.randrange(64) for _ in range(55)]
        codeword = data + phy.rs_parity(data)
        received = list(codeword)
        for position in rng.sample(range(63), 5):
            received[position] ^= rng.randrange(1, 64)
        fixed, count, failed = phy.rs_decode(received)
        assert failed or fixed != codeword


def test_payload_round_trip():
    rng = random.Random(11)
    for length in (12, 13, 54, 83, 127):
        payload = [rng.randrange(256) for _ in range(length)]
        bits = phy.payload_bits(payload)
        assert len(bits) + 2 == phy.payload_symbol_count(length)
        decoded, corrected, failed = phy.decode_payload_bits(bits, length)
        assert decoded == payload and corrected == 0 and not failed


# ----------------------------------------------------------------------------
# Sizes stated in the specification
# ----------------------------------------------------------------------------

def test_payload_symbol_counts():
    assert phy.payload_symbol_count(12) == 146
    assert phy.payload_symbol_count(127) == 1210
    assert phy.block_sizes(127) == [55, 55, 55, 5]


def test_record_and_queue_sizes():
    assert 16 * 6 == 3 * 32
    assert phy.record_words(127) == 4 + 231
    assert 13 * phy.record_words(127) <= 3072 < 14 * phy.record_words(127)


def test_report_sizes():
    assert phy.report_words(12) == 7
    assert phy.report_words(127) == 36
    assert 14 * phy.report_words(127) <= 512


def test_block_length_formula():
    assert receiver.block_symbols(16) == 44
    assert receiver.block_symbols(8) == 88
    assert receiver.block_symbols(32) == 22


def test_window_budget_arithmetic():
    chips = phy.PHR_SYMBOLS * phy.PHR_SYMBOL + phy.payload_symbol_count(12) * phy.PAYLOAD_SYMBOL
    assert chips / 5 == 4019.2


def bank(position):
    return (position + (position >= 504)) % 8


def test_bank_map_spreads_five_positions():
    for first in range(508):
        banks = {bank((first + k) % 508) for k in range(5)}
        assert len(banks) == 5
    places = {(bank(p), p // 8) for p in range(508)}
    assert len(places) == 508


def test_correction_on_the_padding_is_uncorrectable():
    payload = list(range(127))
    bits = phy.bytes_to_bits(payload)
    symbols = phy.bits_to_symbols(bits)
    last_block = symbols[165:]
    assert len(last_block) == 5
    last_block[-1] |= 0b110000
    sent = phy.payload_bits(payload)
    parity_bits = [bit for symbol in phy.rs_parity(last_block) for bit in phy.symbol_bits(symbol)]
    sent = sent[:-48] + parity_bits
    decoded, corrected, failed = phy.decode_payload_bits(sent, 127)
    assert failed and corrected == 0
    assert decoded == payload
