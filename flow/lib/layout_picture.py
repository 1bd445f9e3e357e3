"""Floorplan picture of a routed level: macros, the cells coloured by unit, the clock trunks, the
keep-out and the pins by group.

klayout -b -r flow/lib/layout_picture.py -rd def=DEF -rd inputs=LIST -rd trunks=TRUNK_LIST -rd out=PNG

LIST is the eco stage's list of layer map, LEFs and layouts, of which only the LEFs are read.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

names = globals()
def_file = names["def"]
out_file = names["out"]
with open(names["inputs"]) as listing:
    lists = {line.split()[0]: line.split()[1:] for line in listing if line.strip()}
with open(names["trunks"]) as listing:
    trunks = {line.strip() for line in listing if line.strip()}

LONG_SIDE = 800
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
OTHER_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x505050
TRUNK_COLOUR = 0xffd700
KEEP_OUT_COLOUR = 0xd00000
PIN_GROUPS = [
    ("ADC", r"adc\d+_data"),
    ("clock", r"clk"),
    ("trigger", r"trig_\w+"),
    ("event stream", r"evt_\w+"),
    ("APB", r"p(sel|enable|write|addr|wdata|rdata|ready|slverr|clk|resetn)"),
    ("descriptor", r"desc_\w+"),
    ("status", r"stat_\w+"),
    ("fragment", r"frag_\w+"),
    ("register", r"cfg_\w+"),
    ("reset", r"rst_n"),
    ("test", r"scan_en|scan_in|scan_out|test_mode"),
]
PIN_COLOURS = [0x000080, 0x000000, 0x8b0000, 0x006400, 0xff00ff, 0x008080, 0xa0522d, 0x7b68ee, 0x808000]

# Instances and wires come with their names as properties, the cells as their LEF outlines.
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(path) for path in lists["lefs"]]
config.read_lef_with_def = False
config.produce_instance_names = True
config.instance_property_name = "name"
config.produce_net_names = True
config.net_property_name = "net"
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_special_routes = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
source = db.Layout()
source.read(def_file, options)
top = source.top_cells()[0]
for cell in source.top_cells():
    if cell.child_instances() > top.child_instances():
        top = cell

# Cell sizes and output pins from the LEFs, since the outline of a cell is its SIZE box at the
# origin
sizes = {}
outputs = {}
for path in lists["lefs"]:
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(macro, set()).add(pin)
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))

# Cells by unit, macros and partitions apart, fill left out
masters = {}
boxes = {}
macros = []
for instance in top.each_inst():
    cell = instance.cell
    name = instance.property("name")
    if name is None or cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    name = str(name).replace("\\", "")
    width, height = sizes.get(cell.name, (0.0, 0.0))
    box = instance.cplx_trans * db.DBox(0, 0, width, height).to_itype(source.dbu)
    if not cell.name.startswith("sg13g2_"):
        macros.append((name, box))
        continue
    masters[name] = cell.name
    boxes[name] = box


# The derivative's wrapper puts its own instance (u_top or u_part) in front of every name, so the
# unit is the first part after it.
WRAPPERS = ("u_top.", "u_part.")


def named_unit(name):
    for wrapper in WRAPPERS:
        if name.startswith(wrapper) and name.count(".") > 1:
            name = name[len(wrapper):]
            break
    return name.split(".")[0] if "." in name and name.startswith("u_") else None


# Synthesis names only the registers by their unit, so every other cell takes the unit that most
# of the registers it drives belong to, through up to 30 levels of logic.
loads = {}
with open(def_file) as handle:
    text = handle.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in nets.split("\n    - ")[1:]:
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
    drivers = [inst for inst, pin in pins if pin in outputs.get(masters.get(inst), ())]
    sinks = [inst for inst, pin in pins if inst in masters and inst not in drivers]
    for driver in drivers:
        loads.setdefault(driver, []).extend(sinks)
units = {}
for name in masters:
    unit = named_unit(name)
    if unit is None:
        counts = {}
        seen = {name}
        front = [name]
        for level in range(30):
            following = []
            for inst in front:
                for load in loads.get(inst, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    found = named_unit(load)
                    if found:
                        counts[found] = counts.get(found, 0) + 1
                    else:
                        following.append(load)
            if counts or not following:
                break
            front = following
        unit = max(counts, key=counts.get) if counts else "other"
    units.setdefault(unit, []).append(boxes[name])
# Units of under 1% of the cells, such as the SRAM wrappers, are drawn with the rest.
ranked = sorted((unit for unit in units if unit != "other"), key=lambda unit: -len(units[unit]))
ranked = [unit for unit in ranked if len(units[unit]) >= 0.01 * len(masters)]
for unit in list(units):
    if unit != "other" and unit not in ranked:
        units.setdefault("other", []).extend(units.pop(unit))
shown = ranked[:len(UNIT_COLOURS)]

# Trunk wires on the trunk layers
trunk_boxes = []
for index in source.layer_indexes():
    info = source.get_info(index)
    if not info.name.startswith(("Metal5", "TopMetal1")) or "." in info.name:
        continue
    for shape in top.shapes(index).each():
        if shape.property("net") in trunks:
            trunk_boxes.append(shape.bbox())

# Keep-out
# The DEF names no keep-out, so it is taken as an area blocked both for placement and on the
# routing layers. The channels between the partitions block placement only.
blockages = text[text.index("\nBLOCKAGES "):text.index("\nEND BLOCKAGES")] if "\nBLOCKAGES " in text else ""
placement_boxes = set()
routing_boxes = set()
for kind, x1, y1, x2, y2 in re.findall(r"- (PLACEMENT|LAYER \S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
    box = (int(x1), int(y1), int(x2), int(y2))
    (placement_boxes if kind == "PLACEMENT" else routing_boxes).add(box)
def_unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
keep_outs = [db.DBox(*box).transformed(db.DCplxTrans(1.0 / def_unit)).to_itype(source.dbu)
             for box in sorted(placement_boxes & routing_boxes)]

# Pins by group and edge, power pins left out
pins = []
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
for entry in section.split("\n    - ")[1:]:
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", entry)
    if "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry) or not place:
        continue
    port = re.sub(r"\[\d+\]$", "", entry.split()[0].replace("\\", ""))
    group = next((label for label, pattern in PIN_GROUPS if re.fullmatch(pattern, port)), "other")
    point = db.DPoint(int(place.group(1)) / def_unit, int(place.group(2)) / def_unit).to_itype(source.dbu)
    pins.append((group, point))

# Picture layout: one layer a unit, then macros, trunks, keep-out, pins, the die and the legend
picture = db.Layout()
picture.dbu = source.dbu
view_cell = picture.create_cell("view")
die = top.bbox()
layers = []


def add_layer(number, fill, frame, dither, width=1, line_style=0):
    index = picture.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    properties.line_style = line_style
    layers.append(properties)
    return index


legend_x = die.right + die.width() // 20
step = max(die.height(), die.width()) // 40
legend = []
for number, unit in enumerate(shown + (["other"] if "other" in units else [])):
    colour = UNIT_COLOURS[number] if unit != "other" else OTHER_COLOUR
    index = add_layer(10 + number, colour, colour, 0)
    for box in units[unit]:
        view_cell.shapes(index).insert(box)
    legend.append((index, unit))
for unit in ranked[len(shown):]:
    for box in units[unit]:
        view_cell.shapes(legend[-1][0]).insert(box)

macro_layer = add_layer(2, MACRO_COLOUR, 0x000000, 0)
for name, box in macros:
    view_cell.shapes(macro_layer).insert(box)
trunk_layer = add_layer(3, TRUNK_COLOUR, TRUNK_COLOUR, 0, 2)
for box in trunk_boxes:
    # Trunks are a few microns wide, so they are drawn wider to stay visible at this scale.
    grow = max(die.width(), die.height()) // (LONG_SIDE * 2)
    view_cell.shapes(trunk_layer).insert(box.enlarged(grow, grow))
keep_out_layer = add_layer(6, KEEP_OUT_COLOUR, KEEP_OUT_COLOUR, 5, 1, 2)
for box in keep_outs:
    view_cell.shapes(keep_out_layer).insert(box)

# Pins are a micron or two wide, so each run of one group's pins along an edge is drawn as a bar
# outside the die, a few pixels deep and long. A bar stops a pixel short of halfway to the next
# run, and a gap of more than a legend step splits a run, as between the ADC buses of neighbouring
# partitions. A single pin (clk, rst_n) squeezed between two buses would be only a sliver, so its
# marker is drawn deeper than the bars.
pixel = max(die.width(), die.height()) // LONG_SIDE
runs = []
for edge in ("south", "west", "north", "east"):
    along_x = edge in ("south", "north")
    on_edge = []
    for group, point in pins:
        distances = {"south": point.y - die.bottom, "north": die.top - point.y,
                     "west": point.x - die.left, "east": die.right - point.x}
        if min(distances, key=distances.get) == edge:
            on_edge.append((point.x if along_x else point.y, group))
    first = len(runs)
    for position, group in sorted(on_edge):
        if len(runs) > first and runs[-1][1] == group and position - runs[-1][3] <= step:
            runs[-1][3] = position
        else:
            runs.append([edge, group, position, position])
    edge_runs = runs[first:]
    for number, run in enumerate(edge_runs):
        low = (edge_runs[number - 1][3] + run[2]) // 2 + pixel if number > 0 else run[2] - step
        high = (run[3] + edge_runs[number + 1][2]) // 2 - pixel if number + 1 < len(edge_runs) else run[3] + step
        centre = (run[2] + run[3]) // 2
        run.append(max(low, min(run[2] - pixel, centre - 3 * pixel)))
        run.append(min(high, max(run[3] + pixel, centre + 3 * pixel)))

pin_layers = {}
present = [label for label, pattern in PIN_GROUPS + [("other", "")] if any(group == label for group, point in pins)]
for number, group in enumerate(present):
    colour = PIN_COLOURS[number % len(PIN_COLOURS)] if group != "other" else OTHER_COLOUR
    pin_layers[group] = add_layer(20 + number, colour, colour, 0)
for edge, group, first_pin, last_pin, start, end in runs:
    depth = 8 * pixel if last_pin > first_pin else 14 * pixel
    if edge == "south":
        box = db.Box(start, die.bottom - depth, end, die.bottom)
    elif edge == "north":
        box = db.Box(start, die.top, end, die.top + depth)
    elif edge == "west":
        box = db.Box(die.left - depth, start, die.left, end)
    else:
        box = db.Box(die.right, start, die.right + depth, end)
    view_cell.shapes(pin_layers[group]).insert(box)

die_layer = add_layer(1, 0xffffff, 0x000000, 1, 2)
view_cell.shapes(die_layer).insert(die)

text_layer = add_layer(4, 0x000000, 0x000000, 1)
rows = legend + [(macro_layer, "SRAM" if any(n.startswith("u_bank") for n, b in macros) else "partition"),
                 (trunk_layer, "clock trunk")]
rows += [(keep_out_layer, "keep-out")] if keep_outs else []
rows += [(None, "pins")] + [(pin_layers[group], group) for group in present] if present else []
for row, (index, label) in enumerate(rows):
    y = die.top - (row + 1) * step
    if index is not None:
        view_cell.shapes(index).insert(db.Box(legend_x, y, legend_x + step * 2 // 3, y + step * 2 // 3))
    caption = db.Text(label, db.Trans(legend_x + (step if index is not None else 0), y + step // 3), step // 2, 0)
    caption.valign = db.VAlign.VAlignCenter
    view_cell.shapes(text_layer).insert(caption)
# Room for the legend's words, which the extent of a text does not cover
view_cell.shapes(picture.layer(5, 0)).insert(db.Box(legend_x, die.bottom, legend_x + step * 9, die.top))

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", str(step * 0.5 * picture.dbu))
view.show_layout(picture, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
extent = view_cell.bbox()
scale = LONG_SIDE / max(extent.width(), extent.height())
view.save_image(out_file, max(1, round(extent.width() * scale)), max(1, round(extent.height() * scale)))
print(f"picture: {out_file}, {len(shown)} units, {len(macros)} macros, {len(trunk_boxes)} trunk shapes")
for box in keep_outs:
    print(f"keep-out: {box.to_dtype(source.dbu)}, {box.width() * source.dbu:.1f} x {box.height() * source.dbu:.1f} um")
for edge, group, first_pin, last_pin, start, end in runs:
    print(f"pins: {group} on the {edge} edge, {first_pin * source.dbu:.1f} to {last_pin * source.dbu:.1f} um")
