#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case generator
# ============================================================================

import argparse
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import caseio, channel, phy, receiver

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

CORE_PERIOD_PS    = 8695
SAMPLE_PERIOD_PS  = 10016
FULL_RATE         = 1.0
REAL_RATE         = CORE_PERIOD_PS / SAMPLE_PERIOD_PS

SYMBOL            = phy.SYMBOL_CHIPS
WORD              = phy.WORD_SAMPLES

# ----------------------------------------------------------------------------
# Timing sweep
# ----------------------------------------------------------------------------

# Each case must give the same reports for every RTL timing in this grid.
PASS_CYCLES       = (4070, 4250, 4450)
RESTART_CYCLES    = (500, 700, 1000)
SFD_CYCLES        = (2, 40)

VARIANTS = {
    "noise from the detection pass":  receiver.Variant(noise_source="detection"),
    "tracking truncated":             receiver.Variant(tracking="floor"),
    "tracking one LSB high":          receiver.Variant(tracking_offset=1),
    "tracking one LSB low":           receiver.Variant(tracking_offset=-1),
    "magnitude with exact half":      receiver.Variant(magnitude="exact"),
    "threshold not truncated":        receiver.Variant(threshold="exact"),
    "reference by leading bit":       receiver.Variant(reference="leading"),
    "blocks counted in chips":        receiver.Variant(block_mode="chips"),
    "traceback 32":                   receiver.Variant(traceback=32),
    "traceback 64":                   receiver.Variant(traceback=64),
    "ties to the upper survivor":     receiver.Variant(tie="high"),
    "hard c0 from the soft value":    receiver.Variant(hard_c0="soft"),
    "carrier measurement truncated":  receiver.Variant(measure="floor"),
    "drift correction truncated":     receiver.Variant(stamp="floor"),
}

# Tolerances written into every case.  The sweep must stay within half the
# timestamp tolerance and 2 % under the amplitude tolerance.
TIME_TOLERANCE       = 8      # 1/128 chip
DRIFT_TOLERANCE      = 32     # 1/128 chip, for tags near 20 ppm
AMPLITUDE_TOLERANCE  = 15     # percent


@dataclass
class Case:
    name: str
    period_ps: int
    words_per_cycle: float
    stream: channel.Stream
    reported: list
    acquisition_deadline: int
    summary: str
    registers: receiver.Registers = field(default_factory=receiver.Registers)
    clean: bool = True      # every soft value must carry the sent pair
    same_blink: tuple = ()  # blinks that repeat one blink at another alignment
    time_tolerance: int = TIME_TOLERANCE
    waived: str = ""        # why EVENTS, timestamps and amplitudes may vary over the sweep
    near_redetection: bool = False  # a detection must extend the SFD search from another lag


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

def payload_bytes(seed, length):
    return [int(value) for value in np.random.default_rng(seed).integers(0, 256, length)]


def two_path(first_delay, first_gain, second_delay, second_gain):
    return [channel.Path(first_delay, first_gain), channel.Path(second_delay, second_gain)]


