#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

ROUTING = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILLER = 22

parser = argparse.ArgumentParser(description="The fill shapes in a GDS's top cell on the routing layers, in um.")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("out")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
if not layout.has_cell(options.top):
    sys.exit(f"fill shapes: {options.gds} has no cell {options.top}")
top = layout.cell(options.top)
count = 0
with open(options.out, "w") as stream:
    for number, name in ROUTING.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        # Slotted fill has L-shaped and other rectilinear parts, which go to the database as boxes.
        for shape in top.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon()):
                sys.exit(f"fill shapes: a fill shape on {name} at {shape.dbbox()} is neither box nor polygon")
            for part in shape.polygon.decompose_trapezoids():
                box = part.bbox()
                if part.num_points() != 4 or part.area() != box.area():
                    sys.exit(f"fill shapes: a fill shape on {name} at {shape.dbbox()} is not rectilinear")
                box = box.to_dtype(layout.dbu)
                stream.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                count += 1
print(f"fill shapes: {count} boxes from {options.gds} in {options.out}")
