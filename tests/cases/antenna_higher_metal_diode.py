# Bad input for the strict antenna check: a gate under 50 um2 of Metal2 whose diode joins it only
# through Metal3. The kit's deck counts the diode for the whole net and passes it; the strict
# deck must flag Metal2 (ratio 250 against 200). Run with: python3 FILE OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000)))


# Transistor: 0.2 um2 of gate, poly contacted on the field
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.4, 1.1, 2.0)
box(5, 0.8, 1.5, 1.2, 2.0)
box(6, 0.92, 1.62, 1.08, 1.78)
box(8, 0.7, 1.45, 1.3, 1.95)
box(19, 0.905, 1.605, 1.095, 1.795)

# Metal2 plate on the gate net: 50 um2
box(10, 0.5, 1.3, 10.5, 6.3)

# Diode of 1 um2, joined to the plate only by a Metal3 bridge
box(1, 20.0, 0.0, 21.0, 1.0)
box(6, 20.42, 0.42, 20.58, 0.58)
box(8, 20.2, 0.2, 20.8, 0.8)
box(19, 20.405, 0.405, 20.595, 0.595)
box(10, 20.2, 0.2, 20.8, 0.8)
box(29, 20.405, 0.405, 20.595, 0.595)
box(29, 10.005, 5.705, 10.195, 5.895)
box(30, 9.8, 0.2, 20.8, 0.8)
box(30, 9.8, 0.2, 10.4, 6.1)

layout.write(sys.argv[1])