def stream_words(blinks, tail_chips=600):
    last = max(blink.start_chip + blink.chips for blink in blinks)
    return -(-(last + tail_chips) // WORD)


def chain(paths, payloads, first_chip, gap_chips, **options):
    """Blinks one after another, each gap_chips after the end of the last."""
    blinks = []
    start = first_chip
    for payload in payloads:
        blink = channel.Blink(payload, start, paths, **options)
        blinks.append(blink)
        start = blink.start_chip + blink.chips + gap_chips
    return blinks


# The blink starts and gaps below put every preamble where the specified
# acquisition detects it in every timing of the sweep grid.  Back-to-back
# blinks need a gap of 10 to 20 symbols for that, because a detection on a
# partly filled block makes the SFD search time out before the SFD.

WORKLOAD_PATHS = two_path(0.3, 0.5 * np.exp(0.7j), 2.6, 1.0 * np.exp(-1.9j))
LONG_PATHS     = two_path(0.2, 1.0 * np.exp(0.3j), 3.7, 0.45 * np.exp(2.1j))
SHORT_PATHS    = two_path(0.4, 1.0 * np.exp(1.1j), 2.9, 0.5 * np.exp(-0.4j))

# A weak first path puts the threshold crossing among window magnitudes of a
# few thousand, where one wrong bit of a stored window word moves the
# timestamp or the first-path amplitude beyond the tolerances.
WEAK_PATHS     = two_path(0.5, 0.25 * np.exp(0.7j), 2.8, 1.0 * np.exp(-1.9j))

SYNC_MID_GAP       = 16.0     # symbols between the blinks
SYNC_MID_AT        = 8.0      # symbols after the first blink
CARRIER_OFFSET_HZ  = 1200.0
NOISY_SIGMA        = 1.2
SLOW_HOST_BLINKS   = 3
SLOW_HOST_GAP      = 18.2     # symbols, as in workload

# Seed 8 gives two Reed-Solomon corrections that every variant of the sweep
# agrees on.  Many other seeds at this noise change R0 with the tie rule.
NOISY_SEED         = 8

PHR_CHECK_ERROR    = (15,)    # b15, check bit 2
RS_ERRORS          = ((0, 0, 0x15), (0, 9, 0x3F), (0, 18, 0x01), (0, 23, 0x2A))

# Five 127-byte records take the frame queue past word 1,024. The sixth blink
# starts before the fifth ends, so that its first detection comes while the
# decoder still reads the fifth record. The last blink has a carrier offset
# near the limit of finding 2, which leaves its SFD test a small margin.
QUEUE_LONG_BLINKS  = 5
QUEUE_GAP          = 15.0     # symbols
QUEUE_OVERLAP      = 60.0     # symbols
QUEUE_OVERLAP_GAIN = 0.5
QUEUE_PREAMBLE     = 220
QUEUE_OFFSET_HZ    = 1600.0
QUEUE_OFFSET_TURN  = np.pi / 4

# Offsets over the search range, with the preamble that 13 bins need. The bin
# that detects first, and so the detection count, depends on where the blocks
# fall, and at 20 ppm the first-path rule moves with the window block's
# sub-chip phase. These cases therefore hold only at the nominal cycle counts.
SEARCH_PREAMBLE    = receiver.shortest_preamble(receiver.MAX_BINS)
SEARCH_WAIVER      = "13-bin search at the nominal cycle counts only"
SEARCH_GAP         = 15.0     # symbols
ONE_BIN_OFFSET_HZ  = 8000.0

# At 0.8 of the gain the coarse sum of the carrier measurement needs one
# normalization shift fewer in the arctangent than in one_bin, which moves
# the cycle on which the division starts.
ONE_BIN_WEAK_GAIN  = 0.8

# At this offset the exact step of the carrier measurement, on the symbols
# that follow a pass of 4,120 to 4,210 cycles, lies 0.002 LSB below a half,
# so an arctangent a few units of 2^-24 turn high rounds it up.
ONE_BIN_ROUND_OFFSET_HZ = 9943.0

# A 20 ppm tag sent twice. The second blink meets the blocks about 20 symbols
# later in its preamble than the first. The host programs CARRIER to the
# tag's offset, so one bin and 128 symbols suffice.
TAG_OFFSET_HZ      = 129.8e3
TAG_CARRIER        = round(TAG_OFFSET_HZ * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ)
TAG_SECOND_START   = 221.0    # symbols, first blink at 6
TAG_SEED           = 1403
TAG_WAIVER         = "first-path amplitude at 20 ppm at the nominal cycle counts only"

# Two paths a chip apart at equal gain put the correlation peak on either of
# two adjacent lags, so a detection during the SFD search can land one lag
# from the search lag. The preamble is short enough that the second pass ends
# in the first SFD symbol, where a search that moved its lag to the new
# detection, or started afresh there, would lose the frame. The seed is the
# first from REDETECT_FIRST_SEED whose noise gives the search lag and the
# re-detection of REDETECT_LAGS, and the nominal R0 and payload, at every
# setting of the sweep.
REDETECT_PATHS      = two_path(0.5, 1.0, 1.5, 1.0 * np.exp(2.0j))
REDETECT_PREAMBLE   = 121
REDETECT_LAGS       = (302, 303)
REDETECT_FIRST_SEED = 1001
REDETECT_SEEDS      = 40


def workload():
    first = channel.Blink(payload_bytes(11, 12), 6 * SYMBOL + 137, WORKLOAD_PATHS)
    second = channel.Blink(payload_bytes(12, 12), int(200.0 * SYMBOL) + 61, WORKLOAD_PATHS)
    blinks = [first, second]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.3, seed=101)
    return Case("workload", CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                "two 12-byte blinks, 128-symbol preambles, one word per core cycle")


def long_short():
    blinks = chain(LONG_PATHS, [payload_bytes(21, 127), payload_bytes(22, 12)],
                   2 * SYMBOL + 137, int(11.5 * SYMBOL))
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.3, seed=201)
    return Case("long_short", SAMPLE_PERIOD_PS, REAL_RATE, stream, [True, True], 200,
                "a 127-byte blink, then a 12-byte blink, at the front end's rate")


def sync_mid():
    blinks = chain(SHORT_PATHS, [payload_bytes(31, 12), payload_bytes(32, 12)],
                   6 * SYMBOL + 301, int(SYNC_MID_GAP * SYMBOL))
    sync_word = (blinks[0].start_chip + blinks[0].chips + int(SYNC_MID_AT * SYMBOL)) // WORD
    stream = channel.Stream(stream_words(blinks), blinks, [0, sync_word], noise_sigma=0.4, seed=301)
    return Case("sync_mid", CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                "SYNC between two 12-byte blinks, second timestamp from the new zero")


def carrier():
    blink = channel.Blink(payload_bytes(41, 12), 6 * SYMBOL + 301, SHORT_PATHS,
                          carrier_hz=CARRIER_OFFSET_HZ)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.4, seed=401)
    return Case("carrier", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 12-byte blink with a {CARRIER_OFFSET_HZ:.0f} Hz carrier offset")


def noisy():
    blink = channel.Blink(payload_bytes(51, 12), 6 * SYMBOL + 301, SHORT_PATHS)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=NOISY_SIGMA,
                            seed=NOISY_SEED)
    return Case("noisy", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                "one 12-byte blink at high noise, Reed-Solomon corrections", clean=False)


def slow_host():
    payloads = [payload_bytes(61 + index, 12) for index in range(SLOW_HOST_BLINKS)]
    blinks = chain(WORKLOAD_PATHS, payloads, 6 * SYMBOL + 137, int(SLOW_HOST_GAP * SYMBOL))
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.3, seed=601)
    return Case("slow_host", CORE_PERIOD_PS, FULL_RATE, stream, [True] * len(blinks), 300,
                f"{len(blinks)} 12-byte blinks back to back for a host that reads late")


