#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
FORMAL = ROOT / "tb" / "formal"

# UNITS UNDER PROOF
# Each miter holds the unit and its mutant copy. The kernel table's miter also holds the compute
# reset synchronizer and runs on the global clock, so that a reset can fall and rise between two
# clock edges. All its flops start at zero, and the kernel SRAM is a fixed function of its pins in
# both copies, since the mutant does not reach its cone.
UNITS = {
    "tower_in": {
        "sources": [RTL / "alcor_pkg.sv", RTL / "tower_in.sv"],
        "miter": FORMAL / "tower_in_miter.sv",
        "options": "",
        "script": "read_slang alcor_pkg.sv tower_in.sv tower_in_mutant.sv tower_in_miter.sv --top tower_in_miter {parameters}\n"
                  "prep -top tower_in_miter\n",
        "parameter": "-G {name}={value}",
    },
    "kernel_table": {
        "sources": [RTL / "alcor_pkg.sv", RTL / "reset_sync.sv", RTL / "kernel_table.sv", FORMAL / "kernel_sram_stub.sv"],
        "miter": FORMAL / "kernel_table_miter.sv",
        "options": "multiclock on\n",
        "script": "read_slang alcor_pkg.sv reset_sync.sv kernel_table.sv kernel_table_mutant.sv kernel_sram_stub.sv\n"
                  "read_verilog -formal -sv kernel_table_miter.sv\n"
                  "chparam {parameters} kernel_table_miter\n"
                  "prep -top kernel_table_miter\n"
                  "zinit -all\n",
        "parameter": "-set {name} {value}",
    },
}

# MUTANTS AND BAD INPUTS
# Each case is the change that sign-off's mutant list describes, as text replaced in a copy of the
# unit, the miter's environment, and the verdict that the proof must give. A FAIL case is a copy or
# an environment that is known to differ, and it must fail on the named output.
READ_SLOT_ENABLE_DECLARED = "  logic       read_slot_enable;\n"
READ_SLOT_ENABLE_RESET = "      read_slot_enable <= 1'b1;\n"
READ_SLOT_ENABLE_LOAD = "      read_slot_enable <= pin_slot_enable;\n"
READ_SLOT_ENABLE_NO_RESET = (READ_SLOT_ENABLE_DECLARED + "\n"
                             "  always_ff @(posedge clk) begin\n"
                             "    read_slot_enable <= pin_slot_enable;\n"
                             "  end\n")
LOST_RESET = [
    (READ_SLOT_ENABLE_RESET, ""),
    (READ_SLOT_ENABLE_LOAD, ""),
    (READ_SLOT_ENABLE_DECLARED, READ_SLOT_ENABLE_NO_RESET),
]

CASES = {
    "98": {
        "unit": "tower_in",
        "changes": [("beat_index <= beat_index + 5'd1;", "beat_index <= (beat_index + 5'd1) ^ 5'd4;")],
        "parameters": {"SEED_FREE_AFTER_EVENT": 0},
        "environment": "no input constraint",
        "expect": "PASS",
    },
    "112": {
        "unit": "tower_in",
        "changes": [("ready <= receiving_next | discarding_next | (stored_next < 5'(STORE_EVENTS));",
                     "ready <= 1'b0 | (stored_next < 5'(STORE_EVENTS));")],
        "parameters": {"SEED_FREE_AFTER_EVENT": 1},
        "environment": "seed_free after a delivered event",
        "expect": "PASS",
    },
    "106": {
        "unit": "kernel_table",
        "changes": LOST_RESET,
        "parameters": {"TEST_MODE_FREE": 0, "RESET_OVER_EDGE": 0},
        "environment": "test_mode 0, any clk and rst_n",
        "expect": "PASS",
    },
    "106_scan": {
        "unit": "kernel_table",
        "changes": LOST_RESET,
        "parameters": {"TEST_MODE_FREE": 1, "RESET_OVER_EDGE": 1},
        "environment": "test_mode free, every rst_n pulse over a rising clk edge",
        "expect": "PASS",
    },
    "106_short_reset": {
        "unit": "kernel_table",
        "changes": LOST_RESET,
        "parameters": {"TEST_MODE_FREE": 1, "RESET_OVER_EDGE": 0},
        "environment": "test_mode free, any clk and rst_n",
        "expect": "FAIL",
        "output": "enable",
    },
    "106_hold": {
        "unit": "kernel_table",
        "changes": [(READ_SLOT_ENABLE_RESET, "")],
        "parameters": {"TEST_MODE_FREE": 0, "RESET_OVER_EDGE": 0},
        "environment": "test_mode 0, a copy that holds read_slot_enable through the reset",
        "expect": "FAIL",
        "output": "enable",
    },
}

