#!/usr/bin/env python3
import argparse
import json
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# KIT LAYERS
# (layer, datatype); fill goes on datatype 22 of the layer it fills.
DRAWN = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
         "TopMetal1": 126, "TopMetal2": 134}
PIN, FILLER, NOFILL, SLIT = 2, 22, 23, 24
CONT, NSD_BLOCK, PSD, SALBLOCK, TRANS, NWELL, PWELL_BLOCK, NO_METAL_FILLER = \
    (6, 0), (7, 21), (14, 0), (28, 0), (26, 0), (31, 0), (46, 21), (160, 0)
BOUNDARY = (189, 4)

# Metal1, Metal3 and Metal5 route across, Metal2 and Metal4 upright; the kit's 5 x 2 um shape
# lies along each layer's tracks.
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}


def arguments():
    parser = argparse.ArgumentParser(description="Density fill of a level's GDS, in its top cell.")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="layers filled inside the level's own area, for example 'Activ Metal1'")
    parser.add_argument("--die-layers", default="", help="layers filled over the whole outline, blocks included")
    parser.add_argument("--blocks", default="", help="hardened blocks whose outlines the level's own area leaves out")
    parser.add_argument("--edge", type=float, required=True, help="strip kept clear inside the outline and around each block, um")
    parser.add_argument("--metal-spaces", type=lambda text: [float(value) for value in text.split()], required=True,
                        help="distances from fill to other metal on Metal1 to Metal5 to try, widest first, um")
    parser.add_argument("--clock-shapes", help="the clock nets' wires, a line 'LAYER X0 Y0 X1 Y1' in um each")
    parser.add_argument("--clock-space", type=float, default=0.0, help="fill to clock wires on its own layer, um")
    parser.add_argument("--clock-cover", type=float, default=0.0,
                        help="fill to clock wires on the layers below and above, um beyond their edges")
    parser.add_argument("--target", type=float, default=38.0, help="density in percent up to which finer fill is added")
    parser.add_argument("--spares", required=True, help="the spare cells that placement listed, a line 'NAME MASTER X0 Y0 X1 Y1' in um each")
    parser.add_argument("--threads", type=int, default=4, help="layers filled side by side")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


class Level:
    def __init__(self, options):
        self.layout = db.Layout()
        self.layout.read(options.gds)
        self.dbu = self.layout.dbu
        if not self.layout.has_cell(options.top):
            sys.exit(f"fill: {options.gds} has no cell {options.top}")
        self.top = self.layout.cell(options.top)
        self.blocks = [self.layout.cell(name).cell_index() for name in options.blocks.split()
                       if self.layout.has_cell(name)]
        if len(self.blocks) != len(options.blocks.split()):
            sys.exit(f"fill: {options.gds} lacks a block of {options.blocks}")
        self.drawn = {}
        self.area = self.outline().area()

    def um(self, value):
        return int(round(value / self.dbu))

    def shapes(self, layer, datatype, blocks=True):
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        shapes = self.top.begin_shapes_rec(index)
        if not blocks and self.blocks:
            shapes.unselect_cells(self.blocks)
        began = time.time()
        region = db.Region(shapes)
        region.merge()
        print(f"  {layer}/{datatype}: {region.count()} shapes in {time.time() - began:.1f} s", flush=True)
        return region

    def density(self, layer, fill):
        """The layer's density over the outline with the fill, the blocks' own fill included."""
        if layer not in self.drawn:
            self.drawn[layer] = (self.shapes(DRAWN[layer], 0) + self.shapes(DRAWN[layer], FILLER)).merged().area()
        return (self.drawn[layer] + fill.area()) / self.area

    def own_shapes(self, layer, datatype):
        index = self.layout.find_layer(layer, datatype)
        return db.Region() if index is None else db.Region(self.top.shapes(index))

    def outline(self):
        boundary = self.shapes(*BOUNDARY, blocks=False)
        if boundary.count() != 1:
            sys.exit(f"fill: expected one boundary shape on {BOUNDARY}, found {boundary.count()}")
        return boundary

    def instances(self, blocks):
        region = db.Region()
        for instance in self.top.each_inst():
            if (instance.cell_index in self.blocks) == blocks:
                region.insert(instance.bbox())
        region.merge()
        return region

    def place(self, layer, free, size, space, origin, name):
        """Fill boxes of the given size on a grid of size plus space, wherever a box lies wholly in free."""
        width, height = (self.um(value) for value in size)
        pitch_x, pitch_y = self.um(size[0] + space), self.um(size[1] + space)
        index = self.layout.layer(DRAWN[layer], FILLER)
        pattern = self.layout.create_cell(f"fill_{name}")
        pattern.shapes(index).insert(db.Box(0, 0, width, height))
        holder = self.layout.create_cell(f"fill_{name}_holder")
        holder.fill_region(free, pattern.cell_index(), db.Box(0, 0, width, height), db.Vector(pitch_x, 0),
                           db.Vector(0, pitch_y), origin, None, db.Vector(), None)
        placed = db.Region()
        placed.insert(holder.begin_shapes_rec(index))
        pattern_index = pattern.cell_index()
        self.layout.delete_cell_rec(holder.cell_index())
        if self.layout.is_valid_cell_index(pattern_index):
            self.layout.delete_cell(pattern_index)
        return placed

    def add(self, layer, fill):
        self.top.shapes(self.layout.layer(DRAWN[layer], FILLER)).insert(fill)