def errors():
    first = channel.Blink(payload_bytes(71, 12), 6 * SYMBOL + 137, WEAK_PATHS,
                          phr_errors=PHR_CHECK_ERROR)
    second = channel.Blink(payload_bytes(72, 12), int(200.0 * SYMBOL) + 61, WEAK_PATHS,
                           symbol_errors=RS_ERRORS)
    blinks = [first, second]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.3, seed=701)
    return Case("errors", CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                "a PHR check-bit error, then four Reed-Solomon symbol errors, weak first path")


def queue():
    payloads = [payload_bytes(91 + index, 127) for index in range(QUEUE_LONG_BLINKS)]
    blinks = chain(LONG_PATHS, payloads, 6 * SYMBOL + 137, int(QUEUE_GAP * SYMBOL))
    last = blinks[-1]
    weaker = [channel.Path(path.delay, path.gain * QUEUE_OVERLAP_GAIN) for path in LONG_PATHS]
    early = channel.Blink(payload_bytes(96, 12), last.start_chip + last.chips - int(QUEUE_OVERLAP * SYMBOL),
                          weaker, preamble_symbols=QUEUE_PREAMBLE)
    short = channel.Blink(payload_bytes(97, 12), early.start_chip + early.chips + int(QUEUE_GAP * SYMBOL),
                          LONG_PATHS)
    turned = [channel.Path(path.delay, path.gain * np.exp(1j * QUEUE_OFFSET_TURN)) for path in LONG_PATHS]
    offset = channel.Blink(payload_bytes(98, 12), short.start_chip + short.chips + int(QUEUE_GAP * SYMBOL),
                           turned, carrier_hz=QUEUE_OFFSET_HZ)
    blinks += [early, short, offset]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.3, seed=901)
    return Case("queue", CORE_PERIOD_PS, FULL_RATE, stream, [True] * len(blinks), 300,
                "five 127-byte blinks, then three 12-byte ones, the first early, the last offset",
                clean=False)


def search_pair(name, offset_hz, paths, seed):
    payloads = [payload_bytes(seed, 12), payload_bytes(seed + 1, 127)]
    blinks = chain(paths, payloads, 6 * SYMBOL + 211, int(SEARCH_GAP * SYMBOL),
                   preamble_symbols=SEARCH_PREAMBLE, carrier_hz=offset_hz)
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.4, seed=seed)
    return Case(name, CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                f"12-byte and 127-byte blinks at {offset_hz / 1000:+.0f} kHz, 13 bins, "
                f"{SEARCH_PREAMBLE}-symbol preambles",
                registers=receiver.Registers(bins=receiver.MAX_BINS), time_tolerance=DRIFT_TOLERANCE,
                waived=SEARCH_WAIVER)


def search_high():
    return search_pair("search_high", 130e3, SHORT_PATHS, 1101)


def search_low():
    return search_pair("search_low", -100e3, LONG_PATHS, 1201)


def one_bin_case(name, gain, seed, strength, offset_hz=ONE_BIN_OFFSET_HZ):
    paths = [channel.Path(path.delay, path.gain * gain) for path in SHORT_PATHS]
    blink = channel.Blink(payload_bytes(seed, 12), 6 * SYMBOL + 301, paths,
                          carrier_hz=offset_hz)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.4, seed=seed)
    return Case(name, CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 12-byte{strength} blink at {offset_hz / 1000:+.3f} kHz, one bin, 128 symbols")


def one_bin():
    return one_bin_case("one_bin", 1.0, 1301, "")


def one_bin_weak():
    return one_bin_case("one_bin_weak", ONE_BIN_WEAK_GAIN, 1302, f" {ONE_BIN_WEAK_GAIN:.1f}-gain")


def one_bin_round():
    return one_bin_case("one_bin_round", 1.0, 1301, "", ONE_BIN_ROUND_OFFSET_HZ)


def tag_drift():
    payload = payload_bytes(1401, 12)
    first = channel.Blink(payload, 6 * SYMBOL + 173, LONG_PATHS, carrier_hz=TAG_OFFSET_HZ)
    second = channel.Blink(payload, int(TAG_SECOND_START * SYMBOL) + 173, LONG_PATHS,
                           carrier_hz=TAG_OFFSET_HZ)
    blinks = [first, second]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.4, seed=TAG_SEED)
    return Case("tag_drift", CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                "one 12-byte blink of a 20 ppm tag at two block alignments",
                registers=receiver.Registers(carrier=TAG_CARRIER), same_blink=(0, 1),
                time_tolerance=DRIFT_TOLERANCE, waived=TAG_WAIVER)


def redetect_case(seed):
    blink = channel.Blink(payload_bytes(seed, 12), 6 * SYMBOL + 301, REDETECT_PATHS,
                          preamble_symbols=REDETECT_PREAMBLE)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.4, seed=seed)
    return Case("redetect", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 12-byte blink re-detected one lag from the SFD search's lag, "
                f"{REDETECT_PREAMBLE}-symbol preamble",
                near_redetection=True)


def redetected(trace):
    return any((search_lag, lag) == REDETECT_LAGS for _, search_lag, lag in near_redetections(trace))


