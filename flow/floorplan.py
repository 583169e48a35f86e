import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD"]
level = env["DESIGN"]

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def fail(message):
    print(f"[ERROR FLW-0010] {message}")
    sys.exit(1)


# DESIGN
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
for lib in [env["STD_LIB_SLOW"], *env["MACRO_LIBS_SLOW"].split(), *env["BLOCK_LIBS_SLOW"].split()]:
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link(level)
tcl = design.evalTclString
tcl("utl::suppress_message PPL 70")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# NETLIST CLEAN-UP
# ABC's buffers go before sizing the outline; repair puts back what the layout needs.
tcl("remove_buffers")
# On IHP scan_replace fails once the power grid exists, so flops become scan flops here.
tcl("scan_replace")


def um2(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(um2(inst) for inst in block.getInsts() if not inst.getMaster().isBlock())
utilization = float(env["UTILIZATION"])
growth = float(env["GROWTH"])
margin_x, margin_y = (float(value) for value in env["CORE_MARGIN"].split())
halo_x, halo_y = (float(value) for value in env["MACRO_HALO"].split())

# OUTLINE
# The core holds the cells with their growth for taps, tree and repair, and the SRAMs, at the
# planned utilization. Tiles and channels are the top's core too, and are added to its need.
blocks = sorted((inst for inst in macros if inst.getMaster().getName() in env.get("BLOCKS", "").split()),
                key=lambda inst: natural_key(inst.getName()))
srams = [inst for inst in macros if inst not in blocks]
sram_area = sum(um2(inst) for inst in srams)
need = (cell_area * (1 + growth) + sram_area) / utilization

if blocks:
    tile_width = blocks[0].getMaster().getWidth() / dbu
    tile_height = blocks[0].getMaster().getHeight() / dbu
    channel = float(env["CHANNEL"])
    core_width = len(blocks) * tile_width + (len(blocks) - 1) * channel
    core_height = snap_up((need + len(blocks) * tile_width * tile_height) / core_width, ROW_HEIGHT)
else:
    # The tile's width sets the top's die: four tiles and three channels wide, and as tall as
    # a tile plus the band that holds the top's own need. Search the width that gives the
    # planned ratio; the tile's height then follows from its area.
    tiles = int(env["TILES"])
    channel = float(env["CHANNEL"])
    top_x, top_y = (float(value) for value in env["TOP_MARGIN"].split())
    top_need = float(env["TOP_CORE_NEED"])

    def ratio(width):
        height = need / (width - 2 * margin_x) + 2 * margin_y
        top_width = tiles * width + (tiles - 1) * channel
        top_height = (top_need + tiles * width * height) / top_width
        return (top_width + 2 * top_x) / (top_height + 2 * top_y)

    low, high = 200.0, 3000.0
    while high - low > 0.01:
        middle = (low + high) / 2
        low, high = (middle, high) if ratio(middle) < float(env["ASPECT_RATIO"]) else (low, middle)
    core_width = snap_down(low, SITE_WIDTH) - 2 * margin_x
    core_height = snap_up(need / core_width, ROW_HEIGHT)

die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
print(f"cells {cell_area:.0f} um2, macros {sram_area:.0f} um2, core need {need:.0f} um2")
print(f"die {die_width:.2f} x {die_height:.2f} um, ratio {die_width / die_height:.2f}:1, "
      f"core {core_width:.2f} x {core_height:.2f} um")

tcl(f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}")
tcl("source flow/tracks.tcl")

# TIE CELLS
# One tie cell a load, so that no tie net spans the block.
for cell, pin in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
    tcl(f"repair_tie_fanout -separation 0 [get_full_name [get_property [get_lib_cells {cell}] library]]/{cell}/{pin}")


# MACROS
def place(inst, x, y, orientation):
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x} {y}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


# Every SRAM stands on the core's south edge, mirrored so that its pins, all on its bottom
# edge in the LEF, face north into the logic.
if not blocks:
    if len(srams) != 1:
        fail(f"the tile holds {len(srams)} SRAMs, one expected")
    place(srams[0], core[0], core[1], "MX")
else:
    for index, inst in enumerate(blocks):
        place(inst, core[0] + index * (tile_width + channel), core[3] - tile_height, "R0")
    kernel = [inst for inst in srams if "_1P_" in inst.getMaster().getName()]
    results = sorted((inst for inst in srams if "_2P_" in inst.getMaster().getName()),
                     key=lambda inst: natural_key(inst.getName()))
    if len(kernel) != 1 or len(results) != 2:
        fail("the top holds one kernel SRAM and two result SRAMs")
    kernel = kernel[0]

    # Result SRAMs from the east corner westwards, then the kernel SRAM centred under tile 1,
    # or as far east as leaves a gap before the result SRAMs for the compute clock's pins.
    gap = 60.0
    x = core[2]
    for inst in reversed(results):
        width, height = size(inst)
        x = snap_down(x - width, SITE_WIDTH)
        place(inst, x, core[1], "MX")
        x -= gap
    tile1 = blocks[1].getBBox()
    width, height = size(kernel)
    x = min((tile1.xMin() + tile1.xMax()) / 2 / dbu - width / 2, x - width)
    place(kernel, snap_down(x, SITE_WIDTH), core[1], "MX")

    band = (core[3] - tile_height) - core[1]
    tallest = max(size(inst)[1] for inst in srams)
    print(f"band under the tiles {band:.1f} um, tallest SRAM {tallest:.1f} um")
    if band < tallest + 40:
        fail(f"the band under the tiles ({band:.1f} um) leaves no room above the SRAMs")

