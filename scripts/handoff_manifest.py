#!/usr/bin/env python3
"""Manifest of a hand-off package: files with size and SHA-256, commit, and each level's sign-off.

scripts/handoff_manifest.py PACKAGE BUILD SIGNOFF --release TEXT --product NAME LEVEL.. [--product ..] -- EXPECTED..

SIGNOFF is the folder of the sign-off runs, one folder a run. EXPECTED are the package's files
relative to PACKAGE. The script fails if one of them is missing, or if any file of the package is
empty. The layout of a level lies in BUILD/LEVEL.
"""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def recorded(inputs, suffix, digest):
    """The report's checksum of a file whose path ends in suffix, or else of one equal to digest."""
    for key, value in inputs.items():
        if key == suffix or key.endswith("/" + suffix):
            return key, value
    for key, value in inputs.items():
        if value == digest:
            return key, value
    return None, None


def compare(inputs, suffix, digest, what):
    key, value = recorded(inputs, suffix, digest)
    if key is None:
        return f"{what}: the report holds no checksum of {suffix}"
    return f"{what}: {'equal to' if value == digest else 'differs from'} {key} that it read"


def signoff_lines(runs, level, gds_digest, def_digest):
    """A paragraph on every sign-off report of the level, and the run that judged the layout."""
    reports = []
    for path in sorted(runs.glob("*/report.json")):
        run = json.loads(path.read_text())
        for key in ("name", "verdict", "not_run", "inputs", "release"):
            if key not in run:
                sys.exit(f"handoff manifest: {path} has no '{key}'")
        if run["name"] == level:
            reports.append((path, run))
    if not reports:
        return [f"{level}: not judged (no sign-off report of {level} under {runs})"]
    lines = []
    whole = []
    for path, run in reports:
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        kind = "early" if run.get("early") else "partial" if run["not_run"] else "whole"
        lines.append(f"{level}: {path.relative_to(runs)}, SIGNOFF {run['verdict']} {run['name']}, "
                     f"{kind} run{' with --release' if run['release'] else ''}, "
                     f"report file dated {written:%Y-%m-%d %H:%M} UTC")
        if run["not_run"]:
            lines.append(f"    checks not run: {', '.join(run['not_run'])}")
        lines.append("    " + compare(run["inputs"], f"{level}/final.gds", gds_digest, "packaged final.gds"))
        lines.append("    " + compare(run["inputs"], f"{level}/final.def", def_digest, "build's final.def"))
        if kind == "whole":
            whole.append((path.stat().st_mtime, path, run))
    # The latest whole run on the packaged GDS judged it. A whole run on another GDS, or one whose
    # report kept no checksum of it, is named but judged nothing that is packaged.
    same = [entry for entry in whole if recorded(entry[2]["inputs"], f"{level}/final.gds", gds_digest)[1] == gds_digest]
    if same:
        _, path, run = max(same, key=lambda entry: entry[0])
        lines.insert(0, f"{level}: judged SIGNOFF {run['verdict']} by the whole run in {path.parent.relative_to(runs)}, on this GDS")
    elif whole:
        _, path, run = max(whole, key=lambda entry: entry[0])
        lines.insert(0, f"{level}: not judged (the latest whole run, SIGNOFF {run['verdict']} in "
                        f"{path.parent.relative_to(runs)}, did not read this GDS, or kept no checksum of it)")
    else:
        lines.insert(0, f"{level}: not judged (no whole sign-off run; the reports below are partial or early)")
    return lines


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__.strip())
    split = sys.argv.index("--")
    expected = sys.argv[split + 1:]
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2])
    parser.add_argument("--release", required=True)
    parser.add_argument("--product", nargs="+", action="append", required=True, metavar=("NAME", "LEVEL"))
    parser.add_argument("package", type=Path)
    parser.add_argument("build", type=Path)
    parser.add_argument("runs", type=Path)
    arguments = parser.parse_args(sys.argv[1:split])
    if not expected or any(len(product) < 2 for product in arguments.product):
        sys.exit(__doc__.strip())
    package, build, runs = arguments.package, arguments.build, arguments.runs
    products = [(product[0], product[1:]) for product in arguments.product]

    missing = [name for name in expected if not (package / name).is_file()]
    files = sorted(path for path in package.rglob("*") if path.is_file() and path != package / "MANIFEST.txt")
    empty = [str(path.relative_to(package)) for path in files if path.stat().st_size == 0]
    if missing or empty:
        for name in missing:
            print(f"handoff manifest: {name} is missing from the package", file=sys.stderr)
        for name in empty:
            print(f"handoff manifest: {name} is empty", file=sys.stderr)
        sys.exit(1)

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    digests = {path: sha256(path) for path in files}

    lines = ["Bankura-RSD hand-off package", ""]
    lines.append(f"release     {arguments.release}")
    for number, (name, levels) in enumerate(products):
        lines.append(f"{'products' if number == 0 else '':12}{name}: {', '.join(levels)}")
    lines.append(f"commit      {commit}")
    if changes:
        lines.append(f"work tree   not clean, {len(changes)} paths differ from the commit:")
        lines += [f"            {change}" for change in changes]
    else:
        lines.append("work tree   clean")
    lines.append(f"build       {build.resolve()}")
    lines.append(f"sign-off    {runs.resolve()}")
    lines.append(f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    lines += ["", "Sign-off", ""]
    for level in [level for _, levels in products for level in levels]:
        gds = package / level / "final.gds"
        definition = build / level / "final.def"
        if gds not in digests:
            sys.exit(f"handoff manifest: the package has no {level}/final.gds")
        if not definition.is_file():
            sys.exit(f"handoff manifest: {definition} is missing")
        lines += signoff_lines(runs, level, digests[gds], sha256(definition))
    lines += ["", "Files", ""]
    lines.append(f"{'bytes':>12}  {'sha256':<64}  path")
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {digests[path]}  {path.relative_to(package)}")
    (package / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(files)} files, {sum(path.stat().st_size for path in files)} bytes, "
          f"commit {commit[:12]}{' with local changes' if changes else ''}")


if __name__ == "__main__":
    main()