def redetect():
    for seed in range(REDETECT_FIRST_SEED, REDETECT_FIRST_SEED + REDETECT_SEEDS):
        case = redetect_case(seed)
        words = case_words(case)
        nominal, trace = run(case, words)
        if not redetected(trace):
            continue
        wanted = [(report.words[0], report.words[4:]) for report in nominal]

        def holds(timing, variant):
            reports, other = run(case, words, timing, variant)
            return (redetected(other)
                    and [(report.words[0], report.words[4:]) for report in reports] == wanted)

        if all(holds(timing, variant) for _, timing, variant in sweep_settings(case)):
            return case
    raise RuntimeError(f"no seed from {REDETECT_FIRST_SEED} gives a re-detection near the search lag")


# A weak blink whose SFD search has settled, and a blink about 3.2 times
# stronger at another lag from the next block on. The stronger peak must
# restart the search, so the weak blink is lost without a dropped frame. A
# search kept on the weak blink would take its SFD under the strong preamble
# and drop that frame. The strong preamble lasts until two blocks after the
# weak blink ends, so that its window block holds the strong blink alone.
SETTLED_WEAK_GAIN       = 0.3
SETTLED_WEAK_PREAMBLE   = 140
SETTLED_STRONG_AFTER    = 38 * SYMBOL + 211    # chips after the weak blink's start
SETTLED_STRONG_PREAMBLE = 360
SETTLED_SEED            = 3101


def strong_peak():
    weak = channel.Blink(payload_bytes(SETTLED_SEED, 12), 6 * SYMBOL + 301,
                         [channel.Path(0.0, SETTLED_WEAK_GAIN)], preamble_symbols=SETTLED_WEAK_PREAMBLE)
    strong = channel.Blink(payload_bytes(SETTLED_SEED + 1, 12), weak.start_chip + SETTLED_STRONG_AFTER,
                           [channel.Path(0.0, 1.0)], preamble_symbols=SETTLED_STRONG_PREAMBLE)
    blinks = [weak, strong]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.3, seed=SETTLED_SEED)
    return Case("strong_peak", CORE_PERIOD_PS, FULL_RATE, stream, [False, True], 300,
                f"a {SETTLED_WEAK_GAIN:.1f}-gain blink whose settled search is restarted by a full-gain "
                f"blink at another lag")


# Three paths on the real axis, the last two 1.92 chips apart and of opposite
# sign. The blink starts 45 chips into symbol 42 of block 0, so that block
# holds under two preamble symbols and peaks on the path at 9.33 chips (lag
# 54), while the full blocks after it peak on the path at 11.25 chips (lag
# 56). The two peak values lie half a turn apart, which the tracking pair of
# blocks 0 and 1 must not take for a carrier step. Without noise the
# detected block's noise level is a small fraction of the last full pass's.
PAIR_PATHS      = [channel.Path(6.79, 0.631), channel.Path(9.33, 0.925), channel.Path(11.25, -1.0)]
PAIR_START      = 42 * SYMBOL + 45
PAIR_PREAMBLE   = 155
PAIR_FP_THRESH  = 12
PAIR_SEED       = 2601
PAIR_WAIVER     = "noise level of the partly filled detected block, which the report does not use"


def track_paths():
    blink = channel.Blink(payload_bytes(PAIR_SEED, 54), PAIR_START, PAIR_PATHS, preamble_symbols=PAIR_PREAMBLE)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.0, seed=PAIR_SEED)
    return Case("track_paths", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 54-byte blink over three paths whose first blocks peak on two of them, "
                f"{PAIR_PREAMBLE}-symbol preamble, no noise",
                registers=receiver.Registers(fp_thresh=PAIR_FP_THRESH), waived=PAIR_WAIVER)


# ----------------------------------------------------------------------------
# Cases checked against the sent blinks
# ----------------------------------------------------------------------------

# The testbench holds these cases to the blinks as sent (sent.memh): every
# blink reported with its length and payload and no error flag, within
# SENT_TIME_TOLERANCE of its first-path arrival, and no other frame written
# or dropped. Their expected reports come from the model, which the bench
# does not use for them, and neither EVENTS nor the amplitudes are checked.
SENT_TIME_TOLERANCE = 256    # 1/128 chip, two chips
SENT_WAIVER         = "checked against the blinks as sent, timestamps within two chips, no EVENTS or amplitudes"
SENT_CLEAN_MASK     = 0xFFFFFFFF
SENT_NOISY_MASK     = 0xFFFE00FF  # corrections allowed
BLOCK_CHIPS         = receiver.block_symbols(16) * SYMBOL


def carrier_hz(units):
    return units * phy.CHIP_RATE_HZ / (1 << receiver.PHASE_BITS)


# One blink 300 units off with one bin, so that the carrier measurement
# moves CARRIER early in the SFD search, and the testbench writes CARRIER
# after block 4 ends while that block's pass still runs. The preamble lasts
# until the pass of block 7, the first pair after the write.
TRACK_OFFSET       = 300
TRACK_PREAMBLE     = 420

# A tag at 20 ppm that starts on the first chip of the block accumulated at
# bin -6, so that the first detection lies 11.8 bins from the blink.
FAR_BIN_OFFSET     = 4362
FAR_BIN_BLOCK      = 12
FAR_BIN_PREAMBLE   = 683

# A 19 ppm tag with CARRIER written to its offset, starting on the first
# chip of block 1. The drift from that block's centre moves the lag a few
# symbols before the SFD.
LAG_MOVE_CARRIER   = 4128
LAG_MOVE_PREAMBLE  = 180

