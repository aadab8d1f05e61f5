#!/usr/bin/env python3
# ==============================================================================
# check_log.py : fails on SDC misses and on an unfinished check run
# ==============================================================================

import re
import sys

with open(sys.argv[1]) as handle:
    lines = handle.read().splitlines()

misses = [line for line in lines if re.search(r"\bSTA-\d+\].*\bnot found\b", line)]
errors = [line for line in lines if "[ERROR" in line]
for line in misses + errors:
    print(f"check_log: {line}")

if not any(line == "PLACEMENT CHECKS PASSED" for line in lines):
    print("check_log: the checks did not run to their end")
    sys.exit(1)
if misses or errors:
    print(f"check_log: {len(misses)} constraints match nothing, {len(errors)} errors")
    sys.exit(1)
print("check_log: every constraint matched")
