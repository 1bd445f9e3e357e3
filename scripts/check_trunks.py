#!/usr/bin/env python3
"""Share of clock trunk wire on Metal5 and TopMetal1 at twice the layer's width and spacing.

scripts/check_trunks.py DEF TRUNK_LIST TECH_LEF [--report FILE]

The via stack into a cell pin is no trunk: a piece at the default width or on a lower layer
counts as such a drop when it is at most DROP_REACH long and both its ends lie within DROP_REACH
of the pin access that the router marks as tapered. Drops are reported apart from the share.
With --report, each trunk net's length by layer, its rule's width and spacing and its share go
to FILE as well.
"""

import re
import sys

TRUNK_LAYERS = ("Metal5", "TopMetal1")
DROP_REACH = 3.0


def layer_rules(lef_text):
    """Least width and spacing of each routing layer in the technology LEF."""
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([0-9.]+)", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+([0-9.]+)", body, re.S)
        rules[name] = (float(width.group(1)) if width else 0.0,
                       float(spacing.group(1)) if spacing else float(table.group(1)) if table else 0.0)
    return rules


def trunk_rule(def_text, units):
    """Width and spacing of each layer in the DEF's non-default rules, by rule name."""
    found = {}
    section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", def_text, re.S | re.M)
    if not section:
        return found
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(0), re.S | re.M):
        layers = {}
        for layer, options in re.findall(r"\+\s*LAYER\s+(\S+)((?:\s+(?:WIDTH|SPACING|WIREEXT|DIAGWIDTH)\s+\d+)*)", body):
            width = re.search(r"WIDTH\s+(\d+)", options)
            spacing = re.search(r"SPACING\s+(\d+)", options)
            layers[layer] = (int(width.group(1)) / units if width else 0.0,
                             int(spacing.group(1)) / units if spacing else 0.0)
        found[name] = layers
    return found