# Two paths six chips apart at almost equal gain, so that the strongest lag
# changes between blocks. The pass of block 4 ends in the SFD at every pass
# length of the sweep, and with this noise its peak lies on the other path
# from the search's.
RESTART_PATHS      = two_path(0.0, 0.996, 6.0, 1.0)
RESTART_START      = 12526
RESTART_PREAMBLE   = 232
RESTART_SIGMA      = 0.16
RESTART_SEED       = 2609

# The block that holds the first blink's last payload bursts passes the
# detection threshold after that frame, and the search it starts runs
# through the silence into the second blink's preamble. The second blink's
# gains are scaled so that both preambles have the same power and both
# blinks reach full scale. Its strongest path comes first, where the
# correlation peak and so the data start lie, because the reports are
# matched to the blinks on that path.
TAIL_FIRST_PATHS   = two_path(15.47, 1.0, 16.90, -0.559)
TAIL_SECOND_SCALE  = 0.6856
TAIL_SECOND_PATHS  = [channel.Path(19.00, 1.0 * TAIL_SECOND_SCALE),
                      channel.Path(21.40, -0.493 * TAIL_SECOND_SCALE),
                      channel.Path(22.45, 0.771 * TAIL_SECOND_SCALE),
                      channel.Path(25.44, -0.977 * TAIL_SECOND_SCALE)]
TAIL_FIRST_START   = 11465
TAIL_GAP_CHIPS     = 45534
TAIL_FP_THRESH     = 10

# A 20-byte blink, then 44,758 chips of near-silence before a 33-byte blink
# over two paths 6.26 chips apart of nearly equal and opposite gain. At
# 0.115 sample steps rms after the AGC a silent block holds fewer than one
# nonzero sample in each component, so its correlation peak is a few units.
# With this noise seed the last silent block before the second blink peaks
# at lag 1, two lags from the blink's peak at lag 507. A receiver that
# detects that block starts a search there, which must take no SFD from the
# preamble's sidelobes and must give way to the blink's own detections.
SILENT_FIRST_PATHS = [channel.Path(0.0, 0.8)]
SILENT_LOST_PATHS  = two_path(0.0, 1.0, 6.26, -0.927)
SILENT_FIRST_START = 6 * SYMBOL + 137
SILENT_GAP_CHIPS   = 44758
SILENT_PREAMBLE    = 144
SILENT_STEPS       = 0.115    # noise rms after the AGC, in sample steps
SILENT_SEED        = 10623

# The same blinks with DET_THRESH at 8, so that blocks of the gap are
# detected and their searches run into the second preamble at lags without a
# path. Only the SFD's energy condition keeps them from a false frame. With
# it left out the model drops a frame or loses the blink at all 50 settings
# of the sweep, and with it none.
SILENT_LOW_GAP     = 41312
SILENT_LOW_STEPS   = 0.12
SILENT_LOW_SEED    = 30023
SILENT_LOW_THRESH  = 8

# Noise of 0.3 sample steps rms with DET_THRESH at 8, so that block 0, noise
# alone, is detected and starts a search at a random lag. The 12-byte blink
# starts in block 1 with its one path two lags above that lag, beyond the
# fingers of the noise search. Its detections must move the search to the
# path, or the blink is lost.
NOISE_LAG_SEED     = 50002
NOISE_LAG_START    = 23743
NOISE_LAG_STEPS    = 0.3
NOISE_LAG_THRESH   = 8
NOISE_LAG_APART    = 2


def track_write():
    blink = channel.Blink(payload_bytes(2201, 12), 301, [channel.Path(0.0, 1.0)],
                          preamble_symbols=TRACK_PREAMBLE, carrier_hz=carrier_hz(TRACK_OFFSET))
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.0, seed=2201)
    return Case("track_write", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 12-byte blink {TRACK_OFFSET} units off, one bin, {TRACK_PREAMBLE}-symbol preamble, "
                f"no noise", waived=SENT_WAIVER)


def far_bin():
    blink = channel.Blink(payload_bytes(2302, 12), FAR_BIN_BLOCK * BLOCK_CHIPS, [channel.Path(0.0, 1.0)],
                          preamble_symbols=FAR_BIN_PREAMBLE, carrier_hz=carrier_hz(FAR_BIN_OFFSET))
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.0, seed=2302)
    return Case("far_bin", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 12-byte blink {FAR_BIN_OFFSET} units off from the block at bin -6, "
                f"13 bins, {FAR_BIN_PREAMBLE}-symbol preamble, no noise",
                registers=receiver.Registers(bins=receiver.MAX_BINS), waived=SENT_WAIVER)


def lag_move():
    blink = channel.Blink(payload_bytes(2401, 12), BLOCK_CHIPS, [channel.Path(0.0, 1.0)],
                          preamble_symbols=LAG_MOVE_PREAMBLE, carrier_hz=carrier_hz(LAG_MOVE_CARRIER))
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=0.0, seed=2401)
    return Case("lag_move", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 12-byte blink at {LAG_MOVE_CARRIER} units with CARRIER at its offset, "
                f"{LAG_MOVE_PREAMBLE}-symbol preamble from the first chip of block 1, no noise",
                registers=receiver.Registers(carrier=LAG_MOVE_CARRIER), waived=SENT_WAIVER)


def restart_late():
    blink = channel.Blink(payload_bytes(RESTART_SEED, 31), RESTART_START, RESTART_PATHS,
                          preamble_symbols=RESTART_PREAMBLE)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=RESTART_SIGMA,
                            seed=RESTART_SEED)
    return Case("restart_late", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"one 31-byte blink over two paths 6 chips apart, {RESTART_PREAMBLE}-symbol preamble, "
                f"detected at the other path in the SFD", clean=False, waived=SENT_WAIVER)


