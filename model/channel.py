# ============================================================================
# channel.py : blink transmitter, multipath channel and front end
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import phy

# ----------------------------------------------------------------------------
# Front end settings
# ----------------------------------------------------------------------------

PULSE_ROLLOFF   = 0.5      # raised cosine, chip-rate Nyquist pulse
PULSE_SPAN      = 8        # chips each side of the pulse centre
AGC_TARGET_RMS  = 1.7      # LSB per component over the stream
SAMPLE_MIN      = -4
SAMPLE_MAX      = 3
SYNC_BIT        = 30


@dataclass
class Path:
    delay: float           # chips after the blink's start chip
    gain: complex


@dataclass
class Blink:
    payload: list
    start_chip: int        # stream chip index of the first preamble chip
    paths: list
    preamble_symbols: int = 128
    carrier_hz: float = 0.0
    phr_errors: tuple = ()         # PHR bits b0 to b18 sent inverted
    symbol_errors: tuple = ()      # (block, symbol, mask) XORed into sent code symbols

    @property
    def length(self):
        return len(self.payload)

    @property
    def phr_chip(self):
        """Chip offset of the first PHR chip from the blink's start."""
        return (self.preamble_symbols + phy.SFD_SYMBOLS) * phy.SYMBOL_CHIPS

    @property
    def chips(self):
        return (self.phr_chip + phy.PHR_SYMBOLS * phy.PHR_SYMBOL
                + phy.payload_symbol_count(self.length) * phy.PAYLOAD_SYMBOL)

    def first_path(self):
        return min(self.paths, key=lambda path: path.delay)

    def strongest_path(self):
        return max(self.paths, key=lambda path: abs(path.gain))


@dataclass
class NoiseBurst:
    first_chip: int
    last_chip: int
    sigma: float


@dataclass
class Stream:
    words: int
    blinks: list
    sync_words: list = field(default_factory=lambda: [0])
    noise_sigma: float = 0.0
    bursts: list = field(default_factory=list)
    seed: int = 1


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def bpm_symbol(pair, length, burst):
    chips = np.zeros(length)
    half = length // 2
    start = pair[0] * half
    chips[start:start + burst] = -1.0 if pair[1] else 1.0
    return chips


def sent_symbol_bit(length, block, symbol):
    """Position in the sent payload bits of bit 0 of a block's code symbol.

    Symbols 0 to size - 1 of a block are its data, the next eight its parity.
    Bits of the padding are not sent, so a mask must leave them clear.
    """
    sizes = phy.block_sizes(length)
    data_bits = 8 * length
    position = 0
    for index in range(block):
        position += min(data_bits - 6 * sum(sizes[:index]), 6 * sizes[index]) + 6 * phy.RS_PARITY
    first = 6 * sum(sizes[:block])
    sent = min(data_bits - first, 6 * sizes[block])
    if symbol < sizes[block]:
        return position + 6 * symbol, min(6, sent - 6 * symbol)
    return position + sent + 6 * (symbol - sizes[block]), 6


def corrupted_streams(blink):
    """PHR and payload bit streams with the blink's injected errors."""
    phr_stream, payload_stream = phy.frame_bits(blink.payload)
    for bit in blink.phr_errors:
        phr_stream[bit] ^= 1
    for block, symbol, mask in blink.symbol_errors:
        first, width = sent_symbol_bit(blink.length, block, symbol)
        if mask >> width:
            raise ValueError(f"error mask {mask:#x} touches padding of block {block}")
        for bit in range(width):
            payload_stream[first + bit] ^= (mask >> bit) & 1
    return phr_stream, payload_stream


def blink_chips(blink):
    """Transmitted chip values of one blink, preamble to last payload chip."""
    preamble = phy.preamble_symbol().astype(float)
    parts = [np.tile(preamble, blink.preamble_symbols)]
    parts += [sign * preamble for sign in phy.SFD_SIGNS]
    phr_stream, payload_stream = corrupted_streams(blink)
    for pair in phy.convolve(phr_stream):
        parts.append(bpm_symbol(pair, phy.PHR_SYMBOL, phy.PHR_BURST))
    for pair in phy.convolve(payload_stream):
        parts.append(bpm_symbol(pair, phy.PAYLOAD_SYMBOL, phy.PAYLOAD_BURST))
    chips = np.concatenate(parts)
    assert len(chips) == blink.chips
    return chips


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    beta = PULSE_ROLLOFF
    value = np.sinc(t) * np.cos(np.pi * beta * t)
    denominator = 1.0 - (2.0 * beta * t) ** 2
    singular = np.isclose(denominator, 0.0)
    safe = np.where(singular, 1.0, denominator)
    edge = np.pi / 4.0 * np.sinc(1.0 / (2.0 * beta))
    return np.where(singular, edge, value / safe)


