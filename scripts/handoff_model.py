#!/usr/bin/env python3
"""Wrapper netlist and finishing of a level's timing model for the hand-off package.

scripts/handoff_model.py wrapper LEVEL NETLIST OUT
scripts/handoff_model.py finish RAW NETLIST_FIGURES MODEL_FIGURES OUT

The wrapper is a module LEVEL_model with the level's ports around one instance of the level, so
that a model can be timed with the level's own SDC. Finishing makes two changes to the model as
written, both toward the netlist's timing:

* An input bounded by set_max_delay -ignore_clock_latency (the top's resets) gets setup and
  recovery checks that count the path delay and the register's check alone. The writer subtracts
  the insertion delay, which the bound ignores. The tables are moved by the difference between
  the bound's slack on the model and on the netlist, both behind the SDC's driver.
* The model gives each input its net's whole capacitance as one load, so the SDC's driver reads
  slower into the model than into the extracted net. Each input's hold checks are raised by that
  difference, so that a late arrival at the model pin cannot hide a hold miss. Its setup checks
  keep the slower driver, which is pessimistic by the same amount.
"""

import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def wrapper(level, netlist, out):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {level}\s*\(", text, re.MULTILINE)
    if not start:
        sys.exit(f"handoff model: no module {level} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", body, re.MULTILINE)
    if not declarations:
        sys.exit(f"handoff model: no port declarations in module {level}")
    names = [name for _, _, name in declarations]
    lines = [f"// Wrapper of the {level} timing model, written by scripts/handoff_model.py from {netlist}",
             f"module {level}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {level} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def figures(path):
    """Driver delays {port: (rise, fall)} and bound slacks {port: slack} from a figures file."""
    delays, bounds = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "driver":
            if "none" not in words[2:]:
                delays[words[1]] = (float(words[2]), float(words[3]))
        elif len(words) == 3 and words[0] == "bound":
            bounds[words[1]] = float(words[2])
        else:
            sys.exit(f"handoff model: unparsed line in {path}: {line}")
    return delays, bounds


def shift_values(line, amount):
    """A table line with every number moved by amount."""
    head, mark, rest = line.rpartition("values(")
    return head + mark + NUMBER.sub(lambda found: f"{float(found.group()) + amount:.5f}", rest)


def finish(raw, netlist_figures, model_figures, out):
    on_netlist, netlist_bounds = figures(netlist_figures)
    on_model, model_bounds = figures(model_figures)
    if set(netlist_bounds) != set(model_bounds):
        sys.exit("handoff model: the figures name different bounded inputs")
    bounds = {port: model_bounds[port] - netlist_bounds[port] for port in netlist_bounds}
    raised = {port: max(0.0, on_model[port][0] - on_netlist[port][0], on_model[port][1] - on_netlist[port][1])
              for port in set(on_netlist) & set(on_model)}

    lines = Path(raw).read_text().splitlines()
    output = []
    pin, kind = None, None
    moved = {}
    for line in lines:
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin, kind = found.group(1), None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
        in_table = re.match(r'\s*(values\(|")', line) is not None
        if in_table and pin in bounds and kind and re.match(r"(setup|recovery)_", kind):
            line = shift_values(line, bounds[pin])
            moved[pin] = bounds[pin]
        elif in_table and raised.get(pin, 0.0) > 0 and kind and re.match(r"(hold|removal)_", kind):
            line = shift_values(line, raised[pin])
            moved.setdefault(pin, raised[pin])
        output.append(line)
    missing = [port for port in bounds if port not in moved]
    if missing:
        sys.exit(f"handoff model: no setup or recovery check of {missing} in {raw}")

    note = ["/* Finished by scripts/handoff_model.py for the hand-off package: checks of "
            + ", ".join(f"{port} moved by {moved[port]:+.4f} ns" for port in bounds)
            + (", " if bounds else "")
            + f"hold checks of {sum(1 for value in raised.values() if value > 0)} inputs raised by up to "
            + f"{max(raised.values(), default=0.0) * 1000:.1f} ps for the driver's delay into the lumped pin load. */"]
    Path(out).write_text("\n".join(note + output) + "\n")
    print(f"handoff model: {Path(out).name}, {len(bounds)} bounded inputs moved, "
          f"{sum(1 for value in raised.values() if value > 0)} hold checks raised, "
          f"largest {max(raised.values(), default=0.0) * 1000:.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "wrapper":
        wrapper(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "finish":
        finish(*sys.argv[2:])
    else:
        sys.exit(__doc__)