def tail_search():
    first = channel.Blink(payload_bytes(2501, 16), TAIL_FIRST_START, TAIL_FIRST_PATHS, preamble_symbols=142)
    second = channel.Blink(payload_bytes(2502, 29), first.start_chip + first.chips + TAIL_GAP_CHIPS,
                           TAIL_SECOND_PATHS, preamble_symbols=147)
    blinks = [first, second]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=0.0, seed=2501)
    return Case("tail_search", CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                "a 16-byte blink whose tail is detected, then a 29-byte blink over four paths, no noise",
                registers=receiver.Registers(fp_thresh=TAIL_FP_THRESH), waived=SENT_WAIVER)


def agc_noise(blinks, steps):
    """Noise sigma that leaves steps rms per component after the AGC."""
    power = max(channel.preamble_power(blink) for blink in blinks)
    return steps * math.sqrt(power / (channel.AGC_TARGET_RMS ** 2 - steps ** 2))


def silent_blinks(name, seed, gap_chips, steps, registers):
    first = channel.Blink(payload_bytes(seed + 1, 20), SILENT_FIRST_START, SILENT_FIRST_PATHS)
    second = channel.Blink(payload_bytes(seed, 33), first.start_chip + first.chips + gap_chips,
                           SILENT_LOST_PATHS, preamble_symbols=SILENT_PREAMBLE)
    blinks = [first, second]
    stream = channel.Stream(stream_words(blinks), blinks, [0], noise_sigma=agc_noise(blinks, steps), seed=seed)
    return Case(name, CORE_PERIOD_PS, FULL_RATE, stream, [True, True], 300,
                f"a 20-byte blink, {gap_chips} chips of near-silence, then a 33-byte blink over two "
                f"paths, {steps} steps of noise, DET_THRESH {registers.det_thresh}",
                registers=registers, waived=SENT_WAIVER)


def silent_gap():
    return silent_blinks("silent_gap", SILENT_SEED, SILENT_GAP_CHIPS, SILENT_STEPS, receiver.Registers())


def silent_low():
    return silent_blinks("silent_low", SILENT_LOW_SEED, SILENT_LOW_GAP, SILENT_LOW_STEPS,
                         receiver.Registers(det_thresh=SILENT_LOW_THRESH))


def noise_lag():
    blink = channel.Blink(payload_bytes(NOISE_LAG_SEED, 12), NOISE_LAG_START, [channel.Path(0.0, 1.0)])
    stream = channel.Stream(stream_words([blink]), [blink], [0],
                            noise_sigma=agc_noise([blink], NOISE_LAG_STEPS), seed=NOISE_LAG_SEED)
    case = Case("noise_lag", CORE_PERIOD_PS, FULL_RATE, stream, [True], 300,
                f"noise at DET_THRESH {NOISE_LAG_THRESH} starts a search {NOISE_LAG_APART} lags from "
                f"the path of the 12-byte blink that follows",
                registers=receiver.Registers(det_thresh=NOISE_LAG_THRESH), waived=SENT_WAIVER)
    _, trace = run(case, case_words(case))
    lags = [detection.lag for detection in trace.detections if detection.passed]
    if len(lags) < 2 or receiver.circular_distance(lags[0], lags[1]) != NOISE_LAG_APART:
        raise RuntimeError(f"noise_lag: detected lags {lags[:2]} are not {NOISE_LAG_APART} apart")
    return case


SENT_CASES = {
    "track_write":  SENT_CLEAN_MASK,
    "far_bin":      SENT_CLEAN_MASK,
    "lag_move":     SENT_CLEAN_MASK,
    "restart_late": SENT_NOISY_MASK,
    "tail_search":  SENT_CLEAN_MASK,
    "silent_gap":   SENT_CLEAN_MASK,
    "silent_low":   SENT_CLEAN_MASK,
    "noise_lag":    SENT_CLEAN_MASK,
}


def sent_words(case):
    """R0 mask, timestamp tolerance, then each blink's report as sent."""
    words = [SENT_CASES[case.name], SENT_TIME_TOLERANCE]
    for blink in case.stream.blinks:
        length = blink.length
        stamp = round(ground_truth(case, blink)) % (1 << receiver.TIMESTAMP_BITS)
        padded = blink.payload + [0] * (-length % 4)
        payload = [sum(byte << (8 * k) for k, byte in enumerate(padded[i:i + 4]))
                   for i in range(0, len(padded), 4)]
        words += [(4 + len(payload)) << 24 | length, stamp & 0xFFFFFFFF, stamp >> 32, 0] + payload
    return words


CASES = {
    "workload":   workload,
    "long_short": long_short,
    "sync_mid":   sync_mid,
    "carrier":    carrier,
    "noisy":      noisy,
    "slow_host":  slow_host,
    "errors":     errors,
    "queue":      queue,
    "search_high": search_high,
    "search_low": search_low,
    "one_bin":    one_bin,
    "one_bin_weak": one_bin_weak,
    "one_bin_round": one_bin_round,
    "tag_drift":  tag_drift,
    "redetect":   redetect,
    "strong_peak": strong_peak,
    "track_paths": track_paths,
    "track_write": track_write,
    "far_bin":    far_bin,
    "lag_move":   lag_move,
    "restart_late": restart_late,
    "tail_search": tail_search,
    "silent_gap": silent_gap,
    "silent_low": silent_low,
    "noise_lag":  noise_lag,
}


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

