import math
import re
import sys
import tomllib
from collections import Counter

import odb

PLANNED_RATIO_TOLERANCE = 0.1
MAX_CHANNEL_UM = 25.0
# The spare cells come on top of the outline's planned utilization. The figure without them
# still holds their clock tree and repair.
SPARE_POINTS = 1.0

SIDES = {
    "alcor_tile": [
        (r"west_.*", "west"),
        (r"east_.*", "east"),
        (r"seed_.*|slot_.*|kernel.*|enable|result_.*|clk|rst_n|scan_.*|edge_.*", "south"),
    ],
    "alcor_suf": [
        (r"s_tower_.*", "west"),
        (r"m_result_.*", "east"),
        (r"s_axil_.*|clk|rst_n|axil_clk|axil_rst_n|test_mode|scan_.*", "south"),
    ],
}

failures = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def settings(*files):
    found = {}
    text = ""
    for name in files:
        text += open(name).read()
    text = text.replace("\\\n", " ")
    for match in re.finditer(r"^(\w+)[ \t]*:=[ \t]*(.*)$", text, re.M):
        found[match.group(1)] = match.group(2).strip()
    return found


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def area(rect, dbu):
    return rect.dx() * rect.dy() / dbu / dbu


def overlap(a, b):
    return a.xMax() > b.xMin() and b.xMax() > a.xMin() and a.yMax() > b.yMin() and b.yMax() > a.yMin()


def pins_face(inst):
    # The sides of the macro's outline that its signal pins lie on, after its orientation.
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        return {orient}
    outline = odb.Rect(0, 0, width, height)
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                if orient in ("MX", "R180"):
                    y0, y1 = height - y1, height - y0
                if orient in ("MY", "R180"):
                    x0, x1 = width - x1, width - x0
                sides.add(side_of(odb.Rect(x0, y0, x1, y1), outline))
    return sides


