#!/usr/bin/env python3
"""Bad case of the clock view check: a copy of a partition's views whose slow-corner maximum clock
tree path is 10 ps later. tests/cases/clock_view_shift.py PARTITION_DIR OUT_DIR"""
import re
import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
(out / "models").mkdir(parents=True, exist_ok=True)
shutil.copy(source / "clock_insertion.txt", out / "clock_insertion.txt")
for corner in ("slow", "typ", "fast"):
    shutil.copy(source / "models" / f"rsd_part_{corner}.lib", out / "models" / f"rsd_part_{corner}.lib")
view = out / "models" / "rsd_part_slow.lib"
lines = view.read_text().splitlines(keepends=True)
shifted = False
for index, line in enumerate(lines):
    if "max_clock_tree_path" in line:
        for later in range(index, len(lines)):
            if "values" in lines[later]:
                lines[later] = re.sub(r"\d+\.\d+", lambda match: f"{float(match.group()) + 0.010:.5f}", lines[later])
                shifted = True
                break
        break
if not shifted:
    sys.exit("clock_view_shift: no maximum clock tree path in the slow view")
view.write_text("".join(lines))
