#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNNER = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
DENSITY = re.compile(r": (\w+) +Density % = +([0-9.]+)%(?: +\[(?:Min = +([0-9.]+)%)?,? *(?:Max = +([0-9.]+)%)?\])?")


def arguments():
    parser = argparse.ArgumentParser(description="The kit's density rules on a block's GDS, which carries no fill.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("top", help="top cell, for example alcor_suf")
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

    print(f"{'layer':10} {'density':>8} {'min':>7} {'max':>7}")
    for layer in LAYERS:
        value, low, high = densities[layer]
        low_text = f"{low:6.2f}%" if low is not None else f"{'':>7}"
        high_text = f"{high:6.2f}%" if high is not None else f"{'':>7}"
        print(f"{layer:10} {value:7.2f}% {low_text} {high_text}")

    # Fill can only add metal, so a minimum is left to the chip's fill. A maximum, a slit rule or
    # any other marker is the block's own.
    minimum, other = [], []
    for rule, count in sorted(counts.items()):
        description = descriptions[rule]
        (minimum if re.search(r"\bMin\.", description) else other).append(f"{rule} ({count}): {description.strip()}")
    for line in minimum:
        print(f"  below its minimum, left to the chip's fill: {line}")
    for line in other:
        print(f"  broken by the block: {line}")
    if other:
        print(f"DENSITY FAIL {options.top}: {len(other)} rules that fill can't cure are broken")
        return 1
    print(f"DENSITY PASS {options.top}: no maximum, slit or other rule broken; "
          f"{len(minimum)} rules below their minimum, left to the chip's fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