# Fill under and over a clock wire couples to it as much as fill beside it, so the clock wires
# of the layers below and above are kept clear too.
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def clock_wires(level, path, layer):
    """The clock wires on the layer, and those on the layers below and above."""
    index = STACK.index(layer)
    own, near = db.Region(), db.Region()
    with open(path) as stream:
        for line in stream:
            name, *box = line.split()
            if name == layer:
                own.insert(db.DBox(*map(float, box)).to_itype(level.dbu))
            elif name in STACK[max(index - 1, 0):index + 2]:
                near.insert(db.DBox(*map(float, box)).to_itype(level.dbu))
    return own, near


def metal_fill(level, layer, area, options, origin):
    # M*Fil.c to the layer's own metal, pins and earlier fill; M*Fil.d to TRANS.
    number = DRAWN[layer]

    def near(*key):
        return level.shapes(*key, blocks=False)
    metal = near(number, 0) + near(number, PIN) + near(number, FILLER)
    fixed = near(*TRANS).sized(level.um(1.0)) + near(number, NOFILL) + near(number, SLIT) + near(*NO_METAL_FILLER)
    if options.clock_shapes:
        own, near = clock_wires(level, options.clock_shapes, layer)
        fixed += own.sized(level.um(options.clock_space)) + near.sized(level.um(options.clock_cover))

    # The kit's shape, 5 x 2 um at its 1.2 um spacing. Where the layer stays under the target,
    # the room that those shapes leave takes slotted fill as well, and failing that, slotted
    # fill takes the whole free area. The fill keeps the first distance from the wires that
    # reaches the target, the widest first, since the nearest fill couples most.
    target = options.target / 100.0
    size = (5.0, 2.0) if layer in HORIZONTAL else (2.0, 5.0)
    for space in options.metal_spaces:
        free = area - metal.sized(level.um(space)) - fixed
        fill = level.place(layer, free, size, 1.2, origin, f"{layer}_kit")
        if level.density(layer, fill) < target:
            fill += slotted(level, free - fill.sized(level.um(0.42)), origin)
        if level.density(layer, fill) < target:
            fill = slotted(level, free, origin)
        fill = clean(level, fill)
        print(f"{layer}: {100.0 * level.density(layer, fill):.2f}% with fill {space} um from the wires", flush=True)
        if level.density(layer, fill) >= target:
            break
    return fill


def clean(level, fill):
    """Fill less every part that breaks M*Fil.a1 (1 um wide) or M*Fil.b (0.42 um apart), notches included.

    Slotted parts can meet at a corner, or leave a notch, where their room narrowed."""
    for _ in range(3):
        bad = fill.width_check(level.um(1.0)).polygons(1) + fill.space_check(level.um(0.42)).polygons(1)
        if bad.is_empty():
            return fill
        fill = fill - fill.interacting(bad)
    sys.exit("fill: parts that break M*Fil.a1 or M*Fil.b are left after three rounds")


