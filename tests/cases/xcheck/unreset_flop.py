#!/usr/bin/env python3
# ============================================================================
# unreset_flop.py : netlist copy with one register's reset removed
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Ties RESET_B high on the flops whose names contain a text.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--name", required=True, help="part of the flop instance names, for example u_regs.irq_enable$")
args = parser.parse_args()

if not os.path.isfile(args.netlist):
    sys.exit(f"unreset_flop: missing netlist {args.netlist}")
with open(args.netlist) as handle:
    text = handle.read()

# One instance statement: cell, escaped or plain name, connections
instance = re.compile(r"(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
reset = re.compile(r"\.RESET_B\s*\([^()]*\)")
edited = []


def edit(match):
    _, name, pins = match.groups()
    if args.name not in name or not reset.search(pins):
        return match.group(0)
    edited.append(name)
    return match.group(0).replace(reset.search(pins).group(0), ".RESET_B(1'b1)")


text = instance.sub(edit, text)
if not edited:
    sys.exit(f"unreset_flop: no flop with a reset matches {args.name!r}")

with open(args.output, "w") as handle:
    handle.write(f"// Copy of {args.netlist} without the reset of {len(edited)} flops, written by unreset_flop.py\n")
    handle.write(text)
for name in edited:
    print(f"unreset_flop: {name} has no reset")
