#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNIT = ROOT / "rtl" / "tower_in.sv"
MITER = ROOT / "tb" / "formal" / "tower_in_miter.sv"
PACKAGE = ROOT / "rtl" / "alcor_pkg.sv"

# MUTANTS OF TOWER_IN
# Each is the one-line change that sign-off's mutant list describes, and whether the proof takes
# the seed store's environment (seed_free only for an event that was delivered whole).
MUTANTS = {
    "98": ("beat_index <= beat_index + 5'd1;",
           "beat_index <= (beat_index + 5'd1) ^ 5'd4;",
           False),
    "112": ("ready <= receiving_next | discarding_next | (stored_next < 5'(STORE_EVENTS));",
            "ready <= 1'b0 | (stored_next < 5'(STORE_EVENTS));",
            True),
}

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang alcor_pkg.sv tower_in.sv tower_in_mutant.sv tower_in_miter.sv --top tower_in_miter -G SEED_FREE_AFTER_EVENT={environment}
prep -top tower_in_miter

[files]
{package}
{unit}
{mutant}
{miter}
"""


def make_mutant(work, original, changed):
    text = UNIT.read_text()
    if text.count(original) != 1:
        raise SystemExit(f"mutant_equivalence: '{original}' found {text.count(original)} times in {UNIT}, expected once")
    if text.count("module tower_in\n") != 1:
        raise SystemExit(f"mutant_equivalence: no single 'module tower_in' in {UNIT}")
    text = text.replace(original, changed).replace("module tower_in\n", "module tower_in_mutant\n")
    path = work / "tower_in_mutant.sv"
    path.write_text(text)
    return path


def prove(name, original, changed, environment, work_root, limit):
    work = work_root / name
    work.mkdir(parents=True, exist_ok=True)
    mutant = make_mutant(work, original, changed)
    config = work / "miter.sby"
    config.write_text(SBY.format(environment=int(environment), package=PACKAGE, unit=UNIT, mutant=mutant,
                                 miter=MITER))

    started = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", config.name], cwd=work, capture_output=True, text=True, timeout=limit)
    except FileNotFoundError:
        print(f"NOT PROVED {name}: sby not found")
        return False
    except subprocess.TimeoutExpired:
        print(f"NOT PROVED {name}: no verdict within {limit} s")
        return False
    seconds = time.monotonic() - started
    (work / "sby.log").write_text(run.stdout + run.stderr)

    status_file = work / "miter" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    assumption = "seed_free after a delivered event" if environment else "no input constraint"
    if run.returncode == 0 and status == "PASS":
        print(f"EQUIVALENT {name}: every output equal in every cycle from reset, {assumption}, "
              f"abc pdr in {seconds:.1f} s")
        return True
    trace = work / "miter" / "engine_0" / "trace.vcd"
    where = f", counterexample in {trace}" if trace.exists() else ""
    print(f"NOT PROVED {name}: sby {status} (exit {run.returncode}), {assumption}{where}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="*", default=sorted(MUTANTS, key=int))
    parser.add_argument("--change", nargs=2, metavar=("ORIGINAL", "CHANGED"),
                        help="prove another one-line change of tower_in, named 'change'")
    parser.add_argument("--seed-free-after-event", action="store_true",
                        help="with --change, take the seed store's environment")
    parser.add_argument("--work", default="build/units/formal")
    parser.add_argument("--limit", type=int, default=300, help="seconds for each proof")
    args = parser.parse_args()

    work_root = ROOT / args.work
    cases = []
    if args.change:
        cases.append(("change", args.change[0], args.change[1], args.seed_free_after_event))
    else:
        for name in args.mutants:
            if name not in MUTANTS:
                raise SystemExit(f"mutant_equivalence: no mutant {name}; known: {', '.join(MUTANTS)}")
            cases.append((name, *MUTANTS[name]))

    results = [prove(*case, work_root, args.limit) for case in cases]
    print(f"mutant equivalence: {sum(results)} of {len(results)} proved")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
