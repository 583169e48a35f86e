#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from power_corners import joined_spef  # noqa: E402

SCRIPT = ROOT / "checks" / "port_timing.tcl"

# Mode func, setup at slow and hold at fast. Mode shift keeps the same budgets on a 40 ns period,
# and flat timing times it against the block's own mean arrival.
CHECKS = {"slow": "setup", "fast": "hold"}

# Both ends of the fill bracket: the routed wires alone, and the delivered fill tied to VSS.
ENDS = {"without fill": None, "fill tied to VSS": "10_fill"}

# OpenSTA looks for a common period of clk (7.5 ns) and axil_clk (14.99 ns) for the paths
# between them, which the constraints bound by set_max_delay alone.
KNOWN = [r"Warning 1010: No common period was found between clocks clk and axil_clk"]

# PORTS
# The tower and result streams face the link and readout blocks on the clk root, and AXI4-Lite
# the register bus master on the fabric's root. Both roots are the chip's, so those registers
# take the neighbours' arrival. A tester drives the scan ports and the resets, so they are timed
# as the functional constraints time them. The resets have their bound without clock latency and
# no hold check.
INTERFACES = [
    ("tower stream", "neighbour", "s_tower_*", r"s_tower_\w+(\[\d+\])?", ("setup", "hold")),
    ("result stream", "neighbour", "m_result_*", r"m_result_\w+(\[\d+\])?", ("setup", "hold")),
    ("AXI4-Lite", "neighbour", "s_axil_*", r"s_axil_\w+(\[\d+\])?", ("setup", "hold")),
    ("scan chains 0 to 8", "own", None, r"scan_(in|out)\[[0-8]\]", ("setup", "hold")),
    ("scan chain 9", "own", None, r"scan_(in|out)\[9\]", ("setup", "hold")),
    ("resets", "own", None, r"rst_n|axil_rst_n", ("setup",)),
]
LEFT_OUT = [
    ("test controls", r"test_mode|scan_en", "constants in each mode, so no path starts at them"),
    ("clocks", r"clk|axil_clk", "the clock ports, whose tree is timed inside every path"),
]


def arrivals(entries):
    found = {}
    for entry in entries:
        corner, _, value = entry.partition("=")
        try:
            found[corner] = float(value)
        except ValueError:
            sys.exit(f"PORT TIMING FAIL: {entry} is not CORNER=NS")
    if set(found) != set(CHECKS) or not all(math.isfinite(value) and value > 0 for value in found.values()):
        sys.exit(f"PORT TIMING FAIL: the neighbour's arrival must be given once at slow and once at fast, not {' '.join(entries)}")
    return found


def arguments():
    parser = argparse.ArgumentParser(description="Setup and hold at every port of the final netlists, timed flat, against the neighbours' arrival.")
    parser.add_argument("top", help="the level whose netlist is the top, for example alcor_suf")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=STEM",
                        help="a level and its final stem, for example alcor_tile=build/alcor_tile/8_final")
    parser.add_argument("--neighbour", nargs="+", required=True, metavar="CORNER=NS",
                        help="mid clock arrival at the neighbours' registers on either root, slow=NS fast=NS")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "port_timing")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds per sta session")
    return parser.parse_args()


# SESSIONS
def session(options, netlists, neighbour, end, corner, spef):
    folder = options.out / f"{end.replace(' ', '_')}.{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    globs = " ".join(glob for _, reference, glob, _, _ in INTERFACES if reference == "neighbour")
    environment = dict(os.environ, PORT_TOP=options.top, PORT_CORNER=corner, PORT_REPORTS=str(folder.resolve()),
                       PORT_NEIGHBOUR=str(neighbour[corner]), PORT_NEIGHBOUR_PORTS=globs, PORT_SPEF=str(spef.resolve()),
                       PORT_SDC=str(ROOT / "constraints" / f"{options.top}.func.sdc"),
                       PORT_NETLISTS=" ".join(f"{level} {path.resolve()}" for level, path in netlists.items()))
    log = folder / "sta.log"
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return end, corner, None, f"timed out after {options.timeout:g} s"
    except OSError as error:
        return end, corner, None, f"sta did not start: {error}"
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        return end, corner, None, f"sta exited with {result.returncode}; see {log}\n{tail}"
    return end, corner, result.stdout + result.stderr, str(log)


