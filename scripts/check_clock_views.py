#!/usr/bin/env python3
"""Clock of an ECO's partition views against the release it starts from: the clock tree paths of
each timing view and the registers' mean insertion delay must equal the base's within a tolerance.

scripts/check_clock_views.py BASE_DIR ECO_DIR [--corners slow typ fast] [--tolerance-ps 5]

A view lacking a clock tree path, or a corner missing from a clock_insertion.txt, fails.
"""
import argparse
import re
import sys
from pathlib import Path


def tree_paths(library):
    """Values of the min and max clock tree paths of a Liberty view, by timing type."""
    paths = {}
    kind = None
    for line in library.read_text().splitlines():
        found = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", line)
        if found:
            kind = found.group(1)
            continue
        if kind and "values" in line:
            paths[kind] = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values", 1)[1])]
            kind = None
    return paths


def insertion(folder):
    figures = {}
    for line in (folder / "clock_insertion.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()
    faults = []
    worst = 0.0
    for corner in args.corners:
        views = [folder / "models" / f"rsd_part_{corner}.lib" for folder in (args.base, args.eco)]
        base, eco = [tree_paths(view) for view in views]
        for kind in ("min", "max"):
            if kind not in base or kind not in eco or len(base[kind]) != len(eco[kind]):
                faults.append(f"{corner} {kind} clock tree path missing or of another size")
                continue
            step = max(abs(a - b) for a, b in zip(base[kind], eco[kind])) * 1000.0
            worst = max(worst, step)
            if step > args.tolerance_ps:
                faults.append(f"{corner} {kind} clock tree path moved by {step:.1f} ps")
    base_insertion, eco_insertion = insertion(args.base), insertion(args.eco)
    for corner in sorted(base_insertion):
        if corner not in eco_insertion:
            faults.append(f"no {corner} insertion delay in {args.eco}")
            continue
        step = abs(base_insertion[corner] - eco_insertion[corner]) * 1000.0
        worst = max(worst, step)
        if step > args.tolerance_ps:
            faults.append(f"{corner} mean insertion delay moved by {step:.1f} ps")
    for fault in faults:
        print(f"clock views: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"clock views: {args.eco.name} against {args.base.name}, {len(args.corners)} corners, "
          f"largest change {worst:.1f} ps (limit {args.tolerance_ps:.0f}), {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