def starts_chain(net, blocks):
    """A scan input reaches a scan flop's SCD, or a tile's scan input, through port, repair and hold buffers."""
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.getMTerm().getName() == "SCD" or (master.getName() in blocks and
                                                    iterm.getMTerm().getName().startswith("scan_in")):
            return True
        if master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")) and iterm.getMTerm().getName() == "A":
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None and starts_chain(output, blocks):
                return True
    return False


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    flow = settings("flow/outline.mk", f"flow/{level}.mk")
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    die = block.getDieArea()
    core = block.getCoreArea()
    blocks = flow.get("BLOCKS", "").split()
    print(f"{level}: {sys.argv[1]}")

    # UTILIZATION
    cells = srams = footprints = 0.0
    macros = []
    tiles = []
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName() in blocks:
            footprints += size
            tiles.append(inst)
        elif master.isBlock():
            srams += size
            macros.append(inst)
        elif master.getType() != "CORE_SPACER":
            cells += size
            if inst.getName().startswith("spare_"):
                spares.append(inst)
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu for inst in spares)
    free = area(core, dbu) - footprints
    utilization = 100.0 * (cells + srams) / free
    without = 100.0 * (cells - spare_area + srams) / free
    limit = 100.0 * float(flow["UTILIZATION"])
    print(f"note  utilization {without:.2f}% without the spare cells")
    check(utilization <= limit + SPARE_POINTS,
          f"utilization {utilization:.2f}% with the spare cells, within {SPARE_POINTS:.0f} point of the planned {limit:.0f}%")

    # SPARE CELLS
    clusters = {}
    for inst in spares:
        cluster = re.match(r"spare_\d+_\d+_", inst.getName())
        if cluster:
            clusters.setdefault(cluster.group(0), []).append(inst)
    check(bool(clusters), f"{len(spares)} spare cells, {len(clusters)} clusters")
    for master, count in sorted(Counter(inst.getMaster().getName() for inst in spares).items()):
        print(f"note  spare {master}: {count}")
    standard = free - srams
    print(f"note  spare cells {spare_area:.0f} um2, {100.0 * spare_area / cells:.2f}% of the standard cells' "
          f"{cells:.0f} um2 and {100.0 * spare_area / standard:.2f}% of the core's standard-cell area of {standard:.0f} um2")
    check(all(inst.getPlacementStatus() == "FIRM" for inst in spares), "every spare cell is fixed")
    gates = [inst for inst in spares if inst.getMaster().findMTerm("CLK") is None]
    check(all(inst.isDoNotTouch() for inst in gates), f"the {len(gates)} spare gates and tie cells are dont_touch")
    flops = [inst for inst in spares if inst.getMaster().findMTerm("CLK") is not None]
    check(all(inst.findITerm("CLK").getNet() is not None for inst in flops), f"the {len(flops)} spare flops and clock gates are clocked")

    # Every row site, sampled at one in ten outside placement blockages, against the nearest
    # cluster's centre.
    centres = []
    for members in clusters.values():
        boxes = [inst.getBBox() for inst in members]
        centres.append((sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes),
                        sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes)))
    blocked = [blockage.getBBox() for blockage in block.getBlockages()]
    farthest, where, sites = 0.0, None, 0
    for row in block.getRows():
        box = row.getBBox()
        step = row.getSite().getWidth()
        y = (box.yMin() + box.yMax()) / 2
        for x in range(box.xMin() + step // 2, box.xMax(), 10 * step):
            if any(b.xMin() <= x < b.xMax() and b.yMin() <= y < b.yMax() for b in blocked):
                continue
            sites += 1
            nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
            if nearest > farthest:
                farthest, where = nearest, (x, y)
    reach = float(flow["SPARE_REACH"])
    place = f" at ({where[0] / dbu:.1f}, {where[1] / dbu:.1f}) um" if where else ""
    check(farthest / dbu <= reach, f"farthest of {sites} row sites {farthest / dbu:.1f} um from a spare cluster{place}, "
          f"within {reach:.0f} um")

    # OUTLINE
    if tiles:
        ratio = die.dx() / die.dy()
        planned = float(flow["ASPECT_RATIO"])
        check(abs(ratio - planned) <= PLANNED_RATIO_TOLERANCE,
              f"die {die.dx() / dbu:.0f} x {die.dy() / dbu:.0f} um, ratio {ratio:.2f}:1 against {planned}:1")

    # MACROS
    manufacturing = db.getTech().getManufacturingGrid()
    for inst in macros + tiles:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
              and box.yMax() <= core.yMax(), f"{name} lies inside the core")
        check(box.xMin() % manufacturing == 0 and box.yMin() % manufacturing == 0,
              f"{name} is on the manufacturing grid")
        for other in macros + tiles:
            if other is not inst and other.getName() > name:
                check(not overlap(box, other.getBBox()), f"{name} clear of {other.getName()}")
    for inst in macros:
        box = inst.getBBox()
        check(abs(box.yMin() - core.yMin()) <= dbu, f"{inst.getName()} stands on the core's south edge")
        check(pins_face(inst) == {"north"}, f"{inst.getName()} ({inst.getOrient()}) has its pins facing north")

    # TILES AND CHANNELS
    if tiles:
        row = sorted(tiles, key=lambda inst: inst.getBBox().xMin())
        for inst in row:
            check(abs(inst.getBBox().yMax() - core.yMax()) <= dbu, f"{inst.getName()} stands on the core's north edge")
            check(pins_face(inst) >= {"south"}, f"{inst.getName()} has its south pins facing the band")
        blockages = [blockage.getBBox() for blockage in block.getBlockages()]
        for left, right in zip(row, row[1:]):
            a, b = left.getBBox(), right.getBBox()
            width = (b.xMin() - a.xMax()) / dbu
            check(0 < width <= MAX_CHANNEL_UM, f"channel {left.getName()} to {right.getName()} is {width:.2f} um")
            covered = any(c.xMin() <= a.xMax() and b.xMin() <= c.xMax() and c.yMin() <= a.yMin()
                          and a.yMax() <= c.yMax() for c in blockages)
            check(covered, f"channel {left.getName()} to {right.getName()} is a placement blockage")
            channel = odb.Rect(a.xMax(), a.yMin(), b.xMin(), a.yMax())
            inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
                      and inst.isPlaced() and overlap(inst.getBBox(), channel)]
            check(not inside, f"channel {left.getName()} to {right.getName()} holds no cell")
        first = row[1].getBBox()
        kernel = [inst for inst in macros if "_1P_" in inst.getMaster().getName()]
        check(len(kernel) == 1 and kernel[0].getBBox().xMin() < first.xMax()
              and first.xMin() < kernel[0].getBBox().xMax(), "the kernel SRAM stands under tile 1")
        results = sorted((inst for inst in macros if "_2P_" in inst.getMaster().getName()),
                         key=lambda inst: inst.getBBox().xMin())
        check(len(results) == 2 and abs(results[-1].getBBox().xMax() - core.xMax()) <= dbu
              and all(inst.getBBox().xMin() > kernel[0].getBBox().xMax() for inst in results),
              "the result SRAMs stand at the east end")

    # PINS
    heights = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not boxes:
            check(False, f"{name} is placed")
            continue
        side = side_of(boxes[0], die)
        expected = next((edge for pattern, edge in SIDES[level] if re.fullmatch(pattern, name)), None)
        check(side == expected, f"{name} on the {side} edge, planned {expected}")
        heights[name] = boxes[0].yMin()
    if level == "alcor_tile":
        for name in heights:
            if name.startswith("west_"):
                partner = name.replace("west_in_", "east_out_").replace("west_out_", "east_in_")
                check(heights.get(partner) == heights[name], f"{name} faces {partner} of the west neighbour")

    # LAYERS
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    check(flow["MAX_ROUTING_LAYER"] == top_layer, f"the flow routes signals up to {flow['MAX_ROUTING_LAYER']}, "
          f"the specification's top layer is {top_layer}")
    tech = db.getTech()
    highest = tech.findLayer(top_layer).getRoutingLevel()
    supply = tech.findLayer(supply_layer).getRoutingLevel()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                limit_level = supply if bterm.getSigType() in ("POWER", "GROUND") else highest
                if layer.getRoutingLevel() > limit_level:
                    check(False, f"{bterm.getName()} has a pin on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layers.add(wire.getTechLayer().getName())
        above = [layer for layer in layers if tech.findLayer(layer).getRoutingLevel() > supply]
        check(not above, f"{net.getName()} is drawn up to {supply_layer} and no higher")
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins()
                for box in bpin.getBoxes()}
        check(pins == {supply_layer}, f"{net.getName()} has its block pins on {supply_layer}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > highest:
                check(False, f"{net.getName()} is routed on {layer.getName()}")
                break

    # SCAN
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        print(f"note  {len(flops)} scan flops, chains not stitched yet")
    else:
        check(len(stitched) == len(flops), f"{len(stitched)} of {len(flops)} scan flops are on a chain")
        chains = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())
                  and bterm.getNet() is not None and starts_chain(bterm.getNet(), blocks)]
        planned = 2 + 2 * len(tiles)
        check(len(chains) == planned, f"{len(chains)} chains start at scan_in, {planned} planned at this level")

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
