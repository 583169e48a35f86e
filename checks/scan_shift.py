#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in (
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
)]
GATE_MODEL = ROOT / "checks" / "sg13g2_slgcp_1.v"
TILES = 4
PERIOD_NS = 40
EXTRA_CYCLES = 256
HOLD_CYCLES = 64
AXIL_CHAINS = {9}
COMPILE_SECONDS = 1800
RUN_SECONDS = 900

# Ports held in shift mode; every other input gets a new random value each cycle.
HELD = {"rst_n": "1'b1", "axil_rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1"}
CLOCKS = ("clk", "axil_clk")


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


# CHAIN REPORT
# A flop line gives a chain's flops at this level in shift order. A length line gives the
# chain's length and its parts in shift order, each a level or a tile instance with its count.
def read_chains(path, allowed, required):
    if not path.is_file():
        raise CheckError(f"chain report {path} is missing")
    chains = {}
    parts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        flop = re.fullmatch(r"chain (\d+) (\S+)", line.strip())
        length = re.fullmatch(r"length (\d+) (\d+)((?: \S+ \d+)+)", line.strip())
        if not flop and not length:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        index = int((flop or length).group(1))
        if index not in allowed:
            raise CheckError(f"{path}:{number}: chain {index} is not a chain of this level")
        if flop:
            chains.setdefault(index, []).append(flop.group(2).replace("\\", ""))
            continue
        if index in parts:
            raise CheckError(f"{path}:{number}: a second length line for chain {index}")
        tokens = length.group(3).split()
        parts[index] = [(tokens[k], int(tokens[k + 1])) for k in range(0, len(tokens), 2)]
        if sum(count for _, count in parts[index]) != int(length.group(2)):
            raise CheckError(f"{path}:{number}: the parts of chain {index} do not add up to {length.group(2)}")
    missing = sorted(set(required) - set(chains))
    if missing:
        raise CheckError(f"{path}: no flops for chain {missing}")
    return chains, parts


# The flops of each chain in shift order, from the parts that its length line lists, and the
# faults found in those parts. A chain through a tile without a length line runs through the
# tile alone.
def chain_members(level, own, parts, tiles):
    members = {}
    problems = []
    for index in sorted(set(own) | set(parts) | set(tiles)):
        if index in parts:
            listed = parts[index]
        elif index in tiles:
            listed = [(tiles[index][0], len(tiles[index][1]))]
        else:
            listed = [(level, len(own[index]))]
        names = [name for name, _ in listed]
        if len(set(names)) != len(names):
            problems.append(f"{level}: chain {index} lists a part twice")
        if own.get(index) and level not in names:
            problems.append(f"{level}: chain {index} has flops at this level that no length line places")
            listed = [(level, len(own[index]))] + listed
        members[index] = []
        for name, count in listed:
            if name == level:
                flops = [flop_path("", flop) for flop in own.get(index, [])]
            elif index in tiles and name == tiles[index][0]:
                flops = [flop_path(name, flop) for flop in tiles[index][1]]
            else:
                problems.append(f"{level}: chain {index} lists {name}, which is not a part of it")
                continue
            if count != len(flops):
                problems.append(f"{level}: chain {index} gives {name} {count} flops, the reports hold {len(flops)}")
            members[index] += flops
    return members, problems


# NETLIST
def module_text(path, name):
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    text = path.read_text()
    match = re.search(rf"^module {name}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} holds no module {name}")
    return match.group(0)


def module_ports(text):
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        raise CheckError("no ports found in the netlist's module header")
    return ports


def flop_instances(text):
    instances = {}
    for cell, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if re.match(r"sg13g2_(s?df|dl[hl])", cell):
            instances[name.lstrip("\\")] = cell
    return instances


def check_membership(chains, text, level):
    flops = flop_instances(text)
    problems = []
    listed = [name for members in chains.values() for name in members]
    if len(set(listed)) != len(listed):
        problems.append(f"{level}: {len(listed) - len(set(listed))} flops listed twice in the chain report")
    absent = [name for name in listed if not flops.get(name, "").startswith("sg13g2_sdf")]
    if absent:
        problems.append(f"{level}: {len(absent)} listed flops are not scan flops of the netlist (first {absent[0]})")
    unlisted = sorted(set(flops) - set(listed))
    if unlisted:
        problems.append(f"{level}: {len(unlisted)} flops or latches of the netlist are on no chain "
                        f"(first {unlisted[0]}, {flops[unlisted[0]]})")
    return problems


