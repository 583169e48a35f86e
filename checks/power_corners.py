#!/usr/bin/env python3
import argparse
import json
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
sys.path.insert(0, str(ROOT / "flow"))
from flat_timing import stitch  # noqa: E402
from handoff import escape_names  # noqa: E402

SCRIPT = ROOT / "checks" / "power_corners.tcl"
CORNERS = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C"}
RC_SCALE = {"slow": 1.12, "typ": 1.0}  # capacitance factors that the flow writes its SPEF with
CELL_LIBERTY = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib")
SRAM_LIBERTY = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_{corner}.lib")

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL  {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Average power of a level and the blocks inside it, flat, at the typical and slow corners.")
    parser.add_argument("top", help="the level whose netlist is the top, for example alcor_suf")
    parser.add_argument("stems", nargs="+", metavar="LEVEL=STEM", help="a level's final netlist STEM.v with STEM_typ.spef and STEM_slow.spef")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff", help="sign-off output folder, one folder a level")
    parser.add_argument("--activity", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's workload activity (default: the level's sign-off activity/activity.tcl)")
    parser.add_argument("--coverage-pct", type=float, default=95.0, help="pins that must take the workload's activity")
    parser.add_argument("--tolerance-pct", type=float, default=2.0, help="flat typical power against sign-off's power_mw")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "power_corners")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds per sta session")
    return parser.parse_args()


def pairs(entries, kind):
    found = {}
    for entry in entries:
        level, _, value = entry.partition("=")
        if not level or not value:
            sys.exit(f"POWER CORNERS FAIL: {entry} is not LEVEL={kind}")
        found[level] = Path(value)
    return found


# ACTIVITY
# Sign-off writes one Tcl line a pin or port: the name with / and escapes turned into dots, the
# density in transitions per second and the duty. The loop at the end applies the table in
# sign-off's own session and is not used here.
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def activity(path):
    table = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        match = ENTRY.match(line)
        if not match:
            if line.startswith("foreach ") and len(lines) - number < 10 and not any(ENTRY.match(rest) for rest in lines[number:]):
                break
            raise ValueError(f"{path} line {number}: unparsed: {line[:100]}")
        name, density, duty = match.group(1).replace("\\", ""), float(match.group(2)), float(match.group(3))
        if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
            raise ValueError(f"{path} line {number}: density {density} or duty {duty} out of range")
        if name in table:
            raise ValueError(f"{path} line {number}: {name} given twice")
        table[name] = (density, duty)
    else:
        raise ValueError(f"{path} has no closing loop, so it may be cut short")
    return table


# The block's run samples one instance. Its ports are held against each instance's pins in the
# top's run: the sampled instance agrees on nearly all of them. A block output that the top
# leaves open shows no toggles in the top's run.
def sampled(block_table, top_table, instances):
    ports = [name for name in block_table if "." not in name]
    lines = []
    matching = []
    for instance in instances:
        theirs = [top_table.get(f"{instance}.{port}") for port in ports]
        if None in theirs:
            lines.append(f"{instance}: {theirs.count(None)} of {len(ports)} block ports have no activity in the top's run")
            continue
        agree = sum(1 for port, (density, duty) in zip(ports, theirs)
                    if abs(density - block_table[port][0]) <= 0.01 * max(block_table[port][0], 1e3) and abs(duty - block_table[port][1]) <= 0.01)
        ratio = sum(density for density, _ in theirs) / sum(block_table[port][0] for port in ports)
        if agree >= 0.95 * len(ports):
            matching.append(instance)
        lines.append(f"{instance}: {agree} of {len(ports)} ports agree with the block's run within 1%, port toggles {ratio:.4f} of its sum")
    return ports, matching, lines


# PARASITICS
# The flow's SPEF leaves most slashes of the flat names bare under the divider /, so the names
# are escaped on a copy before the levels are joined at the blocks' pins.
def capacitance(path):
    text = path.read_text()
    unit = re.search(r"^\*C_UNIT (\S+) (\w+)$", text, re.M)
    if not unit:
        raise ValueError(f"{path} has no *C_UNIT")
    scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
    return scale * sum(float(value) for value in re.findall(r"^\*D_NET \S+ (\S+)$", text, re.M))


