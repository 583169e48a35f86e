import os
import re
import sys

from openroad import Design, Tech

env = os.environ
level = env["HANDOFF_LEVEL"]
out = env["HANDOFF_DIR"]


def fail(message):
    print(f"[ERROR FLW-0083] {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(env["HANDOFF_DB"])
block = design.getBlock()
if block.getName() != level:
    fail(f"{env['HANDOFF_DB']} holds {block.getName()}, not {level}")
tcl = design.evalTclString

# NETLISTS
# Cells without a signal pin (fill) are physical only and stay out of the logical netlist, as
# sign-off leaves them out. Antenna diodes have a signal pin and stay: the SPEF names them and
# their pin load is timed. The netlist for the chip's LVS keeps every cell and the supplies.
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())})
print(f"physical-only cells left out of the logical netlist: {' '.join(physical)}")
tcl(f"write_verilog -remove_cells {{{' '.join(physical)}}} {out}/verilog/{level}.v")
tcl(f"write_verilog -include_pwr_gnd {out}/verilog/{level}.pg.v")

if level != env["HANDOFF_ABSTRACT"]:
    sys.exit(0)

# ABSTRACT
lef_path = f"{out}/lef/{level}.lef"
tcl(f"write_abstract_lef -bloat_occupied_layers {lef_path}")
text = open(lef_path).read()

# The abstract blocks each layer only as far as its shapes reach, which leaves a band along
# the north edge open on every layer. The whole outline is blocked on each routing layer up
# to the supply pins' layer instead, so that the chip routes over the block on TopMetal2 alone.
supply_layer = tech.getDB().getTech().findLayer(env["HANDOFF_SUPPLY_LAYER"])
if supply_layer is None:
    fail(f"no layer {env['HANDOFF_SUPPLY_LAYER']}")
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers()
          if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= supply_layer.getRoutingLevel()]
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
outline = f"{die.xMin() / dbu:g} {die.yMin() / dbu:g} {die.xMax() / dbu:g} {die.yMax() / dbu:g}"
obstruction = "  OBS\n" + "".join(f"    LAYER {name} ;\n     RECT  {outline} ;\n" for name in layers) + "  END\n"
text, count = re.subn(r"^  OBS\n.*?^  END\n", obstruction, text, flags=re.S | re.M)
if count != 1:
    fail(f"the abstract has {count} obstruction sections, one expected")

# ANTENNAS
sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from abstract_antennas import add_antennas  # noqa: E402

text, count = add_antennas(block, text, fail)
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
open(lef_path, "w").write(text)
print(f"abstract: {len(signals)} signal pins with antenna figures, obstructions on {' '.join(layers)}")