# BAD INPUT
def instance_span(text, name):
    identifier = re.escape(name) if re.fullmatch(r"\w+", name) else re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*sg13g2_\w+\s+" + identifier + r"\s*\(", text, re.M)
    if not match:
        raise CheckError(f"instance {name} not found for the fault")
    return match.start(), text.index(";", match.start())


def swap_scan_inputs(text, first, second):
    spans = sorted(instance_span(text, name) for name in (first, second))
    nets = []
    for start, end in spans:
        match = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
        nets.append((start + match.start(1), start + match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = nets
    return text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]


def move_to_fabric_clock(text, name):
    start, end = instance_span(text, name)
    block = re.sub(r"\.CLK\([^)]*\)", ".CLK(axil_clk)", text[start:end], count=1)
    return text[:start] + block + text[end:]


def cut_scan_input(text, name):
    start, end = instance_span(text, name)
    block = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
    return text[:start] + block + text[end:]


def apply_fault(fault, tile_netlist, tile_chains, tile_report, work):
    if fault == "short":
        shortened = work / "scan_chains_short.txt"
        lines = [line for line in tile_report.read_text().splitlines() if line.strip()]
        last = max(number for number, line in enumerate(lines) if line.startswith("chain 1 "))
        shortened.write_text("\n".join(lines[:last] + lines[last + 1:]) + "\n")
        print(f"fault: chain report copy {shortened} without the last flop of chain 1")
        return tile_netlist, shortened
    if fault == "order":
        reordered = work / "scan_chains_order.txt"
        lines = [line for line in tile_report.read_text().splitlines() if line.strip()]
        first = next(number for number, line in enumerate(lines)
                     if line.replace("\\", "") == f"chain 0 {tile_chains[0][100]}")
        lines[first], lines[first + 1] = lines[first + 1], lines[first]
        reordered.write_text("\n".join(lines) + "\n")
        print(f"fault: chain report copy {reordered} with chain 0 positions 101 and 102 exchanged")
        return tile_netlist, reordered
    text = tile_netlist.read_text()
    if fault == "swap":
        first, second = tile_chains[0][100], tile_chains[0][101]
        text = swap_scan_inputs(text, first, second)
        print(f"fault: SCD of {first} and {second} (chain 0, positions 101 and 102) swapped")
    else:
        victim = tile_chains[1][len(tile_chains[1]) // 2]
        text = cut_scan_input(text, victim)
        print(f"fault: SCD of {victim} (chain 1) tied low")
    broken = work / f"alcor_tile_{fault}.v"
    broken.write_text(text)
    return broken, tile_report


# TESTBENCH
def flop_path(instance, name):
    escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    return f"dut.{instance + '.' if instance else ''}{escaped}.Q"


def write_testbench(path, level, ports, width, cycles, total, members):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    randomized = []
    for direction, name, size in ports:
        if name in ("scan_in", "scan_out"):
            if size != width:
                raise CheckError(f"{name} is {size} bits wide, {width} expected")
            continue
        declaration = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "input" and name in CLOCKS:
            lines.append(f"  logic {name} = 1'b0;")
        elif direction == "input" and name in HELD:
            lines.append(f"  wire {name} = {HELD[name]};")
        elif direction == "input":
            lines.append(f"  logic {declaration}{name} = '0;")
            randomized.append((name, size))
        else:
            lines.append(f"  wire {declaration}{name};")
        connections.append(f"    .{name}({name})")
    for clock in CLOCKS:
        if not any(name == clock for _, name, _ in ports) and (level == "alcor_suf" or clock == "clk"):
            raise CheckError(f"{level} has no port {clock}")
    missing = [name for name in HELD if name not in (p[1] for p in ports)]
    if level == "alcor_tile":
        missing = [name for name in missing if name in ("rst_n", "scan_en")]
    if missing:
        raise CheckError(f"{level} has no port {', '.join(missing)}")
    clocks = [name for name in CLOCKS if any(p[1] == name for p in ports)]
    lines += [
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{total}];",
        "  logic axil_hold = 1'b0;",
        "  integer out_file;",
        "",
        f"  {level} dut (",
        ",\n".join(connections + ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]),
        "  );",
        "",
        f"  always #{PERIOD_NS // 2} begin",
    ]
    lines += [f"    {clock} = ~{clock};" if clock == "clk" else f"    if (!axil_hold) {clock} = ~{clock};"
              for clock in clocks]
    lines += [
        "  end",
        "",
        "  // Sample and drive in the middle of the low phase, a quarter period before the rising edge.",
        "  // The fabric clock stops low after the shift, so that only the compute clock's chains move on.",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        f"    #{PERIOD_NS // 4};",
        f"    for (int cycle = 0; cycle < {total}; cycle++) begin",
        '      $fwrite(out_file, "%b\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        f"      axil_hold = cycle >= {cycles};",
    ]
    for name, size in randomized:
        words = (size + 31) // 32
        value = "{" + ", ".join(["$urandom()"] * words) + "}" if words > 1 else "$urandom()"
        lines.append(f"      {name} = {size}'({value});")
    lines += [
        f"      #{PERIOD_NS};",
        "    end",
        "    $fclose(out_file);",
        '    out_file = $fopen("chain_state.txt", "w");',
    ]
    for chain in sorted(members):
        lines += [f'    $fwrite(out_file, "%b", {flop});' for flop in members[chain]]
        lines.append('    $fwrite(out_file, "\\n");')
    lines += [
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# COMPARISON
def measured_delay(sent, received, cycles):
    for delay in range(cycles - 64):
        if all(received[t] == sent[t - delay] for t in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("alcor_tile", "alcor_suf"))
    parser.add_argument("--netlist", type=Path, help="netlist of the level (default build/LEVEL/8_final.v)")
    parser.add_argument("--tile-netlist", type=Path, help="tile netlist for alcor_suf (default build/alcor_tile/8_final.v)")
    parser.add_argument("--tile-report", type=Path, help="default build/alcor_tile/reports/scan_chains.txt")
    parser.add_argument("--top-report", type=Path, help="default build/alcor_suf/reports/scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks", help="folder for models and the simulation")
    parser.add_argument("--fault", choices=("swap", "cut", "short", "order", "domain", "piece"),
                        help="break chain 0 or 1 of the tile in a copy, (domain) clock a flop of chain 8 by axil_clk, "
                             "or (piece) tie low the scan input of a top flop of chain 3")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    top = level == "alcor_suf"
    if top:
        netlist = args.netlist or ROOT / "build" / level / "8_final.v"
        tile_netlist = args.tile_netlist or ROOT / "build" / "alcor_tile" / "8_final.v"
    else:
        tile_netlist = args.netlist or ROOT / "build" / "alcor_tile" / "8_final.v"
    tile_report = args.tile_report or ROOT / "build" / "alcor_tile" / "reports" / "scan_chains.txt"
    work = args.work.resolve() / (f"scan_{level}" + (f"_{args.fault}" if args.fault else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # CHAINS AND NETLISTS
    for path in [tile_netlist] + ([netlist] if top else []):
        if not path.is_file():
            raise CheckError(f"netlist {path} is missing")
    tile_chains, tile_parts = read_chains(tile_report, {0, 1}, {0, 1})
    if args.fault in ("domain", "piece") and not top:
        raise CheckError(f"the {args.fault} fault applies to alcor_suf only")
    if args.fault in ("swap", "cut", "short", "order"):
        tile_netlist, tile_report = apply_fault(args.fault, tile_netlist.resolve(), tile_chains, tile_report, work)
        tile_chains, tile_parts = read_chains(tile_report, {0, 1}, {0, 1})
    tile_text = module_text(tile_netlist, "alcor_tile")
    problems = check_membership(tile_chains, tile_text, "alcor_tile")
    tile_members, tile_problems = chain_members("alcor_tile", tile_chains, tile_parts, {})
    problems += tile_problems
    sources = [tile_netlist.resolve()]
    if top:
        top_report = args.top_report or ROOT / "build" / level / "reports" / "scan_chains.txt"
        top_chains, top_parts = read_chains(top_report, set(range(10)), {8, 9})
        if args.fault in ("domain", "piece"):
            text = netlist.read_text()
            if args.fault == "domain":
                victim = top_chains[8][100]
                text = move_to_fabric_clock(text, victim)
                print(f"fault: {victim} (chain 8, position 101) clocked by axil_clk in a copy")
            else:
                if not top_chains.get(3):
                    raise CheckError("chain 3 has no top flops to break")
                victim = top_chains[3][len(top_chains[3]) // 2]
                text = cut_scan_input(text, victim)
                print(f"fault: SCD of {victim} (chain 3, top part) tied low in a copy")
            netlist = work / f"alcor_suf_{args.fault}.v"
            netlist.write_text(text)
        top_text = module_text(netlist, level)
        instances = re.findall(r"^\s*alcor_tile\s+(\S+)\s*\(", top_text, re.M)
        if sorted(instances) != [f"u_tile{k}" for k in range(TILES)]:
            raise CheckError(f"{netlist}: tile instances {instances}, u_tile0 to u_tile3 expected")
        problems += check_membership(top_chains, top_text, level)
        tiles = {2 * tile + chain: (f"u_tile{tile}", tile_chains[chain]) for tile in range(TILES) for chain in (0, 1)}
        members, top_problems = chain_members(level, top_chains, top_parts, tiles)
        problems += top_problems
        sources.insert(0, netlist.resolve())
        ports = module_ports(top_text)
        width = 10
    else:
        members = tile_members
        ports = module_ports(tile_text)
        width = 2
    lengths = {chain: len(flops) for chain, flops in members.items()}
    for problem in problems:
        print(f"membership: {problem}")

    # CELL MODELS
    for path in [CELL_LIB, GATE_MODEL] + SRAM_LIBS:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    models = work / "cell_models.v"
    stubs = work / "sram_stubs.v"
    commands = [f"read_liberty -ignore_miss_func {CELL_LIB}", f"write_verilog -noattr {models}"]
    commands += [f"read_liberty -lib {lib}" for lib in SRAM_LIBS]
    commands.append(f"write_verilog -noattr -blackboxes {stubs}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "models.log", 300, work)
    model_text = models.read_text()
    if "module sg13g2_slgcp_1" in model_text or "module sg13g2_sdfrbpq_1" not in model_text:
        raise CheckError("the Liberty models do not come out as expected")

    # STIMULUS
    cycles = max(lengths.values()) + EXTRA_CYCLES
    total = cycles + HOLD_CYCLES if top else cycles
    ends = {chain: cycles if chain in AXIL_CHAINS and top else total for chain in lengths}
    generator = random.Random(args.seed)
    sent = [[generator.getrandbits(1) for _ in range(total)] for _ in range(width)]
    with open(work / "pattern.txt", "w") as pattern:
        for cycle in range(total):
            pattern.write("".join(str(sent[bit][cycle]) for bit in reversed(range(width))) + "\n")
    write_testbench(work / "scan_shift_tb.sv", level, ports, width, cycles, total, members)

    # SIMULATION
    compile_seconds = run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", "obj",
                           "-o", "scan_shift", "scan_shift_tb.sv", str(models), str(stubs), str(GATE_MODEL)]
                          + [str(source) for source in sources],
                          work / "compile.log", COMPILE_SECONDS, work)
    run_seconds = run([str(work / "obj" / "scan_shift")], work / "run.log", RUN_SECONDS, work)
    print(f"{level}: {cycles} shift cycles at {PERIOD_NS} ns" + (f" and {total - cycles} more on clk alone" if top else "")
          + f", compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")

    lines = (work / "scan_out.txt").read_text().split()
    if len(lines) != total or any(not re.fullmatch(f"[01]{{{width}}}", line) for line in lines):
        raise CheckError(f"scan_out.txt holds {len(lines)} lines, {total} of {width} bits 0 or 1 expected")
    received = [[int(line[width - 1 - bit]) for line in lines] for bit in range(width)]

    # After its clock's last rising edge, the flop at position n of a chain holds the bit sent n cycles
    # before that edge. A flop of the other domain in a chain shows up here.
    states = (work / "chain_state.txt").read_text().split()
    if len(states) != len(members) or any(len(states[row]) != len(members[chain])
                                          for row, chain in enumerate(sorted(members))):
        raise CheckError("chain_state.txt does not hold one line per chain with one bit per flop")

    # RESULT
    failed = bool(problems)
    for row, chain in enumerate(sorted(lengths)):
        length = lengths[chain]
        end = ends[chain]
        if all(received[chain][t] == sent[chain][t - length] for t in range(length, end)):
            shift = "shift PASS"
        else:
            failed = True
            delay = measured_delay(sent[chain][:end], received[chain][:end], end)
            shift = f"shift FAIL ({f'shifts {delay}' if delay is not None else 'matches scan_in at no delay'})"
        wrong = [position for position, bit in enumerate(states[row], 1) if bit != str(sent[chain][end - position])]
        if wrong:
            failed = True
            order = f"order FAIL ({len(wrong)} flops hold another bit, first at position {wrong[0]})"
        else:
            order = "order PASS"
        print(f"chain {chain:2d}  length {length:5d}  {shift}  {order}")
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'} {level}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
