import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk", "axil_clk")


def fail(message):
    sys.exit(f"handoff: {message}")


def figures(path, keys):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            rows[tuple(words[:keys])] = [float(word) for word in words[keys:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed: {line}")
    return rows


# SPEF NAMES
# The databases are flat, so a slash in a name is part of the name, and the netlists write such
# names escaped. write_spef leaves most of them bare under the divider /, which a reader takes
# for a level of hierarchy: inside a tile instance, sta then found none of those nets.
def escape_names(path):
    lines = path.read_text().split("\n")
    try:
        start = lines.index("*NAME_MAP") + 1
    except ValueError:
        fail(f"{path} has no name map")
    if not any(line.startswith("*DIVIDER /") for line in lines[:start]):
        fail(f"{path} does not use the divider /")
    count = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        key, space, name = line.partition(" ")
        if space:
            escaped = re.sub(r"(?<!\\)/", r"\\/", name)
            count += escaped != name
            lines[index] = f"{key} {escaped}"
    path.write_text("\n".join(lines))
    print(f"{path.name}: {count} names with a slash escaped")


# JOINED PARASITICS
# The timing views are written flat. OpenSTA keeps one parasitic network per net, so the
# tiles' SPEF is joined to the top's at the tiles' pins, as flat timing does.
def join(views, root):
    sys.path.insert(0, str(root / "checks"))
    from flat_timing import stitch
    netlist = (views / "verilog" / "alcor_suf.v").read_text()
    tiles = [name.lstrip("\\") for name in re.findall(r"^\s*alcor_tile\s+(\S+)\s*\(", netlist, re.M)]
    if len(tiles) != 4:
        fail(f"the top's netlist holds {len(tiles)} tiles")
    (views / "work").mkdir(exist_ok=True)
    for corner in CORNERS:
        spef = views / "spef"
        count, open_pins = stitch(spef / f"alcor_suf_{corner}.spef", {tile: spef / f"alcor_tile_{corner}.spef" for tile in tiles},
                                  views / "work" / f"joined_{corner}.spef")
        print(f"{corner}: {count} tile port nets joined at {len(tiles)} tiles, {len(open_pins)} tile pins open in the top")


# BOUNDARY CONSTRAINTS
# The integration constraints count the port budgets from the clock ports, so the clock arrival
# at the registers on either side goes ahead of them: slow for the late budgets, fast for the
# early ones. The streams and AXI4-Lite take the arrival that the build sets for the registers
# outside, the scan ports and resets the mean arrival at the block's own registers.
def constraints(views, root, neighbour):
    arrival = {corner: figures(views / "reports" / f"arrival_{corner}.txt", 1) for corner in ("slow", "fast")}
    lines = ["# Written by flow/handoff.py ahead of the block's integration constraints: the clock arrival at",
             "# the registers outside the streams and AXI4-Lite, and the mean clock arrival at the block's own",
             "# registers from flat timing of both levels' final netlists with their extracted parasitics."]
    for corner in ("slow", "fast"):
        lines.append(f"set neighbour_{corner} {neighbour[corner]:.4f}")
    for clock in CLOCKS:
        for corner in ("slow", "fast"):
            if len(arrival[corner].get((clock,), [])) != 2:
                fail(f"no arrival of {clock} at {corner}")
            lines.append(f"set {clock}_arrival_{corner} {arrival[corner][(clock,)][0]:.4f}")
    for mode in ("func", "shift"):
        body = (root / "constraints" / f"alcor_suf.integration.{mode}.sdc").read_text()
        (views / "sdc" / f"alcor_suf.{mode}.sdc").write_text("\n".join(lines) + "\n\n" + body)


# MANIFEST
def manifest(views, sources):
    lines = ["Hand-off views of alcor_suf, written by make handoff.", "", "Sources:"]
    for path in sources:
        lines.append(f"  {hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    lines += ["", "Views:"]
    for path in sorted(views.rglob("*")):
        if path.is_file() and path.parent.name in ("gds", "lef", "lib", "verilog", "spef", "sdc"):
            lines.append(f"  {hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(views)}")
    (views / "MANIFEST").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Steps of the hand-off views in Python.")
    parser.add_argument("step", choices=("spef", "finish"))
    parser.add_argument("views", type=Path)
    parser.add_argument("sources", type=Path, nargs="*", help="files the views were made from")
    parser.add_argument("--neighbour", nargs="+", default=[], metavar="CORNER=NS",
                        help="clock arrival at the registers outside the streams and AXI4-Lite, slow=NS fast=NS")
    options = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    if options.step == "spef":
        for path in sorted((options.views / "spef").glob("*.spef")):
            escape_names(path)
        join(options.views, root)
    else:
        neighbour = {}
        for entry in options.neighbour:
            corner, _, value = entry.partition("=")
            try:
                neighbour[corner] = float(value)
            except ValueError:
                fail(f"the neighbour's arrival {entry} is not CORNER=NS")
        if set(neighbour) != {"slow", "fast"}:
            fail("the neighbour's arrival must be given at slow and at fast")
        constraints(options.views, root, neighbour)
        manifest(options.views, options.sources)


if __name__ == "__main__":
    main()
