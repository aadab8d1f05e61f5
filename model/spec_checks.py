#!/usr/bin/env python3
# ============================================================================
# spec_checks.py : acquisition and carrier limits of the specification
# ============================================================================

import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

# one BLAS thread a process, so that --processes bounds the cores in use
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

from model import channel, phy, receiver
from model.gen_cases import (CORE_PERIOD_PS, FULL_RATE, REAL_RATE, SHORT_PATHS, SYMBOL,
                             WORKLOAD_PATHS, payload_bytes, stream_words)

ALIGNMENTS = receiver.block_symbols(16)
TRACKING_LIMIT_HZ = phy.CHIP_RATE_HZ / (2 * receiver.block_symbols(16) * SYMBOL)


def receive_one(blink, rate, sigma, seed, bins=1):
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=sigma, seed=seed)
    in_phase, quadrature, _ = channel.front_end(stream)
    words = channel.pack_words(in_phase, quadrature, [0])
    model = receiver.Receiver(words, registers=receiver.Registers(bins=bins),
                              timing=receiver.Timing(words_per_cycle=rate))
    reports = model.run()
    received = len(reports) == 1 and reports[0].payload == blink.payload
    return received, model.trace


def aligned_outcome(job):
    preamble, rate, sigma, bins, alignment = job
    start = (bins * ALIGNMENTS + alignment) * SYMBOL + 137
    blink = channel.Blink(payload_bytes(3, 12), start, WORKLOAD_PATHS,
                          preamble_symbols=preamble)
    received, trace = receive_one(blink, rate, sigma, alignment + 7, bins)
    return "#" if received else ("t" if trace.sfd_timeouts else ".")


def alignment_outcomes(preamble, rate, sigma=0.5, bins=1, pool=None):
    """One character per alignment: '#' received, 't' SFD time-out, '.' missed.

    BINS is written to bins and the blink is at 0 Hz. Alignment k starts it
    k symbols (plus 137 chips) after the start of block number bins, the
    second block accumulated at bin 0, with acquisition running from word 0.
    """
    jobs = [(preamble, rate, sigma, bins, alignment) for alignment in range(ALIGNMENTS)]
    return "".join(pool.map(aligned_outcome, jobs) if pool else map(aligned_outcome, jobs))


def lengths(text):
    """Preamble lengths from a list such as 84-92,128."""
    values = []
    for item in text.split(","):
        first, _, last = item.partition("-")
        values += range(int(first), int(last or first) + 1)
    return sorted(set(values))


def print_outcomes(bins, preambles, pool):
    for label, rate in (("one word per core cycle", FULL_RATE),
                        (f"smp_clk at {CORE_PERIOD_PS} ps / 10016 ps", REAL_RATE)):
        print(f"preamble outcomes, BINS {bins}, {label}, alignments 0 to {ALIGNMENTS - 1}")
        shortest = None
        for preamble in preambles:
            outcome = alignment_outcomes(preamble, rate, bins=bins, pool=pool)
            print(f"  {preamble:4d}  {outcome}  {outcome.count('#'):2d}/{ALIGNMENTS}", flush=True)
            if outcome != "#" * ALIGNMENTS:
                shortest = None
            elif shortest is None:
                shortest = preamble
        # the figure holds for every listed length from it up
        print(f"  received in every alignment from {shortest or '-'} symbols")


def carrier_outcomes(offsets, sigma=0.4):
    """(offset, received, CARRIER after tracking) for one 12-byte blink."""
    results = []
    for offset in offsets:
        blink = channel.Blink(payload_bytes(41, 12), 6 * SYMBOL + 301, SHORT_PATHS,
                              carrier_hz=offset)
        received, trace = receive_one(blink, FULL_RATE, sigma, 401)
        value = trace.carrier_updates[-1][2] if trace.carrier_updates else 0
        results.append((offset, received, value))
    return results


def main():
    parser = argparse.ArgumentParser(description="Print the acquisition and carrier limits.")
    parser.add_argument("--preambles", default="64,80,84-92,96,100,104,112,120,128,132,144,160,176,192",
                        help="lengths tried at one bin, as a list such as 84-92,128")
    parser.add_argument("--bins", nargs=2, action="append", default=[], metavar=("B", "PREAMBLES"),
                        help="lengths also tried with BINS written to B, repeatable")
    parser.add_argument("--offsets", default="0,500,1000,1500,2000,2500,3000,4000,6000,8000,10000,12000")
    parser.add_argument("--processes", type=int, default=3)
    arguments = parser.parse_args()

    print(f"block length S = {receiver.block_symbols(16)}, "
          f"tracking limit +-{TRACKING_LIMIT_HZ:.0f} Hz")
    with Pool(arguments.processes) as pool:
        print_outcomes(1, lengths(arguments.preambles), pool)
        for bins, preambles in arguments.bins:
            print_outcomes(int(bins), lengths(preambles), pool)
    print("carrier offsets, one 12-byte blink, 128-symbol preamble")
    for offset, received, value in carrier_outcomes(
            [float(value) for value in arguments.offsets.split(",")]):
        ideal = offset * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ
        print(f"  {offset:8.0f} Hz  {'received' if received else 'lost    '}  "
              f"CARRIER {value:5d} (offset gives {ideal:7.1f})")


if __name__ == "__main__":
    main()
