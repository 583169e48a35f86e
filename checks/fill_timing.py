#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from handoff import escape_names  # noqa: E402
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SUMMARY = re.compile(r"^(setup|hold) at (slow|fast): worst slack (-?[0-9.]+) ns, total negative slack (-?[0-9.]+) ns, "
                     r"(\d+) failing endpoints$", re.M)


def arguments():
    parser = argparse.ArgumentParser(description="Timing with the delivered fill tied to VSS, at each level and flat.")
    parser.add_argument("top", help="the level whose netlist is the top, for example alcor_suf")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=STEM",
                        help="a level and its routed stem, for example alcor_tile=build/alcor_tile/8_final")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "fill_timing")
    return parser.parse_args()


def level_summary(level, stem):
    """The level's own slack on its grounded-fill parasitics, from the fill stage's report."""
    report = stem.parent / "reports" / "10_fill.txt"
    if not report.is_file():
        return [f"{level}: missing {report}"], None
    text = report.read_text()
    found = {(check, corner): (float(worst), int(failing)) for check, corner, worst, _, failing in SUMMARY.findall(text)}
    faults = []
    for key in (("setup", "slow"), ("hold", "fast")):
        if key not in found:
            faults.append(f"{level}: {report} gives no {key[0]} slack at {key[1]}")
        elif found[key][0] < 0 or found[key][1]:
            faults.append(f"{level}: {key[0]} at {key[1]} {found[key][0]:+.3f} ns, {found[key][1]} failing endpoints")
    fill = re.search(r"^fill shapes tied to VSS: (.*)$", text, re.M)
    if not fill or not re.search(r"\d", fill.group(1)):
        faults.append(f"{level}: {report} does not say which fill shapes were tied to VSS")
    return faults, found


def main():
    options = arguments()
    stems = {}
    for entry in options.levels:
        level, _, stem = entry.partition("=")
        if not level or not stem:
            sys.exit(f"FILL TIMING FAIL: {entry} is not LEVEL=STEM")
        stems[level] = Path(stem)
    if options.top not in stems:
        sys.exit(f"FILL TIMING FAIL: no stem for the top {options.top}")

    # LEVELS
    failures = []
    print("Each level on its own, with its fill tied to VSS")
    for level, stem in stems.items():
        faults, found = level_summary(level, stem)
        failures += faults
        for (check, corner), (worst, failing) in sorted((found or {}).items()):
            print(f"  {level:10} {check:5} {corner:4} {worst:+.3f} ns, {failing} failing endpoints")

    # FLAT
    # Flat timing reads a level's netlist and SPEF by corner from a folder laid out as sign-off's
    # outputs, which here holds the grounded-fill SPEFs.
    folders = {}
    for level, stem in stems.items():
        folder = options.out / "levels" / level
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "layout").mkdir(parents=True)
        (folder / "parasitics").mkdir()
        sources = {folder / "layout" / "final.v": stem.with_suffix(".v")}
        sources.update({folder / "parasitics" / f"{name}.spef": stem.parent / f"10_fill_{corner}.spef"
                        for corner, name in CORNERS.items()})
        for target, source in sources.items():
            if not source.is_file():
                failures.append(f"{level}: missing {source}")
            elif target.suffix == ".spef":
                # The flow's SPEF leaves slashes in flat names bare, as the hand-off's does.
                shutil.copyfile(source, target)
                escape_names(target)
            else:
                target.symlink_to(source.resolve())
        folders[level] = folder
    print()
    command = [sys.executable, str(ROOT / "checks" / "flat_timing.py"), options.top,
               *[f"{level}={folder}" for level, folder in folders.items()], "--out", str(options.out / "flat")]
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout.replace("Flat timing of", "Flat timing, fill tied to VSS, of"), end="")
    if run.stderr.strip():
        print(run.stderr, end="")
    if run.returncode != 0 or not re.search(r"^FLAT TIMING PASS", run.stdout, re.M):
        failures.append(f"flat timing with the fill tied to VSS failed (exit {run.returncode})")

    if failures:
        print("Failures:")
        for failure in failures:
            print(f"  {failure}")
        print("FILL TIMING FAIL")
        return 1
    print("FILL TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
