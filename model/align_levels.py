#!/usr/bin/env python3
# ============================================================================
# align_levels.py : 20 ppm against 0 Hz timestamps by signal level
# ============================================================================

import argparse
import os
import sys
import time
from multiprocessing import Pool
from pathlib import Path

# One BLAS thread per process keeps the run within its process count.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import channel, phy, receiver
from model.gen_cases import SYMBOL, payload_bytes, stream_words

PPM20_HZ    = 129.8e3
OFFSETS_HZ  = (0.0, PPM20_HZ, -PPM20_HZ)
DELAYS      = tuple(step / 16 for step in range(16))
ALIGNMENTS  = tuple(range(0, 44, 6))
TOLERANCE   = receiver.ALIGNMENT_TOLERANCE
EARLY_UNITS = 256
DITHER_RMS  = 0.05

# The quantizer and the receiver are unchanged by a quarter turn of the
# input while no sample clips, so below 3.5 LSB the path phase covers a
# quarter turn. Above it the phase covers a whole turn more coarsely, up to
# the AGC's level for a lone path without noise (4.83 LSB).
QUARTER     = tuple(step / 16 for step in range(4))
WHOLE       = tuple(step / 8 for step in range(8))
LEVELS      = ([(round(0.5 + 0.1 * step, 1), QUARTER) for step in range(30)]
               + [(amplitude, WHOLE) for amplitude in (3.6, 4.0, 4.4, 4.8)])


def blink_at(offset, alignment, delay):
    return channel.Blink(payload_bytes(7, 12), (6 + alignment) * SYMBOL + 301,
                         [channel.Path(delay, 1.0)], carrier_hz=offset)


def timestamp_error(blink, samples, registers, truth):
    """(error, early) of the blink's report, (None, False) if it is lost.

    A lone path's rule lies at most 186 units early. A timestamp more than
    two chips early was taken on a correlation echo of the quantized samples.
    """
    in_phase = np.clip(np.round(samples.real), channel.SAMPLE_MIN, channel.SAMPLE_MAX)
    quadrature = np.clip(np.round(samples.imag), channel.SAMPLE_MIN, channel.SAMPLE_MAX)
    words = channel.pack_words(in_phase.astype(np.int64), quadrature.astype(np.int64), [0])
    reports = receiver.Receiver(words, registers=registers).run()
    good = [report for report in reports if report.payload == blink.payload]
    if not good:
        return None, False
    error = good[0].timestamp - truth
    return error, error < -EARLY_UNITS


def sweep(job):
    """Timestamp errors of one blink over the phases and amplitudes.

    A run with an early first path is repeated with a little noise, to show
    whether the echo survives it.
    """
    offset, alignment, delay = job
    blink = blink_at(offset, alignment, delay)
    unit = channel.received_blink(blink, stream_words([blink]) * phy.WORD_SAMPLES)
    truth = 128 * (channel.arrival_chip(blink, blink.phr_chip) + delay)
    registers = receiver.Registers(carrier=round(offset * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ))
    rng = np.random.default_rng(1)
    noise = DITHER_RMS * (rng.standard_normal(len(unit)) + 1j * rng.standard_normal(len(unit)))

    results = []
    for amplitude, phases in LEVELS:
        for phase in phases:
            samples = unit * amplitude * np.exp(2j * np.pi * phase)
            error, early = timestamp_error(blink, samples, registers, truth)
            dithered = timestamp_error(blink, samples + noise, registers, truth) if early else None
            results.append(((offset, alignment, delay, phase, amplitude), error, early, dithered))
    return results


def amplitude_row(amplitude, phases, runs):
    """Lost and early runs, largest pair difference without early runs and where, 20 ppm spread."""
    lost = early = 0
    pair, pair_at, spread, echo_pair = None, None, 0.0, 0.0
    for delay in DELAYS:
        for phase in phases:
            zero = [runs[(0.0, alignment, delay, phase, amplitude)] for alignment in ALIGNMENTS]
            lost += sum(error is None for error, _, _ in zero)
            early += sum(flag for _, flag, _ in zero)
            for offset in OFFSETS_HZ[1:]:
                tag = [runs[(offset, alignment, delay, phase, amplitude)] for alignment in ALIGNMENTS]
                lost += sum(error is None for error, _, _ in tag)
                early += sum(flag for _, flag, _ in tag)
                for alignment, (first, first_early, _), (second, second_early, _) in zip(ALIGNMENTS, tag, zero):
                    if first is None or second is None:
                        continue
                    apart = abs(first - second)
                    if first_early or second_early:
                        echo_pair = max(echo_pair, apart)
                    elif pair is None or apart > pair:
                        pair, pair_at = apart, (offset, delay, phase, alignment)
                received = [error for error, flag, _ in tag if error is not None and not flag]
                if received:
                    spread = max(spread, max(received) - min(received))
    count = len(DELAYS) * len(phases) * len(ALIGNMENTS) * len(OFFSETS_HZ)
    return amplitude, count, lost, early, pair, pair_at, spread, echo_pair


