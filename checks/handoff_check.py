#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from flat_timing import stitch  # noqa: E402

SCRIPT = ROOT / "checks" / "handoff_check.tcl"
CORNERS = ("slow", "typ", "fast")
TOP = "alcor_suf"
TILE = "alcor_tile"
VIEWS = ["gds/alcor_suf.gds", "lef/alcor_suf.lef", "sdc/alcor_suf.func.sdc", "sdc/alcor_suf.shift.sdc",
         "verilog/alcor_suf.v", "verilog/alcor_suf.pg.v", "verilog/alcor_tile.v", "verilog/alcor_tile.pg.v"] \
    + [f"lib/alcor_suf_{corner}.lib" for corner in CORNERS] \
    + [f"spef/{level}_{corner}.spef" for level in (TOP, TILE) for corner in CORNERS]
RC_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
GDS_TOP_METAL2 = 134

# OpenSTA looks for a common period of clk and axil_clk, which the constraints bound by
# set_max_delay alone.
KNOWN = [r"Warning 1010: No common period was found between clocks clk and axil_clk"]
# The physical netlists are linked against the LEF views alone.
KNOWN_PHYSICAL = [r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\."]

failures = []


def check(condition, message):
    print(f"  {'ok  ' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)
    return condition


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "name": None}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": False}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
            section = None
        elif key == "END" and section == "obs":
            section = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            pin["antenna"] = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                raise ValueError(f"{path} line {number}: a RECT outside a pin or the obstructions")
    return macro


def side_of(box, size):
    width, height = size
    x1, y1, x2, y2 = box
    sides = [name for name, touches in (("west", x1 <= 0.0), ("east", x2 >= width), ("south", y1 <= 0.0),
                                        ("north", y2 >= height)) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


# INTERFACE NOTE
# The port table of alcor_suf: a list-table whose header names its columns.
def port_table(path):
    text = Path(path).read_text()
    match = re.search(r"^Ports of alcor_suf\n-+\n(.*?)(?=^[A-Za-z])", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no section Ports of alcor_suf")
    rows = []
    for line in match.group(1).splitlines():
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
        elif line.strip() and not line.startswith((".. list-table::", "   :header-rows:")):
            if rows:
                break
    if len(rows) < 2:
        raise ValueError(f"{path}: the port table of alcor_suf has no rows")
    header = [cell.lower() for cell in rows[0]]
    table = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: a port table row has {len(row)} cells for {len(header)} columns: {row}")
        table.append(dict(zip(header, row)))
    return header, table


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_lef(options, lef, netlist_ports):
    print("Abstract")
    check(lef["name"] == TOP, f"the abstract is of {lef['name']}")
    size = lef["size"]
    limits = tomllib.loads((ROOT / "signoff" / f"{TOP}.limits.toml").read_text())
    supply_layer = limits["routing"]["top_supply_layer"]
    layers = routing_layers()
    allowed = layers[:layers.index(supply_layer) + 1]

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check(sorted(signals) == sorted(netlist_ports), f"{len(signals)} signal pins, the netlist's {len(netlist_ports)} ports")
    uses = sorted((name, pin["use"]) for name, pin in supplies.items())
    check(uses == [("VDD", "POWER"), ("VSS", "GROUND")], f"supply pins {', '.join(f'{name} {use}' for name, use in uses)}")
    off = [name for name, pin in supplies.items() if {layer for layer, _ in pin["shapes"]} != {supply_layer}]
    check(not off and supplies, f"supply pins on {supply_layer} only")
    missing = [layer for layer in allowed
               if not any(box == (0.0, 0.0, size[0], size[1]) for box in lef["obstructions"].get(layer, []))]
    check(not missing, f"obstructions over the whole outline on {allowed[0]} to {allowed[-1]}"
          + (f" (missing on {', '.join(missing)})" if missing else ""))
    above = sorted({layer for layer in lef["obstructions"] if layer not in allowed}
                   | {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer not in allowed})
    check(not above, f"nothing above {supply_layer}" + (f" (found on {', '.join(above)})" if above else ""))
    bare = [name for name, pin in signals.items() if not pin["antenna"]]
    check(not bare, f"antenna figures on every signal pin" + (f" (none on {', '.join(sorted(bare)[:5])})" if bare else ""))

    # PORT TABLE
    print(f"Pins against the port table of {options.interface}")
    try:
        header, table = port_table(options.interface)
    except ValueError as error:
        check(False, str(error))
        return
    for column in ("port", "dir", "width", "side", "layer"):
        if column not in header:
            check(False, f"the port table has no column {column.capitalize()} (columns: {', '.join(header)})")
    if any(column not in header for column in ("port", "dir", "width", "side", "layer")):
        return
    groups = {}
    for name, pin in signals.items():
        base, index = bit_name(name)
        groups.setdefault(base, []).append((index, pin))
    covered = {}
    for row in table:
        names = re.findall(r"``([^`]+)``", row["port"])
        directions = [word.strip() for word in row["dir"].split(",")]
        if not names or len(directions) not in (1, len(names)):
            check(False, f"port table row {row['port']!r}: {len(names)} names and {len(directions)} directions")
            continue
        for position, spec in enumerate(names):
            direction = directions[position if len(directions) > 1 else 0]
            match = re.fullmatch(r"([\w*]+)(?:\[(\d+):(\d+)\])?", spec)
            if not match:
                check(False, f"port table name {spec!r} is not read")
                continue
            base, high, low = match.group(1), match.group(2), match.group(3)
            bases = sorted(name for name in groups if fnmatch.fnmatchcase(name, base))
            if not check(bases, f"{spec}: pins in the abstract"):
                continue
            for found in bases:
                if found in covered:
                    check(False, f"{found} stands in two rows of the port table ({covered[found]} and {spec})")
                covered[found] = spec
                bits = groups[found]
                indices = sorted(index for index, _ in bits)
                if high is not None:
                    check(indices == list(range(int(low), int(high) + 1)), f"{found}: bits {low} to {high}")
                if row["width"] and "*" not in base:
                    check(len(bits) == int(row["width"]), f"{found}: width {len(bits)}, the table's {row['width']}")
                wanted = {"in": {"INPUT"}, "out": {"OUTPUT"}, "both": {"INPUT", "OUTPUT"}}.get(direction)
                seen = {pin["direction"] for _, pin in bits}
                if wanted is None:
                    check(False, f"{found}: direction {direction!r} is not read")
                elif direction == "both":
                    pass
                else:
                    check(seen == wanted, f"{found}: direction {'/'.join(sorted(seen))}, the table's {direction}")
                shapes = [shape for _, pin in bits for shape in pin["shapes"]]
                sides = sorted({side_of(box, size) for _, box in shapes})
                layers_used = sorted({layer for layer, _ in shapes})
                check(sides == [row["side"].lower()], f"{found}: on the {'/'.join(sides)} edge, the table's {row['side']}")
                check(layers_used == [row["layer"]], f"{found}: on {'/'.join(layers_used)}, the table's {row['layer']}")
    left = sorted(set(groups) - set(covered))
    check(not left, f"every pin stands in the port table" + (f" (not: {', '.join(left)})" if left else ""))


def routing_layers():
    text = (Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef").read_text()
    blocks = re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S)
    return [name for name, body in blocks if re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M)]


def netlist_ports(path):
    text = Path(path).read_text()
    head = text[:text.index(");")]
    ports = []
    for direction, low_high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+);", text, re.M):
        if low_high:
            high, low = (int(value) for value in low_high.split(":"))
            ports += [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
        else:
            ports.append(name)
    if not head.startswith(f"module {TOP} "):
        raise ValueError(f"{path} does not begin with module {TOP}")
    return ports


# NETLISTS
def instances(path):
    counts = {}
    module = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^module (\S+)", line)
        if match:
            module = match.group(1)
            counts[module] = {}
            continue
        match = re.match(r"^ (\w+) (\\\S+ |\S+) ?\(", line)
        if match and module and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            counts[module][match.group(1)] = counts[module].get(match.group(1), 0) + 1
    return counts


def check_netlists(views):
    print("Netlists")
    for level in (TOP, TILE):
        logical = instances(views / "verilog" / f"{level}.v").get(level)
        physical = instances(views / "verilog" / f"{level}.pg.v").get(level)
        if not check(logical and physical, f"{level}: both netlists hold module {level}"):
            continue
        differ = {master: physical.get(master, 0) - logical.get(master, 0) for master in set(physical) | set(logical)}
        differ = {master: count for master, count in differ.items() if count}
        check(all(re.fullmatch(r"sg13g2_(fill|decap)_\d+", master) and count > 0 for master, count in differ.items()),
              f"{level}: the logical netlist leaves out only fill and decap cells "
              f"({sum(differ.values())} of {sum(physical.values())}: {', '.join(sorted(differ))})")
        diodes = logical.get("sg13g2_antennanp", 0)
        print(f"        {level}: {sum(logical.values())} cells in the logical netlist, {diodes} of them antenna diodes")
        text = (views / "verilog" / f"{level}.pg.v").read_text()
        check(re.search(r"^ inout VDD;", text, re.M) and re.search(r"^ inout VSS;", text, re.M),
              f"{level}: the physical netlist has the ports VDD and VSS")


# GDS
# Run under the Python that has the klayout module.
def layout_facts(gds, tile_gds):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cell()
    facts = {"tops": tops, "bbox": [top.dbbox().left, top.dbbox().bottom, top.dbbox().right, top.dbbox().top]}
    facts["top_metal2"] = sum(1 for index in layout.layer_indexes()
                              if layout.get_info(index).layer == GDS_TOP_METAL2
                              for _ in top.begin_shapes_rec(index))
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + 1
    facts["instances"] = counts
    tile_index = layout.cell_by_name(TILE) if layout.has_cell(TILE) else None
    if tile_index is None:
        facts["tile_equal"] = None
        return facts
    tile_cell = layout.cell(tile_index)
    facts["tile_fill"] = sum(1 for instance in tile_cell.each_inst()
                             if layout.cell(instance.cell_index).name.startswith(("sg13g2_fill_", "sg13g2_decap_")))
    facts["tile_decap"] = sum(1 for instance in tile_cell.each_inst()
                              if layout.cell(instance.cell_index).name.startswith("sg13g2_decap_"))
    # Fill shapes, datatype 22, drawn in each level's own cell.
    facts["fill_shapes"] = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 22:
            for name, cell in ((TOP, top), (TILE, tile_cell)):
                count = cell.shapes(index).size()
                if count:
                    facts["fill_shapes"].setdefault(name, {})[str(info.layer)] = count
    # Shapes and labels of every layer, flat, so that cells renamed by the merge do not count. The
    # merge reads each kit cell from the kit and again from the tile's GDS, which draws its shapes
    # and labels twice in the same places, so labels are compared as sets.
    other = db.Layout()
    other.read(tile_gds)
    other_cell = other.cell(other.cell_by_name(TILE))
    layers = {(info.layer, info.datatype) for source in (layout, other)
              for info in (source.get_info(index) for index in source.layer_indexes())}
    # The kit's SRAMs share cell names whose labels stand in different places, so the merge gives
    # the tile's SRAM the labels of the top's SRAMs too. Labels inside an SRAM are counted apart.
    srams = db.Region()
    for instance in other_cell.each_inst():
        if other.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox())
    differing = []
    sram_labels = 0
    for number, datatype in sorted(layers):
        shapes = []
        labels = []
        for source, cell in ((layout, tile_cell), (other, other_cell)):
            index = source.find_layer(number, datatype)
            shapes.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
            labels.append({(text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each()}
                          if index is not None else set())
        extra = labels[0] ^ labels[1]
        inside = {label for label in extra if srams.interacting(db.Region(db.Box(label[1], label[2], label[1] + 1,
                                                                                 label[2] + 1))).count()}
        sram_labels += len(inside)
        if not (shapes[0] ^ shapes[1]).is_empty() or extra - inside:
            differing.append(f"{number}/{datatype}")
    facts["tile_equal"] = differing
    facts["sram_labels"] = sram_labels
    return facts


def check_gds(options, lef, source):
    print("GDS")
    gds = options.views / "gds" / f"{TOP}.gds"
    tile_gds = source / TILE / "10_fill.gds"
    # The top's sign-off passes its levels check only on the tile's own PASS on the same GDS, so
    # the top's report speaks for both.
    path = options.signoff / TOP / "report.json"
    if check(path.is_file(), f"sign-off report {path}"):
        report = json.loads(path.read_text())
        status = {name: report["checks"].get(name, {}).get("status") for name in ("drc", "lvs", "levels")}
        check(report.get("verdict") == "PASS" and set(status.values()) == {"pass"},
              f"{TOP}: sign-off verdict {report.get('verdict')}, " + ", ".join(f"{name} {value}" for name, value in status.items()))
        for level, file in ((TOP, gds), (TILE, tile_gds)):
            key = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())["files"]["gds"]
            check(report.get("inputs", {}).get(key) == sha256(file), f"{file} is the GDS that sign-off read as {key}")

    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, __file__, "--layout-facts", str(gds), str(tile_gds)], capture_output=True, text=True)
    if not check(result.returncode == 0, f"the GDS was read ({python})"):
        print(result.stderr[-2000:])
        return
    facts = json.loads(result.stdout)
    check(facts["tops"] == [TOP], f"top cell {', '.join(facts['tops'])}")
    box = facts["bbox"]
    check(abs(box[0]) < 0.001 and abs(box[1]) < 0.001 and abs(box[2] - lef["size"][0]) < 0.001
          and abs(box[3] - lef["size"][1]) < 0.001, f"outline {box[2]:.3f} x {box[3]:.3f} um, the abstract's "
          f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f}")
    check(facts["top_metal2"] == 0, f"{facts['top_metal2']} shapes on TopMetal2")
    check(facts["instances"].get(TILE) == 4, f"{facts['instances'].get(TILE, 0)} tiles merged")
    fill = sum(count for name, count in facts["instances"].items() if name.startswith(("sg13g2_fill_", "sg13g2_decap_")))
    decap = sum(count for name, count in facts["instances"].items() if name.startswith("sg13g2_decap_"))
    check(decap > 0 and facts.get("tile_decap", 0) > 0, f"fill and decap cells: {fill} in the top, {decap} of them decap; "
          f"{facts.get('tile_fill', 0)} in the tile, {facts.get('tile_decap', 0)} of them decap")
    # Fill on Activ, GatPoly and Metal1 to Metal5 in each level, and on TopMetal1 at the top alone.
    for level, layers in ((TOP, {"1", "5", "8", "10", "30", "50", "67", "126"}), (TILE, {"1", "5", "8", "10", "30", "50", "67"})):
        shapes = facts["fill_shapes"].get(level, {})
        check(set(shapes) == layers, f"{level}: fill shapes on GDS layers {', '.join(sorted(shapes, key=int)) or 'none'} "
              f"({sum(shapes.values())} shapes), expected {', '.join(sorted(layers, key=int))}")
    check(facts["tile_equal"] == [], f"the merged tile equals {tile_gds} on every layer"
          + (f" (differs on {', '.join(facts['tile_equal'])})" if facts["tile_equal"] else ""))
    if facts["sram_labels"]:
        print(f"        note: {facts['sram_labels']} labels inside the tile's SRAM differ from {tile_gds}, "
              "from the kit's SRAM cells of the same name")


