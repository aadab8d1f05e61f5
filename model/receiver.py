# ============================================================================
# receiver.py : reference receiver from sample words to reports
# ============================================================================

import math
from dataclasses import dataclass, field, replace

import numpy as np

from . import channel
from . import phy

# ----------------------------------------------------------------------------
# Registers, sizing and timing assumptions
# ----------------------------------------------------------------------------

COUNT_BITS      = 40
PHASE_BITS      = 24
ROTATOR_STEPS   = 32
WINDOW_LAGS     = 64
WINDOW_BEFORE   = 59
SFD_TIMEOUT     = 64
TIMESTAMP_BITS  = 47
QUALITY_SHIFT   = 4

# carrier search and tag clock
BIN_STEP        = 751        # CARRIER units, 1/(S T_sym) at S = 44
MAX_BINS        = 13
MEASURE_SYMBOLS = 16
MEASURE_LAG     = 4
MEASURE_COARSE  = 2          # picks the turn of the lag-4 phase
MEASURE_DEAD    = BIN_STEP // 4  # smaller residuals are left to the tracking
MEASURE_LIMIT   = 4881       # 6.5 bins from the host's CARRIER
MEASURE_TURN    = 16513      # 2^25 / 2,032, one turn of the 2-symbol phase
REFERENCE_SHIFT = 3
FINGERS         = (-1, 0, 1)
TAP_LIMIT       = 3          # lag moves kept for the references and the SFD taps
SETTLED_RUN     = 8          # positive values in a row that settle the search
SFD_LEVEL       = 5          # 5 sum(s d) must exceed the preamble sum A
SFD_SPREAD      = 4          # sum abs(d) must stay below 4 A
ENERGY_SHIFT    = 3          # the symbol energy is kept as eight times its running mean
DETECT_SCALE    = 4 * 128    # 4 peak against DET_THRESH phase sum / 128
NOISE_FLOOR     = 128        # the detection's noise level is at least 1
SFD_LEAD        = 3          # preamble symbols searched before the SFD
DATA_SHIFT_PHR  = 2
DATA_SHIFT_PAY  = 4
DATA_START_BITS = 8
TIMING_FULL     = phy.CARRIER_CHIPS << PHASE_BITS    # one chip of drift
TIMING_HALF     = TIMING_FULL >> 1
SPAN_BITS       = 17
CARRIER_CLIP    = 1 << 15
STAMP_FACTOR    = 315        # 128 / 13 x 2^-24 as 315 x 2^-29
STAMP_SHIFT     = 29
STAMP_LIMIT     = 255
ALIGNMENT_TOLERANCE = 96     # 1/128 chip, two block alignments at 20 ppm


@dataclass
class Registers:
    det_thresh: int = 0x18
    fp_thresh: int = 0x08
    carrier: int = 0
    bins: int = 1


@dataclass
class Timing:
    """Cycle figures that the specification leaves to the RTL."""
    words_per_cycle: float = 1.0
    acquisition_word: int = 0       # first word read with acquisition enabled
    block_done_cycles: float = 9    # last write of a block to block_done
    pass_cycles: float = 4100       # full correlation pass at L = 16
    sfd_cycles: float = 4           # last SFD code chip read to the decision
    restart_cycles: float = 700     # SFD decision to acquisition enabled again
    frame_cycles: float = 4         # last payload chip read to demodulator idle
    actions: tuple = ()             # host writes: (word, name, value), name carrier, bins, rx_en
                                    # or soft_reset


@dataclass
class Variant:
    """Choices that the specification leaves open, for tolerance sweeps."""
    noise_source: str = "last_pass"     # or "detection"
    tracking: str = "round"             # or "floor"
    tracking_offset: int = 0            # added to every tracking update
    magnitude: str = "floor"            # or "exact" (min/2 kept to a half)
    threshold: str = "floor"            # or "exact"
    reference: str = "fit"              # or "leading"
    block_mode: str = "position"        # or "chips"
    traceback: int = 0                  # 0 for whole-frame traceback
    tie: str = "low"                    # or "high"
    hard_c0: str = "difference"         # or "soft"
    first_path: str = "edge"            # or "peak"
    measure: str = "round"              # or "floor"
    stamp: str = "round"                # or "floor"
    block_accumulator: str = "abandoned"  # or "alternate", every opened block flips


@dataclass
class Detection:
    block: int
    cycle: float
    lag: int
    peak: int
    value: tuple
    noise: int
    detected: bool
    passed: bool = False
    bin: int = 0
    centre: int = 0
    same: tuple = (0, 0)      # complex value at the previous full pass's peak lag


@dataclass
class Report:
    words: list
    length: int
    timestamp: int
    data_start_chip: int
    data_start_count: int
    last_chip: int
    sfd_cycle: float
    frame_end_cycle: float
    first_path: int
    peak: int
    noise: int
    first_lag: int
    fraction: int
    correction: int
    span: int
    rs_corrected: int
    rs_uncorrectable: bool
    phr_corrected: bool
    phr_uncorrectable: bool
    phr_differs: bool
    payload: list
    window: list = field(default_factory=list)
    soft: list = field(default_factory=list)


@dataclass
class Trace:
    """What happened, for the case checks and the documentation."""
    detections: list = field(default_factory=list)
    sfd_timeouts: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    carrier_updates: list = field(default_factory=list)
    measurements: list = field(default_factory=list)
    measure_results: list = field(default_factory=list)
    bin_fixes: list = field(default_factory=list)
    lag_moves: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    notes: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Arithmetic rules of the specification
# ----------------------------------------------------------------------------

def rotator_table():
    angles = 2 * np.pi * np.arange(ROTATOR_STEPS) / ROTATOR_STEPS
    cosine = np.floor(7 * np.cos(angles) + 0.5).astype(np.int64)
    sine = np.floor(7 * np.sin(angles) + 0.5).astype(np.int64)
    return cosine, sine


ROTATOR_COS, ROTATOR_SIN = rotator_table()


def rotate(in_phase, quadrature, phase):
    index = (phase >> (PHASE_BITS - 5)) & (ROTATOR_STEPS - 1)
    cosine = ROTATOR_COS[index]
    sine = ROTATOR_SIN[index]
    return in_phase * cosine + quadrature * sine, quadrature * cosine - in_phase * sine


def magnitude(in_phase, quadrature, variant=None):
    """max + min/2; with the exact variant the result is kept doubled."""
    a = np.abs(in_phase)
    b = np.abs(quadrature)
    if variant is not None and variant.magnitude == "exact":
        return 2 * np.maximum(a, b) + np.minimum(a, b)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def wrap16(values):
    return ((values + 0x8000) & 0xFFFF) - 0x8000


