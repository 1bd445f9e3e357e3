#!/usr/bin/env python3
"""Shapes of a merged GDS inside a rectangle, such as the top's keep-out.

    keepout_shapes.py GDS X0 Y0 X1 Y1      (um)

Prints, for each layer and datatype with shapes that reach inside the rectangle, their count,
how far the deepest reaches in from the nearest edge, and the cells that hold them, then one
closing line: PASS when no routing or via layer of the kit is among them, FAIL otherwise. Runs
in KLayout's Python (klayout.db). Shapes that only touch an edge do not count.
"""
import sys

import klayout.db as db

# The kit's routing and via layers by layer number; their drawing (0), pin (2) and fill (22)
# datatypes are metal
CONDUCTORS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(argv[1])
    top = layout.top_cell()
    area = db.DBox(*(float(value) for value in argv[2:6])).to_itype(layout.dbu)
    inside = db.Box(area.left + 1, area.bottom + 1, area.right - 1, area.top - 1)
    conductors = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        deepest = 0
        cells = set()
        shapes = top.begin_shapes_rec_touching(index, inside)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()) & area
            if not box.empty() and box.width() > 0 and box.height() > 0:
                count += 1
                deepest = max(deepest, min(box.right - area.left, area.right - box.left,
                                           box.top - area.bottom, area.top - box.bottom))
                cells.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
        if count:
            name = CONDUCTORS.get(info.layer, "") if info.datatype in (0, 2, 22) else ""
            conductors += count if name else 0
            print(f"{info.layer}/{info.datatype} {name or 'other'}: {count} shapes, deepest "
                  f"{deepest * layout.dbu:.3f} um in, cells {', '.join(sorted(cells)[:6])}")
    verdict = "PASS" if conductors == 0 else "FAIL"
    print(f"keep-out: {conductors} shapes on routing or via layers inside "
          f"({', '.join(argv[2:6])}) um, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
