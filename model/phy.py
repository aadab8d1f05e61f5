# ============================================================================
# phy.py : preamble code, PHR and payload coding
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Air interface constants
# ----------------------------------------------------------------------------

CODE_LENGTH     = 127
SPREAD          = 4
SYMBOL_CHIPS    = CODE_LENGTH * SPREAD     # 508
WORD_SAMPLES    = 5
SFD_SIGNS       = (0, 1, 0, -1, 1, 0, 0, -1)
SFD_SYMBOLS     = len(SFD_SIGNS)

PHR_BITS        = 19
PHR_SYMBOLS     = PHR_BITS + 2
PHR_SYMBOL      = 512
PHR_BURST       = 16
PAYLOAD_SYMBOL  = 64
PAYLOAD_BURST   = 8

SECDED_CODES    = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18)

RS_N            = 63
RS_K            = 55
RS_PARITY       = RS_N - RS_K
RS_T            = RS_PARITY // 2

MIN_LENGTH      = 12
MAX_LENGTH      = 127

CHIP_RATE_HZ    = 499.2e6
CARRIER_HZ      = 6489.6e6
CARRIER_CHIPS   = 13          # carrier cycles per chip


def legendre_code():
    squares = {(n * n) % CODE_LENGTH for n in range(1, CODE_LENGTH)}
    code = np.array([0 if n == 0 else (1 if n in squares else -1)
                     for n in range(CODE_LENGTH)], dtype=np.int64)
    return code


CODE = legendre_code()


def preamble_symbol():
    chips = np.zeros(SYMBOL_CHIPS, dtype=np.int64)
    chips[::SPREAD] = CODE
    return chips


# ----------------------------------------------------------------------------
# PHR and SECDED
# ----------------------------------------------------------------------------

def secded_checks(bits):
    checks = [0] * 5
    for index in range(13):
        if bits[index]:
            for j in range(5):
                if (SECDED_CODES[index] >> j) & 1:
                    checks[j] ^= 1
    return checks


def phr_bits(length):
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        raise ValueError(f"payload length {length} outside 12 to 127")
    bits = [0, 0] + [(length >> i) & 1 for i in range(7)] + [0, 0, 0, 0]
    bits += secded_checks(bits)
    bits.append(sum(bits) & 1)
    return bits


def secded_decode(bits):
    """Return (corrected bits, corrected flag, uncorrectable flag)."""
    bits = list(bits)
    checks = secded_checks(bits)
    syndrome = 0
    for j in range(5):
        if checks[j] != bits[13 + j]:
            syndrome |= 1 << j
    parity = sum(bits) & 1

    if syndrome == 0 and parity == 0:
        return bits, False, False
    if parity == 1 and syndrome in SECDED_CODES:
        bits[SECDED_CODES.index(syndrome)] ^= 1
        return bits, True, False
    if parity == 1 and (syndrome & (syndrome - 1)) == 0:
        return bits, True, False
    return bits, False, True


def phr_length(bits):
    return sum(bits[2 + i] << i for i in range(7))


# ----------------------------------------------------------------------------
# Convolutional code
# ----------------------------------------------------------------------------

def convolve(bits):
    """Encode with c0 = b[n-1], c1 = b[n] ^ b[n-2]; the caller adds the tail."""
    pairs = []
    previous = 0
    before = 0
    for bit in bits:
        pairs.append((previous, bit ^ before))
        before = previous
        previous = bit
    return pairs


# ----------------------------------------------------------------------------
# GF(64) and Reed-Solomon (63,55)
# ----------------------------------------------------------------------------

GF_SIZE = 64
GF_POLY = 0b1000011

EXP = [0] * (2 * GF_SIZE)
LOG = [0] * GF_SIZE
_value = 1
for _power in range(GF_SIZE - 1):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & GF_SIZE:
        _value ^= GF_POLY
for _power in range(GF_SIZE - 1, 2 * GF_SIZE):
    EXP[_power] = EXP[_power - (GF_SIZE - 1)]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(64) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % (GF_SIZE - 1)]


def gf_pow(power):
    return EXP[power % (GF_SIZE - 1)]


def poly_mul(p, q):
    """Polynomials as coefficient lists, highest degree first."""
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= gf_mul(a, b)
    return result


def rs_generator():
    poly = [1]
    for i in range(1, RS_PARITY + 1):
        poly = poly_mul(poly, [1, gf_pow(i)])
    return poly


RS_GENERATOR = rs_generator()


def rs_parity(data):
    """Parity symbols of one block, highest degree first.

    Data symbol 0 is taken as the highest-degree coefficient, as the parity
    is sent highest degree first.
    """
    if not 1 <= len(data) <= RS_K:
        raise ValueError("block holds 1 to 55 data symbols")
    remainder = [0] * RS_PARITY
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(RS_PARITY):
                remainder[i] ^= gf_mul(feedback, RS_GENERATOR[i + 1])
    return remainder


def poly_eval(coefficients, x):
    """Evaluate, coefficients highest degree first."""
    result = 0
    for coefficient in coefficients:
        result = gf_mul(result, x) ^ coefficient
    return result