def main():
    parser = argparse.ArgumentParser(description="Print 20 ppm against 0 Hz timestamp differences by chip amplitude.")
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()

    start = time.time()
    jobs = [(offset, alignment, delay) for offset in OFFSETS_HZ for alignment in ALIGNMENTS for delay in DELAYS]
    runs = {}
    dithered = []
    with Pool(arguments.processes) as pool:
        for results in pool.imap_unordered(sweep, jobs):
            for key, error, early, repeat in results:
                runs[key] = (error, early, repeat)
                if early:
                    dithered.append(repeat)
    rows = [amplitude_row(amplitude, phases, runs) for amplitude, phases in LEVELS]

    # table
    print(f"single path, no noise, BINS 1, CARRIER preset, 12-byte blink, 128-symbol preamble; "
          f"{len(DELAYS)} delays, {len(ALIGNMENTS)} alignments, offsets 0 and plus and minus "
          f"{PPM20_HZ / 1e3:.1f} kHz, {len(QUARTER)} phases over a quarter turn below 3.5 LSB "
          f"and {len(WHOLE)} over a whole turn above")
    print("timestamps in 1/128 chip; a pair is one channel and alignment at 20 ppm and at 0 Hz; "
          f"pairs and spreads leave out early runs, more than {EARLY_UNITS} units early")
    widths = (9, 5, 5, 5, 7, 8, 6, 6, 9, 6)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print(f"{'Amplitude':9s}  {'Runs':5s}  {'Lost':5s}  {'Early':5s}  {'Largest':7s}  {'Offset':8s}  "
          f"{'Delay':6s}  {'Phase':6s}  {'Alignment':9s}  {'Spread':6s}")
    print(f"{'(LSB)':9s}  {'':5s}  {'':5s}  {'':5s}  {'pair':7s}  {'(kHz)':8s}  "
          f"{'(chip)':6s}  {'(turn)':6s}  {'(symbol)':9s}  {'20 ppm':6s}")
    print(rule)
    for amplitude, count, lost, early, pair, pair_at, spread, _ in rows:
        if pair is None:
            print(f"{amplitude:<9.1f}  {count:<5d}  {lost:<5d}  {early:<5d}  {'-':7s}")
            continue
        offset, delay, phase, alignment = pair_at
        print(f"{amplitude:<9.1f}  {count:<5d}  {lost:<5d}  {early:<5d}  {pair:<7.1f}  {offset / 1e3:<+8.1f}  "
              f"{delay:<6.4f}  {phase:<6.4f}  {alignment:<9d}  {spread:<6.1f}")
    print(rule)

    # levels
    bands = []
    for amplitude, _, _, _, pair, *_ in rows:
        if pair is not None and pair <= TOLERANCE:
            if bands and bands[-1][1] == previous:
                bands[-1][1] = amplitude
            else:
                bands.append([amplitude, amplitude])
        previous = amplitude
    received = None
    for amplitude, _, lost, *_ in reversed(rows):
        if lost:
            break
        received = amplitude
    lowest = next((amplitude for amplitude, count, lost, *_ in rows if lost < count), None)
    if not bands or received is None or lowest is None or lowest == rows[0][0]:
        print("FAIL: the sweep does not bracket the levels of the tolerance and of reception")
        return 1
    pair_limit = max(row[4] for row in rows if row[4] is not None)
    spread_low = next(row[0] for row in rows
                      if row[0] >= lowest and all(later[6] <= TOLERANCE for later in rows if later[0] >= row[0]))
    spread_limit = max(row[6] for row in rows)
    print(f"every pair within {TOLERANCE} units at "
          + ", ".join(f"{low:.1f} to {high:.1f}" if high > low else f"{low:.1f}" for low, high in bands) + " LSB")
    print(f"blinks received from {lowest:.1f} LSB, every one from {received:.1f} LSB; "
          f"every pair received within {pair_limit:.1f} units")
    print(f"20 ppm alignments within {TOLERANCE} units from {spread_low:.1f} LSB, "
          f"at every level within {spread_limit:.1f} units")

    # early runs
    echo_pair = max(row[-1] for row in rows)
    early = [error for error, flag, _ in runs.values() if flag]
    at_zero = sum(flag for key, (_, flag, _) in runs.items() if key[0] == 0.0)
    remaining = sum(repeat is None or repeat[1] for repeat in dithered)
    if early:
        print(f"{len(early)} early runs ({at_zero} at 0 Hz), {-max(early):.0f} to {-min(early):.0f} units early, "
              f"pairs with one within {echo_pair:.1f} units; with noise of {DITHER_RMS} LSB rms added, "
              f"{remaining} of them lost or still early")
    print(f"{len(runs)} runs in {time.time() - start:.0f} s on {arguments.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