CORRELATION_INDEX = (np.arange(phy.SYMBOL_CHIPS)[:, None]
                     + phy.SPREAD * np.arange(phy.CODE_LENGTH)[None, :]) % phy.SYMBOL_CHIPS


def correlate(acc_i, acc_q):
    """C(t) for t = 0..507 over one accumulator."""
    return acc_i[CORRELATION_INDEX] @ phy.CODE, acc_q[CORRELATION_INDEX] @ phy.CODE


def soft_quantize(value, total):
    if 6 * value >= 5 * total:
        return 3
    if 2 * value >= total:
        return 2
    if 6 * value >= total:
        return 1
    return 0


def sign(value):
    return (value > 0) - (value < 0)


def soft_values(y0, y1):
    a0 = abs(y0)
    a1 = abs(y1)
    total = a0 + a1
    if total == 0:
        return 0, 0
    difference = a1 - a0
    v0 = sign(difference) * soft_quantize(abs(difference), total)
    selected = y1 if a1 >= a0 else y0
    v1 = -sign(selected) * soft_quantize(abs(selected), total)
    return v0, v1


def reduce_reference(value, rule="fit"):
    """Keep the leading bits of g as 4-bit signed I and Q."""
    g_i, g_q = value
    if rule == "leading":
        width = max(abs(g_i), abs(g_q)).bit_length()
        shift = max(0, width - 3)
        return g_i >> shift, g_q >> shift
    shift = 0
    while not (-8 <= g_i >> shift <= 7 and -8 <= g_q >> shift <= 7):
        shift += 1
    return g_i >> shift, g_q >> shift


