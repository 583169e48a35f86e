import json
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")


def main():
    stat_file, level, plan = sys.argv[1], sys.argv[2], int(sys.argv[3])
    stat = json.load(open(stat_file))
    design = stat.get("design", stat)
    units = {name.lstrip("\\") for name in stat["modules"]}
    types = {name: number for name, number in design["num_cells_by_type"].items() if name not in units}
    area = design.get("area", 0.0)

    counts = {"buffers": 0, "ties": 0, "flops": 0, "clock gates": 0, "macros": 0}
    for name, number in types.items():
        if BUFFER.match(name):
            counts["buffers"] += number
        elif TIE.match(name):
            counts["ties"] += number
        if FLOP.match(name):
            counts["flops"] += number
        elif GATE.match(name):
            counts["clock gates"] += number
        elif not name.startswith("sg13g2_"):
            counts["macros"] += number
    total = sum(types.values())
    logic = total - counts["buffers"] - counts["ties"] - counts["macros"]

    print(f"{level} synthesized cells")
    print(f"  all cells            {total:8d}")
    for name, number in counts.items():
        print(f"  {name:<20} {number:8d}")
    print(f"  logic cells          {logic:8d}   (buffers, ties and macros aside)")
    print(f"  plan estimate        {plan:8d}   logic cells at {100.0 * logic / plan:.0f}% of it")
    print(f"  area with macros     {area:11.0f} um2")
    kept = sorted(name.split('$')[0] for name in units if name != level)
    print(f"  units kept           {' '.join(kept) or '-'}")


if __name__ == "__main__":
    main()
