#!/usr/bin/env python3
# ============================================================================
# restore_dates.py : file dates from the commits that last changed them
# ============================================================================

# A fresh checkout dates every file now, which would make every stage look
# out of date against a kept build folder. Committed files get the date of
# their last commit instead, so a stage reruns only when an input's content
# changed. Files with uncommitted changes keep their own dates.

import os
import subprocess
import sys

found = subprocess.run(["git", "rev-parse", "--show-toplevel"],
                       capture_output=True, text=True)
if found.returncode != 0:
    print("restore_dates: not a git checkout, file dates left as they are")
    sys.exit(0)
os.chdir(found.stdout.strip())

status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                        check=True, capture_output=True, text=True).stdout
edited = {line[3:] for line in status.splitlines()}

log = subprocess.run(["git", "log", "--pretty=format:@%ct", "--name-only", "HEAD"],
                     check=True, capture_output=True, text=True).stdout

dated = set()
stamp = None
for line in log.splitlines():
    if line.startswith("@"):
        stamp = int(line[1:])
    elif line and line not in dated:
        dated.add(line)
        if line not in edited and os.path.isfile(line):
            os.utime(line, (stamp, stamp))
