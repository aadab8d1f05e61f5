#!/usr/bin/env python3
# ============================================================================
# offset_rates.py : detection and decoding rates against carrier offset
# ============================================================================

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import channel, phy, receiver
from model.gen_cases import LONG_PATHS, SHORT_PATHS, SYMBOL, WORKLOAD_PATHS, payload_bytes, stream_words

OFFSETS_KHZ  = (0, 5, -5, 11, -11, 22, -22, 65, -65, 100, -100, 130, -130)
SIGMAS       = (0.4, 0.5)
CHANNELS     = (WORKLOAD_PATHS, LONG_PATHS, SHORT_PATHS)
BLOCK_CHIPS  = receiver.block_symbols(16) * SYMBOL

# strong blinks at 20 ppm, placed evenly over one round of the 13 bins
PPM20_KHZ    = 129.8
ALIGNMENTS   = 24
STRONG_RUNS  = (("LONG", LONG_PATHS, 0.2), ("WORKLOAD", WORKLOAD_PATHS, 0.3))
BIAS_OFFSETS = (0.0, PPM20_KHZ, -PPM20_KHZ)


def trial(job):
    """(key, detected, decoded) for one blink at a random block and bin alignment."""
    key, offset_khz, bins, preamble, length, sigma, seed = job
    rng = np.random.default_rng(seed)
    start = 2 * SYMBOL + int(rng.integers(0, bins * BLOCK_CHIPS))
    paths = CHANNELS[seed % len(CHANNELS)]
    blink = channel.Blink(payload_bytes(seed, length), start, paths, preamble_symbols=preamble,
                          carrier_hz=1000.0 * offset_khz)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=sigma, seed=seed)
    in_phase, quadrature, _ = channel.front_end(stream)
    words = channel.pack_words(in_phase, quadrature, [0])
    model = receiver.Receiver(words, registers=receiver.Registers(bins=bins))
    reports = model.run()
    sfd_chip = blink.start_chip + blink.preamble_symbols * SYMBOL
    detected = any(detection.passed and detection.cycle * phy.WORD_SAMPLES < sfd_chip + 8 * SYMBOL
                   for detection in model.trace.detections)
    decoded = any(report.payload == blink.payload for report in reports)
    return key, detected, decoded


def aligned(job):
    """(key, decoded, false reports, timestamp error) for one strong blink."""
    key, offset_khz, paths, sigma, alignment = job
    bins = receiver.MAX_BINS
    start = 2 * SYMBOL + alignment * bins * BLOCK_CHIPS // ALIGNMENTS + 13
    blink = channel.Blink(payload_bytes(5, 12), start, paths,
                          preamble_symbols=receiver.shortest_preamble(bins),
                          carrier_hz=1000.0 * offset_khz)
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=sigma, seed=5)
    in_phase, quadrature, _ = channel.front_end(stream)
    words = channel.pack_words(in_phase, quadrature, [0])
    reports = receiver.Receiver(words, registers=receiver.Registers(bins=bins)).run()
    good = [report for report in reports if report.payload == blink.payload]
    truth = 128 * (channel.arrival_chip(blink, blink.phr_chip) + blink.first_path().delay)
    error = good[0].timestamp - truth if good else None
    return key, bool(good), len(reports) - len(good), error


def aligned_jobs():
    listed = []
    for name, paths, sigma in STRONG_RUNS:
        for offset in BIAS_OFFSETS:
            for alignment in range(ALIGNMENTS):
                listed.append(((name, sigma, offset), offset, paths, sigma, alignment))
    return listed


def jobs(seeds, long_seeds):
    configurations = (("one bin, 128 symbols", 1, 128),
                      ("13 bins", receiver.MAX_BINS, receiver.shortest_preamble(receiver.MAX_BINS)))
    listed = []
    for offset in OFFSETS_KHZ:
        for label, bins, preamble in configurations:
            for sigma in SIGMAS:
                for seed in range(seeds):
                    key = (offset, label, 12, sigma)
                    listed.append((key, offset, bins, preamble, 12, sigma, 1000 * abs(offset) + seed + 1))
        label, bins, preamble = configurations[1]
        for seed in range(long_seeds):
            key = (offset, label, 127, SIGMAS[-1])
            listed.append((key, offset, bins, preamble, 127, SIGMAS[-1], 7000 + 1000 * abs(offset) + seed))
    return configurations, listed


