#!/usr/bin/env python3
"""Widths of the channels between the partitions of a top DEF.

scripts/check_channels.py DEF PARTITION_LEF
"""

import re
import sys

LIMIT = 40.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_file, lef_file = sys.argv[1:]
    with open(lef_file) as handle:
        size = re.search(r"MACRO (rsd_part(?:_deep)?)\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read(), re.S)
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    partition, width = size.group(1), float(size.group(2))
    places = sorted(int(x) / units for x in re.findall(
        rf"^\s*-\s+\S+\s+{partition}\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+N\b", text, re.M))
    if len(places) != 4:
        print(f"channels: {len(places)} partitions placed upright, 4 expected, FAIL")
        sys.exit(1)
    channels = [places[index + 1] - places[index] - width for index in range(3)]
    verdict = "PASS" if all(0 < channel <= LIMIT for channel in channels) else "FAIL"
    listed = ", ".join(f"{channel:.2f}" for channel in channels)
    print(f"channels: {partition.replace('rsd_part', 'rsd_top')} {listed} um between the partitions (limit {LIMIT:.0f} um), {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