def net_wires(def_text, names):
    """Routed text of the named nets."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M).group(1)
    found = {}
    for entry in re.split(r"\n\s*-\s+", section):
        head = entry.split(None, 1)
        if head and head[0].replace("\\", "") in names:
            found[head[0].replace("\\", "")] = entry
    return found


def segments(entry, units):
    """Pieces of a net's routing, patches left out, and the points of its pin access.

    Each piece is (layer, length in um, tapered, start, end), points in um.
    """
    found = []
    access = []
    body = entry.split("+ ROUTED", 1)
    if len(body) < 2:
        return found, access
    for piece in re.split(r"\bNEW\b|\+ ROUTED", "+ ROUTED" + body[1]):
        piece = piece.split(";")[0]
        match = re.match(r"\s*(\S+)\s*(TAPER|TAPERRULE \S+)?\s*(.*)", piece, re.S)
        if not match or not match.group(1).startswith(("Metal", "TopMetal")):
            continue
        layer, taper, rest = match.groups()
        rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if taper is not None:
                access.append((x / units, y / units))
            if previous is not None:
                length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                if length > 0:
                    found.append((layer, length, taper is not None,
                                  (previous[0] / units, previous[1] / units), (x / units, y / units)))
            previous = (x, y)
    return found, access


def near(point, access):
    return any(abs(point[0] - x) + abs(point[1] - y) <= DROP_REACH for x, y in access)


def write_report(path, design, def_file, names, rules, nets, totals, faults, verdict_line):
    """Length by layer, width, spacing and share of every trunk net, as a plain table."""
    good, total, drops, drop_length = totals
    lines = [f"Clock trunks of {design} in {def_file}",
             "",
             "Lengths are in um. Wide is the length at the rule's width and spacing on Metal5 or TopMetal1,",
             "the share is wide over all length but the pin drops, and at least twice the layer's least",
             "width and spacing counts as double. A rule that names no spacing keeps the layer's own.",
             ""]
    header = (f"{'net':<16} {'rule':<12} {'layer':<10} {'length':>9} {'wide':>9} {'drops':>7} "
              f"{'width':>6} {'spacing':>7} {'least w':>7} {'least s':>7} {'double':>6}")
    lines += [header, "-" * len(header)]
    for name in names:
        net = nets.get(name)
        if net is None:
            lines.append(f"{name:<16} not in the layout")
            continue
        for layer in sorted(net["layers"], key=lambda layer: list(rules).index(layer) if layer in rules else 99):
            length, wide_length, drop = net["layers"][layer]
            width, spacing = net["rule"].get(layer, (0.0, 0.0))
            least_width, least_spacing = rules.get(layer, (0.0, 0.0))
            width = width or least_width
            spacing = spacing or least_spacing
            double = "yes" if layer in net["wide"] and net["wide"][layer] else "no"
            lines.append(f"{name:<16} {net['rule_name']:<12} {layer:<10} {length:>9.2f} {wide_length:>9.2f} {drop:>7.2f} "
                         f"{width:>6.2f} {spacing:>7.2f} {least_width:>7.2f} {least_spacing:>7.2f} {double:>6}")
        share = 100.0 * net["good"] / net["total"] if net["total"] > 0 else 0.0
        lines.append(f"{name:<16} share on Metal5 and TopMetal1 at double width and spacing "
                     f"{share:.2f}% ({net['good']:.1f} of {net['total']:.1f} um)")
        lines.append("")
    share = 100.0 * good / total if total > 0 else 0.0
    lines.append(f"All {len(names)} nets: {good:.1f} of {total:.1f} um at double width and spacing on Metal5 "
                 f"and TopMetal1 ({share:.2f}%), {drops} pin drops of {drop_length:.1f} um apart")
    if faults:
        lines += ["", "Wire that counts against the share:"] + [f"  {fault}" for fault in faults]
    lines += ["", verdict_line]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    arguments = sys.argv[1:]
    report = None
    if "--report" in arguments:
        index = arguments.index("--report")
        if index + 1 >= len(arguments):
            sys.exit(__doc__.strip())
        report = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 3:
        sys.exit(__doc__.strip())
    def_file, trunk_file, lef_file = arguments
    with open(def_file) as handle:
        def_text = handle.read()
    with open(lef_file) as handle:
        rules = layer_rules(handle.read())
    with open(trunk_file) as handle:
        names = [line.strip() for line in handle if line.strip()]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    design = re.search(r"^DESIGN (\S+)", def_text, re.M).group(1)
    ndrs = trunk_rule(def_text, units)
    wires = net_wires(def_text, set(names))

    total = 0.0
    good = 0.0
    drops = 0
    drop_length = 0.0
    faults = []
    nets = {}
    for name in names:
        entry = wires.get(name)
        if entry is None:
            faults.append(f"{name} is not in the layout")
            continue
        rule_match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        rule = ndrs.get(rule_match.group(1), {}) if rule_match else {}
        net = nets[name] = {"rule_name": rule_match.group(1) if rule_match else "default", "rule": rule,
                            "layers": {}, "good": 0.0, "total": 0.0}
        wide = {}
        for layer in TRUNK_LAYERS:
            width, spacing = rule.get(layer, (0.0, 0.0))
            least_width, least_spacing = rules[layer]
            wide[layer] = width >= 2 * least_width - 1e-6 and spacing >= 2 * least_spacing - 1e-6
        net["wide"] = wide
        pieces, access = segments(entry, units)
        if not pieces:
            faults.append(f"{name} has no routed wire")
        for layer, length, tapered, start, end in pieces:
            by_layer = net["layers"].setdefault(layer, [0.0, 0.0, 0.0])
            by_layer[0] += length
            if layer in TRUNK_LAYERS and wide[layer] and not tapered:
                total += length
                good += length
                net["total"] += length
                net["good"] += length
                by_layer[1] += length
            elif length <= DROP_REACH and near(start, access) and near(end, access):
                drops += 1
                drop_length += length
                by_layer[2] += length
            else:
                total += length
                net["total"] += length
                faults.append(f"{name}: {length:.2f} um on {layer}"
                              f"{' at the default width' if tapered or not wide.get(layer) else ''}")

    share = 100.0 * good / total if total > 0 else 0.0
    verdict = "PASS" if total > 0 and not faults else "FAIL"
    for fault in faults[:10]:
        print(f"  {fault}")
    verdict_line = (f"trunks: {design} {len(names)} nets, {good:.1f} of {total:.1f} um on Metal5 and TopMetal1 "
                    f"at double width and spacing ({share:.2f}%, 100% required), {drops} pin drops of "
                    f"{drop_length:.1f} um apart, {verdict}")
    print(verdict_line)
    if report:
        write_report(report, design, def_file, names, rules, nets, (good, total, drops, drop_length),
                     faults, verdict_line)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
