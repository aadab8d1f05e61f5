#!/usr/bin/env python3
# ============================================================================
# spec_checks.py : acquisition and carrier limits of the specification
# ============================================================================

import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import channel, phy, receiver
from model.gen_cases import (CORE_PERIOD_PS, FULL_RATE, REAL_RATE, SHORT_PATHS, SYMBOL,
                             WORKLOAD_PATHS, payload_bytes, stream_words)

ALIGNMENTS = 44
TRACKING_LIMIT_HZ = phy.CHIP_RATE_HZ / (2 * receiver.block_symbols(16) * SYMBOL)


def receive_one(blink, rate, sigma, seed):
    stream = channel.Stream(stream_words([blink]), [blink], [0], noise_sigma=sigma, seed=seed)
    in_phase, quadrature, _ = channel.front_end(stream)
    words = channel.pack_words(in_phase, quadrature, [0])
    model = receiver.Receiver(words, timing=receiver.Timing(words_per_cycle=rate))
    reports = model.run()
    received = len(reports) == 1 and reports[0].payload == blink.payload
    return received, model.trace


def alignment_outcomes(preamble, rate, sigma=0.5):
    """One character per alignment: '#' received, 't' SFD time-out, '.' missed.

    Alignment k starts the blink k symbols (plus 137 chips) after a block
    boundary, with acquisition running from word 0.
    """
    outcome = ""
    for alignment in range(ALIGNMENTS):
        start = (ALIGNMENTS + alignment) * SYMBOL + 137
        blink = channel.Blink(payload_bytes(3, 12), start, WORKLOAD_PATHS,
                              preamble_symbols=preamble)
        received, trace = receive_one(blink, rate, sigma, alignment + 7)
        outcome += "#" if received else ("t" if trace.sfd_timeouts else ".")
    return outcome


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
    parser.add_argument("--preambles", default="64,80,88,92,96,100,104,112,120,128,129,144,160,176,192")
    parser.add_argument("--offsets", default="0,500,1000,1500,2000,2500,3000,4000,6000,8000,10000,12000")
    arguments = parser.parse_args()

    print(f"block length S = {receiver.block_symbols(16)}, "
          f"tracking limit +-{TRACKING_LIMIT_HZ:.0f} Hz")
    for label, rate in (("one word per core cycle", FULL_RATE),
                        (f"smp_clk at {CORE_PERIOD_PS} ps / 10016 ps", REAL_RATE)):
        print(f"preamble outcomes, {label}, alignments 0 to {ALIGNMENTS - 1}")
        for preamble in (int(value) for value in arguments.preambles.split(",")):
            outcome = alignment_outcomes(preamble, rate)
            print(f"  {preamble:4d}  {outcome}  {outcome.count('#'):2d}/{ALIGNMENTS}")
    print("carrier offsets, one 12-byte blink, 128-symbol preamble")
    for offset, received, value in carrier_outcomes(
            [float(value) for value in arguments.offsets.split(",")]):
        ideal = offset * (1 << receiver.PHASE_BITS) / phy.CHIP_RATE_HZ
        print(f"  {offset:8.0f} Hz  {'received' if received else 'lost    '}  "
              f"CARRIER {value:5d} (offset gives {ideal:7.1f})")


if __name__ == "__main__":
    main()
