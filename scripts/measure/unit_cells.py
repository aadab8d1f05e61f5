#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells and flops of each unit, synthesized alone
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

# Table label, key and instance in rx_core
UNITS = [
    ("correlator", "correlator", "u_corr"),
    ("bank pool", "bank_pool", "u_pool"),
    ("demodulator", "demodulator", "u_demod"),
    ("decoder", "decoder", "u_dec"),
    ("capture", "capture", "u_capture"),
    ("lanes", "lanes", "u_lanes"),
    ("host", "host", "u_host"),
    ("bin search", "bin_search", "u_bin_search"),
]

CORE_FILE = "rtl/rx_core.sv"
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

CELL_LINE = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s*$")
TOTAL_LINE = re.compile(r"^\s*(\d+)\s+(\S+\s+)?cells\s*$")


# ----------------------------------------------------------------------------
# Liberty classes
# ----------------------------------------------------------------------------

def cell_classes(liberty):
    """Flops, buffers and ties of the standard-cell Liberty, by cell name."""
    with open(database.need_file(liberty, "Liberty")) as stream:
        text = stream.read()
    pieces = re.split(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, flags=re.MULTILINE)
    classes = {}
    for name, body in zip(pieces[1::2], pieces[2::2]):
        functions = re.findall(r"function\s*:\s*\"([^\"]*)\"", body)
        inputs = re.findall(r"direction\s*:\s*\"?input\"?", body)
        if re.search(r"\bff\s*\(", body):
            classes[name] = "flop"
        elif functions and all(function.strip() in ("0", "1") for function in functions):
            classes[name] = "tie"
        elif len(inputs) == 1 and len(functions) == 1 and re.fullmatch(r"\s*\w+\s*", functions[0]):
            classes[name] = "buffer"
        else:
            classes[name] = "logic"
    if not classes:
        raise database.CannotRun(f"no cell in {liberty}")
    return classes


def liberty_cells(liberty):
    with open(database.need_file(liberty, "Liberty")) as stream:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stream.read(), flags=re.MULTILINE))


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

def design_sources(root):
    path = database.need_file(os.path.join(root, "design.json"), "design.json")
    with open(path) as stream:
        design = json.load(stream)
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files:
        database.need_file(name, "RTL file")
    includes = [os.path.join(root, name) for name in design.get("inc", [])]
    return design["top"], files, includes


def unit_modules(root, keys):
    """Module of each unit, from its instance in rx_core."""
    path = database.need_file(os.path.join(root, CORE_FILE), "core RTL")
    with open(path) as stream:
        text = stream.read()
    modules = []
    for label, key, instance in UNITS:
        if key not in keys:
            continue
        match = re.search(rf"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?{instance}\s*\(", text, flags=re.MULTILINE | re.DOTALL)
        if not match:
            raise database.CannotRun(f"unit {label} is missing: no instance {instance} in {path}")
        modules.append((label, match.group(1)))
    return modules


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