# SPEF
def check_spef(views):
    print("SPEF")
    for level in (TOP, TILE):
        totals = {}
        for corner in CORNERS:
            path = views / "spef" / f"{level}_{corner}.spef"
            text = path.read_text()
            design = re.search(r'^\*DESIGN "?([^"\n]+)"?$', text, re.M)
            unit = re.search(r"^\*C_UNIT (\S+) (\w+)$", text, re.M)
            if not check(design and design.group(1) == level and unit, f"{path.name}: design {design and design.group(1)}"):
                continue
            scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
            totals[corner] = scale * sum(float(value) for value in re.findall(r"^\*D_NET \S+ (\S+)$", text, re.M))
        # Slow and typical carry the fill tied to VSS, fast the routed wires alone, so fast lies
        # under its factor of the typical capacitance by what the fill adds.
        if len(totals) == 3:
            ratio = totals["slow"] / totals["typ"]
            check(abs(ratio - RC_SCALE["slow"]) < 0.001, f"{level}: capacitance at slow {ratio:.4f} of typ")
            ratio = totals["fast"] / totals["typ"]
            check(ratio < RC_SCALE["fast"] - 0.001, f"{level}: capacitance at fast {ratio:.4f} of typ, under "
                  f"{RC_SCALE['fast']} without the fill")


