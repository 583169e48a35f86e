#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2"
MODELS = KIT / "libs.tech" / "ngspice" / "models" / "cornerMOSlv.lib"
OSDI = [KIT / "libs.tech" / "ngspice" / "osdi" / name for name in ("psp103.osdi", "psp103_nqs.osdi")]
CELLS = KIT / "libs.ref" / "sg13g2_stdcell" / "spice" / "sg13g2_stdcell.spice"

# Corner name, MOS section, supply in V, temperature in C
CORNERS = {
    "typ_1p20V_25C": ("mos_tt", 1.20, 25),
    "slow_1p08V_125C": ("mos_ss", 1.08, 125),
    "fast_1p32V_m40C": ("mos_ff", 1.32, -40),
}
FILL_LIMIT_FF = 0.01


class CheckError(Exception):
    pass


def require(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


def frequencies(start, stop, per_decade):
    count = round(math.log10(stop / start) * per_decade)
    return [start * 10 ** (step / per_decade) for step in range(count + 1)]


# DECK
# Every cell sits on its own supply with its own source, so one AC run gives each cell's current.
def deck(cells, corner, args, data):
    section, supply, temperature = CORNERS[corner]
    stimulus = "" if args.fault == "no-ac" else f" AC {args.ac_volts}"
    lines = [
        f"decap capacitance {corner}",
        f".lib '{require(MODELS)}' {section}",
        f".include '{require(CELLS)}'",
        f".temp {temperature}",
    ]
    for index, cell in enumerate(cells):
        lines.append(f"Vsupply{index} supply{index} 0 DC {supply}{stimulus}")
        lines.append(f"Xcell{index} supply{index} 0 {cell}")
    # pre_osdi loads the PSP models before the netlist is parsed, so no .spiceinit is needed.
    lines.append(".control")
    lines += [f"pre_osdi '{require(path)}'" for path in OSDI]
    lines.append(f"ac dec {args.per_decade} {args.start_hz} {args.stop_hz}")
    lines += ["set wr_singlescale", "set wr_vecnames", "option numdgt=9"]
    vectors = " ".join(f"i(vsupply{index}) v(supply{index})" for index in range(len(cells)))
    lines.append(f"wrdata {data} {vectors}")
    lines += [".endc", ".end"]
    return "\n".join(lines) + "\n"


# RUN
def simulate(cells, corner, args, work):
    deck_path = work / f"{corner}.sp"
    data = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    data.unlink(missing_ok=True)
    deck_path.write_text(deck(cells, corner, args, data.name))

    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise CheckError("ngspice not found on PATH")
    with open(log, "w") as output:
        try:
            result = subprocess.run([ngspice, "-b", "-n", deck_path.name], cwd=work, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"ngspice timed out after {args.timeout} s, see {log}")

    # ngspice exits 0 after many deck errors, so every warning or error in its log fails the run.
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if re.search(r"warning|error", line, re.I):
            raise CheckError(f"{log} line {number}: {line.strip()}")
    if result.returncode != 0:
        raise CheckError(f"ngspice exited with {result.returncode}, see {log}")
    if not data.is_file():
        raise CheckError(f"ngspice wrote no {data}, see {log}")
    return parse(data, len(cells), args)


# PARSE
# wrdata writes the frequency, then the real and imaginary part of each vector.
def parse(path, count, args):
    rows = path.read_text().splitlines()
    if not rows:
        raise CheckError(f"{path} is empty")
    names = ["frequency"]
    for index in range(count):
        names += [f"i(vsupply{index})"] * 2 + [f"v(supply{index})"] * 2
    if rows[0].split() != names:
        raise CheckError(f"{path} line 1: unparsed header: {rows[0].strip()[:100]}")

    expected = frequencies(args.start_hz, args.stop_hz, args.per_decade)
    points = []
    for number, row in enumerate(rows[1:], 2):
        try:
            values = [float(word) for word in row.split()]
        except ValueError:
            values = []
        if len(values) != len(names) or not all(math.isfinite(value) for value in values):
            raise CheckError(f"{path} line {number}: unparsed: {row.strip()[:100]}")
        points.append(values)
    found = [point[0] for point in points]
    if len(found) != len(expected) or any(abs(have - want) > 1e-6 * want for have, want in zip(found, expected)):
        raise CheckError(f"{path} holds frequencies {found}, expected {expected}")

    # The source's current flows into its positive node, so the cell takes -I.
    capacitance = [[] for _ in range(count)]
    for values in points:
        omega = 2 * math.pi * values[0]
        for index in range(count):
            current = complex(values[1 + 4 * index], values[2 + 4 * index])
            voltage = complex(values[3 + 4 * index], values[4 + 4 * index])
            if abs(voltage) < 1e-3 * args.ac_volts:
                raise CheckError(f"{path}: supply{index} has no AC voltage at {values[0]:.3g} Hz ({abs(voltage):.3g} V)")
            capacitance[index].append((-current / voltage).imag / omega * 1e15)
    return capacitance


def arguments():
    parser = argparse.ArgumentParser(description="Small-signal capacitance between VDD and VSS of the kit's decap cells.")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_2"])
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=list(CORNERS))
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "decap_capacitance")
    parser.add_argument("--start-hz", type=float, default=1e6, help="the reported figure is taken here")
    parser.add_argument("--stop-hz", type=float, default=1e8)
    parser.add_argument("--per-decade", type=int, default=1)
    parser.add_argument("--ac-volts", type=float, default=1.0)
    parser.add_argument("--spread-pct", type=float, default=1.0, help="largest change of a cell's figure over the sweep")
    parser.add_argument("--timeout", type=float, default=300, help="seconds per ngspice run")
    parser.add_argument("--fault", choices=("no-ac",), help="write the supply sources without their AC part")
    return parser.parse_args()


def main():
    args = arguments()
    if not (0 < args.start_hz < args.stop_hz and args.per_decade > 0 and args.ac_volts > 0):
        raise CheckError("the sweep needs 0 < start < stop, a positive point count and a positive AC amplitude")
    if not KIT.is_dir():
        raise CheckError(f"{KIT} is missing: set PDK_ROOT")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.fault:
        print(f"fault: {args.fault}, the supply sources carry no AC part")

    failures = []
    for corner in args.corners:
        figures = simulate(args.cells, corner, args, work)
        for cell, sweep in zip(args.cells, figures):
            value = sweep[0]
            print(f"{cell}: {value:.3f} fF at {corner}")
            spread = max(abs(point - value) for point in sweep)
            if spread > max(args.spread_pct / 100 * abs(value), FILL_LIMIT_FF):
                failures.append(f"{cell} at {corner}: changes by {spread:.3f} fF between "
                                f"{args.start_hz:.3g} and {args.stop_hz:.3g} Hz")
            # An empty fill cell must measure nothing, and any other cell must be capacitive.
            if cell.startswith("sg13g2_fill_") and abs(value) > FILL_LIMIT_FF:
                failures.append(f"{cell} at {corner}: {value:.3f} fF, no capacitance expected")
            if not cell.startswith("sg13g2_fill_") and value <= FILL_LIMIT_FF:
                failures.append(f"{cell} at {corner}: {value:.3f} fF is not a capacitance")

    for failure in failures:
        print(f"  FAIL  {failure}")
    print(f"DECAP CAPACITANCE {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("DECAP CAPACITANCE FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print("DECAP CAPACITANCE FAIL")
        sys.exit(1)
