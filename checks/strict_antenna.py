#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DECKS = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# DECK CHANGES
# The kit's deck flags a net as protected when any diffusion joins it through any layer, so a
# gate whose driver is reached only on a higher metal is judged against the diode limits. Each
# layer's ratio is instead zeroed only when a diffusion of more than 0.16 um2 is joined at that
# layer, and the diode limits are never used. The copy keeps the kit's folder for its rule values.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '{decks}'"),
]

# Value that each cumulative rule compares with its limit
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIOS = {f"Ant.{rule}_{layer}": value for rules, names in (("be", METALS), ("df", VIAS))
          for rule in rules for layer, value in names.items()}
RULES = ["Ant.a", "Ant.c", *RATIOS, "Ant.g", "Ant.h", "Ant.i"]

GEOMETRY = re.compile(r"^(polygon|box|edge-pair|edge|path): \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(?:=|:) ([0-9.]+?)\.?$")


def arguments():
    parser = argparse.ArgumentParser(description="The kit's antenna deck with diodes credited only on the layer that joins them.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("top", help="top cell, for example alcor_suf")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "strict_antenna")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for the KLayout run")
    parser.add_argument("--decks", type=Path, default=DECKS, help="the kit's KLayout rule decks")
    return parser.parse_args()


def strict_deck(decks, path):
    text = (decks / "antenna.drc").read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"the kit's antenna deck holds {count} copies of {old!r}, expected one")
        text = text.replace(old, new.replace("{decks}", str(decks)))
    path.write_text(text)


def location(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    if len(numbers) < 2 or len(numbers) % 2:
        raise ValueError(f"unparsed shape {text}")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def measure(item, limits):
    ratio = item["values"].get(RATIOS.get(item["rule"]))
    limit = limits[item["rule"]]
    return (ratio / limit if ratio is not None and limit else 0.0), item["rule"], ratio


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a KLayout report")
    limits = {}
    for category in root.iterfind("./categories/category"):
        name = category.findtext("name", "").strip("'")
        match = LIMIT.search(category.findtext("description", ""))
        limits[name] = float(match.group(1)) if match else None
    items = []
    for item in root.iterfind("./items/item"):
        rule = item.findtext("category", "").strip("'")
        shape, values = None, {}
        for value in item.iterfind("./values/value"):
            text = (value.text or "").strip()
            if GEOMETRY.match(text):
                shape = shape or text
            elif VALUE.match(text):
                key, number = VALUE.match(text).groups()
                values[key] = float(number)
            else:
                raise ValueError(f"{path}: unparsed value {text!r} in a {rule} item")
        if rule not in limits or shape is None:
            raise ValueError(f"{path}: a {rule or 'nameless'} item without a known rule or a shape")
        location(shape)
        items.append({"rule": rule, "cell": item.findtext("cell", ""), "shape": shape, "values": values})
    return limits, items


def main():
    options = arguments()
    options.work.mkdir(parents=True, exist_ok=True)
    deck = options.work / "strict_antenna.drc"
    report = options.work / "strict_antenna.lyrdb"
    log = options.work / "strict_antenna.log"
    report.unlink(missing_ok=True)

    if not options.gds.is_file():
        print(f"STRICT ANTENNA FAIL: missing {options.gds}")
        return 1
    try:
        strict_deck(options.decks, deck)
    except (OSError, ValueError) as error:
        print(f"STRICT ANTENNA FAIL: {error}")
        return 1

    # KLAYOUT RUN
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={options.gds.resolve()}", "-rd", f"topcell={options.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={options.threads}"]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"STRICT ANTENNA FAIL: {error}")
        return 1
    print(f"klayout ran {time.monotonic() - start:.0f} s on {options.gds} ({options.top}), log {log}")
    if run.returncode != 0:
        print(f"STRICT ANTENNA FAIL: klayout exited with {run.returncode}, see {log}")
        return 1

    # REPORT
    try:
        limits, items = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"STRICT ANTENNA FAIL: {error}")
        return 1
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        print(f"STRICT ANTENNA FAIL: {report} lacks the rules {' '.join(missing)}")
        return 1

    by_rule = defaultdict(list)
    for item in items:
        by_rule[item["rule"]].append(item)
    print(f"{'rule':16} {'items':>6} {'worst':>10} {'limit':>9}")
    for rule in limits:
        found = by_rule.get(rule, [])
        ratios = [item["values"][RATIOS[rule]] for item in found if RATIOS.get(rule) in item["values"]]
        worst = f"{max(ratios):10.1f}" if ratios else f"{'':>10}"
        limit = f"{limits[rule]:9g}" if limits[rule] is not None else f"{'':>9}"
        print(f"{rule:16} {len(found):6d} {worst} {limit}")

    # One gate shape can break several cumulative rules, so shapes are counted apart.
    shapes = defaultdict(list)
    for item in items:
        shapes[(item["cell"], item["shape"])].append(item)
    if not shapes:
        print(f"STRICT ANTENNA PASS {options.top}: {len(limits)} rules, no shape above its rule")
        return 0
    print(f"{len(shapes)} gate shapes above a rule; the first 20 by their worst excess:")
    listed = []
    for (cell, shape), found in shapes.items():
        excess, rule, ratio = max(measure(item, limits) for item in found)
        first = min((item["rule"] for item in found), key=lambda name: RULES.index(name) if name in RULES else len(RULES))
        listed.append((excess, cell, location(shape), rule, ratio, first, len(found)))
    for excess, cell, (x, y), rule, ratio, first, count in sorted(listed, reverse=True)[:20]:
        figure = f"ratio {ratio:.1f} against {limits[rule]:g}" if ratio is not None else "no ratio in the report"
        print(f"  {cell} ({x:.3f}, {y:.3f})  {rule} {figure}, first {first}, {count} rules broken")
    print(f"STRICT ANTENNA FAIL {options.top}: {len(shapes)} gate shapes above a rule in {len(items)} report items")
    return 1


if __name__ == "__main__":
    sys.exit(main())
