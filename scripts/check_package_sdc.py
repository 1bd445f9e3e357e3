#!/usr/bin/env python3
"""Check of the hand-off package's SDC against the project's own timing of the same layout.

scripts/check_package_sdc.py PACKAGE WORK --session 'COMMAND WITH SCRIPT AND LOG' [--jobs N]
    [--levels ..] [--modes ..] [--corners ..]

For each level and mode, the project's SDC is read once with the three corners loaded, as the
package's SDC was resolved, and the package's SDC is read in a fresh session at each corner with
nothing but the package's netlists and parasitics and the kit's Liberty. The check fails on a
package SDC that sources a file or holds a command that is not plain SDC, on a message while it
is read, on an unconstrained endpoint, on a port timed in one session and not in the other, and
on any worst or port slack more than 5 ps apart.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOLERANCE = 0.005
CORNERS = ["slow", "typ", "fast"]
PLAIN_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_input_transition", "set_load", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "all_inputs",
           "all_outputs", "all_clocks", "all_registers", "current_design"}


def partition_of(level):
    """The partition level that a level reads: a top rsd_topSUFFIX places rsd_partSUFFIX."""
    return re.sub(r"^rsd_top", "rsd_part", level)


def project_sdc(level, mode):
    """Both products' levels read the main design's SDC of their kind."""
    return f"constraints/{'rsd_top' if level.startswith('rsd_top') else 'rsd_part'}.{mode}.sdc"


def level_folders(package, level):
    return {"LEVEL": level, "PART_DIR": str(package / partition_of(level)), "TOP_DIR": str(package / level)}


def static_faults(path):
    """Lines of the SDC that are not plain SDC commands on named objects."""
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in PLAIN_COMMANDS:
            faults.append(f"{path.name}:{number}: '{command}' is not a plain SDC command")
            continue
        bare = re.sub(r"\{[^{}]*\}", "", text)
        if "$" in bare:
            faults.append(f"{path.name}:{number}: a variable is left unresolved")
        for query in re.findall(r"\[(\w+)", bare):
            if query not in QUERIES:
                faults.append(f"{path.name}:{number}: '[{query}' is not an object query")
    return faults


def session(command, script, log, environment):
    words = [word.replace("SCRIPT", script).replace("LOG", str(log)) for word in command.split()]
    result = subprocess.run(words, env={**os.environ, **environment}, capture_output=True, text=True)
    return result.returncode


def log_faults(log):
    """Messages while the SDC was read, unconstrained endpoints, and a session that did not end."""
    if not log.exists():
        return [f"{log.name}: no log"]
    text = log.read_text()
    faults = []
    marks = ["port timing: reading", "port timing: read\n", "port timing: unconstrained endpoints",
             "port timing: checked", "port timing: written"]
    places = [text.find(mark) for mark in marks]
    if min(places) < 0 or places != sorted(places):
        return [f"{log.name}: the session stopped before it wrote its report"]
    reading = text[places[0]:places[1]].splitlines()[1:]
    for line in reading:
        if re.search(r"warning|error", line, re.IGNORECASE):
            faults.append(f"{log.name}: while the SDC was read: {line.strip()}")
    unloaded = set(re.findall(r"^port timing: unloaded input (\S+)$", text, re.MULTILINE))
    listing = text[places[2]:places[3]].splitlines()[1:]
    counted = None
    names = []
    for line in listing:
        found = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", line)
        if found:
            counted = int(found.group(1))
        elif line.startswith("  ") and len(line.split()) == 1:
            names.append(line.strip())
        elif line.strip():
            faults.append(f"{log.name}: unparsed line in the endpoint check: {line.strip()}")
    if counted is not None and counted != len(names):
        faults.append(f"{log.name}: {counted} unconstrained endpoints, {len(names)} listed")
    for name in names:
        if name not in unloaded:
            faults.append(f"{log.name}: unconstrained endpoint {name}")
    return faults


def read_report(path):
    """{(corner, kind, name, side): slack text} from a port timing report."""
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[1] == "worst":
            values[(words[0], "worst", "", words[2])] = words[3]
        elif len(words) == 7 and words[1] in ("input", "output"):
            values[(words[0], words[1], words[2], "setup")] = words[4]
            values[(words[0], words[1], words[2], "hold")] = words[6]
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--session", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--levels", nargs="+", default=["rsd_part", "rsd_top", "rsd_part_deep", "rsd_top_deep"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()
    package = arguments.package.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)

    faults = []
    runs = []
    for level in arguments.levels:
        for mode in arguments.modes:
            sdc = package / level / f"{level}.{mode}.sdc"
            if not sdc.exists():
                faults.append(f"{level} {mode}: the package has no {sdc.name}")
                continue
            faults += [f"{level} {mode}: {fault}" for fault in static_faults(sdc)]
            common = level_folders(package, level)
            name = f"{level}.{mode}.own"
            runs.append((name, {**common, "CORNERS": " ".join(CORNERS), "OWN_SDC": "1",
                                "TIMING_SDC": project_sdc(level, mode)}))
            for corner in arguments.corners:
                runs.append((f"{level}.{mode}.{corner}", {**common, "CORNERS": corner, "OWN_SDC": "0",
                                                          "TIMING_SDC": str(sdc)}))

    def run(entry):
        name, environment = entry
        report = arguments.work / f"{name}.txt"
        report.unlink(missing_ok=True)
        log = arguments.work / f"{name}.log"
        status = session(arguments.session, "flow/handoff/port_timing.tcl", log,
                         {**environment, "TIMING_REPORT": str(report)})
        return name, status, report, log

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = {name: (status, report, log) for name, status, report, log in pool.map(run, runs)}

    rows = []
    for name, (status, report, log) in results.items():
        if status != 0 or not report.exists():
            faults.append(f"{name}: the session failed (exit {status}), see {log}")
            continue
        faults += [f"{name}: {fault}" for fault in log_faults(log)]
    for level in arguments.levels:
        for mode in arguments.modes:
            own = results.get(f"{level}.{mode}.own")
            if own is None or own[0] != 0 or not own[1].exists():
                continue
            reference = read_report(own[1])
            for corner in arguments.corners:
                status, report, log = results[f"{level}.{mode}.{corner}"]
                if status != 0 or not report.exists():
                    continue
                values = read_report(report)
                expected = {key: value for key, value in reference.items() if key[0] == corner}
                if set(values) != set(expected):
                    faults.append(f"{level} {mode} {corner}: the package session reports other ports than the project's")
                    continue
                largest, where = 0.0, ""
                for key, value in expected.items():
                    other = values[key]
                    if (value == "none") != (other == "none"):
                        faults.append(f"{level} {mode} {corner}: {key[2]} {key[3]} timed in one session only ({value}, {other})")
                        continue
                    if value == "none":
                        continue
                    difference = abs(float(value) - float(other))
                    if difference > largest:
                        largest, where = difference, f"{key[2] or 'worst'} {key[3]}"
                if largest > TOLERANCE:
                    faults.append(f"{level} {mode} {corner}: {where} differs by {largest * 1000:.1f} ps")
                timed = sum(1 for key, value in values.items() if key[1] != "worst" and value != "none")
                rows.append(f"{level:13} {mode:8} {corner:5} setup {values[(corner, 'worst', '', 'setup')]:>8} "
                            f"hold {values[(corner, 'worst', '', 'hold')]:>8}  port slacks {timed:4}  "
                            f"largest difference {largest * 1000:.1f} ps")

    for row in rows:
        print(f"package sdc: {row}")
    for fault in faults:
        print(f"package sdc: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"package sdc: {len(rows)} sessions compared, {len(faults)} faults, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
