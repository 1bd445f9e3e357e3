#!/usr/bin/env python3
"""Boundary timing of each level's timing model against its final netlist with parasitics.

scripts/compare_models.py PACKAGE WORK --session 'COMMAND WITH SCRIPT AND LOG' [--jobs N]
    [--levels ..] [--corners ..] [--mode MODE] [--report FILE]

For each level and corner the package's SDC of the mode is turned into one with plain numbers,
each budget moved by the arrival of its reference pin on the netlist at that corner (late for an
input's maximum and an output's minimum delay, early for the other two). That SDC times the
level's ports twice in fresh sessions: once on the package's netlist and parasitics, once on the
package's model of the corner inside a wrapper with the same ports. A model slack above the
netlist's is optimistic. The check fails on an optimistic difference over 10 ps and on a port
that the netlist times and the model does not.
"""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_package_sdc import level_folders, session
from handoff_model import wrapper

LIMIT = 0.010
GROUPS = {
    "rsd_part": [("ADC", r"adc\d_data"), ("descriptor", r"desc_"), ("status", r"stat_"),
                 ("fragment", r"frag_"), ("register", r"cfg_"), ("test", r"scan_|test_mode"),
                 ("reset", r"rst_n"), ("clock", r"clk$")],
    "rsd_top": [("ADC", r"adc\d_data"), ("trigger", r"trig_"), ("event stream", r"evt_"),
                ("APB", r"p(sel|enable|write|addr|wdata|rdata|ready|slverr)"), ("test", r"scan_|test_mode"),
                ("reset", r"rst_n|presetn"), ("clock", r"clk$|pclk$")],
}


def group_of(level, name):
    for group, pattern in GROUPS["rsd_top" if level.startswith("rsd_top") else "rsd_part"]:
        if re.match(pattern, name):
            return group
    return "other"


