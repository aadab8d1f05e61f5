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


@dataclass
class Registers:
    det_thresh: int = 0x18
    fp_thresh: int = 0x08
    carrier: int = 0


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
    actions: tuple = ()             # host writes: (word, "carrier", value) or (word, "rx_en", 1)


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
    if w == 0:
        fraction = 0
        distance = WINDOW_BEFORE * 128
    else:
        numerator = 128 * (threshold - lower[w - 1])
        fraction = min(127, numerator // (lower[w] - lower[w - 1]))
        distance = (WINDOW_BEFORE + 1 - w) * 128 - fraction
    return w, fraction, distance, threshold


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

        self.in_phase, self.quadrature, sync = channel.unpack_words(words)
        self.word_count = len(words)
        self.chips = self.word_count * phy.WORD_SAMPLES
        self.count, self.position = chip_counts(sync, self.chips)
        self.zero_chips = np.flatnonzero(self.position == 0)

        self.schedule = [(0, self.registers.carrier)]
        self.rotate_stream()

        self.accumulators = [np.zeros((2, phy.SYMBOL_CHIPS), dtype=np.int64) for _ in range(2)]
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
    # Carrier rotator
    # ------------------------------------------------------------------------

    def rotate_stream(self):
        mask = (1 << PHASE_BITS) - 1
        phase = np.zeros(self.chips, dtype=np.int64)
        start_phase = 0
        for index, (first, carrier) in enumerate(self.schedule):
            last = self.schedule[index + 1][0] if index + 1 < len(self.schedule) else self.chips
            steps = np.arange(last - first, dtype=np.int64)
            phase[first:last] = (start_phase + steps * carrier) & mask
            start_phase = (start_phase + (last - first) * carrier) & mask
        self.rotated_i, self.rotated_q = rotate(self.in_phase, self.quadrature, phase)

    def write_carrier(self, word, value):
        first = word * phy.WORD_SAMPLES
        if first < self.chips:
            self.schedule.append((first, value))
            self.rotate_stream()
        self.registers.carrier = value

    def carrier_steady(self, first_chip, last_chip):
        """No CARRIER change took effect on the chips of the two blocks."""
        if first_chip is None:
            return False
        return not any(first_chip <= chip < last_chip for chip, _ in self.schedule[1:])

    def update_carrier(self, cycle, delta):
        value = self.schedule[-1][1] + delta
        value = ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)
        first = self.first_chip_at(cycle)
        if first < self.chips:
            self.schedule.append((first, value))
            self.rotate_stream()
        self.registers.carrier = value
        self.trace.carrier_updates.append((cycle, delta, value))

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

    def next_block_start(self, chip):
        index = np.searchsorted(self.zero_chips, chip)
        if index >= len(self.zero_chips):
            return None
        return int(self.zero_chips[index])

    def accumulate(self, accumulator, start, end, starts):
        acc = self.accumulators[accumulator]
        first_end = starts[1] if len(starts) > 1 else end
        span = np.arange(start, first_end)
        acc[0, self.position[span]] = self.rotated_i[span]
        acc[1, self.position[span]] = self.rotated_q[span]
        rest = np.arange(first_end, end)
        np.add.at(acc[0], self.position[rest], self.rotated_i[rest])
        np.add.at(acc[1], self.position[rest], self.rotated_q[rest])
        acc[:] = wrap16(acc)
        return acc.copy()

    # ------------------------------------------------------------------------
    # Correlator
    # ------------------------------------------------------------------------

    def full_pass(self, acc):
        c_i, c_q = correlate(acc[0], acc[1])
        mags = magnitude(c_i, c_q, self.variant)
        lag = int(np.argmax(mags))
        scale = 2 if self.variant.magnitude == "exact" else 1
        noise = int(mags.sum()) // (512 * scale)
        peak = int(mags[lag])
        detected = 4 * peak > self.registers.det_thresh * noise * scale
        return lag, peak, (int(c_i[lag]), int(c_q[lag])), noise, detected

    def window_pass(self, acc, lag):
        lags = (lag - WINDOW_BEFORE + np.arange(WINDOW_LAGS)) % phy.SYMBOL_CHIPS
        c_i, c_q = correlate(acc[0], acc[1])
        return [int(m) for m in magnitude(c_i[lags], c_q[lags], self.variant)]

    # ------------------------------------------------------------------------
    # Demodulator
    # ------------------------------------------------------------------------

    def symbol_value(self, chip):
        taps = chip + phy.SPREAD * np.arange(phy.CODE_LENGTH)
        return (int(self.rotated_i[taps] @ phy.CODE), int(self.rotated_q[taps] @ phy.CODE))

    def burst_sum(self, chip, length):
        span = slice(chip, chip + length)
        return int(self.rotated_i[span].sum()), int(self.rotated_q[span].sum())

    def demodulate(self, data_start, reference, symbols, symbol_length, burst):
        g_i, g_q = reference
        pairs = []
        hard = []
        for symbol in range(symbols):
            start = data_start + symbol * symbol_length
            y = []
            for half in (0, 1):
                s_i, s_q = self.burst_sum(start + half * symbol_length // 2, burst)
                y.append(s_i * g_i + s_q * g_q)
            v0, v1 = soft_values(y[0], y[1])
            pairs.append((v0, v1))
            if self.variant.hard_c0 == "soft":
                hard.append(1 if v0 > 0 else 0)
            else:
                hard.append(1 if abs(y[1]) > abs(y[0]) else 0)
        return pairs, hard

    # ------------------------------------------------------------------------
    # Event loop
    # ------------------------------------------------------------------------

    def run(self):
        timing = self.timing
        end_cycle = self.chip_cycle(self.chips - 1) + 1

        acquiring = True
        block_index = 0
        block_start = self.next_block_start(timing.acquisition_word * phy.WORD_SAMPLES)
        block = self.block_span(block_start) if block_start is not None else None
        restart_cycle = None

        correlator_free = 0.0
        pending = []                 # finished blocks waiting for a pass
        running = None               # (end cycle, block record)
        last_finished = None
        last_pass = None
        previous_detection = None
        previous_block_start = None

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
                accumulator = block_index % 2
                acc = self.accumulate(accumulator, *block)
                record = {"index": block_index, "start": block[0], "end": block[1],
                          "accumulator": accumulator, "acc": acc, "done": cycle}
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
                block = self.block_span(following) if following is not None else None

            elif kind == "pass":
                record = running[1]
                running = None
                correlator_free = cycle
                lag, peak, value, noise, detected = self.full_pass(record["acc"])
                detection = Detection(record["index"], cycle, lag, peak, value, noise, detected)
                record["detection"] = detection
                last_pass = detection
                self.trace.detections.append(detection)
                if (detected and demod == "search"
                        and circular_distance(search["detection"].lag, lag) <= 2):
                    detection.passed = True
                    search["timeout_base"] = len(search["values"])
                    self.trace.notes.append(f"block {record['index']} extends the SFD search")
                elif detected and demod in ("idle", "search"):
                    if demod == "search":
                        self.trace.notes.append(f"block {record['index']} restarts the SFD search")
                    detection.passed = True
                    demod = "search"
                    first = self.first_chip_at(cycle)
                    search = {"detection": detection, "values": [], "z": [],
                              "next": self.next_lag_chip(first, lag)}
                if (detected and previous_detection is not None
                        and previous_detection.detected
                        and previous_detection.block == detection.block - 1
                        and circular_distance(previous_detection.lag, lag) <= 2
                        and self.carrier_steady(previous_block_start, record["end"])):
                    self.track(previous_detection, detection, cycle)
                previous_block_start = record["start"]
                previous_detection = detection
                if pending:
                    following = pending.pop(0)
                    running = (cycle + timing.pass_cycles, following)

            elif kind == "symbol":
                chip = search["next"]
                z = self.symbol_value(chip)
                h = search["detection"].value
                search["z"].append((chip, z))
                search["values"].append(z[0] * h[0] + z[1] * h[1])
                values = search["values"]
                found = False
                if len(values) >= phy.SFD_SYMBOLS:
                    last = values[-phy.SFD_SYMBOLS:]
                    found = 2 * sum(s * d for s, d in zip(phy.SFD_SIGNS, last)) > sum(abs(d) for d in last)
                if found:
                    decision = cycle + timing.sfd_cycles
                    report, frame_end = self.frame(search, chip, decision, last_finished, last_pass)
                    demod = "frame"
                    if report is not None:
                        self.reports.append(report)
                    acquiring = False
                    running = None
                    pending = []
                    previous_detection = None
                    restart_cycle = decision + timing.restart_cycles
                    search = None
                elif len(values) - search.get("timeout_base", 0) >= SFD_TIMEOUT:
                    self.trace.sfd_timeouts.append((cycle, search["detection"]))
                    demod = "idle"
                    search = None
                else:
                    search["next"] = self.next_lag_chip(chip + 1, search["detection"].lag)

            elif kind == "frame":
                demod = "idle"
                frame_end = None

            elif kind == "host":
                word, name, value = actions[action_index]
                action_index += 1
                if name == "carrier":
                    self.write_carrier(word, value)
                elif name == "rx_en":
                    acquiring = True
                    block_index = 0
                    previous_detection = None
                    start = self.next_block_start(word * phy.WORD_SAMPLES)
                    block = self.block_span(start) if start is not None else None

            elif kind == "restart":
                restart_cycle = None
                acquiring = True
                block_index = 0
                correlator_free = max(correlator_free, cycle)
                start = self.next_block_start(self.first_chip_at(cycle))
                block = self.block_span(start) if start is not None else None

        return self.reports

    def next_lag_chip(self, chip, lag):
        """First chip at or after chip whose position equals lag."""
        candidates = np.flatnonzero(self.position[chip:] == lag)
        if len(candidates) == 0:
            return self.chips
        return chip + int(candidates[0])

    def track(self, first, second, cycle):
        turns = math.atan2(second.value[1] * first.value[0] - second.value[0] * first.value[1],
                           second.value[0] * first.value[0] + second.value[1] * first.value[1])
        turns /= 2 * math.pi
        exact = turns * (1 << PHASE_BITS) / (self.block_symbols * phy.SYMBOL_CHIPS)
        if self.variant.tracking == "floor":
            delta = math.floor(exact)
        else:
            delta = math.floor(exact + 0.5)
        self.update_carrier(cycle, delta + self.variant.tracking_offset)

    # ------------------------------------------------------------------------
    # Frame: window pass, first path, demodulation and decoding
    # ------------------------------------------------------------------------

    def frame(self, search, last_sfd_chip, decision, last_finished, last_pass):
        detection = search["detection"]
        z_values = [z for _, z in search["z"][-phy.SFD_SYMBOLS:]]
        g_i = sum(s * z[0] for s, z in zip(phy.SFD_SIGNS, z_values))
        g_q = sum(s * z[1] for s, z in zip(phy.SFD_SIGNS, z_values))
        reference = reduce_reference((g_i, g_q), self.variant.reference)

        data_start = last_sfd_chip + phy.SYMBOL_CHIPS
        data_start_count = (int(self.count[last_sfd_chip]) + phy.SYMBOL_CHIPS) % (1 << COUNT_BITS)

        # window pass over the last finished block
        window = self.window_pass(last_finished["acc"], detection.lag)
        noise = detection.noise if self.variant.noise_source == "detection" else last_pass.noise
        scale = 2 if self.variant.magnitude == "exact" else 1
        w, fraction, distance, _ = first_path(window, noise * scale, self.registers.fp_thresh, self.variant)
        timestamp = (128 * data_start_count - distance) % (1 << TIMESTAMP_BITS)
        first_amplitude = window[w] // scale
        peak = max(window) // scale
        noise_figure = noise

        # PHR
        phr_end = data_start + phy.PHR_SYMBOLS * phy.PHR_SYMBOL
        if phr_end > self.chips:
            self.trace.notes.append("stream ends inside a PHR")
            return None, math.inf
        phr_pairs, phr_hard = self.demodulate(data_start, reference, phy.PHR_SYMBOLS,
                                              phy.PHR_SYMBOL, phy.PHR_BURST)
        demod_bits, demod_corrected, demod_failed = phy.secded_decode(phr_hard[1:1 + phy.PHR_BITS])
        length = phy.phr_length(demod_bits)
        if demod_failed or not phy.MIN_LENGTH <= length <= phy.MAX_LENGTH:
            self.trace.dropped.append((decision, "PHR uncorrectable or length out of range"))
            return None, self.chip_cycle(phr_end - 1) + self.timing.frame_cycles

        # payload
        symbols = phy.payload_symbol_count(length)
        payload_start = phr_end
        last_chip = payload_start + symbols * phy.PAYLOAD_SYMBOL - 1
        if last_chip >= self.chips:
            self.trace.notes.append("stream ends inside a payload")
            return None, math.inf
        payload_pairs, _ = self.demodulate(payload_start, reference, symbols,
                                           phy.PAYLOAD_SYMBOL, phy.PAYLOAD_BURST)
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
                        first_path=first_amplitude, peak=peak, noise=noise_figure,
                        first_lag=w, fraction=fraction, rs_corrected=corrected,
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


def chip_counts(sync, chips):
    """Chip count and position of every chip; the counter resets to 0."""
    count = np.arange(chips, dtype=np.int64)
    sync_words = np.flatnonzero(sync)
    for word in sync_words:
        first = word * phy.WORD_SAMPLES
        count[first:] = np.arange(chips - first, dtype=np.int64)
    count %= 1 << COUNT_BITS
    return count, count % phy.SYMBOL_CHIPS


def circular_distance(a, b):
    difference = abs(a - b) % phy.SYMBOL_CHIPS
    return min(difference, phy.SYMBOL_CHIPS - difference)


def saturate16(value):
    return min(int(value), 0xFFFF)


def receive(words, registers=None, timing=None, variant=None):
    receiver = Receiver(words, registers, timing, variant)
    reports = receiver.run()
    return reports, receiver.trace
