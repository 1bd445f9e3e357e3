"""GDS of a routed level: its DEF with the layouts of the cells, SRAMs and partitions merged in.

klayout -b -r flow/lib/gds.py -rd def=DEF -rd out=GDS -rd top=NAME -rd inputs=LIST

LIST has a line each for the layer map (map FILE), the LEFs (lefs FILE ..) and the layouts of
the cells (layouts FILE ..).
"""

import os
import sys

import klayout.db as db

names = globals()
def_file = names["def"]
out_file = names["out"]
top_name = names["top"]
listing_file = names["inputs"]
lists = {}
with open(listing_file) as listing:
    for line in listing:
        key, *paths = line.split()
        lists[key] = paths

# The DEF is read with the kit's layer map, which puts pins on datatype 2 and their labels on 25.
# Every macro, standard cell, SRAM or partition takes its drawn layout from the given files, and
# no LEF geometry is drawn.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(lists["map"][0])
# KLayout looks for relative LEF paths beside the DEF, and drops the vias it can't find with only
# a warning, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in lists["lefs"]]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in lists["layouts"]]
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# A cell whose layout is missing would be written empty, so the merge stops on one.
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_instances() == 0:
        empty.append(child.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# The kit's 256x64 and 512x64 layouts hold cells of one name and different content, so a merge of
# both renames the second set ($1), and a chip that loads both products' GDS would find two cells
# of one name. Every cell below an SRAM takes the SRAM's name in front, in both products alike.
srams = sorted((cell for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_1P_")
                and cell.name.endswith("_bist")), key=lambda cell: cell.name)
prefixes = tuple(f"{sram.name}__" for sram in srams)
for sram in srams:
    for index in sorted(sram.called_cells(), key=lambda index: layout.cell(index).name):
        child = layout.cell(index)
        if not child.name.startswith(prefixes):
            child.name = f"{sram.name}__{child.name.split('$')[0]}"

# The library and cell records carry no write time, so that one layout gives the same bytes on
# every build and the package's checksum names the GDS that sign-off read.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {out_file}, top {top_name}, {layout.cells()} cells")