# TIMING
def session(options, role, corner, environment, name):
    folder = options.work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    if role in ("physical", "abstract"):
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    environment = dict(os.environ, HANDOFF_ROLE=role, HANDOFF_CORNER=corner, HANDOFF_VIEWS=str(options.views.resolve()),
                       **environment)
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {options.timeout:g} s"
    log = folder / "session.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        return name, None, f"exited with {result.returncode}; see {log}"
    return name, result.stdout + result.stderr, str(log)


def records(name, text, log):
    found = {"ports": {}, "insertion": {}, "done": False, "faults": []}
    known = KNOWN + (KNOWN_PHYSICAL if name == "physical" else [])
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("HANDOFF "):
            if re.search(r"\b(warning|error)\b", line, re.I) and not any(re.search(pattern, line) for pattern in known):
                found["faults"].append(f"{log} line {number}: {line.strip()}")
            continue
        words = line.split()
        kind = words[1]
        if kind == "port" and len(words) == 7:
            found["ports"][words[2]] = {words[3]: words[4], words[5]: words[6]}
        elif kind == "insertion" and len(words) == 6:
            found["insertion"][words[2], words[3]] = (float(words[4]), float(words[5]))
        elif kind == "annotation" and len(words) == 4:
            found["annotation"] = (int(words[2]), int(words[3]))
        elif kind == "instances" and len(words) == 4:
            found["instances"] = (int(words[2]), int(words[3]))
        elif kind == "abstract" and len(words) == 4:
            found["abstract"] = (float(words[2]), int(words[3]))
        elif kind == "physical" and len(words) == 4:
            found["physical"] = (int(words[2]), int(words[3]))
        elif kind == "master" and len(words) == 4:
            found.setdefault("masters", {})[words[2]] = int(words[3])
        elif kind == "done" and len(words) == 2:
            found["done"] = True
        else:
            raise ValueError(f"{log} line {number}: unparsed record: {line}")
    return found


