#!/usr/bin/env python3
"""Derive the long-life view of the IHP SG13G2 kit into a build folder."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

AGING_LATE = 0.07
OCV = 0.05
CAPACITANCE_SHARE = 0.7
CURRENT_SHARE = 0.5
TRUNK_LAYERS = ("Metal5", "TopMetal1")
TRUNK_SCALE = 2

STDCELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SRAM_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")
SRAMS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class SetupError(Exception):
    pass


def fail(message):
    raise SetupError(message)


def number_text(value):
    return f"{value:.6g}"


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    if not kit.is_dir():
        fail(f"kit not found: {kit}")
    return kit


def platform_root():
    root = os.environ.get("FLOW_HOME")
    if not root:
        fail("FLOW_HOME is not set")
    platform = Path(root) / "platforms" / "ihp-sg13g2"
    if not platform.is_dir():
        fail(f"flow platform not found: {platform}")
    return platform


def existing(path):
    if not path.is_file():
        fail(f"expected kit file is missing: {path}")
    return path


# Liberty

GROUP = re.compile(r"^\s*(cell|pin|bus|bundle|pg_pin|type)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
BIT_WIDTH = re.compile(r"^\s*bit_width\s*:\s*(\d+)\s*;")
BUS_TYPE = re.compile(r"^\s*bus_type\s*:\s*\"?(\w+)\"?\s*;")
MAX_CAPACITANCE = re.compile(rf"^(\s*)(default_max_capacitance|max_capacitance)(\s*:\s*)({NUMBER})(\s*;.*)$")
UNITS = {
    "time_unit": re.compile(r"^\s*time_unit\s*:\s*\"1ns\"\s*;"),
    "capacitive_load_unit": re.compile(r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)\s*;"),
}


def scale_liberty(source, target):
    """Scale every max_capacitance by the share and count what changed."""
    lines = source.read_text().splitlines(keepends=True)
    found_units = {name: False for name in UNITS}
    types = {}
    stack = []
    current_type = None
    cells = set()
    pins = 0
    default = None
    output = []

    for line in lines:
        for name, pattern in UNITS.items():
            if pattern.match(line):
                found_units[name] = True

        group = GROUP.match(line)
        opened = line.count("{")
        for index in range(opened):
            if index == 0 and group:
                stack.append([group.group(1), group.group(2).strip(), 1])
            else:
                stack.append(["group", "", 1])
        if group and group.group(1) == "type":
            current_type = group.group(2).strip()
        width = BIT_WIDTH.match(line)
        if width and current_type:
            types[current_type] = int(width.group(1))
        bus_type = BUS_TYPE.match(line)
        if bus_type and stack and stack[-1][0] == "bus":
            stack[-1][2] = types.get(bus_type.group(1), 0)
            if not stack[-1][2]:
                fail(f"{source.name}: bus type {bus_type.group(1)} has no bit_width")

        match = MAX_CAPACITANCE.match(line)
        if match:
            indent, key, colon, value, rest = match.groups()
            scaled = float(value) * CAPACITANCE_SHARE
            line = f"{indent}{key}{colon}{number_text(scaled)}{rest}\n"
            if key == "default_max_capacitance":
                default = (float(value), scaled)
            else:
                owners = [entry for entry in stack if entry[0] in ("pin", "bus", "bundle")]
                cell = [entry[1] for entry in stack if entry[0] == "cell"]
                if not owners or not cell:
                    fail(f"{source.name}: max_capacitance outside a pin: {line.strip()}")
                pins += owners[0][2] if owners[0][0] == "bus" else 1
                cells.add(cell[0])
        output.append(line)

        for _ in range(line.count("}")):
            if not stack:
                fail(f"{source.name}: unbalanced braces")
            if stack.pop()[0] == "type":
                current_type = None

    missing = [name for name, seen in found_units.items() if not seen]
    if missing:
        fail(f"{source.name}: expected {', '.join(missing)} of 1ns and 1pF")
    if not pins:
        fail(f"{source.name}: no max_capacitance on any pin")
    target.write_text("".join(output))
    all_cells = sum(1 for line in lines if GROUP.match(line) and GROUP.match(line).group(1) == "cell")
    return {"file": source.name, "pins": pins, "cells": len(cells), "all_cells": all_cells, "default": default}


# Technology LEF

LAYER_START = re.compile(r"^\s*LAYER\s+(\S+)\s*$")
LAYER_TYPE = re.compile(r"^\s*TYPE\s+(ROUTING|CUT|MASTERSLICE|OVERLAP|IMPLANT)\s*;")
CURRENT = re.compile(rf"^(\s*DCCURRENTDENSITY\s+AVERAGE\s+)({NUMBER})(\s*;.*)$")
WIDTH = re.compile(rf"^\s*WIDTH\s+({NUMBER})\s*;")
SPACING = re.compile(rf"^\s*SPACING\s+({NUMBER})\s*;")
SPACING_ROW = re.compile(rf"^\s*WIDTH\s+{NUMBER}\s+({NUMBER})")


def scale_lef(source, target):
    """Halve every DC current density and collect widths and spacings."""
    lines = source.read_text().splitlines(keepends=True)
    layers = {}
    layer = None
    in_table = False
    output = []

    for line in lines:
        start = LAYER_START.match(line)
        if start:
            layer = {"name": start.group(1), "type": None, "current": None, "width": None,
                     "spacing": None, "table_spacing": None}
            layers[layer["name"]] = layer
        elif layer and re.match(rf"^\s*END\s+{re.escape(layer['name'])}\s*$", line):
            layer = None
            in_table = False

        if layer:
            kind = LAYER_TYPE.match(line)
            if kind:
                layer["type"] = kind.group(1)
            if re.match(r"^\s*SPACINGTABLE", line):
                in_table = True
            width = WIDTH.match(line)
            if width and not in_table:
                layer["width"] = float(width.group(1))
            spacing = SPACING.match(line)
            if spacing and layer["spacing"] is None:
                layer["spacing"] = float(spacing.group(1))
            row = SPACING_ROW.match(line)
            if in_table and row and layer["table_spacing"] is None:
                layer["table_spacing"] = float(row.group(1))
            if in_table and line.rstrip().endswith(";") and not re.match(r"^\s*SPACINGTABLE", line):
                in_table = False

        if "DCCURRENTDENSITY" in line:
            match = CURRENT.match(line)
            if not match or not layer:
                fail(f"{source.name}: DC current density in a form this set-up cannot scale: {line.strip()}")
            limit = float(match.group(2))
            layer["current"] = (limit, limit * CURRENT_SHARE)
            line = f"{match.group(1)}{number_text(limit * CURRENT_SHARE)}{match.group(3)}\n"
        output.append(line)

    scaled = [entry for entry in layers.values() if entry["current"]]
    if not scaled:
        fail(f"{source.name}: no DCCURRENTDENSITY found")
    for entry in scaled:
        if entry["type"] not in ("ROUTING", "CUT"):
            fail(f"{source.name}: current density on layer {entry['name']} of type {entry['type']}")
    target.write_text("".join(output))
    return layers


def write_current_limits(layers, target):
    with target.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "kind", "unit", "kit_limit", "limit"])
        for entry in layers.values():
            if not entry["current"]:
                continue
            kit, derived = entry["current"]
            unit = "mA/um" if entry["type"] == "ROUTING" else "mA/cut"
            writer.writerow([entry["name"], entry["type"].lower(), unit, number_text(kit), number_text(derived)])


def trunk_rule(layers):
    widths = {}
    spacings = {}
    for name in TRUNK_LAYERS:
        entry = layers.get(name)
        if not entry or entry["type"] != "ROUTING":
            fail(f"technology LEF has no routing layer {name}")
        spacing = entry["spacing"] if entry["spacing"] is not None else entry["table_spacing"]
        if entry["width"] is None or spacing is None:
            fail(f"technology LEF gives no width or spacing for {name}")
        widths[name] = (entry["width"], entry["width"] * TRUNK_SCALE)
        spacings[name] = (spacing, spacing * TRUNK_SCALE)
    return widths, spacings


def write_trunk_ndr(layers, widths, spacings, target):
    """Trunk layers at double width and spacing, the others at their own width."""
    width_pairs = []
    for entry in layers.values():
        if entry["type"] != "ROUTING":
            continue
        if entry["width"] is None:
            fail(f"technology LEF gives no width for {entry['name']}")
        width = widths[entry["name"]][1] if entry["name"] in widths else entry["width"]
        width_pairs.append(f"{entry['name']} {number_text(width)}")
    spacing_pairs = " ".join(f"{name} {number_text(spacings[name][1])}" for name in TRUNK_LAYERS)
    target.write_text(
        "# Clock trunk rule at double width and spacing\n"
        "set rsd_trunk_ndr rsd_trunk\n"
        f"set rsd_trunk_layers {{{' '.join(TRUNK_LAYERS)}}}\n"
        f"create_ndr -name $rsd_trunk_ndr -width {{{' '.join(width_pairs)}}} -spacing {{{spacing_pairs}}}\n"
    )


# Derates

def derate_lines():
    late_cell = 1 + OCV + AGING_LATE
    return [
        f"set_timing_derate -early -cell_delay {number_text(1 - OCV)}",
        f"set_timing_derate -late -cell_delay {number_text(late_cell)}",
        f"set_timing_derate -early -net_delay {number_text(1 - OCV)}",
        f"set_timing_derate -late -net_delay {number_text(1 + OCV)}",
    ]


def check_constraints(lines):
    """Hold the derate lines written into the committed SDCs to those of this set-up."""
    files = sorted((REPOSITORY / "constraints").glob("*.sdc"))
    if not files:
        fail("no SDC files in constraints/")
    for path in files:
        text = [line.strip() for line in path.read_text().splitlines()]
        derates = [line for line in text if line.startswith("set_timing_derate")]
        if sorted(derates) != sorted(lines):
            fail(f"{path.relative_to(REPOSITORY)}: derates {derates} differ from the set-up's {lines}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default=str(REPOSITORY / "build" / "setup"))
    parser.add_argument("--no-sdc-check", action="store_true", help="skip the check of constraints/*.sdc")
    arguments = parser.parse_args()

    kit = kit_root()
    out = Path(arguments.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # Liberty
    stdcell = kit / "libs.ref" / "sg13g2_stdcell"
    sram = kit / "libs.ref" / "sg13g2_sram"
    sources = [existing(stdcell / "lib" / f"sg13g2_stdcell_{corner}.lib") for corner in STDCELL_CORNERS]
    sources += [existing(sram / "lib" / f"{macro}_{corner}.lib") for macro in SRAMS for corner in SRAM_CORNERS]
    for source in sources:
        result = scale_liberty(source, out / "lib" / source.name)
        default = ""
        if result["default"]:
            default = f", default_max_capacitance {number_text(result['default'][0])} -> {number_text(result['default'][1])} pF"
        print(f"{result['file']}: max_capacitance x{CAPACITANCE_SHARE} on {result['pins']} pins "
              f"of {result['cells']} of {result['all_cells']} cells{default}")

    # Technology LEF. The flow's platform copy is the one that sign-off reads the layout with, and
    # its via rules differ from the library copy's, so the derived LEF starts from it.
    lef = existing(platform_root() / "lef" / "sg13g2_tech.lef")
    layers = scale_lef(lef, out / "sg13g2_tech.lef")
    write_current_limits(layers, out / "current_limits.csv")
    for entry in layers.values():
        if entry["current"]:
            kit_limit, derived = entry["current"]
            print(f"{entry['name']}: DC current density {number_text(kit_limit)} -> {number_text(derived)}")

    # Clock trunk rule
    widths, spacings = trunk_rule(layers)
    write_trunk_ndr(layers, widths, spacings, out / "trunk_ndr.tcl")
    for name in TRUNK_LAYERS:
        print(f"{name}: trunk width {number_text(widths[name][0])} -> {number_text(widths[name][1])} um, "
              f"spacing {number_text(spacings[name][0])} -> {number_text(spacings[name][1])} um")

    # Derates
    lines = derate_lines()
    (out / "derate.tcl").write_text("# Derates for on-chip variation and aging\n" + "\n".join(lines) + "\n")
    if not arguments.no_sdc_check:
        for path in check_constraints(lines):
            print(f"{path.relative_to(REPOSITORY)}: derates match")

    print(f"long-life view written to {out}")


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError) as error:
        print(f"setup: error: {error}", file=sys.stderr)
        sys.exit(1)
