#!/usr/bin/env python3
# ==============================================================================
# design_files.py : prints one key of design.json for make
# ==============================================================================

import json
import os
import sys

path, key = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)

root = os.path.dirname(os.path.abspath(path))
value = design[key]
if isinstance(value, str):
    print(value)
else:
    print(" ".join(os.path.join(root, item) for item in value))