def joined_spef(stems, top, instances, corner, work):
    copies = {}
    for level, stem in stems.items():
        copies[level] = work / f"{level}_{corner}.spef"
        shutil.copyfile(f"{stem}_{corner}.spef", copies[level])
        try:
            escape_names(copies[level])
        except SystemExit as error:
            raise ValueError(str(error)) from None
    joined = work / f"joined_{corner}.spef"
    count, open_pins = stitch(copies[top], {instance: copies[level] for instance, level in instances.items()}, joined)
    for path in copies.values():
        path.unlink()
    print(f"  {corner}: {count} block port nets joined at {len(instances)} instances, {len(open_pins)} block pins open in the top")
    return joined


# The activity search of OpenSTA does not cross a clock-to-output arc, and only flops carry
# their outputs' activity over. The SRAMs' clock-to-output arcs are therefore left out of a
# run-time copy of their Liberty, which makes the SRAM outputs start points that take the
# workload's activity. Their slew then counts as zero, which lowers the internal power of the
# first cell behind each output a little.
def macro_liberty(name, corner, work):
    source = Path(SRAM_LIBERTY.format(name=name, corner=corner))
    text = source.read_text()
    kept = []
    start = 0
    removed = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < start:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        else:
            raise ValueError(f"{source}: a timing group at offset {match.start()} is not closed")
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text[match.start():end]):
            kept.append(text[start:match.start()])
            start = end + 1
            removed += 1
    if removed == 0:
        raise ValueError(f"{source} has no clock-to-output arc")
    copy = work / f"{name}_{corner}.lib"
    copy.write_text("".join(kept) + text[start:])
    return copy


# SESSIONS
def session(options, environment, corner, work):
    command = ["sta", "-no_splash", "-threads", str(options.threads), "-exit", str(SCRIPT)]
    log = work / "sta.log"
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), capture_output=True, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return corner, None, f"timed out after {options.timeout:g} s"
    except OSError as error:
        return corner, None, f"sta did not start: {error}"
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        return corner, None, f"sta exited with {result.returncode}; see {log}\n{tail}"
    return corner, result.stdout + result.stderr, str(log)


def parse(text, log):
    found = {"groups": {}, "origins": {}, "clocks": [], "unannotated": [], "faults": [], "done": False}

    def figure(word, number):
        value = float(word)
        if not math.isfinite(value):
            raise ValueError(f"{log} line {number}: {word} is no finite figure")
        return value

    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("POWER "):
            if re.search(r"\b(warning|error)\b", line, re.I):
                found["faults"].append(f"{log} line {number}: {line.strip()}")
            continue
        words = line.split()
        kind = words[1]
        if kind == "group" and len(words) == 6:
            found["groups"][words[2]] = [figure(word, number) for word in words[3:]]
        elif kind == "design" and len(words) == 6:
            found["design"] = [figure(word, number) for word in words[2:]]
        elif kind == "origin" and len(words) == 4:
            found["origins"][words[2]] = int(words[3])
        elif kind == "pins" and len(words) == 3:
            found["pins"] = int(words[2])
        elif kind == "annotation" and len(words) == 4:
            found["annotation"] = (int(words[2]), int(words[3]))
        elif kind == "unannotated" and len(words) == 3:
            found["unannotated"].append(words[2])
        elif kind == "clock" and len(words) == 5:
            found["clocks"].append((words[2], figure(words[3], number), None if words[4] == "none" else figure(words[4], number)))
        elif kind == "done" and len(words) == 2:
            found["done"] = True
        else:
            raise ValueError(f"{log} line {number}: unparsed record: {line}")
    return found


