import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
BIN = 5000  # spatial bin of the shape index, in database units
SLANT_MARGIN = 100  # database units
VIA_MARGIN = 4.0  # um


class Unreadable(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Drop across the hierarchy and current density on the supply nets.")
    parser.add_argument("blocks", nargs="*", metavar="LEVEL=DIR", help="a block's sign-off output folder")
    parser.add_argument("--top", metavar="LEVEL=DIR", help="the top's sign-off output folder")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--total-pct", type=float, default=3.0, help="drop of the hierarchy, in percent of the supply")
    return parser.parse_args()


def folder_of(entry):
    level, _, path = entry.partition("=")
    if not level or not path:
        raise Unreadable(f"{entry} is not LEVEL=DIR")
    return level, Path(path)


# LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and, as the kit's rules
# give it, in mA per cut on a cut layer. Any other form of the statement is refused.
def limits(path):
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        statements = re.findall(r"^\s*DCCURRENTDENSITY\b([^;]*);", body, re.M)
        if not statements:
            continue
        if len(statements) > 1 or not re.fullmatch(r"\s*AVERAGE\s+[\d.]+\s*", statements[0]):
            raise Unreadable(f"{path}: layer {name} states DCCURRENTDENSITY as '{' / '.join(statements)}', which is not read")
        found[name] = (kind.group(1) if kind else "", float(statements[0].split()[1]))
    if not found:
        raise Unreadable(f"{path} states no DCCURRENTDENSITY")
    return found


# LAYOUT
class Layout:
    def __init__(self, folder):
        path = folder / "layout" / "final.odb"
        if not path.is_file():
            raise Unreadable(f"missing {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Unreadable(f"{path} holds no block")
        self.block = chip.getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.tech = self.db.getTech()

    def net(self, name):
        net = self.block.findNet(name)
        if net is None:
            raise Unreadable(f"{self.block.getName()} has no net {name}")
        return net

    # Wires, pins and the cells' pin shapes on the net, as the solver sees them, and every via.
    def shapes(self, net):
        wires = defaultdict(list)
        vias = defaultdict(list)
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    wires[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = [(cut.xMin() + x, cut.yMin() + y, cut.xMax() + x, cut.yMax() + y, cut.getTechLayer().getName())
                        for cut in via.getBoxes() if cut.getTechLayer().getType() == "CUT"]
                if not cuts:
                    raise Unreadable(f"via {via.getName()} of {net.getName()} at ({x / self.units}, {y / self.units}) has no cut")
                vias[cuts[0][4]].append(((x, y), cuts))
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    wires[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                wires[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        return {layer: Index(boxes) for layer, boxes in wires.items()}, vias

    def instances_of(self, master):
        return [inst.getName() for inst in self.block.getInsts() if inst.getMaster().getName() == master]

    def layer(self, name):
        layer = self.tech.findLayer(name)
        if layer is None:
            raise Unreadable(f"the technology has no layer {name}")
        return layer

    def level(self, name):
        return self.layer(name).getNumber()

    def cut_above(self, name):
        other = self.layer(name).getUpperLayer()
        return other.getName() if other is not None else None

    def cut_below(self, name):
        other = self.layer(name).getLowerLayer()
        return other.getName() if other is not None else None


class Index:
    def __init__(self, boxes):
        self.bins = defaultdict(list)
        for box in boxes:
            for i in range(box[0] // BIN, box[2] // BIN + 1):
                for j in range(box[1] // BIN, box[3] // BIN + 1):
                    self.bins[i, j].append(box)

    def holding(self, a, b, margin=0):
        """Boxes that hold both points, grown by margin."""
        low = (min(a[0], b[0]), min(a[1], b[1]))
        high = (max(a[0], b[0]), max(a[1], b[1]))
        found = {}
        for i in {(low[0] - margin) // BIN, (low[0] + margin) // BIN}:
            for j in {(low[1] - margin) // BIN, (low[1] + margin) // BIN}:
                for box in self.bins.get((i, j), []):
                    if (box[0] - margin <= low[0] and box[1] - margin <= low[1]
                            and box[2] + margin >= high[0] and box[3] + margin >= high[1]):
                        found[box] = True
        return list(found)


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def touching(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def distance(point, box):
    """Manhattan distance from a point to a box, zero inside it."""
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def cross_section(boxes, along, at):
    """Width of the merged boxes across a segment that runs along x (along=0) or y (along=1), at coordinate at."""
    spans = sorted((box[1 - along], box[3 - along]) for box in boxes)
    width = 0
    start, end = None, None
    for low, high in spans:
        if start is None or low > end:
            if start is not None and start <= at <= end:
                width = max(width, end - start)
            start, end = low, high
        else:
            end = max(end, high)
    if start is not None and start <= at <= end:
        width = max(width, end - start)
    return width


# RUN FILES
def read_rows(path, header):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        first = next(rows, None)
        if first != header:
            raise Unreadable(f"{path}: header {first} is not {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise Unreadable(f"{path} line {number}: {len(row)} fields, not {len(header)}")
            yield number, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path} line {line}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{path} line {line}: '{text}' is not a finite number")
    return value


def supply_of(folder, net):
    """The supply voltage that the sign-off's solver was given for the net."""
    script = folder / "ir" / f"{net}.tcl"
    if not script.is_file():
        raise Unreadable(f"missing {script}")
    match = re.search(r'^set ::so::volts "([\d.]+)"$', script.read_text(), re.M)
    if not match:
        raise Unreadable(f"{script} gives no supply voltage")
    return float(match.group(1))


def rails(folder):
    found = sorted(path.name[:-len(".voltage.csv")] for path in (folder / "ir").glob("*.voltage.csv"))
    if not found:
        raise Unreadable(f"no voltage file in {folder / 'ir'}")
    return found


def voltages(folder, net, ground):
    """Each row's drop from the rail's own voltage, in volts."""
    path = folder / "ir" / f"{net}.voltage.csv"
    supply = supply_of(folder, net)
    found = []
    for line, row in read_rows(path, VOLTAGE_HEADER):
        volts = number(path, line, row[5])
        for value in row[3:5]:
            number(path, line, value)
        found.append((row[0], row[1], volts if ground else supply - volts))
    if not found:
        raise Unreadable(f"{path} holds no row")
    return supply, found


# CURRENT DENSITY
def density(folder, layout, net, limit_of):
    """Per layer, the worst (ratio to the limit, figure, limit, unit, place) and the row counts."""
    path = folder / "ir" / f"{net.getName()}.current.csv"
    wires, vias = layout.shapes(net)
    units = layout.units
    terminals = set()
    voltage_path = folder / "ir" / f"{net.getName()}.voltage.csv"
    for line, row in read_rows(voltage_path, VOLTAGE_HEADER):
        terminals.add((row[2], round(number(voltage_path, line, row[3]) * units), round(number(voltage_path, line, row[4]) * units)))
    cut_index = {}
    for cut_layer, entries in vias.items():
        centers = defaultdict(int)
        boxes = defaultdict(int)
        spans = []
        for center, cuts in entries:
            centers[center] += len(cuts)
            for cut in cuts:
                boxes[(cut[0] + cut[2]) // 2, (cut[1] + cut[3]) // 2] += 1
            spans.append(((min(cut[0] for cut in cuts), min(cut[1] for cut in cuts),
                           max(cut[2] for cut in cuts), max(cut[3] for cut in cuts)), len(cuts)))
        cut_index[cut_layer] = (centers, boxes, spans)

    pin_centers = set()
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            pin_centers.add((layer.getName(), (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2))

    ends = terminals | pin_centers
    rows = 0
    largest_amps = 0.0
    worst = {}
    counts = defaultdict(int)
    largest = defaultdict(float)
    problems = []

    def judge(layer, figure, place, shape):
        kind, limit = limit_of(layer)
        ratio = figure / limit
        if (layer, shape) not in worst or ratio > worst[layer, shape][0]:
            worst[layer, shape] = (ratio, figure, limit, "mA/cut" if kind == "CUT" else "mA/um", place)

    for line, row in read_rows(path, CURRENT_HEADER):
        first = (row[0], round(number(path, line, row[1]) * units), round(number(path, line, row[2]) * units))
        second = (row[3], round(number(path, line, row[4]) * units), round(number(path, line, row[5]) * units))
        amps = abs(number(path, line, row[6]))
        milliamps = amps * 1e3
        rows += 1
        largest_amps = max(largest_amps, amps)
        place = f"({first[1] / units:g}, {first[2] / units:g})" + ("" if first[1:] == second[1:] else f" to ({second[1] / units:g}, {second[2] / units:g})")
        if first[0] != second[0]:
            lower, upper = sorted((first[0], second[0]), key=layout.level)
            cut_layer = layout.cut_above(lower)
            if layout.cut_below(upper) != cut_layer:
                problems.append(f"{path} line {line}: {first[0]} to {second[0]} is no via between adjacent layers")
                continue
            # The solver may move one end of a via onto a node of its layer nearby, so either end
            # can be the via's center, or the center of one of its cuts.
            centers, boxes, spans = cut_index.get(cut_layer, ({}, {}, []))
            cuts = (centers.get(first[1:]) or centers.get(second[1:]) or boxes.get(first[1:]) or boxes.get(second[1:])
                    or sum(count for span, count in spans if inside(first[1:], span) or inside(second[1:], span)))
            if not cuts:
                # Between two straps the solver may join a node a few um from the via array (seen
                # between the SRAM grid's Metal5 and the TopMetal1 straps): the nearest array within
                # VIA_MARGIN of either end counts.
                near = sorted((distance(end, span), count) for span, count in spans for end in (first[1:], second[1:])
                              if distance(end, span) <= VIA_MARGIN * units)
                cuts = near[0][1] if near else 0
            if not cuts:
                problems.append(f"{path} line {line}: no {cut_layer} cut of {net.getName()} at {place}")
                continue
            counts["via"] += 1
            judge(cut_layer, milliamps / cuts, f"{place}, {cuts} cuts", "via")
            continue
        index = wires.get(first[0])
        boxes = index.holding(first[1:], second[1:]) if index else []
        if (first[1] == second[1]) != (first[2] == second[2]):
            along = 0 if first[2] == second[2] else 1
            width = cross_section(boxes, along, first[2 - along]) / units
            if width > 0:
                counts["segment"] += 1
                judge(first[0], milliamps / width, f"{place}, {width:g} um wide", "wire")
                continue
        # Inside a cell's pin the solver also joins nodes on a slant, and places some of them just
        # off the pin's drawn shapes. Such a segment is taken at the narrow side of the smallest
        # shape that holds it within SLANT_MARGIN.
        boxes = index.holding(first[1:], second[1:], SLANT_MARGIN) if index else []
        if not boxes and index:
            # Across two shapes that touch, as from a rail into a pin's bar, the narrower one is taken.
            near = index.holding(first[1:], first[1:], SLANT_MARGIN)
            far = index.holding(second[1:], second[1:], SLANT_MARGIN)
            pairs = [(one, other) for one in near for other in far if touching(one, other)]
            boxes = [min(pair, key=narrow) for pair in pairs]
        if boxes:
            width = min(narrow(box) for box in boxes) / units
            counts["slant"] += 1
            judge(first[0], milliamps / width, f"{place}, {width:g} um wide", "pin")
            continue
        # The solver joins a cell's terminal to the center of each of its pin shapes by a resistor
        # that follows no wire. It carries one cell's current.
        if first in ends or second in ends:
            counts["terminal"] += 1
            largest["terminal"] = max(largest["terminal"], milliamps)
            continue
        problems.append(f"{path} line {line}: no {first[0]} shape of {net.getName()} holds the segment {place}")
    if not counts["segment"]:
        problems.append(f"{path} holds no wire segment")

    # The solver's own log gives the count of resistors and the largest current in amperes, which
    # must be the file's, or the file is not read as the solver meant it.
    log = folder / "ir" / f"{net.getName()}.log"
    text = log.read_text() if log.is_file() else ""
    resistors = re.search(r"^Number of resistors\s*:\s*(\d+)$", text, re.M)
    peak = re.search(r"^Maximum current\s*:\s*(\S+) A$", text, re.M)
    if not resistors or not peak:
        problems.append(f"{log} gives no resistor count or largest current")
    elif int(resistors.group(1)) != rows or not math.isclose(float(peak.group(1)), largest_amps, rel_tol=0.01, abs_tol=1e-15):
        problems.append(f"{path} holds {rows} rows up to {largest_amps:.3e} A, and {log} {resistors.group(1)} resistors up to {peak.group(1)} A")
    return worst, counts, largest, problems


def main():
    options = arguments()
    failures = []
    try:
        table = limits(options.lef)
        levels = [folder_of(entry) for entry in options.blocks]
        top = folder_of(options.top) if options.top else None
        if not levels and not top:
            raise Unreadable("no level is given")

        def limit_of(layer):
            if layer not in table:
                raise Unreadable(f"{options.lef} gives no current density limit for {layer}")
            return table[layer]

        # CURRENT DENSITY
        print("Current density against the technology LEF's DCCURRENTDENSITY AVERAGE")
        print(f"  {'level':11} {'rail':5} {'layer':9} {'on':5} {'worst':>9} {'limit':>6} {'unit':7} {'share':>7}  where")
        layouts = {}
        for level, folder in levels + ([top] if top else []):
            layout = layouts[level] = Layout(folder)
            if layout.block.getName() != level:
                raise Unreadable(f"{folder} holds {layout.block.getName()}, not {level}")
            for name in rails(folder):
                net = layout.net(name)
                worst, counts, largest, problems = density(folder, layout, net, limit_of)
                failures.extend(problems)
                for layer, shape in sorted(worst, key=lambda key: (layout.level(key[0]), key[1] != "wire")):
                    ratio, figure, limit, unit, place = worst[layer, shape]
                    verdict = "FAIL" if ratio > 1 else "pass"
                    print(f"  {level:11} {name:5} {layer:9} {shape:5} {figure:9.4f} {limit:6g} {unit:7} {100 * ratio:6.2f}%  {place}  {verdict}")
                    if ratio > 1:
                        failures.append(f"{level} {name} {layer}: {figure:.4g} {unit} over {limit:g} at {place}")
                ground = net.getSigType() == "GROUND"
                supply, rows = voltages(folder, name, ground)
                deepest = max(rows, key=lambda row: row[2])
                print(f"  {level:11} {name:5} own worst drop {1e3 * deepest[2]:.3f} mV ({100 * deepest[2] / supply:.3f}% of {supply:g} V) at {deepest[0]}")
                print(f"  {level:11} {name:5} {counts['segment']} wire segments, {counts['slant']} segments in pin shapes, {counts['via']} vias, "
                      f"{counts['terminal']} terminal resistors (no wire, not judged, largest {largest['terminal']:.4f} mA)")

        # DROP OF THE HIERARCHY
        if not top:
            print("Drop of the hierarchy: not judged, since it needs the top's run (--top LEVEL=DIR)")
        else:
            top_level, top_folder = top
            print(f"Drop of the hierarchy, at most {options.total_pct:g}% of the supply: the top's drop at a block's supply pins plus the block's own worst drop")
            print(f"  {'instance':12} {'rail':5} {'top mV':>8} {'block mV':>9} {'total mV':>9} {'total %':>8}")
            for level, folder in levels:
                instances = layouts[top_level].instances_of(level)
                if not instances:
                    raise Unreadable(f"{top_level} holds no instance of {level}")
                for name in rails(top_folder):
                    if name not in rails(folder):
                        raise Unreadable(f"{level}'s run has no voltage file for {name}")
                    ground = layouts[top_level].net(name).getSigType() == "GROUND"
                    top_supply, top_rows = voltages(top_folder, name, ground)
                    block_supply, block_rows = voltages(folder, name, ground)
                    if abs(top_supply - block_supply) > 1e-9:
                        raise Unreadable(f"{name} was solved at {top_supply} V in the top and {block_supply} V in {level}")
                    own = max(drop for _, _, drop in block_rows)
                    for instance in instances:
                        at_pins = [drop for inst, _, drop in top_rows if inst.replace("\\", "") == instance.replace("\\", "")]
                        if not at_pins:
                            raise Unreadable(f"the top's {name} voltage file has no row for {instance}")
                        total = max(at_pins) + own
                        share = 100 * total / top_supply
                        verdict = "FAIL" if share > options.total_pct else "pass"
                        print(f"  {instance:12} {name:5} {1e3 * max(at_pins):8.3f} {1e3 * own:9.3f} {1e3 * total:9.3f} {share:7.3f}%  {verdict}")
                        if share > options.total_pct:
                            failures.append(f"{instance} {name}: {share:.3f}% of {top_supply:g} V")
    except (Unreadable, OSError, StopIteration, ValueError, KeyError) as error:
        failures.append(str(error))

    if failures:
        print("Failures:")
        for failure in failures[:40]:
            print(f"  {failure}")
        if len(failures) > 40:
            print(f"  and {len(failures) - 40} more")
        print("IR TOTAL FAIL")
        return 1
    print("IR TOTAL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
