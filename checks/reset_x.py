#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = KIT / "sg13g2_sram" / "verilog"
SRAM_FILES = [SRAMS / name for name in (
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]
TESTBENCH = ROOT / "checks" / "reset_x_tb.sv"
NETLISTS = [ROOT / "build" / "alcor_suf" / "1_synth.v", ROOT / "build" / "alcor_tile" / "1_synth.v"]

# Icarus 13 cannot index a packed array of more than one dimension by a loop variable
# (window.sv, the write queue), so that unit is read as yosys elaborates it at word level.
ELABORATED = {"rtl/window.sv": "window"}


class CheckError(Exception):
    pass


def run(command, log, seconds, cwd):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return time.time() - start


def require(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


# RESET LENGTHS
def reset_cycles():
    text = require(ROOT / "doc" / "interface.rst").read_text()
    section = re.search(r"^Resets\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        raise CheckError("doc/interface.rst has no section Resets")
    cycles = {"clk": 0, "axil_clk": 0}
    for reset in ("rst_n", "axil_rst_n"):
        row = re.search(rf"\* - ``{reset}`` alone\n\s+- ([^\n]+)", section.group(1))
        if not row:
            raise CheckError(f"section Resets gives no minimum low time for {reset} alone")
        found = re.findall(r"(\d+) ``(clk|axil_clk)`` cycles", row.group(1))
        if not found:
            raise CheckError(f"unparsed minimum low time for {reset}: {row.group(1)}")
        for count, clock in found:
            cycles[clock] = max(cycles[clock], int(count))
    if not all(cycles.values()):
        raise CheckError(f"minimum low times incomplete: {cycles}")
    return cycles


# CELL MODELS
# The kit's cell models are copied with their specify blocks removed, because Icarus
# rejects their edge-sensitive ifnone paths, and with the timing checks' delayed inputs
# joined to the pins. Flop and latch outputs get 10 ps so that no flop behind a deeper
# clock branch samples a neighbour's new value in the same time step.
def cell_models(work):
    text = require(CELLS / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    def delay_outputs(match):
        body = match.group(0)
        if "ihp_dff" in body or ("ihp_latch" in body and "GCLK" not in body):
            body = re.sub(r"^(\s*)buf\s*\((Q|Q_N),", r"\1buf #0.01 (\2,", body, flags=re.M)
        return body

    text = re.sub(r"^module .*?^endmodule", delay_outputs, text, flags=re.S | re.M)
    models = work / "sg13g2_stdcell_functional.v"
    models.write_text(text)
    return [models, require(CELLS / "sg13g2_udp.v")]


def unit_without_reset(work, name, line):
    text = require(ROOT / name).read_text()
    if text.count(line + "\n") != 1:
        raise CheckError(f"{name} does not hold the line {line.strip()} once")
    copy = work / Path(name).name
    copy.write_text(text.replace(line + "\n", ""))
    print(f"fault: {copy} without the line {line.strip()}")
    return copy


def rtl_sources(work, fault):
    design = json.loads(require(ROOT / "designs" / "alcor_suf.json").read_text())
    files = [require(ROOT / name) for name in design["files"]]
    sources = []
    for name in design["files"]:
        if fault == "unit" and name == "rtl/regs_fabric.sv":
            sources.append(unit_without_reset(work, name, "      s_axil_bresp <= OKAY;"))
            continue
        if name not in ELABORATED:
            sources.append(ROOT / name)
            continue
        module = ELABORATED[name]
        output = work / f"{module}_elaborated.v"
        script = (f"read_liberty -lib {require(CELL_LIB)}; read_slang {' '.join(map(str, files))} --top {module}; "
                  f"hierarchy -top {module}; flatten; opt_clean; write_verilog -noattr {output}")
        run(["yosys", "-q", "-p", script], work / f"{module}_elaborate.log", 300, work)
        print(f"{name} is read as elaborated by yosys ({output.name})")
        sources.append(output)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("rtl", "netlist"), help="RTL, or the synthesized netlists of both levels")
    parser.add_argument("--netlists", type=Path, nargs="+", default=NETLISTS,
                        help="netlists of both levels (default the synthesized ones)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--fault", choices=("reset", "unit"),
                        help="drive the fabric reset to X instead of low, or drop the reset of s_axil_bresp in a copy")
    args = parser.parse_args()

    work = args.work.resolve() / (f"reset_x_{args.view}" + (f"_{args.fault}" if args.fault else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    cycles = reset_cycles()
    if args.fault == "unit" and args.view != "rtl":
        raise CheckError("the unit fault applies to the RTL only")
    design = rtl_sources(work, args.fault) if args.view == "rtl" else [require(path) for path in args.netlists]
    sources = [require(TESTBENCH)] + design + [require(path) for path in SRAM_FILES] + cell_models(work)

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", "reset_x.vvp",
               f"-Preset_x_tb.RESET_CLK_CYCLES={cycles['clk']}",
               f"-Preset_x_tb.RESET_AXIL_CYCLES={cycles['axil_clk']}"]
    if args.fault == "reset":
        command.append("-DRESET_X_FAULT")
        print("fault: axil_rst_n is driven to X instead of low")
    compile_seconds = run(command + [str(source) for source in sources], work / "compile.log", 900, work)
    run_seconds = run(["vvp", "-n", "reset_x.vvp"], work / "run.log", 1800, work)
    print(f"{args.view}: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")

    output = (work / "run.log").read_text(errors="replace")
    for line in output.splitlines():
        if "$finish called" not in line:
            print(line)
    passed = "RESET X PASS" in output.splitlines() and "FAIL" not in output
    print(f"RESET X {'PASS' if passed else 'FAIL'} {args.view}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("RESET X FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print("RESET X FAIL")
        sys.exit(1)
