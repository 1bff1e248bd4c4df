#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Metal spacing cases for check_metal_space.py
# ============================================================================
# make_cases.py FOLDER writes short_gap.gds and clear.gds there. On each of
# M1, M2 and M3 a long wire runs under the end of a short stub, both 18 nm
# wide. In short_gap.gds the stub's end is 14 nm from the wire, and in
# clear.gds 36 nm, which every spacing rule of the kit allows.

import os
import sys

import klayout.db as db

LAYERS = [(19, 0), (20, 0), (30, 0)]
WIDTH_UM = 0.018

if len(sys.argv) != 2:
    sys.exit("usage: make_cases.py FOLDER")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

for name, gap in (("short_gap", 0.014), ("clear", 0.036)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_space_" + name)
    for row, (number, datatype) in enumerate(LAYERS):
        shapes = top.shapes(layout.layer(number, datatype))
        base = row * 1.0
        shapes.insert(db.DBox(0.0, base, 2.0, base + WIDTH_UM))
        stub_bottom = base + WIDTH_UM + gap
        shapes.insert(db.DBox(1.0, stub_bottom, 1.0 + WIDTH_UM, stub_bottom + 0.2))
    layout.write(os.path.join(folder, name + ".gds"))
    print("wrote %s.gds (gap %.0f nm)" % (os.path.join(folder, name), gap * 1000.0))