def clock_scale(blink):
    """Tag chip rate over the anchor's; the tag derives both from one reference."""
    return 1.0 + blink.carrier_hz / phy.CARRIER_HZ


def arrival_chip(blink, chip):
    """Stream chip at which the blink's chip (counted from its start) arrives."""
    return blink.start_chip + chip / clock_scale(blink)


def received_blink(blink, total_chips):
    """Noiseless baseband samples of one blink at the stream's chip instants."""
    chips = blink_chips(blink)
    received = np.zeros(total_chips, dtype=complex)
    scale = clock_scale(blink)
    for path in blink.paths:
        if scale == 1.0:
            whole = int(np.floor(path.delay))
            fraction = path.delay - whole
            taps = raised_cosine(np.arange(-PULSE_SPAN, PULSE_SPAN + 1) - fraction)
            shaped = np.convolve(chips, taps) * path.gain
            first = blink.start_chip + whole - PULSE_SPAN
            low = max(first, 0)
            high = min(first + len(shaped), total_chips)
            if high > low:
                received[low:high] += shaped[low - first:high - first]
            continue

        # tag clock offset: sample the pulse train at the anchor's chip instants
        low = max(0, int(np.floor(blink.start_chip + path.delay)) - PULSE_SPAN - 1)
        high = min(total_chips, int(np.ceil(arrival_chip(blink, len(chips)) + path.delay))
                   + PULSE_SPAN + 2)
        if high <= low:
            continue
        tag_time = (np.arange(low, high) - blink.start_chip - path.delay) * scale
        nearest = np.floor(tag_time).astype(np.int64)
        shaped = np.zeros(high - low)
        for shift in range(-PULSE_SPAN, PULSE_SPAN + 1):
            index = nearest + shift
            valid = (index >= 0) & (index < len(chips))
            values = np.where(valid, chips[np.clip(index, 0, len(chips) - 1)], 0.0)
            shaped += values * raised_cosine(tag_time - index)
        received[low:high] += shaped * path.gain

    if blink.carrier_hz:
        turns = blink.carrier_hz / phy.CHIP_RATE_HZ * np.arange(total_chips)
        received *= np.exp(2j * np.pi * turns)
    return received


def preamble_power(blink):
    """Mean power per component of the blink's preamble after the channel."""
    gain = sum(abs(path.gain) ** 2 for path in blink.paths)
    return gain * (126 / phy.SYMBOL_CHIPS) / 2.0


def front_end(stream):
    """Quantized samples (I, Q as int arrays, one per chip) and the AGC gain."""
    total_chips = stream.words * phy.WORD_SAMPLES
    signal = np.zeros(total_chips, dtype=complex)
    for blink in stream.blinks:
        signal += received_blink(blink, total_chips)

    rng = np.random.default_rng(stream.seed)
    sigma = np.full(total_chips, float(stream.noise_sigma))
    for burst in stream.bursts:
        sigma[burst.first_chip:burst.last_chip + 1] = burst.sigma
    noise = rng.standard_normal(total_chips) + 1j * rng.standard_normal(total_chips)
    signal += sigma * noise

    # fixed AGC on the strongest preamble and the base noise
    power = max((preamble_power(blink) for blink in stream.blinks), default=0.0)
    gain = AGC_TARGET_RMS / np.sqrt(power + stream.noise_sigma ** 2)
    scaled = signal * gain
    in_phase = np.clip(np.round(scaled.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    quadrature = np.clip(np.round(scaled.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return in_phase, quadrature, gain


# ----------------------------------------------------------------------------
# Sample words
# ----------------------------------------------------------------------------

def pack_words(in_phase, quadrature, sync_words):
    samples = ((in_phase & 7) | ((quadrature & 7) << 3)).reshape(-1, phy.WORD_SAMPLES)
    shifts = 6 * np.arange(phy.WORD_SAMPLES)
    words = (samples << shifts).sum(axis=1)
    for index in sync_words:
        words[index] |= 1 << SYNC_BIT
    return words


def unpack_words(words):
    """Inverse of pack_words: (I, Q, sync flags)."""
    words = np.asarray(words, dtype=np.int64)
    shifts = 6 * np.arange(phy.WORD_SAMPLES)
    fields = (words[:, None] >> shifts) & 0x3F
    in_phase = fields & 7
    quadrature = (fields >> 3) & 7
    in_phase = np.where(in_phase > 3, in_phase - 8, in_phase).reshape(-1)
    quadrature = np.where(quadrature > 3, quadrature - 8, quadrature).reshape(-1)
    sync = ((words >> SYNC_BIT) & 1).astype(bool)
    return in_phase, quadrature, sync