def main():
    options = arguments()
    stems = pairs(options.stems, "STEM")
    if options.top not in stems:
        sys.exit(f"POWER CORNERS FAIL: no netlist for the top {options.top}")
    activities = {level: options.signoff / level / "activity" / "activity.tcl" for level in stems}
    activities.update(pairs(options.activity, "FILE"))
    report_json = options.signoff / options.top / "report.json"
    options.out.mkdir(parents=True, exist_ok=True)

    print("Inputs")
    needed = [report_json, *activities.values()]
    needed += [Path(f"{stem}.v") for stem in stems.values()]
    needed += [Path(f"{stem}_{corner}.spef") for stem in stems.values() for corner in CORNERS]
    needed += [Path(CELL_LIBERTY.format(corner=name)) for name in CORNERS.values()]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        sys.exit(f"POWER CORNERS FAIL: missing {', '.join(missing)}")

    text = {level: Path(f"{stem}.v").read_text() for level, stem in stems.items()}
    instances = {}
    for level in stems:
        if level != options.top:
            found = [name.lstrip("\\") for name in re.findall(rf"^\s*{re.escape(level)}\s+(\S+)\s*\(", text[options.top], re.M)]
            if not found:
                sys.exit(f"POWER CORNERS FAIL: {options.top} holds no instance of {level}")
            instances.update((name, level) for name in found)
    macros = sorted({name for netlist in text.values() for name in re.findall(r"\bRM_IHPSG13_\w+", netlist)})
    print(f"  {options.top} with {len(instances)} blocks ({', '.join(instances)}) and the SRAM cells {', '.join(macros)}")

    try:
        signoff_mw = json.loads(report_json.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError) as error:
        sys.exit(f"POWER CORNERS FAIL: {report_json} gives no power_mw ({error})")

    # ACTIVITY
    print("Workload activity")
    try:
        tables = {level: activity(path) for level, path in activities.items()}
    except ValueError as error:
        sys.exit(f"POWER CORNERS FAIL: {error}")
    merged = dict(tables[options.top])
    borrowed = 0
    for level in tables:
        if level == options.top:
            continue
        mine = [instance for instance, owner in instances.items() if owner == level]
        ports, matching, lines = sampled(tables[level], tables[options.top], mine)
        for line in lines:
            print(f"  {line}")
        if len(matching) != 1:
            fail(f"the ports of {level}'s run match {len(matching)} of its instances in the top's run, not one")
            continue
        print(f"  {level}'s run sampled {matching[0]}; its other instances take the same activity inside")
        inside = {name: value for name, value in tables[level].items() if name not in ports}
        for instance in mine:
            merged.update((f"{instance}.{name}", value) for name, value in inside.items())
        borrowed += len(inside) * (len(mine) - 1)
    table_path = options.out / "activity.txt"
    table_path.write_text("".join(f"{name} {density:.6g} {duty:.6g}\n" for name, (density, duty) in sorted(merged.items())))
    print(f"  {len(merged)} pins and ports: " + ", ".join(f"{level} {len(table)}" for level, table in tables.items()))

    # PARASITICS AND LIBERTY
    # Both corners come from one extraction, so their capacitance must stand in the flow's ratio.
    print("Parasitics")
    for level, stem in stems.items():
        try:
            ratio = capacitance(Path(f"{stem}_slow.spef")) / capacitance(Path(f"{stem}_typ.spef"))
        except ValueError as error:
            sys.exit(f"POWER CORNERS FAIL: {error}")
        expected = RC_SCALE["slow"] / RC_SCALE["typ"]
        print(f"  {level}: capacitance at slow {ratio:.4f} of typ, {expected:.4f} expected")
        if abs(ratio - expected) > 0.001:
            fail(f"{level}: the SPEF at slow holds {ratio:.4f} of the typical capacitance, not {expected:.4f}")
    if failures:
        print(f"POWER CORNERS FAIL {options.top}")
        return 1

    jobs = {}
    for corner in CORNERS:
        work = options.out / corner
        work.mkdir(exist_ok=True)
        try:
            spef = joined_spef(stems, options.top, instances, corner, work)
            libraries = [macro_liberty(name, CORNERS[corner], work) for name in macros]
        except (ValueError, KeyError, OSError) as error:
            sys.exit(f"POWER CORNERS FAIL: {error}")
        jobs[corner] = ({"POWER_TOP": options.top, "POWER_WORK": str(work.resolve()),
                         "POWER_BLOCKS": " ".join(f"{instance} {level}" for instance, level in instances.items()),
                         "POWER_CELL_LIBERTY": CELL_LIBERTY.format(corner=CORNERS[corner]),
                         "POWER_MACRO_LIBERTY": " ".join(str(path.resolve()) for path in libraries),
                         "POWER_BLOCK_NETLISTS": " ".join(str(Path(f"{stems[level]}.v").resolve()) for level in stems if level != options.top),
                         "POWER_TOP_NETLIST": str(Path(f"{stems[options.top]}.v").resolve()),
                         "POWER_SPEF": str(spef.resolve()), "POWER_ACTIVITY": str(table_path.resolve())}, work)

    print("Sessions")
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda corner: session(options, jobs[corner][0], corner, jobs[corner][1]), jobs))

    # FIGURES
    report = []
    found = {}
    for corner, output, note in results:
        if output is None:
            fail(f"{corner}: {note}")
            continue
        try:
            records = parse(output, note)
        except ValueError as error:
            fail(str(error))
            continue
        for fault in records["faults"]:
            fail(f"{corner}: {fault}")
        if not records["done"]:
            fail(f"{corner}: the session ended early; see {note}")
            continue
        if records["annotation"][0]:
            fail(f"{corner}: {records['annotation'][0]} loaded drivers have no parasitics, for example {records['unannotated'][0]}")
        for clock, period, density in records["clocks"]:
            expected = 2 / (period * 1e-9)
            if density is None or abs(density / expected - 1) > 0.01:
                fail(f"{corner}: the workload gives clock {clock} a density of {density}, not two edges per {period:g} ns")
        groups = records["groups"]
        expected_groups = {"top", "sram", *instances}
        if set(groups) != expected_groups:
            fail(f"{corner}: power groups {sorted(groups)}, not {sorted(expected_groups)}")
            continue
        summed = [sum(values[index] for values in groups.values()) for index in range(3)]
        if abs(sum(summed) - records["design"][3]) > 1e-4 * records["design"][3]:
            fail(f"{corner}: the groups sum to {sum(summed)} W against the design's {records['design'][3]} W")
        found[corner] = records
        milli = [value * 1e3 for value in summed]
        report.append(f"{corner} power_mw {sum(milli):.3f}")
        for name, value in zip(("internal", "switching", "leakage"), milli):
            report.append(f"{corner} {name}_power_mw {value:.4f}")
        for group in ["top", *sorted(instances), "sram"]:
            label = {"top": "top_logic", "sram": "sram"}.get(group, group)
            report.append(f"{corner} {label}_power_mw {sum(groups[group]) * 1e3:.4f}")

        origins = records["origins"]
        covered = origins.get("user", 0) + origins.get("constant", 0) + origins.get("clock", 0)
        percent = 100 * covered / records["pins"]
        others = ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items()) if origin not in ("user", "constant", "clock"))
        report.append(f"{corner} activity_pins_pct {percent:.2f}")
        print(f"  {corner}: {covered} of {records['pins']} pins take the workload's activity ({percent:.2f}%, at least"
              f" {options.coverage_pct:g}%): {origins.get('user', 0)} from the runs, {origins.get('clock', 0)} in clock trees"
              f" at the clock's rate, {origins.get('constant', 0)} constant in the mode{'; ' + others if others else ''}; the others are in {jobs[corner][1]}/uncovered.txt")
        if percent < options.coverage_pct:
            fail(f"{corner}: {percent:.2f}% of the pins take the workload's activity, under {options.coverage_pct:g}%")

    if borrowed:
        print(f"  {borrowed} pins and ports inside the blocks that were not sampled take the sampled instance's activity")

    # CONSISTENCY
    # Sign-off's figure rests on the same workload, cell data and extraction, with each tile at its
    # own run's figure. The two differ only on the nets through the tiles' pins, which the tile run
    # drives and loads as the tile's constraints do. In the flat run of the build of commit 2833232
    # those nets carry 0.39 mW (0.85%) of switching power at typ, so a difference over 2% points
    # to inputs that do not belong together.
    if "typ" in found:
        flat = sum(sum(values) for values in found["typ"]["groups"].values()) * 1e3
        difference = 100 * (flat / signoff_mw - 1)
        report.append(f"signoff power_mw {signoff_mw:.3f}")
        report.append(f"typ against_signoff_pct {difference:+.2f}")
        print(f"  typ flat {flat:.3f} mW, sign-off {signoff_mw:.3f} mW, {difference:+.2f}% (at most {options.tolerance_pct:g}%)")
        if abs(difference) > options.tolerance_pct:
            fail(f"flat typical power {flat:.3f} mW differs from sign-off's {signoff_mw:.3f} mW by {difference:+.2f}%,"
                 f" over {options.tolerance_pct:g}%")

    (options.out / "report.txt").write_text("".join(line + "\n" for line in report))
    print(f"Figures ({options.out / 'report.txt'})")
    for line in report:
        print(f"  {line}")
    if failures:
        print("Failures:")
        for failure in failures:
            print(f"  {failure}")
        print(f"POWER CORNERS FAIL {options.top}")
        return 1
    print(f"POWER CORNERS PASS {options.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