SBY = """[options]
mode prove
{options}
[engines]
abc pdr

[script]
{script}
[files]
{files}
"""


def make_mutant(work, unit, changes):
    source = RTL / f"{unit}.sv"
    text = source.read_text()
    for original, changed in changes:
        if text.count(original) != 1:
            raise SystemExit(f"mutant_equivalence: '{original.strip()}' found {text.count(original)} times in {source}, "
                             f"expected once")
        text = text.replace(original, changed)
    if text.count(f"module {unit}\n") != 1:
        raise SystemExit(f"mutant_equivalence: no single 'module {unit}' in {source}")
    text = text.replace(f"module {unit}\n", f"module {unit}_mutant\n")
    path = work / f"{unit}_mutant.sv"
    path.write_text(text)
    return path


def failed_outputs(log, miter):
    # The replayed trace names each failed assertion by its line in the miter.
    lines = miter.read_text().splitlines()
    outputs = set()
    for entry in log.splitlines():
        if "failed assertion" not in entry:
            continue
        location = entry.split(f"{miter.name}:")[-1]
        number = int(location.split(".")[0])
        statement = lines[number - 1]
        if "assert (" in statement:
            outputs.add(statement.split("assert (")[1].split("[")[0])
    return outputs


def prove(name, case, work_root, limit):
    unit = UNITS[case["unit"]]
    work = work_root / name
    work.mkdir(parents=True, exist_ok=True)
    mutant = make_mutant(work, case["unit"], case["changes"])
    files = [*unit["sources"], mutant, unit["miter"]]
    config = work / "miter.sby"
    parameters = " ".join(unit["parameter"].format(name=parameter, value=value)
                          for parameter, value in case["parameters"].items())
    config.write_text(SBY.format(options=unit["options"], script=unit["script"].format(parameters=parameters),
                                 files="\n".join(str(path) for path in files)))

    started = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", config.name], cwd=work, capture_output=True, text=True, timeout=limit)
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
    where = f", counterexample in {trace}" if trace.exists() else ""

    # EXPECTED VERDICT
    # A FAIL case counts only with a counterexample on its output, so that an error of the run or a
    # miter that fails elsewhere is never taken for the expected failure.
    if case["expect"] == "PASS":
        if run.returncode == 0 and status == "PASS":
            print(f"EQUIVALENT {name}: every output equal at every step from reset, {case['environment']}, "
                  f"abc pdr in {seconds:.1f} s")
            return True
        print(f"NOT PROVED {name}: sby {status} (exit {run.returncode}), {case['environment']}{where}")
        return False

    outputs = failed_outputs(log, unit["miter"]) if status == "FAIL" else set()
    if case["output"] in outputs and trace.exists():
        print(f"FAILS AS EXPECTED {name}: {case['output']} differs, {case['environment']}, "
              f"abc pdr in {seconds:.1f} s{where}")
        return True
    found = ", ".join(sorted(outputs)) or "no output"
    print(f"NOT FAILED {name}: sby {status} (exit {run.returncode}) on {found}, expected a counterexample on "
          f"{case['output']}, {case['environment']}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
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
        environment = int(args.seed_free_after_event)
        cases.append(("change", {
            "unit": "tower_in",
            "changes": [tuple(args.change)],
            "parameters": {"SEED_FREE_AFTER_EVENT": environment},
            "environment": "seed_free after a delivered event" if environment else "no input constraint",
            "expect": "PASS",
        }))
    else:
        for name in args.cases:
            if name not in CASES:
                raise SystemExit(f"mutant_equivalence: no case {name}; known: {', '.join(CASES)}")
            cases.append((name, CASES[name]))

    started = time.monotonic()
    results = [(case["expect"], prove(name, case, work_root, args.limit)) for name, case in cases]
    proved = sum(passed for expect, passed in results if expect == "PASS")
    failed = sum(passed for expect, passed in results if expect == "FAIL")
    proofs = sum(expect == "PASS" for expect, passed in results)
    print(f"mutant equivalence: {proved} of {proofs} proved, {failed} of {len(results) - proofs} "
          f"bad inputs failed as expected, {time.monotonic() - started:.1f} s")
    return 0 if all(passed for expect, passed in results) else 1


if __name__ == "__main__":
    sys.exit(main())