def first_path(window, noise, fp_thresh, variant):
    """Threshold crossing on the window magnitudes: (w, f, D, T)."""
    peak = max(window)
    if variant.threshold == "exact":
        scaled = [32 * m for m in window]
        threshold = min(max(peak * fp_thresh, 64 * noise), 32 * peak)
        lower = [m for m in scaled]
    else:
        threshold = min(max((peak * fp_thresh) >> 5, 2 * noise), peak)
        lower = list(window)
    w = next(index for index, m in enumerate(lower) if m >= threshold)
    if variant.first_path == "peak":
        return path_peak(window, w, threshold)
    if w == 0:
        fraction = 0
        distance = WINDOW_BEFORE * 128
    else:
        numerator = 128 * (threshold - lower[w - 1])
        fraction = min(127, numerator // (lower[w] - lower[w - 1]))
        distance = (WINDOW_BEFORE + 1 - w) * 128 - fraction
    return w, fraction, distance, threshold


def path_peak(window, w, threshold):
    """First path at the first local maximum from w, placed between the two
    largest samples by their ratio: (w, f, D, T) with f signed."""
    peak = w
    while peak + 1 < len(window) and window[peak + 1] > window[peak]:
        peak += 1
    after = window[peak + 1] if peak + 1 < len(window) else 0
    before = window[peak - 1] if peak > 0 else 0
    if after >= before:
        fraction = (128 * after) // (window[peak] + after)
    else:
        fraction = -((128 * before) // (window[peak] + before))
    distance = (WINDOW_BEFORE - peak) * 128 - fraction
    return peak, fraction, distance, threshold


# ----------------------------------------------------------------------------
# Viterbi decoder
# ----------------------------------------------------------------------------

def viterbi(pairs, traceback=0, tie="low"):
    """Decode soft pairs (v0, v1); the code ends in state 0.

    State s holds b[n-1] in bit 0 and b[n-2] in bit 1.  traceback = 0 keeps
    every survivor to the end; otherwise each bit is decided that many symbols
    later from the best state at that time.
    """
    minus_infinity = -10 ** 9
    metrics = [0, minus_infinity, minus_infinity, minus_infinity]
    history = []
    decided = []

    for v0, v1 in pairs:
        new = [minus_infinity] * 4
        choice = [0] * 4
        for state in range(4):
            if metrics[state] == minus_infinity:
                continue
            previous = state & 1
            before = state >> 1
            for bit in (0, 1):
                c0 = previous
                c1 = bit ^ before
                branch = (v0 if c0 else -v0) + (v1 if c1 else -v1)
                target = bit | (previous << 1)
                candidate = metrics[state] + branch
                better = candidate > new[target]
                if candidate == new[target] and tie == "high":
                    better = True
                if better:
                    new[target] = candidate
                    choice[target] = state
        metrics = new
        history.append(choice)

        if traceback and len(history) > traceback:
            state = max(range(4), key=lambda s: (metrics[s], -s))
            for step in range(len(history) - 1, len(history) - 1 - traceback, -1):
                state = history[step][state]
            decided.append(state & 1)

    state = 0
    bits = []
    for step in range(len(history) - 1, -1, -1):
        bits.append(state & 1)
        state = history[step][state]
    bits.reverse()
    if traceback:
        bits = decided + bits[len(decided):]
    return bits


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------

class Receiver:
    def __init__(self, words, registers=None, timing=None, variant=None, sizing_lags=16):
        self.registers = replace(registers or Registers())
        self.timing = timing or Timing()
        self.variant = variant or Variant()
        self.lags = sizing_lags
        self.block_symbols = block_symbols(sizing_lags)
        self.centres = centre_table(self.block_symbols)

        self.in_phase, self.quadrature, sync = channel.unpack_words(words)
        self.word_count = len(words)
        self.chips = self.word_count * phy.WORD_SAMPLES
        self.count, self.position = chip_counts(sync, self.chips)
        self.zero_chips = np.flatnonzero(self.position == 0)

        self.host_carrier = wrap24(self.registers.carrier)
        self.carrier = self.host_carrier
        self.bin_value = 0
        self.carrier_points = [(0, self.carrier)]
        self.bin_points = [(0, 0)]
        self.cumulative = np.zeros(self.chips + 1, dtype=np.int64)
        self.rotated_i = np.zeros(self.chips, dtype=np.int64)
        self.rotated_q = np.zeros(self.chips, dtype=np.int64)
        self.dirty = 0
        self.refresh()

        self.held = False
        self.search_index = 0
        self.pass_lag = 0               # peak lag of the last full pass
        self.same_value = (0, 0)
        self.accumulators = [np.zeros((2, phy.SYMBOL_CHIPS), dtype=np.int64) for _ in range(2)]
        self.writing = [None, None]     # span of the block in progress in each accumulator
        self.opened_blocks = 0
        self.block_accumulator = 0
        self.trace = Trace()
        self.reports = []

    # ------------------------------------------------------------------------
    # Time base
    # ------------------------------------------------------------------------

    def chip_cycle(self, chip):
        return (chip // phy.WORD_SAMPLES) / self.timing.words_per_cycle

    def first_chip_at(self, cycle):
        word = math.ceil(cycle * self.timing.words_per_cycle - 1e-9)
        return max(0, word) * phy.WORD_SAMPLES

    # ------------------------------------------------------------------------
    # Carrier rotator: CARRIER plus the search bin's offset
    # ------------------------------------------------------------------------

    def add_point(self, points, chip, value):
        chip = int(chip)
        points[:] = [point for point in points if point[0] != chip]
        points.append((chip, value))
        points.sort()
        if chip < self.chips:
            self.dirty = chip if self.dirty is None else min(self.dirty, chip)

    def refresh(self):
        if self.dirty is None:
            return
        first = self.dirty
        self.dirty = None
        chips = np.arange(first, self.chips)
        frequency = piecewise(self.carrier_points, chips) + piecewise(self.bin_points, chips)
        self.cumulative[first + 1:] = self.cumulative[first] + np.cumsum(frequency)
        phase = self.cumulative[first:self.chips] & ((1 << PHASE_BITS) - 1)
        rotated_i, rotated_q = rotate(self.in_phase[first:], self.quadrature[first:], phase)
        self.rotated_i[first:] = rotated_i
        self.rotated_q[first:] = rotated_q

    def frequency_at(self, chip):
        return int(piecewise(self.carrier_points, np.array([chip]))[0]
                   + piecewise(self.bin_points, np.array([chip]))[0])

    def set_carrier(self, chip, value):
        self.carrier = wrap24(value)
        self.registers.carrier = self.carrier
        self.add_point(self.carrier_points, chip, self.carrier)

    def set_bin(self, chip, number):
        value = number * BIN_STEP
        if value != self.bin_value:
            self.bin_value = value
            self.add_point(self.bin_points, chip, value)

    def write_carrier(self, word, value):
        self.host_carrier = wrap24(value)
        self.set_carrier(word * phy.WORD_SAMPLES, value)

    def return_carrier(self, cycle):
        if self.carrier != self.host_carrier:
            self.set_carrier(self.first_chip_at(cycle), self.host_carrier)

    def carrier_steady(self, first_chip, last_chip):
        """No change of the rotator frequency took effect on the chips of the two blocks."""
        if first_chip is None:
            return False
        changes = self.carrier_points[1:] + self.bin_points[1:]
        return not any(first_chip <= chip < last_chip for chip, _ in changes)

    def unchanged_since(self, first_chip):
        """No change of the rotator frequency has been made from first_chip up
        to now. The bin change of a resumed search is dated at the first chip
        of its block but counts from the time-out or frame end."""
        if first_chip is None:
            return False
        changes = self.carrier_points[1:] + self.bin_points[1:]
        return not any(chip >= first_chip for chip, _ in changes)

    def update_carrier(self, cycle, delta):
        self.set_carrier(self.first_chip_at(cycle), self.carrier + delta)
        self.trace.carrier_updates.append((cycle, delta, self.carrier))

    def bins(self):
        return min(max(self.registers.bins & 0xF, 1), MAX_BINS)

    # ------------------------------------------------------------------------
    # Accumulation blocks
    # ------------------------------------------------------------------------

    def block_span(self, start):
        """(first chip, end chip, symbol start chips) of the block from start."""
        zeros = self.zero_chips
        index = np.searchsorted(zeros, start)
        if self.variant.block_mode == "chips":
            end = start + self.block_symbols * phy.SYMBOL_CHIPS
            starts = list(range(start, end, phy.SYMBOL_CHIPS))
            return start, end, starts
        if index + self.block_symbols >= len(zeros):
            return start, None, None
        starts = list(zeros[index:index + self.block_symbols])
        return start, int(zeros[index + self.block_symbols]), starts

    def open_block(self, start, block_index, cycle):
        """Span of the block from start, with its search bin set in the rotator.
        The block in progress, if any, is abandoned at cycle."""
        self.abandon(cycle)
        if start is None:
            return None
        number = 0
        if not self.held and self.bins() > 1:
            # a 4-bit step count that wraps at BINS and is cleared by a BINS write
            number = bin_order(self.search_index % self.bins())
            self.search_index = (self.search_index + 1) % self.bins()
        self.set_bin(start, number)
        self.block_bin = number
        self.block_held = self.held
        if self.variant.block_accumulator == "alternate":
            self.block_accumulator = self.opened_blocks % 2
        else:
            self.block_accumulator = block_index % 2
        self.opened_blocks += 1
        span = self.block_span(start)
        if span[1] is not None:
            self.writing[self.block_accumulator] = span
        return span

    def abandon(self, cycle):
        """The lanes stop: what the block in progress has written stays in its
        accumulator."""
        for accumulator in (0, 1):
            if self.writing[accumulator] is not None:
                self.accumulators[accumulator] = self.read_accumulator(accumulator, cycle)
                self.writing[accumulator] = None

    def read_accumulator(self, accumulator, cycle):
        """Accumulator content as a unit reading it at cycle sees it, with the
        writes of a block in progress included."""
        acc = self.accumulators[accumulator].copy()
        span = self.writing[accumulator]
        if span is None:
            return acc
        start, end, starts = span
        now = min(self.first_chip_at(cycle), end)
        if now <= start:
            return acc
        self.refresh()
        first_end = min(starts[1] if len(starts) > 1 else end, now)
        first = np.arange(start, first_end)
        acc[0, self.position[first]] = self.rotated_i[first]
        acc[1, self.position[first]] = self.rotated_q[first]
        rest = np.arange(first_end, now)
        np.add.at(acc[0], self.position[rest], self.rotated_i[rest])
        np.add.at(acc[1], self.position[rest], self.rotated_q[rest])
        acc[:] = wrap16(acc)
        return acc

    def next_block_start(self, chip):
        index = np.searchsorted(self.zero_chips, chip)
        if index >= len(self.zero_chips):
            return None
        return int(self.zero_chips[index])

    def accumulate(self, accumulator, start, end, starts):
        self.refresh()
        self.writing[accumulator] = None
        acc = self.accumulators[accumulator]
        first_end = starts[1] if len(starts) > 1 else end
        span = np.arange(start, first_end)
        acc[0, self.position[span]] = self.rotated_i[span]
        acc[1, self.position[span]] = self.rotated_q[span]
        rest = np.arange(first_end, end)
        np.add.at(acc[0], self.position[rest], self.rotated_i[rest])
        np.add.at(acc[1], self.position[rest], self.rotated_q[rest])
        acc[:] = wrap16(acc)

    # ------------------------------------------------------------------------
    # Correlator
    # ------------------------------------------------------------------------

    def full_pass(self, acc):
        c_i, c_q = correlate(acc[0], acc[1])
        # the tracking compares this block with the previous one at the
        # previous block's peak lag, so that both phases are of one path
        self.same_value = (int(c_i[self.pass_lag]), int(c_q[self.pass_lag]))
        mags = magnitude(c_i, c_q, self.variant)
        lag = int(np.argmax(mags))
        scale = 2 if self.variant.magnitude == "exact" else 1
        total = int(mags.sum())
        noise = total // (512 * scale)
        peak = int(mags[lag])
        # the detection's noise level is that of the peak's own phase, taken
        # exactly and at least 1, so that a few samples of a near-silent block
        # do not pass
        phase_total = int(mags[lag % phy.SPREAD::phy.SPREAD].sum())
        detected = DETECT_SCALE * peak > self.registers.det_thresh * max(phase_total, NOISE_FLOOR * scale)
        self.pass_lag = lag
        return lag, peak, (int(c_i[lag]), int(c_q[lag])), noise, detected

    def window_pass(self, acc, lag):
        lags = (lag - WINDOW_BEFORE + np.arange(WINDOW_LAGS)) % phy.SYMBOL_CHIPS
        c_i, c_q = correlate(acc[0], acc[1])
        return [int(m) for m in magnitude(c_i[lags], c_q[lags], self.variant)]

    # ------------------------------------------------------------------------
    # Demodulator
    # ------------------------------------------------------------------------

    def symbol_value(self, chip):
        self.refresh()
        taps = chip + phy.SPREAD * np.arange(phy.CODE_LENGTH)
        return (int(self.rotated_i[taps] @ phy.CODE), int(self.rotated_q[taps] @ phy.CODE))

    def symbol_energy(self, chip):
        """I^2 + Q^2 over the code chips of one symbol at the three fingers."""
        self.refresh()
        taps = np.concatenate([chip + finger + phy.SPREAD * np.flatnonzero(phy.CODE) for finger in FINGERS])
        return int(self.rotated_i[taps] @ self.rotated_i[taps] + self.rotated_q[taps] @ self.rotated_q[taps])

    def burst_sum(self, chip, length):
        self.refresh()
        span = slice(chip, chip + length)
        return int(self.rotated_i[span].sum()), int(self.rotated_q[span].sum())

    def new_search(self, detection, cycle):
        search = {"values": [], "z": [], "energy": 0, "moved_taps": [], "reference": [(0, 0)] * len(FINGERS),
                  "measured": False, "run": 0, "age": None, "strength": peak_strength(detection)}
        self.anchor(search, detection, self.next_lag_chip(self.first_chip_at(cycle), detection.lag))
        return search

    def anchor(self, search, detection, nominal):
        """Lag of the search from a detection, moved by the drift since the detected
        block's centre; nominal is a chip at the detected lag."""
        search.update({"detection": detection, "lag": detection.lag, "theta": 0,
                       "theta_chip": nominal, "moved": 0, "next": nominal})
        if nominal >= self.chips:
            search["next"] = self.chips
            return
        elapsed = (int(self.count[nominal]) - detection.centre) % (1 << COUNT_BITS)
        search["theta"] = timing_start(self.carrier, elapsed)
        search["moved"] = drift_chips(search["theta"])
        search["next"] = nominal - search["moved"]
        if 0 <= search["next"] < self.chips:
            search["lag"] = int(self.position[search["next"]])

    def reanchor(self, search, detection):
        """The first detection at the fixed bin takes over the search's timing; the
        values and references already formed are kept."""
        chip = search["next"]
        if chip >= self.chips:
            return
        difference = (detection.lag - int(self.position[chip])) % phy.SYMBOL_CHIPS
        if difference > phy.SYMBOL_CHIPS // 2:
            difference -= phy.SYMBOL_CHIPS
        keep = {key: search[key] for key in ("values", "z", "moved_taps", "reference", "measured",
                                             "hold", "run", "age", "energy")}
        before = chip
        self.anchor(search, detection, chip + difference)
        search.update(keep)
        follow_lag(search, search["next"] - before)
        if search["next"] != before:
            self.trace.notes.append(f"block {detection.block} moves the search lag by "
                                    f"{search['next'] - before}")

    def theta(self, search, chip):
        self.refresh()
        return search["theta"] + int(self.cumulative[chip] - self.cumulative[search["theta_chip"]])

    def step_lag(self, search, candidate):
        """First chip of the symbol that would start at candidate, after the lag move."""
        if candidate >= self.chips:
            return candidate
        if not search["measured"] and len(search["values"]) < MEASURE_SYMBOLS:
            # the lag stays put while the measurement symbols are taken
            return candidate
        moved = drift_chips(self.theta(search, candidate))
        step = moved - search["moved"]
        search["moved"] = moved
        if step:
            self.trace.lag_moves.append((candidate, -step))
        return candidate - step

    def measure(self, search):
        """Residual carrier from the first search symbols: CARRIER step or None."""
        z = search["z"]
        first = z[0][0]
        search["measure_result"] = "frequency changed"
        if not self.carrier_steady(first, z[MEASURE_SYMBOLS - 1][0] + phy.SYMBOL_CHIPS):
            return None
        p_i, p_q, total = lag_products(z, MEASURE_LAG)
        coarse_i, coarse_q, _ = lag_products(z, MEASURE_COARSE)
        coherent = int(magnitude(np.array([p_i]), np.array([p_q]))[0])
        search["measure_result"] = "incoherent"
        if total == 0 or 4 * coherent < 3 * total:
            return None
        fine = phase_turns(p_i, p_q)
        coarse = phase_turns(coarse_i, coarse_q)
        turns = fine + math.floor(MEASURE_LAG // MEASURE_COARSE * coarse - fine + 0.5)
        exact = turns * (1 << PHASE_BITS) / (MEASURE_LAG * phy.SYMBOL_CHIPS)
        if self.variant.measure == "floor":
            step = math.floor(exact)
        else:
            step = math.floor(exact + 0.5)
        # the 2-symbol phase repeats every MEASURE_TURN units, and only one
        # of its turns lies within the limit
        target = self.frequency_at(first) + step
        if target - self.host_carrier > MEASURE_LIMIT:
            step -= MEASURE_TURN
        elif target - self.host_carrier < -MEASURE_LIMIT:
            step += MEASURE_TURN
        target = self.frequency_at(first) + step
        search["measure_step"] = step
        search["measure_result"] = "dead band"
        if abs(step) <= MEASURE_DEAD:
            return None
        search["measure_result"] = "out of range"
        if abs(target - self.host_carrier) > MEASURE_LIMIT:
            return None
        search["measure_result"] = "applied"
        return target - self.carrier

    def demodulate(self, search, data_start, reference):
        """Soft values of the PHR and payload, with the lag moved and the data
        reference following each symbol's decision."""
        follow = (reference[0] << DATA_START_BITS, reference[1] << DATA_START_BITS)
        chip = data_start
        parts = []
        for symbols, symbol_length, burst, shift in self.frame_parts:
            if parts:
                follow = (follow[0] >> 1, follow[1] >> 1)
            pairs = []
            hard = []
            for symbol in range(symbols):
                if symbol or parts:
                    chip = self.step_lag(search, chip)
                if chip + symbol_length > self.chips:
                    return None
                g_i, g_q = reduce_reference(follow, self.variant.reference)
                sums = [self.burst_sum(chip + half * symbol_length // 2, burst) for half in (0, 1)]
                y = [s_i * g_i + s_q * g_q for s_i, s_q in sums]
                v0, v1 = soft_values(y[0], y[1])
                pairs.append((v0, v1))
                if self.variant.hard_c0 == "soft":
                    hard.append(1 if v0 > 0 else 0)
                else:
                    hard.append(1 if abs(y[1]) > abs(y[0]) else 0)

                selected = 1 if abs(y[1]) >= abs(y[0]) else 0
                polarity = 1 if y[selected] >= 0 else -1
                s_i, s_q = sums[selected]
                follow = (follow[0] + ((polarity * s_i * 16 - follow[0]) >> shift),
                          follow[1] + ((polarity * s_q * 16 - follow[1]) >> shift))
                chip += symbol_length
            parts.append((pairs, hard, chip))
            if len(parts) == 1 and not self.payload_wanted(hard):
                break
        return parts

    def payload_wanted(self, hard):
        bits, _, failed = phy.secded_decode(hard[1:1 + phy.PHR_BITS])
        length = phy.phr_length(bits)
        if failed or not phy.MIN_LENGTH <= length <= phy.MAX_LENGTH:
            return False
        self.frame_parts[1] = (phy.payload_symbol_count(length), phy.PAYLOAD_SYMBOL,
                               phy.PAYLOAD_BURST, DATA_SHIFT_PAY)
        return True

    # ------------------------------------------------------------------------
    # Event loop
    # ------------------------------------------------------------------------

    def run(self):
        timing = self.timing
        end_cycle = self.chip_cycle(self.chips - 1) + 1

        acquiring = True
        block_index = 0
        block = self.open_block(self.next_block_start(timing.acquisition_word * phy.WORD_SAMPLES),
                                block_index, 0.0)
        restart_cycle = None

        correlator_free = 0.0
        pending = []                 # finished blocks waiting for a pass
        running = None               # (end cycle, block record)
        last_finished = None
        last_pass = None
        previous_detection = None
        previous_block_start = None
        paused = False               # lanes wait for the carrier measurement

        demod = "idle"
        search = None
        frame_end = None
        actions = sorted(timing.actions)
        action_index = 0

        while True:
            candidates = []
            if acquiring and block is not None and block[1] is not None and block[1] <= self.chips:
                done = self.chip_cycle(block[1] - 1) + timing.block_done_cycles
                candidates.append((done, 0, "block"))
            if running is not None:
                candidates.append((running[0], 1, "pass"))
            if demod == "search":
                chip = search["next"]
                if chip + 504 < self.chips:
                    candidates.append((self.chip_cycle(chip + 504), 2, "symbol"))
            if demod == "frame":
                candidates.append((frame_end, 3, "frame"))
            if restart_cycle is not None:
                candidates.append((restart_cycle, 4, "restart"))
            if action_index < len(actions):
                word = actions[action_index][0]
                candidates.append((word / timing.words_per_cycle, 5, "host"))
            if not candidates:
                break
            cycle, _, kind = min(candidates)
            if cycle > end_cycle + 20000:
                break

            if kind == "block":
                accumulator = self.block_accumulator
                self.accumulate(accumulator, *block)
                record = {"index": block_index, "start": block[0], "end": block[1],
                          "accumulator": accumulator, "done": cycle,
                          "bin": self.block_bin, "held": self.block_held, "frequency": self.frequency_at(block[0]),
                          "first": int(self.count[block[0]]),
                          "centre": (int(self.count[block[0]])
                                     + self.block_symbols * phy.SYMBOL_CHIPS // 2) % (1 << COUNT_BITS)}
                self.trace.blocks.append(record)
                last_finished = record
                if running is None:
                    running = (max(cycle, correlator_free) + timing.pass_cycles, record)
                else:
                    pending.append(record)
                    self.trace.notes.append(f"block {block_index} waits for the correlator")
                block_index += 1
                following = block[1]
                if self.variant.block_mode == "chips":
                    following = self.next_block_start(block[1])
                block = self.open_block(following, block_index, cycle)

            elif kind == "pass":
                record = running[1]
                running = None
                correlator_free = cycle
                lag, peak, value, noise, detected = self.full_pass(
                    self.read_accumulator(record["accumulator"], cycle))
                detection = Detection(record["index"], cycle, lag, peak, value, noise, detected,
                                      bin=record["bin"], centre=record["centre"], same=self.same_value)
                record["detection"] = detection
                last_pass = detection
                self.trace.detections.append(detection)
                if detected and demod == "search" and near_search(search, lag):
                    detection.passed = True
                    search["timeout_base"] = len(search["values"])
                    search["strength"] = peak_strength(detection)
                    if search.get("hold") and record["held"]:
                        # a bin fix may come from a block far from the blink's
                        # frequency, whose lag can be a chip off
                        self.reanchor(search, detection)
                    search["hold"] = False
                    self.trace.notes.append(f"block {record['index']} extends the SFD search")
                elif (detected and demod == "search" and settled(search)
                        and 2 * peak_strength(detection) <= 3 * search["strength"]):
                    # a search settled on a preamble is kept against a peak
                    # of similar size; the detection only restarts the time-out
                    detection.passed = True
                    search["timeout_base"] = len(search["values"])
                    search["hold"] = False
                    self.trace.notes.append(f"block {record['index']} leaves the settled SFD search")
                elif detected and demod in ("idle", "search"):
                    if demod == "search":
                        self.trace.notes.append(f"block {record['index']} restarts the SFD search")
                    detection.passed = True
                    if demod == "idle":
                        self.held = True
                        if self.bins() > 1:
                            # fix the bin; the block in progress lies in another one
                            chip = self.first_chip_at(cycle)
                            self.set_carrier(chip, record["frequency"])
                            self.set_bin(chip, 0)
                            self.trace.bin_fixes.append((cycle, record["bin"], self.carrier))
                            self.abandon(cycle)
                            block = None
                            paused = True
                            pending = []
                    fixed = demod == "idle" and self.bins() > 1
                    demod = "search"
                    search = self.new_search(detection, cycle)
                    search["hold"] = fixed
                    if fixed and search["next"] < self.chips:
                        # the fixed frequency can lie far from the blink, so
                        # the lag is not moved by it before the measurement
                        search["next"] += search["moved"]
                        search["lag"] = int(self.position[search["next"]])
                elif demod == "search" and search.get("hold") and record["held"]:
                    # the time-out runs from the first pass at the fixed bin
                    search["hold"] = False
                    search["timeout_base"] = len(search["values"])
                if (detected and previous_detection is not None
                        and previous_detection.detected
                        and previous_detection.block == detection.block - 1
                        and circular_distance(previous_detection.lag, lag) <= 2
                        and self.unchanged_since(previous_block_start)):
                    self.track(previous_detection, detection, cycle, record["frequency"])
                previous_block_start = record["start"]
                previous_detection = detection
                if pending:
                    following = pending.pop(0)
                    running = (cycle + timing.pass_cycles, following)

            elif kind == "symbol":
                chip = search["next"]
                z = self.symbol_value(chip)
                fingers = [self.symbol_value(chip + finger) for finger in FINGERS]
                search["z"].append((chip, fingers))
                search["moved_taps"].append(0)
                value = sum(z[0] * r_i + z[1] * r_q for z, (r_i, r_q) in zip(fingers, search["reference"]))
                search["values"].append(value)
                energy = self.symbol_energy(chip)
                search["energy"] += energy - (search["energy"] >> ENERGY_SHIFT)
                search["reference"] = [(r_i + ((z[0] - r_i) >> REFERENCE_SHIFT),
                                        r_q + ((z[1] - r_q) >> REFERENCE_SHIFT))
                                       for z, (r_i, r_q) in zip(fingers, search["reference"])]
                search["run"] = min(search["run"] + 1, SETTLED_RUN) if value > 0 else 0
                if search["run"] == SETTLED_RUN:
                    search["age"] = 0
                elif search["age"] is not None:
                    search["age"] += 1

                # the lag move at the end of the symbol reaches the references
                # before the finger is chosen
                candidate = self.next_lag_chip(chip + 1, search["lag"])
                following = self.step_lag(search, candidate)
                follow_lag(search, following - candidate)
                search["next"] = following
                values = search["values"]
                found = len(values) >= phy.SFD_SYMBOLS and sfd_test(values, search["energy"])
                if found:
                    decision = cycle + timing.sfd_cycles
                    report, frame_end = self.frame(search, decision, last_finished, last_pass)
                    self.abandon(decision)
                    block = None
                    demod = "frame"
                    if report is not None:
                        self.reports.append(report)
                    acquiring = False
                    running = None
                    pending = []
                    previous_detection = None
                    paused = False
                    restart_cycle = decision + timing.restart_cycles
                    search = None
                    continue
                if len(values) == MEASURE_SYMBOLS and not search["measured"]:
                    search["measured"] = True
                    step = self.measure(search)
                    self.trace.measurements.append((cycle, step))
                    self.trace.measure_results.append((cycle, search.get("measure_step"),
                                                       search["measure_result"]))
                    if step is not None:
                        self.update_carrier(cycle, step)
                    if paused:
                        paused = False
                        block = self.open_block(self.next_block_start(self.first_chip_at(cycle)),
                                                block_index, cycle)
                if (not search.get("hold")
                        and len(values) - search.get("timeout_base", 0) >= SFD_TIMEOUT):
                    self.trace.sfd_timeouts.append((cycle, search["detection"]))
                    demod = "idle"
                    search = None
                    self.held = False
                    self.search_index = 1
                    self.return_carrier(cycle)
                    if self.bins() > 1:
                        # the block in progress mixes two frequencies, so it is abandoned
                        block = self.open_block(self.next_block_start(self.first_chip_at(cycle)),
                                                block_index, cycle)
                else:
                    search["next"] = following
                    if search["next"] < self.chips:
                        search["lag"] = int(self.position[search["next"]])

            elif kind == "frame":
                demod = "idle"
                frame_end = None
                if acquiring:
                    # the search resumes once the frame no longer needs the rotator
                    self.held = False
                    self.search_index = 1
                    self.return_carrier(cycle)
                    if self.bins() > 1:
                        block = self.open_block(self.next_block_start(self.first_chip_at(cycle)),
                                                block_index, cycle)

            elif kind == "host":
                word, name, value = actions[action_index]
                action_index += 1
                if name == "carrier":
                    self.write_carrier(word, value)
                elif name == "bins":
                    self.registers.bins = value
                    self.search_index = 0
                elif name in ("rx_en", "soft_reset"):
                    if name == "soft_reset":
                        demod = "idle"
                        search = None
                        frame_end = None
                        running = None
                        pending = []
                        restart_cycle = None
                        correlator_free = cycle
                    acquiring = True
                    paused = False
                    block_index = 0
                    previous_detection = None
                    if demod != "frame":
                        self.held = False
                        self.search_index = 0
                        self.return_carrier(cycle)
                    block = self.open_block(self.next_block_start(word * phy.WORD_SAMPLES),
                                            block_index, cycle)

            elif kind == "restart":
                restart_cycle = None
                acquiring = True
                block_index = 0
                correlator_free = max(correlator_free, cycle)
                if demod != "frame":
                    self.held = False
                    self.search_index = 0
                    self.return_carrier(cycle)
                block = self.open_block(self.next_block_start(self.first_chip_at(cycle)),
                                        block_index, cycle)

        return self.reports

    def next_lag_chip(self, chip, lag):
        """First chip at or after chip whose position equals lag."""
        candidates = np.flatnonzero(self.position[chip:] == lag)
        if len(candidates) == 0:
            return self.chips
        return chip + int(candidates[0])

    def track(self, first, second, cycle, frequency):
        """Phase step of one path: the second block's value at the first's peak lag."""
        turns = phase_turns(second.same[0] * first.value[0] + second.same[1] * first.value[1],
                            second.same[1] * first.value[0] - second.same[0] * first.value[1])
        exact = turns * (1 << PHASE_BITS) / (self.block_symbols * phy.SYMBOL_CHIPS)
        if self.variant.tracking == "floor":
            delta = math.floor(exact)
        else:
            delta = math.floor(exact + 0.5)
        self.update_carrier(cycle, frequency + delta + self.variant.tracking_offset - self.carrier)

    # ------------------------------------------------------------------------
    # Frame: window pass, first path, demodulation and decoding
    # ------------------------------------------------------------------------

    def frame(self, search, decision, last_finished, last_pass):
        # the finger with the strongest reference carries the data
        strengths = [int(magnitude(np.array([r_i]), np.array([r_q]))[0]) for r_i, r_q in search["reference"]]
        best = max(range(len(FINGERS)), key=lambda k: (strengths[k], k == FINGERS.index(0)))
        finger = FINGERS[best]
        z_values = []
        for (_, fingers), moved in zip(search["z"][-phy.SFD_SYMBOLS:], search["moved_taps"][-phy.SFD_SYMBOLS:]):
            tap = best + moved
            z_values.append(fingers[tap] if 0 <= tap < len(FINGERS) else (0, 0))
        g_i = sum(s * z[0] for s, z in zip(phy.SFD_SIGNS, z_values))
        g_q = sum(s * z[1] for s, z in zip(phy.SFD_SIGNS, z_values))
        reference = reduce_reference((g_i, g_q), self.variant.reference)

        data_start = search["next"] + finger
        if data_start >= self.chips:
            self.trace.notes.append("stream ends inside a PHR")
            return None, math.inf
        data_start_count = int(self.count[data_start])
        lag = int(self.position[data_start])

        # window pass over the last finished block, first path and drift correction
        window = self.window_pass(self.read_accumulator(last_finished["accumulator"], decision), lag)
        noise = search["detection"].noise if self.variant.noise_source == "detection" else last_pass.noise
        scale = 2 if self.variant.magnitude == "exact" else 1
        w, fraction, distance, _ = first_path(window, noise * scale, self.registers.fp_thresh, self.variant)
        sfd_start = data_start_count - phy.SFD_SYMBOLS * phy.SYMBOL_CHIPS
        block_end = last_finished["first"] + self.block_symbols * phy.SYMBOL_CHIPS
        inside = min(max(0, (block_end - sfd_start + phy.SYMBOL_CHIPS // 2) // phy.SYMBOL_CHIPS),
                     phy.SFD_SYMBOLS)
        centre = last_finished["first"] + self.centres[inside]
        span = (data_start_count - centre) % (1 << COUNT_BITS)
        correction = stamp_correction(self.carrier, span, self.variant)
        timestamp = (128 * data_start_count - distance - correction) % (1 << TIMESTAMP_BITS)
        first_amplitude = window[w] // scale
        peak = max(window) // scale

        # PHR and payload
        self.frame_parts = [(phy.PHR_SYMBOLS, phy.PHR_SYMBOL, phy.PHR_BURST, DATA_SHIFT_PHR), None]
        parts = self.demodulate(search, data_start, reference)
        if parts is None:
            self.trace.notes.append("stream ends inside a frame")
            return None, math.inf
        phr_pairs, phr_hard, phr_end = parts[0]
        if len(parts) == 1:
            self.trace.dropped.append((decision, "PHR uncorrectable or length out of range"))
            return None, self.chip_cycle(phr_end - 1) + self.timing.frame_cycles
        demod_bits, _, _ = phy.secded_decode(phr_hard[1:1 + phy.PHR_BITS])
        length = phy.phr_length(demod_bits)
        payload_pairs, _, payload_end = parts[1]
        last_chip = payload_end - 1
        frame_end = self.chip_cycle(last_chip) + self.timing.frame_cycles

        # decoder
        phr_decoded = viterbi(phr_pairs, self.variant.traceback, self.variant.tie)[:phy.PHR_BITS]
        phr_fixed, phr_corrected, phr_failed = phy.secded_decode(phr_decoded)
        phr_differs = phy.phr_length(phr_fixed) != length
        payload_decoded = viterbi(payload_pairs, self.variant.traceback, self.variant.tie)[:-2]
        payload, corrected, failed = phy.decode_payload_bits(payload_decoded, length)

        words = phy.report_words(length)
        r0 = (length
              | int(failed) << 7
              | min(corrected, 255) << 8
              | int(phr_corrected) << 16
              | int(phr_failed) << 17
              | int(phr_differs) << 18
              | words << 24)
        r1 = timestamp & 0xFFFFFFFF
        r2 = (timestamp >> 32) | saturate16(first_amplitude >> QUALITY_SHIFT) << 16
        r3 = saturate16(peak >> QUALITY_SHIFT) | saturate16(noise >> QUALITY_SHIFT) << 16
        payload_words = []
        for index in range(0, length, 4):
            chunk = payload[index:index + 4]
            payload_words.append(sum(byte << (8 * k) for k, byte in enumerate(chunk)))

        report = Report(words=[r0, r1, r2, r3] + payload_words, length=length,
                        timestamp=timestamp, data_start_chip=data_start,
                        data_start_count=data_start_count, last_chip=last_chip,
                        sfd_cycle=decision, frame_end_cycle=frame_end,
                        first_path=first_amplitude, peak=peak, noise=noise,
                        first_lag=w, fraction=fraction, correction=correction, span=span,
                        rs_corrected=corrected,
                        rs_uncorrectable=failed, phr_corrected=phr_corrected,
                        phr_uncorrectable=phr_failed, phr_differs=phr_differs,
                        payload=payload, window=window, soft=phr_pairs + payload_pairs)
        return report, frame_end


# ----------------------------------------------------------------------------
# Sizing, counters and entry point
# ----------------------------------------------------------------------------

def block_symbols(lags):
    groups = 4 * -(-phy.CODE_LENGTH // lags)
    return math.ceil(round(1.1 * groups * phy.CODE_LENGTH / 101.6, 9))


def shortest_preamble(bins, lags=16):
    """Preamble symbols that the specification requires for a bin count."""
    size = block_symbols(lags)
    if bins <= 1:
        return 2 * size + 41 + SFD_LEAD
    return (bins + 1) * size + 41 + MEASURE_SYMBOLS


def chip_counts(sync, chips):
    """Chip count and position of every chip; the counter resets to 0."""
    count = np.arange(chips, dtype=np.int64)
    sync_words = np.flatnonzero(sync)
    for word in sync_words:
        first = word * phy.WORD_SAMPLES
        count[first:] = np.arange(chips - first, dtype=np.int64)
    count %= 1 << COUNT_BITS
    return count, count % phy.SYMBOL_CHIPS


def bin_order(index):
    """Bin of search step index: 0, +1, -1, +2, -2, ..."""
    return (index + 1) // 2 if index % 2 else -(index // 2)


def piecewise(points, chips):
    starts = np.array([chip for chip, _ in points])
    values = np.array([value for _, value in points], dtype=np.int64)
    return values[np.searchsorted(starts, chips, side="right") - 1]


def centre_table(symbols):
    """Centroid of a block's preamble content, in chips from its start, when its
    last m symbols (m = 0 to 8) carry SFD symbols 0 to m - 1."""
    table = []
    for inside in range(phy.SFD_SYMBOLS + 1):
        weights = [1] * (symbols - inside) + list(phy.SFD_SIGNS[:inside])
        moment = sum(w * (2 * i + 1) for i, w in enumerate(weights))
        table.append(math.floor(phy.SYMBOL_CHIPS * moment / (2 * sum(weights)) + 0.5))
    return table


def lag_products(z, lag):
    """P and Q of the measurement at a lag in symbols, over its first symbols."""
    p_i = p_q = total = 0
    for (_, lates), (_, earlies) in zip(z[lag:MEASURE_SYMBOLS], z[:MEASURE_SYMBOLS - lag]):
        for late, early in zip(lates, earlies):
            p_i += late[0] * early[0] + late[1] * early[1]
            p_q += late[1] * early[0] - late[0] * early[1]
            total += int(magnitude(np.array([late[0]]), np.array([late[1]]))[0]
                         * magnitude(np.array([early[0]]), np.array([early[1]]))[0])
    return p_i, p_q, total


def follow_lag(search, step):
    """References and SFD taps after a lag move of step chips: finger k takes
    the tap of finger k + step, and a finger that enters starts at 0."""
    step = min(max(step, -TAP_LIMIT), TAP_LIMIT)
    if not step:
        return
    reference = search["reference"]
    search["reference"] = [reference[k + step] if 0 <= k + step < len(FINGERS) else (0, 0)
                           for k in range(len(FINGERS))]
    search["moved_taps"][-(phy.SFD_SYMBOLS - 1):] = [
        min(max(moved + step, -TAP_LIMIT), TAP_LIMIT)
        for moved in search["moved_taps"][-(phy.SFD_SYMBOLS - 1):]]


def peak_strength(detection):
    """Magnitude of the peak's upper 16 bits, as the demodulator receives it."""
    return int(magnitude(np.array([detection.value[0] >> 8]), np.array([detection.value[1] >> 8]))[0])


def settled(search):
    """Eight positive values in a row, taken at most eight values ago."""
    return search["age"] is not None and search["age"] <= phy.SFD_SYMBOLS


def holds_path(search):
    """The energy condition of the SFD test on the latest values."""
    recent = [0] * (2 * phy.SFD_SYMBOLS) + search["values"][-2 * phy.SFD_SYMBOLS:]
    return sum(recent[-2 * phy.SFD_SYMBOLS:-phy.SFD_SYMBOLS]) > search["energy"]


def near_search(search, lag):
    """A detection that only restarts the search's time-out.

    Within one lag the fingers reach its path. Two lags away they do not,
    unless the first pass after a bin fix anchors the lag again, or the
    search holds a path of its own."""
    distance = circular_distance(search["lag"], lag)
    return distance <= 1 or (distance == 2 and (search.get("hold") or holds_path(search)))


def sfd_test(values, energy):
    """SFD on the last eight values after eight of a settled preamble, whose
    sum must exceed eight times the mean symbol energy; values before the
    search's first count as 0."""
    recent = [0] * (2 * phy.SFD_SYMBOLS) + values[-2 * phy.SFD_SYMBOLS:]
    before = recent[-2 * phy.SFD_SYMBOLS:-phy.SFD_SYMBOLS]
    preamble = sum(before)
    steady = 4 * preamble > 3 * sum(abs(d) for d in before)
    last = recent[-phy.SFD_SYMBOLS:]
    matched = sum(s * d for s, d in zip(phy.SFD_SIGNS, last))
    total = sum(abs(d) for d in last)
    return (2 * matched > total and steady and total < SFD_SPREAD * preamble
            and SFD_LEVEL * matched > preamble and preamble > energy)


def phase_turns(in_phase, quadrature):
    """Phase in turns, in [-1/2, 1/2)."""
    turns = math.atan2(quadrature, in_phase) / (2 * math.pi)
    return -0.5 if turns >= 0.5 else turns


def timing_start(carrier, elapsed):
    """Theta at the first searched symbol, from the limited CARRIER and span."""
    frequency = min(max(carrier, -CARRIER_CLIP), CARRIER_CLIP - 1)
    return frequency * min(elapsed, (1 << SPAN_BITS) - 1)


def drift_chips(theta):
    """Whole chips of tag clock drift, rounded, from the timing accumulator."""
    return (theta + TIMING_HALF) // TIMING_FULL


def stamp_correction(carrier, span, variant=None):
    """Drift of the first path from the window block's centre to the data start,
    in 1/128 chip."""
    frequency = min(max(carrier, -CARRIER_CLIP), CARRIER_CLIP - 1)
    span = min(span, (1 << SPAN_BITS) - 1)
    product = frequency * span * STAMP_FACTOR
    if variant is not None and variant.stamp == "floor":
        value = product >> STAMP_SHIFT
    else:
        value = (product + (1 << (STAMP_SHIFT - 1))) >> STAMP_SHIFT
    return min(max(value, -STAMP_LIMIT), STAMP_LIMIT)


def signed(value, bits):
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def wrap24(value):
    return ((int(value) + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def circular_distance(a, b):
    difference = abs(a - b) % phy.SYMBOL_CHIPS
    return min(difference, phy.SYMBOL_CHIPS - difference)


def saturate16(value):
    return min(int(value), 0xFFFF)


def receive(words, registers=None, timing=None, variant=None):
    receiver = Receiver(words, registers, timing, variant)
    reports = receiver.run()
    return reports, receiver.trace