def synthesize(module, sources, options):
    """Flat synthesis of one module, and the cell counts of its stat report."""
    files, includes = sources
    folder = os.path.join(options.work, module)
    os.makedirs(folder, exist_ok=True)
    stat_file = os.path.join(folder, "stat.txt")
    log_file = os.path.join(folder, "yosys.log")
    for stale in (stat_file, log_file):
        if os.path.exists(stale):
            os.remove(stale)

    liberty = options.liberty
    blackboxes = " ".join(f"read_liberty -lib {path};" for path in [liberty, *options.blackbox])
    slang = " ".join(["read_slang -D SYNTHESIS --compat=vcs --ignore-assertions", f"--top {module}",
                      *(f"-I{path}" for path in includes), *files])
    script = (f"{blackboxes} {slang}; setattr -unset init; synth -flatten -top {module}; "
              f"dfflibmap -liberty {liberty}; abc -liberty {liberty}; opt_clean -purge; "
              f"tee -q -o {stat_file} stat -liberty {liberty}")

    # ABC writes its scratch files under TMPDIR, which may not exist here.
    environment = dict(os.environ, TMPDIR="/tmp")
    start = time.monotonic()
    try:
        result = subprocess.run([options.yosys, "-q", "-l", log_file, "-p", script],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except FileNotFoundError:
        raise database.CannotRun(f"{options.yosys} is not installed")
    except subprocess.TimeoutExpired:
        raise database.CannotRun(f"yosys ran past {options.timeout} s on {module}, see {log_file}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        lines = result.stdout.splitlines()
        if os.path.exists(log_file):
            with open(log_file, errors="replace") as stream:
                lines = stream.read().splitlines() + lines
        errors = [line for line in lines if re.search(r"\berror:|^ERROR:", line)]
        reason = errors[0].strip() if errors else f"exit {result.returncode}"
        raise database.CannotRun(f"yosys failed on {module}: {reason} (see {log_file})")
    return read_stat(stat_file, module), seconds


def read_stat(path, module):
    """Cell name and count of every line of the flat module's stat report."""
    with open(database.need_file(path, f"stat report of {module}")) as stream:
        lines = stream.read().splitlines()
    total = None
    counts = {}
    for number, line in enumerate(lines, 1):
        if total is None:
            match = TOTAL_LINE.match(line)
            if match:
                total = int(match.group(1))
            continue
        if not line.strip():
            break
        match = CELL_LINE.match(line)
        if not match:
            raise database.CannotRun(f"{path} line {number} is not understood: {line.strip()}")
        counts[match.group(3)] = counts.get(match.group(3), 0) + int(match.group(1))
    if total is None:
        raise database.CannotRun(f"{path} has no cell count for {module}")
    if sum(counts.values()) != total:
        raise database.CannotRun(f"{path}: cell lines add up to {sum(counts.values())}, not {total}")
    return counts


def tally(counts, classes, macros, module):
    cells = flops = 0
    for name, count in counts.items():
        kind = classes.get(name)
        if kind is None:
            if name in macros:
                continue
            raise database.CannotRun(f"{module} holds {count} unmapped cells {name}")
        if kind in ("logic", "flop"):
            cells += count
        if kind == "flop":
            flops += count
    return cells, flops


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--top", help="whole chip, by default the top of design.json")
    parser.add_argument("--units", nargs="+", default=[key for _, key, _ in UNITS],
                        choices=[key for _, key, _ in UNITS])
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), CELL_LIBERTY))
    parser.add_argument("--blackbox", nargs="*", default=[], help="Liberty of the macros and pads")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default="build/measure/unit_cells")
    parser.add_argument("--out", default="build/measure/unit_cells.csv")
    options = parser.parse_args()

    if not 1 <= options.jobs <= 4:
        raise database.CannotRun(f"--jobs {options.jobs}: give 1 to 4")
    top, files, includes = design_sources(options.root)
    chip = options.top or top
    modules = unit_modules(options.root, options.units)
    classes = cell_classes(options.liberty)
    macros = set()
    for path in options.blackbox:
        macros |= liberty_cells(path)
    options.work = os.path.abspath(options.work)

    # The whole chip takes longest, so it starts first
    jobs = [("whole chip", chip), *modules]
    results = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(synthesize, module, (files, includes), options): (label, module)
                   for label, module in jobs}
        failures = []
        for future in concurrent.futures.as_completed(futures):
            label, module = futures[future]
            try:
                counts, seconds = future.result()
                cells, flops = tally(counts, classes, macros, module)
            except database.CannotRun as error:
                failures.append(str(error))
                print(f"{label} ({module}): failed")
                continue
            results[label] = (module, cells, flops, seconds)
            print(f"{label} ({module}): {cells} cells, {flops} flops, {seconds:.0f} s")
    if failures:
        raise database.CannotRun("; ".join(failures))
    for label, module in jobs:
        if label not in results:
            raise database.CannotRun(f"unit {label} ({module}) gave no result")

    # Table
    order = [label for label, _ in jobs[1:]] + ["whole chip"]
    rows = []
    for label in order:
        module, cells, flops, seconds = results[label]
        rows.append([label if label != "whole chip" else f"chip ({module})", f"{cells:,}", f"{flops:,}"])
    print()
    print(f"Root {os.path.abspath(options.root)}, Liberty {os.path.basename(options.liberty)}, "
          f"buffers and ties aside, {time.monotonic() - start:.0f} s with {options.jobs} jobs")
    print()
    for line in database.rst_table(["Unit", "Cells", "Flops"], rows):
        print(line)
    records = []
    for label in order:
        module, cells, flops, seconds = results[label]
        records.append([label, module, cells, flops, round(seconds)])
    database.write_csv(options.out, ["unit", "module", "cells", "flops", "seconds"], records)
    return database.MET


if __name__ == "__main__":
    database.run("unit_cells", main)
