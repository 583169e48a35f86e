#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNNER = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
DENSITY = re.compile(r": (\w+) +Density % = +([0-9.]+)%(?: +\[(?:Min = +([0-9.]+)%)?,? *(?:Max = +([0-9.]+)%)?\])?")


def arguments():
    parser = argparse.ArgumentParser(description="The kit's density rules on a level's filled GDS.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("top", help="top cell, for example alcor_suf")
    parser.add_argument("--chip-layers", default="", help="layers that the level leaves to the chip, whose minimums are listed only")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "density")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for the kit's run")
    parser.add_argument("--runner", type=Path, default=RUNNER, help="the kit's run_drc.py")
    return parser.parse_args()


def read_densities(log):
    densities = {}
    for line in log.read_text(errors="replace").splitlines():
        match = DENSITY.search(line)
        if match:
            layer, value, low, high = match.groups()
            densities[layer] = (float(value), float(low) if low else None, float(high) if high else None)
    return densities


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a KLayout report")
    descriptions = {category.findtext("name", "").strip("'"): category.findtext("description", "")
                    for category in root.iterfind("./categories/category")}
    counts = {}
    for item in root.iterfind("./items/item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in descriptions:
            raise ValueError(f"{path}: an item of the unknown rule {rule!r}")
        counts[rule] = counts.get(rule, 0) + 1
    return descriptions, counts


# Each rule's layer, by the deck's rule names.
RULE_LAYERS = [(r"^AFil\.", "Activ"), (r"^GFil\.", "GatPoly"), (r"^M(\d)(\.|Fil\.)", "Metal{}"), (r"^TM1", "TopMetal1"),
               (r"^TM2", "TopMetal2"), (r"^LBE\.", "LBE")]
GDS_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}


def rule_layer(rule):
    for pattern, layer in RULE_LAYERS:
        match = re.match(pattern, rule)
        if match:
            return layer.format(*match.groups()[:1])
    return None


def window_starts(low, high, size, step):
    if high - low <= size:
        return [low]
    starts = [low + index * step for index in range(int((high - low - size) // step) + 1)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def layer_lowest(gds, top, layer, size, step):
    """Lowest density of a layer's drawn and fill shapes (datatypes 0 and 22) in any window."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{gds} has no cell {top}")
    outline = cell.dbbox()
    windows = [db.DBox(x, y, min(x + size, outline.right), min(y + size, outline.top))
               for x in window_starts(outline.left, outline.right, size, step)
               for y in window_starts(outline.bottom, outline.top, size, step)]
    region = db.Region()
    for datatype in (0, 22):
        index = layout.find_layer(GDS_LAYERS[layer], datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    region.merge()
    # Clipped by a boolean: area() of the merged region read 51% for the tile's Metal1 at 41%.
    return min(100.0 * (region & db.Region(window.to_itype(layout.dbu))).area() * layout.dbu ** 2 / window.area()
               for window in windows)


def lowest_windows(gds, top, threads, size=800.0, step=400.0):
    """Lowest density in any window, per layer, a layer a process."""
    with ProcessPoolExecutor(max_workers=max(1, threads)) as pool:
        futures = {layer: pool.submit(layer_lowest, gds, top, layer, size, step) for layer in GDS_LAYERS}
        return {layer: future.result() for layer, future in futures.items()}


def main():
    options = arguments()
    if not options.gds.is_file():
        print(f"DENSITY FAIL: missing {options.gds}")
        return 1
    if not options.runner.is_file():
        print(f"DENSITY FAIL: missing the kit's runner {options.runner}")
        return 1
    run_dir = options.work / "run"
    subprocess.run(["rm", "-rf", str(run_dir)], check=True)
    run_dir.mkdir(parents=True)

    # KIT'S DENSITY DECK
    # The runner exits with 1 whenever a rule has a marker, so its report decides, not its status.
    command = [sys.executable, str(options.runner), f"--path={options.gds.resolve()}", f"--topcell={options.top}",
               "--density_only", f"--density_thr={options.threads}", f"--run_dir={run_dir.resolve()}"]
    log = options.work / "density.log"
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"DENSITY FAIL: {error}")
        return 1
    print(f"the kit's density deck ran {time.monotonic() - start:.0f} s on {options.gds} ({options.top}), log {log}")
    text = log.read_text(errors="replace")
    if run.returncode not in (0, 1) or "Completed running Density checks" not in text:
        print(f"DENSITY FAIL: the kit's runner exited with {run.returncode} before it finished, see {log}")
        return 1

    # REPORT
    reports = list(run_dir.glob("*_density.lyrdb"))
    if len(reports) != 1:
        print(f"DENSITY FAIL: {len(reports)} density reports in {run_dir}, expected one")
        return 1
    try:
        descriptions, counts = read_report(reports[0])
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"DENSITY FAIL: {error}")
        return 1
    densities = read_densities(log)
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        print(f"DENSITY FAIL: the log gives no density for {' '.join(missing)}")
        return 1

    # LOWEST WINDOW
    # Windows of 800 um at a step of 400 um, with a last row and column on the outline's far
    # edges, as the deck places them; clipped to the outline where it is smaller.
    try:
        windows = lowest_windows(options.gds, options.top, options.threads)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"DENSITY FAIL: the windows could not be measured: {error}")
        return 1
    print(f"{'layer':10} {'density':>8} {'min':>7} {'max':>7} {'lowest window':>14}")
    for layer in LAYERS:
        value, low, high = densities[layer]
        low_text = f"{low:6.2f}%" if low is not None else f"{'':>7}"
        high_text = f"{high:6.2f}%" if high is not None else f"{'':>7}"
        window = f"{windows[layer]:13.2f}%" if layer in windows else ""
        print(f"{layer:10} {value:7.2f}% {low_text} {high_text} {window}")

    # Every marker fails, apart from the minimums of layers that the chip draws or fills.
    chip_layers = set(options.chip_layers.split())
    listed, broken = [], []
    for rule, count in sorted(counts.items()):
        description = descriptions[rule]
        owner = rule_layer(rule)
        text = f"{rule} ({count}): {description.strip()}"
        if owner is None:
            broken.append(text + " (a rule of no known layer)")
        elif owner in chip_layers and re.search(r"\bMin\.", description):
            listed.append(text)
        else:
            broken.append(text)
    for line in listed:
        print(f"  below its minimum on a layer left to the chip: {line}")
    for line in broken:
        print(f"  broken: {line}")
    if broken:
        print(f"DENSITY FAIL {options.top}: {len(broken)} rules broken")
        return 1
    print(f"DENSITY PASS {options.top}: no rule broken on the level's own layers; "
          f"{len(listed)} minimums listed for the chip's layers ({' '.join(sorted(chip_layers)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
