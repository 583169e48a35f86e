#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
MITER = ROOT / "tb" / "formal" / "tower_in_release_miter.sv"

# REFERENCE
# Release 1.2.2's tower input, renamed. The current unit must hold every register and output
# equal to it in every cycle from reset, with every input free.
RELEASE = ROOT / "tb" / "formal" / "tower_in_release.sv"

# CASES
# A FAIL case is a copy of the current unit with a known fault, and it must fail on the named
# register, so that an error of the run or a miter that compares nothing is never taken for a proof.
CASES = {
    "current": {
        "changes": [],
        "expect": "PASS",
    },
    "count_without_free": {
        "changes": [("stored + 5'd1 - 5'(seed_free)", "stored + 5'd1")],
        "expect": "FAIL",
        "signal": "stored",
    },
    "frame_past_last_beat": {
        "changes": [("receiving_beat = frame_ready ? !at_last_beat : receiving;",
                     "receiving_beat = frame_ready ? 1'b1 : receiving;")],
        "expect": "FAIL",
        "signal": "receiving",
    },
}

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang alcor_pkg.sv tower_in_release.sv tower_in.sv tower_in_release_miter.sv --top tower_in_release_miter
prep -top tower_in_release_miter

[files]
{files}
"""


def release_unit(work):
    if not RELEASE.is_file() or RELEASE.read_text().count("module tower_in_release\n") != 1:
        raise SystemExit(f"tower_in_release: no single 'module tower_in_release' in {RELEASE}")
    path = work / "tower_in_release.sv"
    path.write_text(RELEASE.read_text())
    return path


def current_unit(work, changes):
    source = RTL / "tower_in.sv"
    text = source.read_text()
    for original, changed in changes:
        if text.count(original) != 1:
            raise SystemExit(f"tower_in_release: '{original}' found {text.count(original)} times in {source}, "
                             f"expected once")
        text = text.replace(original, changed)
    path = work / "tower_in.sv"
    path.write_text(text)
    return path


def failed_signals(log):
    # The replayed trace names each failed assertion by its line in the miter.
    lines = MITER.read_text().splitlines()
    signals = set()
    for entry in log.splitlines():
        if "failed assertion" not in entry:
            continue
        number = int(entry.split(f"{MITER.name}:")[-1].split(".")[0])
        found = re.search(r"assert \((?:u_release\.)?(\w+)", lines[number - 1])
        if found:
            signals.add(found.group(1))
    return signals


def prove(name, case, work_root, limit):
    work = work_root / name
    work.mkdir(parents=True, exist_ok=True)
    files = [RTL / "alcor_pkg.sv", release_unit(work), current_unit(work, case["changes"]), MITER]
    (work / "miter.sby").write_text(SBY.format(files="\n".join(str(path) for path in files)))

    started = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", "miter.sby"], cwd=work, capture_output=True, text=True, timeout=limit)
    except FileNotFoundError:
        print(f"NOT DECIDED {name}: sby not found")
        return False
    except subprocess.TimeoutExpired:
        print(f"NOT DECIDED {name}: no verdict within {limit} s")
        return False
    seconds = time.monotonic() - started
    log = run.stdout + run.stderr
    (work / "sby.log").write_text(log)

    status_file = work / "miter" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    trace = work / "miter" / "engine_0" / "trace.vcd"

    if case["expect"] == "PASS":
        if run.returncode == 0 and status == "PASS":
            print(f"EQUIVALENT {name}: every register and output equal to release {RELEASE} in every cycle "
                  f"from reset, abc pdr in {seconds:.1f} s")
            return True
        print(f"NOT PROVED {name}: sby {status} (exit {run.returncode}), see {work / 'sby.log'}")
        return False

    signals = failed_signals(log) if status == "FAIL" else set()
    if case["signal"] in signals and trace.exists():
        print(f"FAILS AS EXPECTED {name}: {case['signal']} differs, abc pdr in {seconds:.1f} s, "
              f"counterexample in {trace}")
        return True
    found = ", ".join(sorted(signals)) or "no signal"
    print(f"NOT FAILED {name}: sby {status} (exit {run.returncode}) on {found}, expected a counterexample on "
          f"{case['signal']}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--work", default="build/units/formal_release")
    parser.add_argument("--limit", type=int, default=300, help="seconds for each proof")
    args = parser.parse_args()

    for name in args.cases:
        if name not in CASES:
            raise SystemExit(f"tower_in_release: no case {name}; known: {', '.join(CASES)}")

    started = time.monotonic()
    work_root = ROOT / args.work
    results = [(CASES[name]["expect"], prove(name, CASES[name], work_root, args.limit)) for name in args.cases]
    proofs = sum(expect == "PASS" for expect, passed in results)
    proved = sum(passed for expect, passed in results if expect == "PASS")
    failed = sum(passed for expect, passed in results if expect == "FAIL")
    print(f"tower input against release {RELEASE}: {proved} of {proofs} proved, {failed} of {len(results) - proofs} "
          f"bad inputs failed as expected, {time.monotonic() - started:.1f} s")
    return 0 if all(passed for expect, passed in results) else 1


if __name__ == "__main__":
    sys.exit(main())