def slotted(level, room, origin):
    """Room cut by 0.42 um slots every 5.42 um (M*Fil.a2, M*Fil.b), less every part under 1 um wide (M*Fil.a1)."""
    box = room.bbox()
    pitch, slot, half = level.um(5.42), level.um(0.42), level.um(0.5)
    grid = db.Region()
    first_x = origin.x + ((box.left - origin.x) // pitch) * pitch
    first_y = origin.y + ((box.bottom - origin.y) // pitch) * pitch
    for x in range(first_x, box.right, pitch):
        for y in range(first_y, box.top, pitch):
            grid.insert(db.Box(x, y, x + pitch - slot, y + pitch - slot))
    return (room & grid).sized(-half).sized(half) & room


def front_fill(level, area, origin):
    # Every device shape lies inside a cell, so each cell's outline, widened by the largest
    # distance that the rules ask of fill, keeps Activ and GatPoly fill clear of them all, and no
    # fill lies over a cell: AFil.c (1.1 um to GatPoly and Cont), AFil.c1 (0.42 um to Activ),
    # AFil.d (1.0 um to NWell), AFil.e (1.0 um to TRANS), AFil.i (1.5 um to PWell:block), GFil.d
    # (1.1 um to Activ, GatPoly, Cont, pSD, nSD:block and SalBlock), GFil.e and GFil.f (1.1 um to
    # NWell and TRANS). Shapes drawn in the level's own cell are kept clear alike.
    keep = level.instances(blocks=False)
    for key in ((DRAWN["Activ"], 0), (DRAWN["GatPoly"], 0), CONT, NSD_BLOCK, PSD, SALBLOCK, TRANS, NWELL,
                PWELL_BLOCK):
        keep += level.own_shapes(*key)
    keep = keep.sized(level.um(1.5))
    keep += level.own_shapes(DRAWN["Activ"], NOFILL) + level.own_shapes(DRAWN["GatPoly"], NOFILL)

    # The kit's shapes: Activ 3.4 x 3.4 um at 1.6 um (AFil.b asks 0.42), GatPoly 5 x 1.4 um at
    # 3.6 um (GFil.c asks 0.8). GatPoly fill keeps 1.1 um from Activ fill as from Activ, so that no
    # fill shape forms a gate.
    free = area - keep
    activ = level.place("Activ", free, (3.4, 3.4), 1.6, origin, "Activ")
    poly = level.place("GatPoly", free - activ.sized(level.um(1.1)), (5.0, 1.4), 3.6, origin, "GatPoly")
    return activ, poly


def top_metal_fill(level, area, origin):
    # TM1Fil.c (3.0 um to TopMetal1) and TM1Fil.d (4.9 um to TRANS); the kit's 5 x 10 um shape at
    # TM1Fil.b's 3.0 um.
    number = DRAWN["TopMetal1"]
    keep = (level.shapes(number, 0) + level.shapes(number, PIN) + level.shapes(number, FILLER)).sized(level.um(3.0))
    keep += level.shapes(*TRANS).sized(level.um(4.9)) + level.shapes(number, NOFILL) + level.shapes(number, SLIT)
    keep += level.shapes(*NO_METAL_FILLER)
    return level.place("TopMetal1", area - keep, (5.0, 10.0), 3.0, origin, "TopMetal1")


def check_spares(level, path, gds):
    """Every spare cell that placement listed stands in the GDS with its master, at its place."""
    with open(path) as stream:
        listed = [line.split() for line in stream if line.strip()]
    if not listed:
        sys.exit(f"fill: {path} lists no spare cell")
    boundary = level.layout.find_layer(*BOUNDARY)
    masters = {master for name, master, *box in listed}
    placed = set()
    for instance in level.top.each_inst():
        master = instance.cell.name
        if master in masters:
            box = instance.cell.bbox_per_layer(boundary).transformed(instance.trans)
            placed.add((master, box.left, box.bottom, box.right, box.top))
    missing = [name for name, master, *box in listed
               if (master, *(level.um(float(value)) for value in box)) not in placed]
    if missing:
        sys.exit(f"fill: {len(missing)} of {len(listed)} spare cells are missing from {gds} or moved: {' '.join(missing[:20])}")
    print(f"fill: {len(listed)} spare cells as placed")


def fill_group(options, group):
    """The fill of one group of layers, in a process of its own, as polygons in database units."""
    level = Level(options)
    outline = level.outline()
    box = outline.bbox()
    origin = db.Point(box.left, box.bottom)
    edge = level.um(options.edge)

    # The level's own area keeps a strip inside its edge and around each block, which the wires
    # that meet the pins there can't reach into.
    die = outline.sized(-edge)
    own = die - level.instances(blocks=True).sized(edge)
    if group == ("TopMetal1",):
        fills = {"TopMetal1": top_metal_fill(level, die, origin)}
    elif group == ("Activ", "GatPoly"):
        fills = dict(zip(group, front_fill(level, own, origin)))
    else:
        fills = {group[0]: metal_fill(level, group[0], own, options, origin)}
    # Slotted fill leaves holes around wires that cross a slot's square, so each polygon goes
    # across with its holes: its hull alone covered the wire, and LVS found the nets shorted.
    return {layer: {"polygons": [[[(point.x, point.y) for point in polygon.each_point_hull()]] +
                                 [[(point.x, point.y) for point in polygon.each_point_hole(hole)]
                                  for hole in range(polygon.holes())] for polygon in fill.each()],
                    "before_pct": round(100.0 * level.density(layer, db.Region()), 2),
                    "with_fill_pct": round(100.0 * level.density(layer, fill), 2)}
            for layer, fill in fills.items()}


def main():
    options = arguments()
    if min(options.metal_spaces + [options.clock_space or 0.42]) < 0.42:
        sys.exit("fill: fill must keep M*Fil.c's 0.42 um from metal")
    start = time.time()
    check_spares(Level(options), options.spares, options.gds)
    layers = options.layers.split()
    groups = [(layer,) for layer in options.die_layers.split()]
    if any(layer != "TopMetal1" for layer in options.die_layers.split()):
        sys.exit(f"fill: whole-die fill is set up for TopMetal1 alone, not {options.die_layers}")
    if "Activ" in layers or "GatPoly" in layers:
        groups.append(("Activ", "GatPoly"))
    groups += [(layer,) for layer in layers if layer.startswith("Metal")]
    unknown = [layer for layer in layers if layer not in DRAWN or layer.startswith("Top")]
    if unknown:
        sys.exit(f"fill: unknown layers {' '.join(unknown)}")
    with ProcessPoolExecutor(max_workers=min(options.threads, len(groups))) as pool:
        results = list(pool.map(fill_group, [options] * len(groups), groups))
    print(f"fill shapes placed in {time.time() - start:.1f} s", flush=True)

    level = Level(options)
    report = {"gds": options.gds, "out": options.out, "edge_um": options.edge,
              "metal_spaces_um": options.metal_spaces, "clock_space_um": options.clock_space,
              "clock_cover_um": options.clock_cover, "target_pct": options.target, "layers": {}}
    for result in results:
        for layer, found in result.items():
            fill = db.Region()
            for hull, *holes in found["polygons"]:
                polygon = db.Polygon([db.Point(*point) for point in hull])
                for hole in holes:
                    polygon.insert_hole([db.Point(*point) for point in hole])
                fill.insert(polygon)
            report["layers"][layer] = {"shapes": fill.count(), "fill_um2": round(fill.area() * level.dbu ** 2, 1),
                                       "before_pct": found["before_pct"], "with_fill_pct": found["with_fill_pct"]}
            level.add(layer, fill)
            print(f"{layer}: {fill.count()} fill shapes, {found['before_pct']}% before the level's fill, "
                  f"{found['with_fill_pct']}% with it")
    # No time stamps, so that the same fill gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    level.layout.write(options.out, save)
    report["seconds"] = round(time.time() - start, 1)
    with open(options.report, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"fill: {options.out} in {report['seconds']} s")


if __name__ == "__main__":
    main()