def finite(text, log, number):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{log} line {number}: {text} is no finite figure")
    return value


def parse(text, log):
    records = {"ports": {}, "budgets": {}, "fails": [], "faults": [], "unannotated": [], "annotation": None, "neighbour": {},
               "done": False}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("PORT "):
            if re.search(r"\b(warning|error)\b", line, re.I) and not any(re.search(pattern, line) for pattern in KNOWN):
                records["faults"].append(f"{log} line {number}: {line.strip()}")
            continue
        words = line.split()
        kind = words[1]
        if kind == "port" and len(words) == 4 and words[3] == "clock":
            records["ports"][words[2]] = ("clock", None, None)
        elif kind == "port" and len(words) == 7 and words[6] in ("none", "tied"):
            records["ports"][words[2]] = (words[3], words[4], words[6])
        elif kind == "port" and len(words) == 9:
            records["ports"][words[2]] = (words[3], words[4], (finite(words[6], log, number), words[7], words[8]))
        elif kind == "budget" and len(words) == 6:
            records["budgets"][words[2]] = (words[3], finite(words[4], log, number), finite(words[5], log, number))
        elif kind == "fail" and len(words) == 7:
            records["fails"].append((words[2], finite(words[4], log, number), words[5], words[6]))
        elif kind == "unannotated" and len(words) == 3:
            records["unannotated"].append(words[2])
        elif kind == "annotation" and len(words) == 4:
            records["annotation"] = (int(words[2]), int(words[3]))
        elif kind == "neighbour" and len(words) == 6:
            records["neighbour"][words[2]] = tuple(finite(word, log, number) for word in words[3:])
        elif kind == "done" and len(words) == 2:
            records["done"] = True
        else:
            raise ValueError(f"{log} line {number}: unparsed record: {line}")
    return records


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def interface_of(port):
    for name, reference, _, pattern, checks in INTERFACES:
        if re.fullmatch(pattern, port):
            return name, reference, checks
    for name, pattern, _ in LEFT_OUT:
        if re.fullmatch(pattern, port):
            return name, None, ()
    return None, None, ()