def wrapper(views, path):
    text = (views / "verilog" / f"{TOP}.v").read_text()
    declarations = re.findall(r"^ (input|output) ((?:\[\d+:\d+\] )?)(\S+);", text, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {TOP}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def check_timing(options):
    options.work.mkdir(parents=True, exist_ok=True)
    spef = options.views / "spef"
    joined = {}
    print("Parasitics joined for flat timing")
    netlist = (options.views / "verilog" / f"{TOP}.v").read_text()
    tiles = [name.lstrip("\\") for name in re.findall(rf"^\s*{TILE}\s+(\S+)\s*\(", netlist, re.M)]
    for corner in options.corners:
        joined[corner] = options.work / f"joined_{corner}.spef"
        try:
            count, open_pins = stitch(spef / f"{TOP}_{corner}.spef", {tile: spef / f"{TILE}_{corner}.spef" for tile in tiles},
                                      joined[corner])
        except (ValueError, KeyError) as error:
            check(False, f"{corner}: {error}")
            return
        print(f"        {corner}: {count} tile port nets joined at {len(tiles)} tiles"
              + (f", {len(open_pins)} tile pins open" if open_pins else ""))
    model = options.work / "wrapper.v"
    wrapper(options.views, model)

    jobs = [("physical", "slow", {}, "physical"), ("abstract", "slow", {}, "abstract"),
            ("model", "slow", {"HANDOFF_WRAPPER": str(model.resolve()), "HANDOFF_MODE": "shift"}, "shift_slow")]
    for corner in options.corners:
        jobs.append(("flat", corner, {"HANDOFF_SPEF": str(joined[corner].resolve())}, f"flat_{corner}"))
        jobs.append(("model", corner, {"HANDOFF_WRAPPER": str(model.resolve())}, f"model_{corner}"))
    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(lambda job: session(options, *job), jobs))
    found = {}
    for name, text, note in results:
        if not check(text is not None, f"session {name}: {note}"):
            continue
        try:
            found[name] = records(name, text, note)
        except ValueError as error:
            check(False, str(error))
            continue
        check(found[name]["done"], f"session {name} ran to its end")
        for fault in found[name]["faults"][:10]:
            check(False, fault)

    if "abstract" in found.get("abstract", {}):
        width, pins = found["abstract"]["abstract"]
        lef = read_lef(options.views / "lef" / f"{TOP}.lef")
        check(pins == len(lef["pins"]) and abs(width - lef["size"][0]) < 0.001,
              f"the abstract read by OpenROAD: {width:.2f} um wide, {pins} pins")
    physical = found.get("physical", {})
    if "physical" in physical:
        cells, unconnected = physical["physical"]
        check(unconnected == 0, f"physical netlists linked against the kit's and the SRAMs' LEF: {cells} cells, "
              f"{unconnected} supply pins open")
    for corner in options.corners:
        flat = found.get(f"flat_{corner}")
        view = found.get(f"model_{corner}")
        if not flat or not view:
            continue
        print(f"Timing view against flat timing at {corner}")
        if "instances" in flat:
            check(flat["instances"][1] == 4, f"logical netlists linked against the kit's cells and the SRAMs' views: "
                  f"{flat['instances'][0]} cells, {flat['instances'][1]} tiles")
        if check("annotation" in flat, "parasitic annotation counted"):
            check(flat["annotation"][0] == 0, f"{flat['annotation'][0]} loaded drivers without parasitics "
                  f"({flat['annotation'][1]} drivers load nothing)")
        ports = sorted(set(flat["ports"]) | set(view["ports"]))
        worst = {"setup": (0.0, None), "hold": (0.0, None)}
        for port in ports:
            for side in ("setup", "hold"):
                one = flat["ports"].get(port, {}).get(side)
                other = view["ports"].get(port, {}).get(side)
                if one == "none" and other == "none":
                    continue
                if one in (None, "none") or other in (None, "none"):
                    check(False, f"{port} {side}: flat {one}, view {other}")
                    continue
                difference = float(other) - float(one)
                if abs(difference) > abs(worst[side][0]):
                    worst[side] = (difference, port)
                if abs(difference) > options.tolerance:
                    check(False, f"{port} {side}: view {float(other):+.4f} ns, flat {float(one):+.4f} ns")
        for side, (difference, port) in worst.items():
            check(abs(difference) <= options.tolerance,
                  f"{side} slack at the ports: largest difference {difference:+.4f} ns ({port}), at most {options.tolerance:.3f}")
        for key in sorted(set(flat["insertion"]) | set(view["insertion"])):
            one = flat["insertion"].get(key)
            other = view["insertion"].get(key)
            if not check(one and other, f"{key[0]} {key[1]} insertion in both"):
                continue
            check(max(abs(other[0] - one[0]), abs(other[1] - one[1])) <= options.tolerance,
                  f"{key[0]} {key[1]} insertion: view {other[0]:.4f} to {other[1]:.4f} ns, flat {one[0]:.4f} to {one[1]:.4f} ns")
        with open(options.work / f"ports_{corner}.tsv", "w") as stream:
            stream.write("port\tflat_setup\tview_setup\tflat_hold\tview_hold\n")
            for port in ports:
                values = [timed.get(port, {}).get(kind, "") for kind in ("setup", "hold")
                          for timed in (flat["ports"], view["ports"])]
                stream.write("\t".join([port, values[0], values[1], values[2], values[3]]) + "\n")


