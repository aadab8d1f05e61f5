# ============================================================================
# bank_slack.py : per-bank request and return slack table
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

STAGES = {
    "request":  "request",
    "sram_in":  "request",
    "sram_out": "return",
    "return":   "return",
}


def read_timing(path):
    """Placement and stage slacks written by bank_slack.tcl for one corner."""
    facts = {"places": {}, "slacks": []}
    with open(database.need_file(path, "bank timing file")) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("layout", "corner", "parasitics", "clocks") and len(fields) == 2:
                    facts[fields[0]] = fields[1]
                elif fields[0] == "place" and len(fields) == 5:
                    facts["places"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif fields[0] == "slack" and len(fields) == 7 and fields[2] in STAGES and fields[3] in ("max", "min"):
                    facts["slacks"].append((int(fields[1]), fields[2], fields[3], float(fields[4]), fields[5], fields[6]))
                else:
                    raise ValueError
            except ValueError:
                raise database.CannotRun(f"{path}: line {number} is not understood: {line.strip()}")
    for key in ("layout", "corner", "parasitics", "clocks"):
        if key not in facts:
            raise database.CannotRun(f"{path}: no {key} line")
    if not facts["slacks"]:
        raise database.CannotRun(f"{path}: no slack lines")
    if ("xbar", "-") not in facts["places"]:
        raise database.CannotRun(f"{path}: no crossbar position")
    return facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="+", required=True, help="files from bank_slack.tcl, one per corner")
    parser.add_argument("--out", default="build/measure/bank_slack.csv")
    options = parser.parse_args()

    runs = [read_timing(path) for path in options.timing]
    places = runs[0]["places"]
    for run in runs[1:]:
        if run["places"] != places:
            raise database.CannotRun(f"corners {runs[0]['corner']} and {run['corner']} were timed on different layouts")
    banks = sorted(int(bank) for kind, bank in places if kind == "bank")
    centre_x, centre_y = places[("xbar", "-")]
    distance = {bank: abs(places[("bank", str(bank))][0] - centre_x) + abs(places[("bank", str(bank))][1] - centre_y)
                for bank in banks}
    farthest = max(banks, key=distance.get)

    # Hold before the clock tree has no meaning, since the hold buffers come
    # with the tree.
    hold_judged = all(run["clocks"] == "propagated" for run in runs)

    # Worst slack of each bank, direction and side over all corners
    worst = {}
    detail = []
    for run in runs:
        for bank, stage, side, slack, start, end in run["slacks"]:
            if bank not in distance:
                raise database.CannotRun(f"bank {bank} has slack lines but no position")
            key = (bank, STAGES[stage], side)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, run["corner"], stage, start, end)
            detail.append([bank, stage, "setup" if side == "max" else "hold", run["corner"], f"{slack:.3f}", start, end])

    header = ["bank", "distance_um", "request_ns", "return_ns", "request_hold_ns", "return_hold_ns", "note"]
    table = []
    missed = []
    for bank in banks:
        row = [bank, f"{distance[bank]:.0f}"]
        for direction, side in (("request", "max"), ("return", "max"), ("request", "min"), ("return", "min")):
            if (bank, direction, side) not in worst:
                raise database.CannotRun(f"bank {bank}: no {direction} {side} slack")
            slack, corner, stage, start, end = worst[(bank, direction, side)]
            row.append(f"{slack:.3f}")
            judged = side == "max" or hold_judged
            if judged and slack < 0:
                missed.append(f"bank {bank} {direction} {'setup' if side == 'max' else 'hold'} "
                              f"{slack:.3f} ns at {corner}: {start} to {end}")
        row.append("farthest" if bank == farthest else "")
        table.append(row)

    print(f"Bank slack on {runs[0]['layout']}, corners {', '.join(run['corner'] for run in runs)}, "
          f"parasitics {runs[0]['parasitics']}, clocks {runs[0]['clocks']}")
    print(f"distance is from the crossbar centre ({centre_x:.0f}, {centre_y:.0f}) um to the bank's signal pins")
    database.print_table(header, table)
    if not hold_judged:
        print("hold is listed but not judged: the clocks are ideal, before the tree and its hold repair")
    for line in missed:
        print(f"MISSED {line}")
    print(f"farthest bank: {farthest}, {distance[farthest]:.0f} um; bank slack: {'missed' if missed else 'met'}")

    database.write_csv(options.out, header, table)
    database.write_csv(options.out.replace(".csv", "_paths.csv"),
                       ["bank", "stage", "check", "corner", "slack_ns", "startpoint", "endpoint"], detail)
    return database.MISSED if missed else database.MET


database.run("bank_slack", main)