# CHANNELS
# The channels between tiles carry wires only.
for left, right in zip(blocks, blocks[1:]):
    a = left.getBBox()
    b = right.getBBox()
    odb.dbBlockage_create(block, a.xMax(), a.yMin(), b.xMin(), a.yMax())

# The kit has no tap or end cells, so rows are only cut around the macros and their halos.
tcl(f"cut_rows -halo_width_x {halo_x} -halo_width_y {halo_y}")


# PINS
def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def select(patterns, used):
    found = []
    for pattern in patterns:
        names = sorted((name for name in ports if re.fullmatch(pattern, name) and name not in used),
                       key=bit_key)
        found += names
        used.update(names)
    return found


def place_pin(name, layer, x, y):
    if layer in ("Metal2", "Metal4"):
        size = "0.2 1.0"
    else:
        size = "1.0 0.2"
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary")


def place_row(names, start, pitch, layer, along, fixed):
    positions = {}
    for index, name in enumerate(names):
        value = start + index * pitch
        if along == "x":
            place_pin(name, layer, value, fixed)
        else:
            place_pin(name, layer, fixed, value)
        positions[name] = value
    return positions


ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
used = set()
pitch_tracks = int(env["PIN_PITCH_TRACKS"])
gap = 10.0

if not blocks:
    south = [
        select([r"seed_.*"], used),
        select([r"clk", r"rst_n", r"scan_en", r"scan_in.*", r"scan_out.*", r"edge_.*"], used),
        select([r"enable", r"slot_valid", r"slot_.*", r"kernel.*"], used),
        select([r"result_.*"], used),
    ]
    east_order = [r"east_out_valid", r"east_out_position.*", r"east_out_row.*", r"east_out_data.*",
                  r"east_in_valid", r"east_in_position.*", r"east_in_row.*", r"east_in_data.*"]
    east = select(east_order, used)
    west = select([r"west_.*"], used)

    # South edge, east of the SRAM
    pitch = pitch_tracks * TRACK_X
    count = sum(len(group) for group in south)
    sram_box = srams[0].getBBox()
    start = snap_up(sram_box.xMax() / dbu + halo_x + gap, TRACK_X)
    span = (count - 1) * pitch + gap * (len(south) - 1)
    if start + span > core[2]:
        fail(f"{count} south pins need {span:.0f} um east of the SRAM")
    for group in south:
        place_row(group, start, pitch, "Metal2", "x", 0.0)
        start = snap_up(start + len(group) * pitch + gap, TRACK_X)

    # Exchange buses, centred on the logic above the SRAM
    pitch = pitch_tracks * TRACK_Y
    middle = (sram_box.yMax() / dbu + core[3]) / 2
    start = snap_down(middle - (len(east) - 1) * pitch / 2, TRACK_Y)
    heights = place_row(east, start, pitch, "Metal3", "y", die_width)
    # Each west pin at the height of its partner on the neighbouring tile's east edge
    for name in west:
        partner = name.replace("west_in_", "east_out_").replace("west_out_", "east_in_")
        if partner not in heights:
            fail(f"{name} has no partner on the east edge")
        place_pin(name, "Metal3", 0.0, heights[partner])
else:
    west = select([r"s_tower_tdata.*", r"s_tower_tvalid", r"s_tower_tlast", r"s_tower_tready"], used)
    east = select([r"m_result_tdata.*", r"m_result_tvalid", r"m_result_tlast", r"m_result_tready"], used)
    south_west = select([r"s_axil_aw.*", r"s_axil_w.*", r"s_axil_b.*", r"s_axil_ar.*", r"s_axil_r.*",
                         r"axil_clk", r"axil_rst_n", r"test_mode", r"scan_en", r"scan_in.*", r"scan_out.*"], used)
    south_middle = select([r"clk", r"rst_n"], used)

    # Streams in the band under the tiles
    band_top = blocks[0].getBBox().yMin() / dbu
    pitch = pitch_tracks * TRACK_Y
    for names, x in ((west, 0.0), (east, die_width)):
        start = snap_down((core[1] + band_top) / 2 - (len(names) - 1) * pitch / 2, TRACK_Y)
        place_row(names, start, pitch, "Metal3", "y", x)

    # Fabric side and test pins west of the kernel SRAM
    pitch = pitch_tracks * TRACK_X
    kernel_box = kernel.getBBox()
    start = snap_up(core[0] + gap, TRACK_X)
    if start + len(south_west) * pitch > kernel_box.xMin() / dbu - gap:
        fail("the south pins do not fit west of the kernel SRAM")
    place_row(south_west, start, pitch, "Metal2", "x", 0.0)
    # Compute clock and reset between the kernel and result SRAMs, near the die's middle
    west_result = min(inst.getBBox().xMin() for inst in results) / dbu
    middle = (kernel_box.xMax() / dbu + west_result) / 2
    place_row(south_middle, snap_down(middle - pitch / 2, TRACK_X), pitch, "Metal2", "x", 0.0)

left = sorted(set(ports) - used)
if left:
    fail(f"no edge for the ports {', '.join(left)}")

# MACRO LEGALITY
grid = tech.getDB().getTech().getManufacturingGrid()
core_box = block.getCoreArea()
for inst in macros:
    box = inst.getBBox()
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
    if not (core_box.xMin() <= box.xMin() and box.xMax() <= core_box.xMax()
            and core_box.yMin() <= box.yMin() and box.yMax() <= core_box.yMax()):
        fail(f"{inst.getName()} lies outside the core")
    for other in macros:
        them = other.getBBox()
        if other is not inst and box.xMax() > them.xMin() and them.xMax() > box.xMin() \
                and box.yMax() > them.yMin() and them.yMax() > box.yMin():
            fail(f"{inst.getName()} overlaps {other.getName()}")

design.writeDb(f"{build}/2_floorplan.odb")
