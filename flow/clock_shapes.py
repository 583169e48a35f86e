import os
import sys

import odb

# The wires of every clock net, which the fill keeps further away from.
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CLOCK_DB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
nets = count = 0
with open(os.environ["CLOCK_SHAPES"], "w") as stream:
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        nets += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                stream.write(f"{shape.getTechLayer().getName()} {shape.xMin() / scale:.3f} {shape.yMin() / scale:.3f} "
                             f"{shape.xMax() / scale:.3f} {shape.yMax() / scale:.3f}\n")
                count += 1
if not count:
    sys.exit(f"clock shapes: no clock wire in {os.environ['CLOCK_DB']}")
print(f"clock shapes: {count} wire shapes of {nets} clock nets")