def main():
    parser = argparse.ArgumentParser(description="Print detection and decoding rates against offset.")
    parser.add_argument("--seeds", type=int, default=16, help="12-byte blinks per cell")
    parser.add_argument("--long-seeds", type=int, default=4, help="127-byte blinks per offset")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    configurations, listed = jobs(arguments.seeds, arguments.long_seeds)
    counts = {}
    with Pool(arguments.processes) as pool:
        for key, detected, decoded in pool.imap_unordered(trial, listed, chunksize=2):
            total = counts.setdefault(key, [0, 0, 0])
            total[0] += 1
            total[1] += detected
            total[2] += decoded

    columns = []
    for label, bins, preamble in configurations:
        for sigma in SIGMAS:
            columns.append(((label, 12, sigma), f"{bins} bin{'s' if bins > 1 else ''}, 12 B, {sigma}"))
    columns.append(((configurations[1][0], 127, SIGMAS[-1]), f"13 bins, 127 B, {SIGMAS[-1]}"))

    print(f"detected/decoded of {arguments.seeds} 12-byte blinks per cell and "
          f"{arguments.long_seeds} 127-byte blinks per offset; preambles "
          f"{configurations[0][2]} (one bin) and {configurations[1][2]} symbols (13 bins)")
    width = 18
    rule = "=" * 10 + "  " + "  ".join("=" * width for _ in columns)
    print(rule)
    print(f"{'Offset':10s}  " + "  ".join(f"{title:{width}s}" for _, title in columns))
    print(f"{'(kHz)':10s}  " + "  ".join(f"{'detected, decoded':{width}s}" for _ in columns))
    print(rule)
    for offset in OFFSETS_KHZ:
        cells = []
        for (label, length, sigma), _ in columns:
            total, detected, decoded = counts[(offset, label, length, sigma)]
            cells.append(f"{detected}/{total}, {decoded}/{total}")
        print(f"{offset:+10d}  " + "  ".join(f"{cell:{width}s}" for cell in cells))
    print(rule)

    results = {}
    with Pool(arguments.processes) as pool:
        for key, decoded, false, error in pool.imap_unordered(aligned, aligned_jobs()):
            results.setdefault(key, []).append((decoded, false, error))
    print()
    print(f"strong 12-byte blinks at {ALIGNMENTS} alignments over the 13 bins, "
          f"{receiver.shortest_preamble(receiver.MAX_BINS)}-symbol preamble; timestamp error "
          f"against the first-path arrival in 1/128 chip")
    rule = "  ".join("=" * width for width in (10, 6, 10, 8, 8, 8, 8, 8))
    print(rule)
    print(f"{'Paths':10s}  {'Sigma':6s}  {'Offset':10s}  {'Decoded':8s}  {'False':8s}  "
          f"{'Lowest':8s}  {'Mean':8s}  {'Highest':8s}")
    print(rule)
    for name, _, sigma in STRONG_RUNS:
        for offset in BIAS_OFFSETS:
            rows = results[(name, sigma, offset)]
            errors = [error for _, _, error in rows if error is not None]
            decoded = sum(decoded for decoded, _, _ in rows)
            false = sum(false for _, false, _ in rows)
            low, mean, high = ((f"{min(errors):.0f}", f"{np.mean(errors):.0f}", f"{max(errors):.0f}")
                               if errors else ("-", "-", "-"))
            print(f"{name:10s}  {sigma:<6.1f}  {offset:+10.1f}  {decoded:>3d}/{len(rows):<4d}  "
                  f"{false:<8d}  {low:8s}  {mean:8s}  {high:8s}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