def arguments():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views of alcor_suf.")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--source", type=Path, help="the folder of both levels' builds (default: the one that "
                        "make handoff read, from the views' manifest)")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--tolerance", type=float, default=0.025, help="ns between the view and flat timing")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--only", nargs="+", choices=("files", "lef", "netlists", "gds", "spef", "timing"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "handoff")
    parser.add_argument("--layout-facts", nargs=2, help=argparse.SUPPRESS)
    return parser.parse_args()


def main():
    options = arguments()
    if options.layout_facts:
        print(json.dumps(layout_facts(*options.layout_facts)))
        return 0
    parts = set(options.only or ("files", "lef", "netlists", "gds", "spef", "timing"))
    print(f"Hand-off views in {options.views}")
    missing = [name for name in VIEWS if not (options.views / name).is_file()]
    check(not missing, f"{len(VIEWS) - len(missing)} of {len(VIEWS)} views" + (f" (missing: {', '.join(missing)})" if missing else ""))
    if missing:
        print(f"HANDOFF CHECK FAIL")
        return 1
    source = options.source
    if source is None:
        manifest = (options.views / "MANIFEST").read_text() if (options.views / "MANIFEST").is_file() else ""
        match = re.search(r"^  [0-9a-f]{64}  (\S+)/alcor_suf/9_eco\.odb$", manifest, re.M)
        source = Path(match.group(1)) if match else Path("build")
    if not source.is_absolute():
        source = ROOT / source
    lef = read_lef(options.views / "lef" / f"{TOP}.lef")
    if "lef" in parts:
        check_lef(options, lef, netlist_ports(options.views / "verilog" / f"{TOP}.v"))
    if "netlists" in parts:
        check_netlists(options.views)
    if "gds" in parts:
        check_gds(options, lef, source)
    if "spef" in parts:
        check_spef(options.views)
    if "timing" in parts:
        check_timing(options)
    if failures:
        print(f"{len(failures)} failures")
        print("HANDOFF CHECK FAIL")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
