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