def main():
    options = arguments()
    neighbour = arrivals(options.neighbour)
    stems = {}
    for entry in options.levels:
        level, _, stem = entry.partition("=")
        if not level or not stem:
            sys.exit(f"PORT TIMING FAIL: {entry} is not LEVEL=STEM")
        stems[level] = Path(stem)
    if options.top not in stems:
        sys.exit(f"PORT TIMING FAIL: no stem for the top {options.top}")
    shutil.rmtree(options.out, ignore_errors=True)
    options.out.mkdir(parents=True)

    # DESIGN AND PARASITICS
    netlists = {level: stem.with_suffix(".v") for level, stem in stems.items()}
    sources = {end: {level: (stem if fill is None else stem.parent / fill) for level, stem in stems.items()}
               for end, fill in ENDS.items()}
    missing = [path for path in netlists.values() if not path.is_file()]
    missing += [Path(f"{stem}_{corner}.spef") for end in ENDS for stem in sources[end].values() for corner in CHECKS
                if not Path(f"{stem}_{corner}.spef").is_file()]
    if missing:
        print("Missing:\n" + "".join(f"  {path}\n" for path in missing) + "PORT TIMING FAIL")
        return 1
    text = netlists[options.top].read_text()
    instances = {}
    for level in stems:
        if level != options.top:
            found = re.findall(rf"^\s*{re.escape(level)}\s+(\S+)\s*\(", text, re.M)
            if not found:
                sys.exit(f"PORT TIMING FAIL: {netlists[options.top]} holds no instance of {level}")
            instances.update((instance.lstrip("\\"), level) for instance in found)

    failures = []
    spefs = {}
    for end in ENDS:
        work = options.out / end.replace(" ", "_")
        work.mkdir()
        print(f"Parasitics {end}")
        for corner in CHECKS:
            try:
                spefs[end, corner] = joined_spef(sources[end], options.top, instances, corner, work)
            except (ValueError, KeyError, OSError) as error:
                failures.append(f"{end} {corner}: the levels' SPEF were not joined: {error}")

    # TIMING
    runs = [(end, corner) for end in ENDS for corner in CHECKS if (end, corner) in spefs]
    with ThreadPoolExecutor(max_workers=len(runs) or 1) as pool:
        results = list(pool.map(lambda pair: session(options, netlists, neighbour, *pair, spefs[pair]), runs))
    found = {}
    for end, corner, text, note in results:
        if text is None:
            failures.append(f"{end} {corner}: {note}")
            continue
        try:
            records = parse(text, note)
        except ValueError as error:
            failures.append(str(error))
            continue
        if not records["done"]:
            failures.append(f"{end} {corner}: the session ended early; see {note}")
        failures.extend(f"{end} {corner}: {fault}" for fault in records["faults"])
        if records["annotation"] is None:
            failures.append(f"{end} {corner}: no parasitic annotation count")
        elif records["annotation"][0]:
            failures.append(f"{end} {corner}: {records['annotation'][0]} loaded drivers have no parasitics, first "
                            + ", ".join(records["unannotated"][:3]))
        for clock in ("clk", "axil_clk"):
            if f"{clock}_neighbour" not in records["neighbour"]:
                failures.append(f"{end} {corner}: the session did not set the neighbours' clock beside {clock}")
        found[end, corner] = records

    # Every port of the top belongs to one interface or to a group left out.
    ports = {}
    budgets = {}
    for (end, corner), records in found.items():
        budgets.update(records["budgets"])
        for port, (direction, reference, worst) in records["ports"].items():
            name, expected, checks = interface_of(port)
            if name is None:
                failures.append(f"{end} {corner}: port {port} belongs to no interface of this check")
                continue
            if direction != "clock" and expected is not None and reference != expected:
                failures.append(f"{end} {corner}: port {port} was timed from the {reference} arrival, not the {expected} one")
            entry = ports.setdefault(port, {"direction": direction, "interface": name, "reference": expected, "checks": checks})
            entry[end, CHECKS[corner]] = worst
    print()
    summary = [f"Port timing of {options.top} from {', '.join(f'{level} {stem}' for level, stem in stems.items())}; "
               f"neighbours on clk and axil_clk at {neighbour['slow']:.3f} ns (slow) and {neighbour['fast']:.3f} ns (fast)"]
    derates = {figures[1:] for records in found.values() for figures in records["neighbour"].values()}
    if len(derates) > 1:
        failures.append(f"the sessions derated the neighbours differently: {sorted(derates)}")
    for early, late in sorted(derates):
        summary.append(f"  Derated reading: the neighbours' figures lie midway between early and late like the block's own insertion, "
                       f"so they take the constraints' {early:g} and {late:g}, and a neighbour launches at "
                       f"{neighbour['slow'] * late:.3f} ns and captures at {neighbour['slow'] * early:.3f} ns for setup at slow, "
                       f"launches at {neighbour['fast'] * early:.3f} ns and captures at {neighbour['fast'] * late:.3f} ns for hold at fast")
    summary.append("  Scan ports and resets as the functional constraints time them, from the block's own mean arrival, "
                   "since a tester drives them and not a neighbour")
    print("\n".join(summary))

    # WORST PATH OF EACH INTERFACE
    for end in ENDS:
        print(f"Worst path of each interface, {end}")
        for name, _, _, _, checks in INTERFACES:
            members = {port: entry for port, entry in ports.items() if entry["interface"] == name}
            if not members:
                failures.append(f"{end}: no port of the {name}")
                continue
            for check in ("setup", "hold"):
                corner = next(key for key, value in CHECKS.items() if value == check)
                if (end, corner) not in found:
                    continue
                timed = {port: entry.get((end, check), "missing") for port, entry in members.items()}
                lacking = sorted(port for port, worst in timed.items() if worst == "missing")
                if lacking:
                    failures.append(f"{end}: the {check} session reported nothing for {', '.join(lacking[:4])}")
                if check not in checks:
                    if any(isinstance(worst, tuple) for worst in timed.values()):
                        failures.append(f"{end}: the {name} have {check} paths that the constraints should have cut")
                    print(f"  {name:19} {check:5} not checked by the constraints")
                    continue
                open_ports = sorted(port for port, worst in timed.items() if worst == "none")
                if open_ports:
                    failures.append(f"{end}: no {check} path at {', '.join(open_ports[:4])}"
                                    + (f" and {len(open_ports) - 4} more" if len(open_ports) > 4 else ""))
                slacks = [worst for worst in timed.values() if isinstance(worst, tuple)]
                if not slacks:
                    continue
                slack, start, finish = min(slacks)
                verdict = "FAIL" if slack < 0 else "pass"
                print(f"  {name:19} {check:5} {slack:+.3f} ns  {start} -> {finish}  {verdict}")

    # FAILING PATHS
    failing = set()
    for (end, corner), records in found.items():
        for port, slack, start, finish in records["fails"]:
            if slack < 0:
                failing.add((list(ENDS).index(end), interface_of(port)[0], CHECKS[corner], slack, start, finish))
    if failing:
        print("Failing paths, every failing endpoint of each port")
        endpoints = {}
        for order, name, check, slack, start, finish in sorted(failing):
            end = list(ENDS)[order]
            print(f"  {end:16} {name:19} {check:5} {slack:+.3f} ns  {start} -> {finish}")
            endpoints.setdefault((end, name, check), []).append(finish)
        for (end, name, check), finishes in endpoints.items():
            paths = f" on {len(finishes)} paths" if len(finishes) != len(set(finishes)) else ""
            failures.append(f"{end}: {name}, {check} endpoints failing: {len(set(finishes))}{paths}")

    print("Left out")
    for name, _, reason in LEFT_OUT:
        members = sorted(port for port, entry in ports.items() if entry["interface"] == name)
        print(f"  {name} ({', '.join(members) or 'none'}): {reason}")
    tied = sorted(port for port, entry in ports.items() if any(entry.get((end, check)) == "tied" for end in ENDS for check in CHECKS.values()))
    if tied:
        print(f"  outputs that a tie cell drives, with no path: {', '.join(tied)}")

    # PER-PORT TABLE
    table = options.out / "ports.txt"
    columns = [(end, check) for end in ENDS for check in ("setup", "hold")]
    with open(table, "w") as stream:
        stream.write("\n".join(summary) + "\n")
        stream.write("Slack in ns of each port's worst path at both ends of the fill bracket, and the far end of its worst setup and\n"
                     "hold path over both. The budget is the share of the period that the neighbour takes, in ns, -max and -min.\n\n")
        heads = [f"{check} {end}" for end, check in columns]
        stream.write(f"{'port':20} {'dir':6} {'interface':19} {'reference':9} {'budget':>9} "
                     + " ".join(f"{head:>22}" for head in heads) + "  worst setup path / worst hold path\n")
        groups = [row[0] for row in INTERFACES + LEFT_OUT]
        for port in sorted(ports, key=lambda name: (groups.index(ports[name]["interface"]), natural(name))):
            entry = ports[port]
            if entry["direction"] == "clock":
                continue
            cells = []
            for end, check in columns:
                worst = entry.get((end, check), "missing")
                cells.append(f"{worst[0]:+.3f}" if isinstance(worst, tuple) else worst)
            far = []
            for check in ("setup", "hold"):
                candidates = [entry[end, check] for end in ENDS if isinstance(entry.get((end, check)), tuple)]
                if candidates:
                    _, start, finish = min(candidates)
                    far.append(finish if start == port else start)
                else:
                    far.append("-")
            budget = f"{budgets[port][1]:g}/{budgets[port][2]:g}" if port in budgets else "-"
            stream.write(f"{port:20} {entry['direction']:6} {entry['interface']:19} {entry['reference'] or '-':9} {budget:>9} "
                         + " ".join(f"{cell:>22}" for cell in cells) + f"  {far[0]} / {far[1]}\n")
    print(f"Per-port table in {table}")

    if failures:
        print("Failures:")
        for failure in failures[:40]:
            print(f"  {failure}")
        if len(failures) > 40:
            print(f"  and {len(failures) - 40} more")
        print("PORT TIMING FAIL")
        return 1
    print("PORT TIMING PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{type(error).__name__}: {error}\nPORT TIMING FAIL")
        sys.exit(1)
