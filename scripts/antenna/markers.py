#!/usr/bin/env python3
"""Markers of an antenna report, by rule and by gate.

scripts/antenna/markers.py REPORT.lyrdb LEVEL

Prints one closing line 'antenna (strict): LEVEL ... PASS|FAIL'. A report that is missing or
cannot be read fails.
"""

import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    report, level = sys.argv[1:]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna (strict): {level} report {report} cannot be read ({error}), FAIL")
        sys.exit(1)
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna (strict): {level} report {report} has no categories or items, FAIL")
        sys.exit(1)
    rules = [category.findtext("name") for category in categories.iter("category")]
    counts = {}
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = [value.text for value in item.iter("value")]
        print(f"  {rule}: {' '.join(values)[:200]}")
    total = sum(counts.values())
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"antenna (strict): {level} {total} markers over {len(rules)} rules ({listed}), {verdict}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