def numeric_sdc(source, arrivals, target):
    """The SDC with each -reference_pin taken out and its arrival added to the delay."""
    output = []
    for line in source.read_text().splitlines():
        found = re.match(r"(set_(input|output)_delay) (.*?)-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\] (-max|-min) (\S+) (.*)$", line)
        if not found:
            if "-reference_pin" in line:
                raise SystemExit(f"compare models: unparsed line in {source}: {line}")
            output.append(line)
            continue
        command, direction, head, braced, bare, side, value, tail = found.groups()
        pin = braced or bare
        late, early = arrivals[pin]
        if direction == "input":
            shifted = float(value) + (late if side == "-max" else early)
        else:
            shifted = float(value) - (early if side == "-max" else late)
        output.append(f"{command} {head}{side} {shifted:.6f} {tail}")
    target.write_text("\n".join(output) + "\n")


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[1] == "worst":
            continue
        if len(words) != 7 or words[1] not in ("input", "output"):
            raise SystemExit(f"compare models: {path}: unparsed line '{line}'")
        values[(words[1], words[2])] = (words[4], words[6])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--session", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--levels", nargs="+", default=["rsd_part", "rsd_top", "rsd_part_deep", "rsd_top_deep"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--models", type=Path, help="folder of the models, by default the package's level folders")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()
    package = arguments.package.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    script = "flow/handoff/port_timing.tcl"

    # Reference arrivals
    jobs = []
    for level in arguments.levels:
        sdc = package / level / f"{level}.{arguments.mode}.sdc"
        pins = sorted({braced or bare for braced, bare in
                       re.findall(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]", sdc.read_text())})
        wrapper(level, package / level / "final.v", work / f"{level}_model.v")
        for corner in arguments.corners:
            jobs.append((level, corner, {**level_folders(package, level), "CORNERS": corner, "TIMING_SDC": str(sdc),
                                         "REFERENCE_PINS": " ".join(pins),
                                         "REFERENCE_REPORT": str(work / f"{level}.{corner}.reference.txt"),
                                         "TIMING_REPORT": str(work / f"{level}.{corner}.package.txt")}))

    def run(job):
        level, corner, environment = job
        name = Path(environment["TIMING_REPORT"]).stem
        Path(environment["TIMING_REPORT"]).unlink(missing_ok=True)
        return level, corner, session(arguments.session, script, work / f"{name}.log", environment)

    faults = []
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for level, corner, status in pool.map(run, jobs):
            if status != 0:
                faults.append(f"{level} {corner}: the reference session failed (exit {status})")

    # Netlist and model with the numeric budgets
    jobs = []
    for level in arguments.levels:
        for corner in arguments.corners:
            reference = work / f"{level}.{corner}.reference.txt"
            if not reference.exists():
                continue
            arrivals = {words[0]: (float(words[1]), float(words[2]))
                        for words in (line.split() for line in reference.read_text().splitlines())}
            sdc = work / f"{level}.{corner}.numeric.sdc"
            numeric_sdc(package / level / f"{level}.{arguments.mode}.sdc", arrivals, sdc)
            models = arguments.models.resolve() if arguments.models else package / level
            jobs.append((level, corner, {**level_folders(package, level), "CORNERS": corner, "TIMING_SDC": str(sdc),
                                         "TIMING_REPORT": str(work / f"{level}.{corner}.netlist.txt")}))
            jobs.append((level, corner, {"LEVEL": level, "CORNERS": corner, "TIMING_SDC": str(sdc),
                                         "MODEL_LIBRARY": str(models / f"{level}_{corner}.lib"),
                                         "MODEL_WRAPPER": str(work / f"{level}_model.v"),
                                         "TIMING_REPORT": str(work / f"{level}.{corner}.model.txt")}))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for level, corner, status in pool.map(run, jobs):
            if status != 0:
                faults.append(f"{level} {corner}: a session failed (exit {status})")

    # Differences by port group
    rows = []
    for level in arguments.levels:
        for corner in arguments.corners:
            netlist_file = work / f"{level}.{corner}.netlist.txt"
            model_file = work / f"{level}.{corner}.model.txt"
            if not netlist_file.exists() or not model_file.exists():
                faults.append(f"{level} {corner}: no report of the netlist or the model")
                continue
            netlist, model = read_report(netlist_file), read_report(model_file)
            if set(netlist) != set(model):
                faults.append(f"{level} {corner}: the model has other ports than the netlist")
                continue
            groups = {}
            for (direction, name), slacks in sorted(netlist.items()):
                group = groups.setdefault((group_of(level, name), direction),
                                          {"ports": 0, "timed": 0, "setup": [], "hold": [], "untimed": [], "extra": []})
                group["ports"] += 1
                for index, side in enumerate(("setup", "hold")):
                    mine, theirs = slacks[index], model[(direction, name)][index]
                    if mine == "none" and theirs == "none":
                        continue
                    if theirs == "none":
                        group["untimed"].append(f"{name} {side}")
                        continue
                    if mine == "none":
                        group["extra"].append(f"{name} {side}")
                        continue
                    group["setup" if side == "setup" else "hold"].append((float(theirs) - float(mine), name))
                if any(value != "none" for value in slacks):
                    group["timed"] += 1
            for (group, direction), found in groups.items():
                cells = []
                for side in ("setup", "hold"):
                    values = found[side]
                    if not values:
                        cells.append("-")
                        continue
                    low, high = min(values), max(values)
                    cells.append(f"{low[0] * 1000:+.0f} to {high[0] * 1000:+.0f}")
                    if high[0] > LIMIT:
                        faults.append(f"{level} {corner} {group} {direction}: model {side} slack {high[0] * 1000:.0f} ps "
                                      f"above the netlist's at {high[1]}")
                for entry in found["untimed"]:
                    faults.append(f"{level} {corner} {group}: {entry} is timed on the netlist and not in the model")
                rows.append((level, corner, group, direction, found["ports"], found["timed"], cells[0], cells[1],
                             len(found["untimed"]), len(found["extra"])))

    lines = [f"{'level':13} {'corner':6} {'ports':22} {'count':>5} {'timed':>5} {'setup ps':>14} {'hold ps':>14} "
             f"{'untimed':>7} {'extra':>5}"]
    for level, corner, group, direction, ports, timed, setup, hold, untimed, extra in rows:
        lines.append(f"{level:13} {corner:6} {group + ' ' + direction + 's':22} {ports:5} {timed:5} {setup:>14} "
                     f"{hold:>14} {untimed:7} {extra:5}")
    text = "\n".join(lines)
    if arguments.report:
        arguments.report.write_text(text + "\n")
    print(text)
    for fault in faults:
        print(f"compare models: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"compare models: {len(rows)} port groups compared, {len(faults)} faults, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