def case_words(case):
    in_phase, quadrature, _ = channel.front_end(case.stream)
    return channel.pack_words(in_phase, quadrature, case.stream.sync_words)


def nominal_timing(case, **changes):
    timing = receiver.Timing(words_per_cycle=case.words_per_cycle)
    return replace(timing, **changes)


def run(case, words, timing=None, variant=None):
    model = receiver.Receiver(words, case.registers, timing or nominal_timing(case), variant)
    reports = model.run()
    return reports, model.trace


# Noise decides which of two paths within 5 % of each other holds the peak.
# The timestamp marks the first path either way.
PEAK_SHARE = 0.95


def ground_truth(case, blink):
    """First-path arrival of the first PHR chip, in 1/128 chip of the chip count."""
    sync_chip = max(WORD * word for word in case.stream.sync_words
                    if WORD * word <= blink.start_chip + blink.phr_chip)
    arrival = channel.arrival_chip(blink, blink.phr_chip) + blink.first_path().delay - sync_chip
    return 128 * arrival


def first_preamble_word(blink):
    chip = blink.start_chip + math.floor(blink.first_path().delay)
    return chip // WORD


def last_payload_word(blink):
    chip = math.floor(channel.arrival_chip(blink, blink.chips - 1) + blink.strongest_path().delay + 0.5)
    return chip // WORD


def peak_paths(blink):
    """Paths that can carry the correlation peak, and so the data start."""
    strongest = abs(blink.strongest_path().gain)
    return [path for path in blink.paths if abs(path.gain) >= PEAK_SHARE * strongest]


def match_blinks(case, reports):
    """Blink index of every report, by its data start on a peak path."""
    owners = []
    for report in reports:
        owner = None
        for index, blink in enumerate(case.stream.blinks):
            arrival = channel.arrival_chip(blink, blink.phr_chip)
            if any(abs(report.data_start_chip - round(arrival + path.delay)) <= 2
                   for path in peak_paths(blink)):
                owner = index
        owners.append(owner)
    return owners


def soft_errors(case, owner, report):
    """Soft values whose sign disagrees with the pair that was sent."""
    phr_stream, payload_stream = channel.corrupted_streams(case.stream.blinks[owner])
    sent = phy.convolve(phr_stream) + phy.convolve(payload_stream)
    errors = 0
    for (c0, c1), (v0, v1) in zip(sent, report.soft):
        if (v0 > 0) != bool(c0) or (v1 > 0) != bool(c1):
            errors += 1
    return errors


def deviation(expected, actual):
    """(timestamp difference, largest amplitude difference in percent)."""
    time = actual.timestamp - expected.timestamp
    percent = 0.0
    for name in ("first_path", "peak", "noise"):
        want = getattr(expected, name)
        have = getattr(actual, name)
        percent = max(percent, 100.0 * abs(have - want) / max(want, 1))
    return time, percent


def events(trace):
    """EVENTS and the dropped-frame count that the host reads at the end."""
    detections = sum(1 for detection in trace.detections if detection.passed)
    return detections | len(trace.sfd_timeouts) << 16, len(trace.dropped)


def near_redetections(trace):
    """Detections that extend an SFD search from a lag one or two away.

    The notes name the extending blocks in order. The search lag is the lag
    of the detection that started the search, which holds only while the lag
    does not move."""
    extending = [note for note in trace.notes if note.endswith(" extends the SFD search")]
    found = []
    search_lag = None
    for detection in trace.detections:
        if not detection.passed:
            continue
        if extending and extending[0] == f"block {detection.block} extends the SFD search":
            extending.pop(0)
            if search_lag is not None and detection.lag != search_lag:
                found.append((detection.block, search_lag, detection.lag))
        else:
            search_lag = detection.lag
    return found if not trace.lag_moves else []


def sweep_settings(case):
    settings = []
    for pass_cycles in PASS_CYCLES:
        for restart in RESTART_CYCLES:
            for sfd in SFD_CYCLES:
                for acquisition in (0, case.acquisition_deadline):
                    timing = nominal_timing(case, pass_cycles=pass_cycles, restart_cycles=restart,
                                            sfd_cycles=sfd, acquisition_word=acquisition)
                    label = f"pass {pass_cycles}, restart {restart}, sfd {sfd}, enable {acquisition}"
                    settings.append((label, timing, None))
    for label, variant in VARIANTS.items():
        settings.append((label, nominal_timing(case), variant))
    return settings


