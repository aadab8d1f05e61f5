#!/usr/bin/env python3
# ==============================================================================
# expect_fail.py : the gating analysis must refuse damaged inputs
# ==============================================================================

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
REPORT = os.path.join(ROOT, "scripts", "gating", "report.py")
WORD_LEVEL = os.path.join(ROOT, "scripts", "gating", "word_level.tcl")

# name, counts, log, expected message (None for a run that must pass)
CASES = (
    ("good", "counts_good.txt", "workload_pass.log", None),
    ("absent enable", "counts_absent_enable.txt", "workload_pass.log", "phase_load of u_core.u_demod.phase is absent"),
    ("short line", "counts_short_line.txt", "workload_pass.log", "cannot read"),
    ("failed bench", "counts_good.txt", "workload_fail.log", "did not print BENCH PASS"),
    ("missing counts", "counts_missing.txt", "workload_pass.log", "No such file"),
)


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Runs the gating analysis on damaged inputs.")
    parser.add_argument("--build", required=True, help="folder for the outputs of the cases")
    parser.add_argument("--liberty", required=True, help="typical cell Liberty")
    args = parser.parse_args()

    failures = 0
    for name, counts, log, expected in CASES:
        work = os.path.join(args.build, "selftest", name.replace(" ", "_"))
        os.makedirs(work, exist_ok=True)
        status, output = run([sys.executable, REPORT, "--registers", os.path.join(HERE, "registers.json"),
                              "--counts", os.path.join(HERE, counts), "--log", os.path.join(HERE, log),
                              "--liberty", args.liberty, "--out", work,
                              "--enables", os.path.join(work, "enables.txt")])
        if expected is None:
            good = status == 0 and os.path.exists(os.path.join(work, "enables.txt"))
        else:
            good = status != 0 and expected in output
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        print(f"gating selftest: {name}: exit {status}, {'as expected' if good else 'WRONG'}: {last}")
        failures += not good

    # A missing checkpoint with no design files to remake it
    work = os.path.join(args.build, "selftest", "missing_checkpoint")
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, GATING_WORK=work, GATING_CHECKPOINT=os.path.join(work, "absent.rtlil"),
               GATING_TOP="lanyard_rx", GATING_FILES="")
    status, output = run(["yosys", "-q", "-c", WORD_LEVEL], env)
    good = status != 0 and "no checkpoint" in output
    print(f"gating selftest: missing checkpoint: exit {status}, {'as expected' if good else 'WRONG'}")
    failures += not good

    if failures:
        sys.exit(f"gating selftest: {failures} cases wrong")
    print("gating selftest: every case as expected")


if __name__ == "__main__":
    main()
