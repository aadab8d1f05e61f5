#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset simulation of the chip top
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tests", "xcheck", "xcheck_tb.sv")
BENCH_TOP = "xcheck_tb"

SRAM_MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SRAM_CORES = ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist")

# Icarus prints the first two for every kit cell model. The third only means
# that a process wakes on more bits than it reads.
NOISE = (
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"warning: Timing checks are not supported"),
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
)

# The kit's flops have zero clock-to-Q delay. A flop behind a deeper clock
# tree then samples its neighbour's new value, so a run copy of the models
# gets 100 ps on every clock-to-output path.
CLOCK_PATH = re.compile(r"^(\s*\((?:pos|neg)edge CLK => \((?:Q|Q_N) *:[^)]*\)\) = )\(0\.0,0\.0\);", re.M)
CLOCK_TO_Q = r"\1(0.1,0.1);"


class CheckError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    refs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    return {
        "cells": os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "pads": os.path.join(refs, "sg13g2_io", "verilog", "sg13g2_io.v"),
        "srams": [os.path.join(refs, "sg13g2_sram", "verilog", name + ".v")
                  for name in SRAM_MACROS + SRAM_CORES],
    }


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


def design_sources(design_path):
    require(design_path, "design description")
    with open(design_path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(design_path))
    if design.get("top") != "lanyard_rx":
        raise CheckError(f"{design_path} names top {design.get('top')!r}, not lanyard_rx")
    files = [require(os.path.join(root, name), "RTL file") for name in design.get("files") or []]
    if not files:
        raise CheckError(f"{design_path} lists no files")
    includes = [os.path.join(root, name) for name in design.get("inc") or []]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{key}={value}" for key, value in defines.items()]
    return files, includes, list(defines)


def delayed_cell_models(source, work):
    with open(source) as handle:
        text = handle.read()
    text, count = CLOCK_PATH.subn(CLOCK_TO_Q, text)
    if count == 0:
        raise CheckError(f"no clock-to-output path found in {source}")
    target = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(target, "w") as handle:
        handle.write(f"// Run copy of {source} with 100 ps clock-to-output paths, written by xcheck.py\n")
        handle.write(text)
    return target, count


def run(command, log_path, timeout):
    start = time.time()
    # The tool gets a process group of its own, so that a time-out or an
    # interrupt also ends the processes that it starts
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"missing tool: {command[0]}")
        try:
            status = process.wait(timeout=timeout)
        except BaseException as interrupt:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if not isinstance(interrupt, subprocess.TimeoutExpired):
                raise
            raise CheckError(f"time-out after {timeout} s in {os.path.basename(command[0])}, see {log_path}")
    with open(log_path) as log:
        output = log.read()
    return status, output, time.time() - start


def check(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in ("compile.log", "run.log", "xcheck.vvp"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    kit = kit_paths()

    # Sources
    defines = ["FUNCTIONAL"] + args.define
    includes = []
    if args.rtl:
        design, includes, design_defines = design_sources(args.rtl)
        defines += design_defines
        label = f"RTL of {args.rtl}"
    else:
        design = [require(path, "netlist") for path in args.netlist]
        label = "netlist " + " ".join(args.netlist)
    require(BENCH, "bench")
    require(kit["cells"], "kit cell models")
    require(kit["udp"], "kit primitives")
    require(kit["pads"], "kit pad models")
    srams = [require(path, "kit SRAM model") for path in kit["srams"]]
    cells, paths = delayed_cell_models(kit["cells"], work)
    print(f"xcheck: {label}")
    print(f"xcheck: {paths} clock-to-output paths of the kit's flops given 100 ps")

    # Compile
    image = os.path.join(work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-gno-assertions", "-s", BENCH_TOP, "-o", image]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{path}" for path in includes]
    command += [BENCH] + design + [cells, kit["udp"], kit["pads"]] + srams
    status, output, seconds = run(command, os.path.join(work, "compile.log"), args.compile_timeout)
    lines = [line for line in output.splitlines()
             if line.strip() and not any(noise.search(line) for noise in NOISE)]
    problems = [line for line in lines if re.search(r"\b(error|sorry)\b", line, re.I)]
    if status != 0 or problems or not os.path.isfile(image):
        for line in problems or lines[-20:]:
            print(f"xcheck: compile: {line}")
        raise CheckError(f"Icarus could not compile the {label} (exit {status})")
    print(f"xcheck: compiled in {seconds:.1f} s")

    # Simulate
    status, output, seconds = run(["vvp", "-n", image], os.path.join(work, "run.log"), args.timeout)
    unknown = [line for line in output.splitlines() if line.startswith("XCHECK X ")]
    errors = [line for line in output.splitlines() if line.startswith("XCHECK ERROR")]
    verdicts = [line for line in output.splitlines() if line in ("XCHECK PASS", "XCHECK FAIL")]
    for line in output.splitlines():
        if line.startswith("XCHECK ") and line not in unknown and line not in verdicts:
            print(f"xcheck: {line[7:]}")
    for line in unknown:
        print(f"xcheck: {line[7:]}")
    print(f"xcheck: simulated in {seconds:.1f} s")
    if status != 0:
        raise CheckError(f"vvp ended with exit {status}, see {work}/run.log")
    if unknown or errors or verdicts != ["XCHECK PASS"]:
        raise CheckError(f"{len(unknown)} unknown output samples, {len(errors)} other errors")


def stop(signal_number, frame):
    raise SystemExit(f"stopped by signal {signal_number}")


def main():
    signal.signal(signal.SIGTERM, stop)
    parser = argparse.ArgumentParser(description="Four-state reset simulation of lanyard_rx in Icarus.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="DESIGN_JSON", help="simulate the RTL that design.json lists")
    source.add_argument("--netlist", nargs="+", metavar="FILE", help="simulate a netlist (or a stand-in top)")
    parser.add_argument("--define", action="append", default=[], help="extra Verilog define")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    parser.add_argument("--compile-timeout", type=int, default=900, help="compile time-out in seconds")
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="pass only if the check fails with a message that matches REGEX")
    args = parser.parse_args()

    try:
        check(args)
        verdict = None
    except CheckError as error:
        verdict = str(error)
        print(f"xcheck: FAIL: {verdict}")
    sys.stdout.flush()

    if args.expect_fail is None:
        if verdict is None:
            print("xcheck: PASS")
        return 1 if verdict else 0

    log_text = verdict or ""
    for name in ("compile.log", "run.log"):
        path = os.path.join(args.work, name)
        if os.path.isfile(path):
            with open(path) as handle:
                log_text += "\n" + handle.read()
    if verdict is None:
        print(f"xcheck selftest: FAIL: the check passed, expected a failure matching {args.expect_fail!r}")
        return 1
    if not re.search(args.expect_fail, log_text):
        print(f"xcheck selftest: FAIL: the check failed, but not with {args.expect_fail!r}")
        return 1
    print(f"xcheck selftest: PASS: failed as expected ({args.expect_fail!r})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
