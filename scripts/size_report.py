#!/usr/bin/env python3
"""Cell counts and areas of one level, from its synthesis report and its final DEF.

scripts/size_report.py LEVEL_DIR CELL_LEF [MACRO_LEF ..]

Cells of the final layout are sorted by kind: registers, tie cells, clock buffers, hold and
repair buffers, antenna diodes, other logic, and fill, which is counted apart. A DEF component
whose master is in no LEF stops the report.
"""

import collections
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def kind(name, master):
    if master.startswith("RM_IHPSG13") or master == "rsd_part":
        return "macros"
    if "_fill_" in master or "_decap_" in master:
        return "fill"
    if "antennanp" in master:
        return "antenna diodes"
    if "_tiehi" in master or "_tielo" in master:
        return "tie cells"
    if re.search(r"_s?dfrbpq|_dllrq|_dlhq|_dfrbp", master):
        return "registers"
    if "_slgcp" in master or "_lgcp" in master:
        return "clock gates"
    if name.startswith(("clk", "clkbuf", "clkload")) or name.startswith("clk_"):
        return "clock buffers"
    if name.startswith(("hold", "rebuffer", "load_slew", "split", "wire", "max_length", "input", "output")):
        return "repair and port buffers"
    return "logic"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[2])
    level_dir = sys.argv[1]
    sizes = lef_sizes(sys.argv[2:])
    counts = collections.Counter()
    areas = collections.Counter()
    text = open(f"{level_dir}/final.def").read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if master not in sizes:
            sys.exit(f"size report: {master} of {name} is in no LEF")
        group = kind(name, master)
        counts[group] += 1
        areas[group] += sizes[master]
    synth = {}
    for line in open(f"{level_dir}/synth.counts"):
        fields = line.split()
        if len(fields) >= 2 and not line.startswith(("#", "cell", "sg13g2", "RM_", "rsd_part")):
            synth[fields[0]] = fields[1]
    print(f"{level_dir}: synthesis " + ", ".join(f"{key} {value}" for key, value in synth.items()))
    total_count = 0
    total_area = 0.0
    for group in ("registers", "clock gates", "tie cells", "clock buffers", "repair and port buffers",
                  "antenna diodes", "logic", "macros", "fill"):
        print(f"  {group:26s} {counts[group]:8d} {areas[group]:12.0f} um2")
        if group not in ("macros", "fill"):
            total_count += counts[group]
            total_area += areas[group]
    print(f"  {'cells without fill':26s} {total_count:8d} {total_area:12.0f} um2")


if __name__ == "__main__":
    main()
