#!/usr/bin/env python3
# ==============================================================================
# check_log.py : fails on SDC misses and on an unfinished check run
# ==============================================================================

import re
import sys

if len(sys.argv) < 3:
    print("usage: check_log.py LOG SECTION...")
    sys.exit(1)
with open(sys.argv[1]) as handle:
    lines = handle.read().splitlines()
sections = sys.argv[2:]

misses = [line for line in lines if re.search(r"\bSTA-\d+\].*\bnot found\b", line)]
errors = [line for line in lines if "[ERROR" in line]
for line in misses + errors:
    print(f"check_log: {line}")

if any(line.startswith("PLACEMENT CHECKS FAILED") for line in lines):
    print("check_log: the checks failed")
    sys.exit(1)
if not any(line == "PLACEMENT CHECKS PASSED" for line in lines):
    print("check_log: the checks did not run to their end")
    sys.exit(1)
unchecked = [section for section in sections if f"checked: {section}" not in lines]
if unchecked:
    print(f"check_log: sections that did not run: {' '.join(unchecked)}")
    sys.exit(1)
if misses or errors:
    print(f"check_log: {len(misses)} constraints match nothing, {len(errors)} errors")
    sys.exit(1)
print(f"check_log: sections ran: {' '.join(sections)}")
if "constraints" in sections:
    print("check_log: every constraint matched")
