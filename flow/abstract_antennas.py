import os
import re
import sys


# An abstract carries no antenna figures. Each signal pin gets the gate area of the inputs and
# the diffusion area of the drivers and diodes on its net, from the cells' LEF, so that the
# level above can protect the wire it brings to the pin and its own antenna check can judge it.
def pin_antenna(bterm, fail):
    gate = 0.0
    diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        if iterm.getInst().getMaster().isBlock():
            fail(f"{bterm.getName()} reaches the block pin {iterm.getInst().getName()}/{mterm.getName()}, "
                 "which has no antenna figures")
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += max(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


def add_antennas(block, text, fail):
    def with_antenna(match):
        bterm = block.findBTerm(match.group(1))
        if bterm is None:
            fail(f"the abstract names the pin {match.group(1)}, which the database does not hold")
        gate, diffusion = pin_antenna(bterm, fail)
        lines = ""
        if gate:
            lines += f"    ANTENNAGATEAREA {gate:.4f} ;\n"
        if diffusion:
            lines += f"    ANTENNADIFFAREA {diffusion:.4f} ;\n"
        if not lines:
            fail(f"{bterm.getName()} has neither a gate nor a diffusion on its net")
        return match.group(0) + lines

    text, count = re.subn(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n", with_antenna, text, flags=re.M)
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    if count != len(signals):
        fail(f"antenna figures for {count} pins, and the block has {len(signals)} signal pins")
    return text, count


# PINS WHOSE DIODE JOINS ABOVE THE GATE
# The abstract credits a pin's diffusion at every layer, but a diode that the block's router joins
# through a higher metal than its gates protects nothing while the lower metal is etched. The
# kit's antenna deck with diodes credited only where joined found such a pin (seed_data[11], its
# hold buffer on Metal2, its diode joined through Metal3) behind a top wire at a ratio of 211.8
# against 200. A pin is listed when, for some layer from the pin's own upwards, the wire, vias and
# pin shapes on that layer and below join a gate to the pin and no diffusion. The level above then
# puts a diode of its own beside the pin.
def wire_shapes(net, fail):
    """Segments (level, x0, y0, x1, y1) and vias (lower level, upper level, x, y) of a routed net."""
    import odb
    opcodes = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}
    segments = []
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        opcode = opcodes.get(decoder.next())
        if opcode == "END_DECODE":
            break
        if opcode in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = decoder.getLayer()
            last = None
        elif opcode in ("POINT", "POINT_EXT"):
            x, y = decoder.getPoint()[:2]
            start = last if last is not None else (x, y)
            segments.append((layer.getRoutingLevel(), start[0], start[1], x, y))
            last = (x, y)
        elif opcode in ("VIA", "TECH_VIA"):
            via = decoder.getTechVia() if opcode == "TECH_VIA" else decoder.getVia()
            lower = via.getBottomLayer().getRoutingLevel()
            upper = via.getTopLayer().getRoutingLevel()
            if last is None:
                fail(f"{net.getName()}: a via with no point before it in the wire")
            vias.append((lower, upper, last[0], last[1]))
            layer = via.getTopLayer() if layer.getRoutingLevel() == lower else via.getBottomLayer()
        elif opcode in ("RECT", "ITERM", "BTERM", "RULE", "COLINEAR", "NOP"):
            continue
        else:
            fail(f"{net.getName()}: wire opcode {opcode} not read")
    return segments, vias


def overlap(a, b):
    """Two boxes (x0, y0, x1, y1), corners in any order, touch or overlap."""
    ax0, ax1 = sorted((a[0], a[2]))
    ay0, ay1 = sorted((a[1], a[3]))
    bx0, bx1 = sorted((b[0], b[2]))
    by0, by1 = sorted((b[1], b[3]))
    return not (ax1 < bx0 or bx1 < ax0 or ay1 < by0 or by1 < ay0)


def unprotected_layer(bterm, fail):
    """The lowest layer at which the pin is joined to a gate and to no diffusion, or None."""
    net = bterm.getNet()
    if net.getWire() is None:
        fail(f"{bterm.getName()}: its net {net.getName()} has no routed wire")
    segments, vias = wire_shapes(net, fail)
    shapes = []   # (level, box, kind)
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion = sum(area for area, _ in mterm.getDiffArea()) > 0.0
        gate = iterm.isInputSignal() and mterm.hasDefaultAntennaModel() and not diffusion
        kind = "diffusion" if diffusion else ("gate" if gate else "other")
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.append((layer.getRoutingLevel(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), kind))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getRoutingLevel(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "pin"))
    pin_level = min(level for level, _, kind in shapes if kind == "pin")
    top_level = max([segment[0] for segment in segments] + [level for level, _, _ in shapes])
    for level in range(pin_level, top_level + 1):
        items = [(segment[0], segment[1:], "wire") for segment in segments if segment[0] <= level]
        items += [shape for shape in shapes if shape[0] <= level]
        parent = list(range(len(items)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for i, (level_i, box_i, kind_i) in enumerate(items):
            for j in range(i + 1, len(items)):
                level_j, box_j, kind_j = items[j]
                if level_i == level_j and "wire" in (kind_i, kind_j) and overlap(box_i, box_j):
                    parent[find(i)] = find(j)
        for lower, upper, x, y in vias:
            if upper > level:
                continue
            ends = [i for i, (level_i, box_i, kind_i) in enumerate(items)
                    if kind_i == "wire" and level_i in (lower, upper) and overlap(box_i, (x, y, x, y))]
            for end in ends[1:]:
                parent[find(end)] = find(ends[0])
        pins = {find(i) for i, item in enumerate(items) if item[2] == "pin"}
        kinds = {item[2] for i, item in enumerate(items) if find(i) in pins}
        if "gate" in kinds and "diffusion" not in kinds:
            return net.getBlock().getTech().findRoutingLayer(level).getName()
    return None


def unprotected_pins(block, fail):
    pins = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
            continue
        layer = unprotected_layer(bterm, fail)
        if layer:
            pins.append((bterm.getName(), layer))
    return pins


if __name__ == "__main__":
    from openroad import Design, Tech

    def fail(message):
        print(f"[ERROR FLW-0084] {message}")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["ANTENNA_DB"])
    lef_path = os.environ["ANTENNA_LEF"]
    text, count = add_antennas(design.getBlock(), open(lef_path).read(), fail)
    open(lef_path, "w").write(text)
    print(f"{lef_path}: {count} signal pins with antenna figures")
    pins = unprotected_pins(design.getBlock(), fail)
    with open(os.environ["ANTENNA_PINS"], "w") as listing:
        listing.write("# Generated by flow/abstract_antennas.py from the routed block: input pins joined to a gate\n"
                      "# and to no diffusion on the named layer and below.\n")
        for name, layer in pins:
            listing.write(f"{name} {layer}\n")
            print(f"{name}: joined to a gate and no diode up to {layer}")
    print(f"{os.environ['ANTENNA_PINS']}: {len(pins)} input pins whose diode is joined above a gate")
