"""Picture of a metal-only ECO around its spares: the cells, the spares that it used, the cells
that it freed, and the wires of the nets that it routed, by layer.

klayout -b -r flow/eco/patch_picture.py -rd def=DEF -rd inputs=LIST -rd reports=FOLDER -rd out=PNG

LIST is the eco stage's list of LEFs and layouts, of which only the LEFs are read. FOLDER holds the
stage's lists of used spares, freed cells and routed nets.
"""

import os

import klayout.db as db
import klayout.lay as lay

names = globals()
with open(names["inputs"]) as listing:
    lists = {line.split()[0]: line.split()[1:] for line in listing if line.strip()}


def read_list(name):
    with open(os.path.join(names["reports"], name)) as listing:
        return {line.strip().replace("\\", "") for line in listing if line.strip()}


used = read_list("eco_spares_used.txt")
freed = read_list("eco_freed_cells.txt")
routed = read_list("eco_nets.txt")
MARGIN = 30.0
SIDE = 900
LAYER_COLOURS = {"Metal1": 0x7f7f7f, "Metal2": 0x1f77b4, "Metal3": 0x2ca02c, "Metal4": 0xd62728}

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(path) for path in lists["lefs"]]
config.read_lef_with_def = False
config.produce_instance_names = True
config.instance_property_name = "name"
config.produce_net_names = True
config.net_property_name = "net"
config.produce_cell_outlines = True
config.produce_special_routes = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
source = db.Layout()
source.read(names["def"], options)
top = max(source.top_cells(), key=lambda cell: cell.child_instances())

# Cell outlines from the LEFs' SIZE lines
sizes = {}
for path in lists["lefs"]:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
cells = []
for instance in top.each_inst():
    name = str(instance.property("name") or "").replace("\\", "")
    width, height = sizes.get(instance.cell.name, (0.0, 0.0))
    box = instance.cplx_trans * db.DBox(0, 0, width, height).to_itype(source.dbu)
    kind = "used" if name in used else "freed" if name in freed else "cell"
    if not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.append((kind, box))

# Wires of the routed nets
wires = {}
for index in source.layer_indexes():
    info = source.get_info(index)
    layer = info.name.split(".")[0]
    if layer not in LAYER_COLOURS or "." in info.name:
        continue
    for shape in top.shapes(index).each():
        net = str(shape.property("net") or "").replace("\\", "")
        if net in routed:
            wires.setdefault(layer, []).append((net, shape.bbox()))

# The view: the used spares and the nets they drive or read, with a margin. Tie nets that the
# spares left are drawn where they fall inside it.
area = db.Box()
for kind, box in cells:
    if kind == "used":
        area += box
for boxes in wires.values():
    for net, box in boxes:
        if not net.startswith("tie_"):
            area += box
area = area.enlarged(int(MARGIN / source.dbu))

picture = db.Layout()
picture.dbu = source.dbu
view_cell = picture.create_cell("view")
def add_layer(number, colour, fill):
    index = picture.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    return index, properties


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layers = []
for number, (kind, colour, fill) in enumerate([("cell", 0xc8c8c8, False), ("freed", 0xff8c00, True),
                                               ("used", 0xd00000, True)], start=1):
    index, properties = add_layer(number, colour, fill)
    layers.append(properties)
    for cell_kind, box in cells:
        if cell_kind == kind and box.overlaps(area):
            view_cell.shapes(index).insert(box & area)
for number, (layer, colour) in enumerate(LAYER_COLOURS.items(), start=10):
    index, properties = add_layer(number, colour, True)
    layers.append(properties)
    for net, box in wires.get(layer, []):
        if box.overlaps(area):
            view_cell.shapes(index).insert(box & area)

view.show_layout(picture, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(area.left * source.dbu, area.bottom * source.dbu, area.right * source.dbu, area.top * source.dbu))
aspect = area.height() / max(area.width(), 1)
view.save_image(names["out"], SIDE, max(200, int(SIDE * aspect)))
print(f"patch picture: {len(used)} spares, {len(freed)} freed cells, {len(routed)} nets, "
      f"{area.width() * source.dbu:.0f} x {area.height() * source.dbu:.0f} um")