def rs_decode(block):
    """Correct a shortened block (data then parity, highest degree first).

    Returns (corrected block, symbols corrected, uncorrectable flag).
    """
    block = list(block)
    length = len(block)
    syndromes = [poly_eval(block, gf_pow(i)) for i in range(1, RS_PARITY + 1)]
    if not any(syndromes):
        return block, 0, False

    # Berlekamp-Massey, locator lowest degree first
    locator = [1]
    previous = [1]
    degree = 0
    shift = 1
    last_discrepancy = 1
    for step in range(RS_PARITY):
        discrepancy = syndromes[step]
        for i in range(1, min(degree, len(locator) - 1) + 1):
            discrepancy ^= gf_mul(locator[i], syndromes[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, last_discrepancy)
        candidate = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= gf_mul(scale, coefficient)
        if 2 * degree <= step:
            previous = locator
            degree = step + 1 - degree
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    if degree > RS_T or any(locator[degree + 1:]):
        return block, 0, True
    locator = (locator + [0] * (degree + 1))[:degree + 1]

    # Chien search over the degrees that the shortened block holds
    positions = []
    for power in range(length):
        total = 0
        for i, coefficient in enumerate(locator):
            total ^= gf_mul(coefficient, gf_pow(-power * i))
        if total == 0:
            positions.append(power)
    if len(positions) != degree:
        return block, 0, True

    # Forney, first consecutive root a^1
    evaluator = [0] * RS_PARITY
    for i in range(RS_PARITY):
        for j in range(min(i + 1, len(locator))):
            evaluator[i] ^= gf_mul(locator[j], syndromes[i - j])
    for power in positions:
        numerator = 0
        for i, coefficient in enumerate(evaluator):
            numerator ^= gf_mul(coefficient, gf_pow(-power * i))
        denominator = 0
        for i in range(1, len(locator), 2):
            denominator ^= gf_mul(locator[i], gf_pow(-power * (i - 1)))
        if denominator == 0:
            return block, 0, True
        block[length - 1 - power] ^= gf_div(numerator, denominator)

    if any(poly_eval(block, gf_pow(i)) for i in range(1, RS_PARITY + 1)):
        return block, 0, True
    return block, len(positions), False


# ----------------------------------------------------------------------------
# Payload framing
# ----------------------------------------------------------------------------

def bytes_to_bits(payload):
    return [(byte >> i) & 1 for byte in payload for i in range(8)]


def bits_to_symbols(bits):
    padded = bits + [0] * (-len(bits) % 6)
    return [sum(padded[6 * s + i] << i for i in range(6))
            for s in range(len(padded) // 6)]


def symbol_bits(symbol):
    return [(symbol >> i) & 1 for i in range(6)]


def block_sizes(length):
    symbols = -(-8 * length // 6)
    sizes = []
    while symbols > 0:
        sizes.append(min(RS_K, symbols))
        symbols -= sizes[-1]
    return sizes


def payload_symbol_count(length):
    """Coded payload symbols N, tail included."""
    return 8 * length + 8 * 6 * len(block_sizes(length)) + 2


def payload_bits(payload):
    """Payload bits with parity, in the order sent, before the tail."""
    data_bits = bytes_to_bits(payload)
    symbols = bits_to_symbols(data_bits)
    sent = []
    first = 0
    for size in block_sizes(len(payload)):
        block = symbols[first:first + size]
        block_bits = [bit for symbol in block for bit in symbol_bits(symbol)]
        last_bit = min(len(data_bits), 6 * (first + size))
        sent += block_bits[:last_bit - 6 * first]
        for parity in rs_parity(block):
            sent += symbol_bits(parity)
        first += size
    return sent


def decode_payload_bits(bits, length):
    """Split received payload bits into blocks and correct them.

    Returns (payload bytes, symbols corrected, uncorrectable flag).
    """
    data_bit_count = 8 * length
    sizes = block_sizes(length)
    data_symbols = []
    corrected = 0
    uncorrectable = False
    cursor = 0
    first = 0
    for size in sizes:
        data_bits = min(data_bit_count, 6 * (first + size)) - 6 * first
        block_bits = bits[cursor:cursor + data_bits]
        cursor += data_bits
        block_bits = block_bits + [0] * (6 * size - data_bits)
        block = bits_to_symbols(block_bits)
        parity = bits_to_symbols(bits[cursor:cursor + 6 * RS_PARITY])
        cursor += 6 * RS_PARITY
        fixed, count, failed = rs_decode(block + parity)
        padding = 6 * size - data_bits
        if padding and fixed[size - 1] >> (6 - padding):
            failed = True
        if failed:
            uncorrectable = True
            fixed = block + parity
            count = 0
        corrected += count
        data_symbols += fixed[:size]
        first += size
    data = [bit for symbol in data_symbols for bit in symbol_bits(symbol)]
    payload = [sum(data[8 * b + i] << i for i in range(8)) for b in range(length)]
    return payload, corrected, uncorrectable


def frame_bits(payload):
    """The two code streams of a blink: PHR bits and payload bits, tails added."""
    return phr_bits(len(payload)) + [0, 0], payload_bits(payload) + [0, 0]


def record_words(length):
    symbols = PHR_SYMBOLS + payload_symbol_count(length)
    return 4 + 3 * -(-symbols // 16)


def report_words(length):
    return 4 + -(-length // 4)