def sweep(case, words, nominal, nominal_trace):
    """Run the timing grid and the variants against the nominal reports."""
    failures = []
    worst_time = 0
    worst_percent = 0.0
    events_stable = True
    settings = sweep_settings(case)
    for label, timing, variant in settings:
        reports, trace = run(case, words, timing, variant)
        if events(trace) != events(nominal_trace):
            events_stable = False
        if len(reports) != len(nominal):
            failures.append(f"{label}: {len(reports)} reports, nominal {len(nominal)}")
            continue
        for want, have in zip(nominal, reports):
            if want.words[0] != have.words[0] or want.words[4:] != have.words[4:]:
                failures.append(f"{label}: R0 {have.words[0]:08x} or payload differs")
                continue
            time, percent = deviation(want, have)
            worst_time = max(worst_time, abs(time))
            worst_percent = max(worst_percent, percent)
    return failures, worst_time, worst_percent, len(settings), events_stable


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def build(case, check=True):
    words = case_words(case)
    reports, trace = run(case, words)
    owners = match_blinks(case, reports)
    expected = [index for index, flag in enumerate(case.reported) if flag]
    problems = []
    if owners != expected:
        problems.append(f"reports belong to blinks {owners}, expected {expected}")

    failures, worst_time, worst_percent, runs, events_stable = ([], 0, 0.0, 0, True)
    variations = []
    if check:
        failures, worst_time, worst_percent, runs, events_stable = sweep(case, words, reports, trace)
        problems += failures
        if not events_stable:
            variations.append("EVENTS or the dropped count varies over the sweep")

    if worst_time > case.time_tolerance // 2:
        variations.append(f"timestamp varies by {worst_time} over the sweep")
    if worst_percent > AMPLITUDE_TOLERANCE - 2:
        variations.append(f"amplitudes vary by {worst_percent:.1f} % over the sweep")
    waived = variations if case.waived else []
    if not case.waived:
        problems += variations
    errors = []
    raw = []
    for report, owner in zip(reports, owners):
        if owner is not None:
            errors.append(report.timestamp - ground_truth(case, case.stream.blinks[owner]))
            raw.append(soft_errors(case, owner, report))
    if case.clean and any(raw):
        problems.append(f"soft values disagree with the sent pairs: {raw}")
    if case.name in SENT_CASES and any(abs(error) > SENT_TIME_TOLERANCE for error in errors):
        problems.append(f"timestamps beyond {SENT_TIME_TOLERANCE} of the first paths: {errors}")
    if case.near_redetection and not redetected(trace):
        problems.append(f"no detection at lag {REDETECT_LAGS[1]} extends the SFD search at lag {REDETECT_LAGS[0]}")
    if case.same_blink and len(errors) == len(case.stream.blinks):
        first, second = case.same_blink
        apart = abs(errors[second] - errors[first])
        if apart > receiver.ALIGNMENT_TOLERANCE:
            problems.append(f"timestamps of one blink at two alignments differ by {apart:.1f}")

    info = [len(words), len(reports), case.time_tolerance, AMPLITUDE_TOLERANCE, case.period_ps]
    for blink, flag in zip(case.stream.blinks, case.reported):
        info += [last_payload_word(blink), int(flag)]
    event_word, dropped = events(trace)
    defaults = receiver.Registers()
    registers = case.registers
    info += [caseio.BLINK_END,
             registers.det_thresh if registers.det_thresh != defaults.det_thresh else caseio.UNUSED,
             registers.fp_thresh if registers.fp_thresh != defaults.fp_thresh else caseio.UNUSED,
             registers.carrier if registers.carrier != defaults.carrier else caseio.UNUSED,
             event_word,
             dropped]
    info += [first_preamble_word(blink) for blink in case.stream.blinks]
    info.append(case.acquisition_deadline)
    info.append(registers.bins if registers.bins != defaults.bins else caseio.UNUSED)

    return {
        "words": words,
        "reports": reports,
        "trace": trace,
        "info": info,
        "problems": problems,
        "waived": waived,
        "sweep_runs": runs,
        "worst_time": worst_time,
        "worst_percent": worst_percent,
        "truth_errors": errors,
        "soft_errors": raw,
    }


def write(case, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    caseio.write_memh(folder / "samples.memh", result["words"])
    caseio.write_memh(folder / "expect.memh",
                      [word for report in result["reports"] for word in report.words])
    caseio.write_memh(folder / "info.memh", result["info"])
    if case.name in SENT_CASES:
        caseio.write_memh(folder / "sent.memh", sent_words(case))


def describe(case, result):
    lines = [f"{case.name}: {case.summary}"]
    lines.append(f"  words {len(result['words'])}, reports {len(result['reports'])}, "
                 f"sweep runs {result['sweep_runs']}, worst timestamp {result['worst_time']}, "
                 f"worst amplitude {result['worst_percent']:.1f} %")
    for report in result["reports"]:
        lines.append("  report " + " ".join(f"{word:08x}" for word in report.words[:4])
                     + f"  first path w={report.first_lag} f={report.fraction}")
    errors = ", ".join(f"{error:.1f}" for error in result["truth_errors"])
    lines.append(f"  timestamp error against ground truth (1/128 chip): {errors}")
    lines.append(f"  soft values against the sent pairs, disagreeing: {result['soft_errors']}")
    for detection in result["trace"].detections:
        lines.append(f"  pass block {detection.block} at word {detection.cycle * case.words_per_cycle:.0f}: "
                     f"lag {detection.lag} peak {detection.peak} noise {detection.noise} "
                     f"{'detected' if detection.detected else '-'}{' passed' if detection.passed else ''}")
    for problem in result["problems"]:
        lines.append(f"  PROBLEM {problem}")
    for variation in result["waived"]:
        lines.append(f"  WAIVED {variation} ({case.waived})")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    parser.add_argument("--no-sweep", action="store_true", help="skip the timing sweep")
    arguments = parser.parse_args()

    names = arguments.case or list(CASES)
    status = 0
    for name in names:
        case = CASES[name]()
        result = build(case, check=not arguments.no_sweep)
        print(describe(case, result))
        if result["problems"]:
            status = 1
        write(case, result, Path(arguments.out) / name)
    return status


if __name__ == "__main__":
    sys.exit(main())
