"""Crowded gcell edges of global routing along the crossing bus's column.

The column is the x span of the first stage's region, txrd_south, in the DEF.
Every edge of the router's congestion report counts, inside the column or out.
"""

import argparse
import re
import sys


def fail(text):
    print(f"congestion: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the router's congestion report of global routing")
    args = parser.parse_args()

    # column and die from the DEF
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    region = re.search(r"- txrd_south \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not (units and die and region):
        fail(f"{args.def_file} lacks its units, die area or the region txrd_south")
    scale = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    left, right = int(region.group(1)) / scale, int(region.group(3)) / scale

    # crowded edges, by direction, inside and outside the column
    counts = {}
    report = open(args.report).read()
    if not report.strip():
        fail(f"{args.report} is empty")
    entries = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                         r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
    if len(entries) != report.count("violation type"):
        fail(f"{args.report}: {report.count('violation type')} edges, of which {len(entries)} could be read")
    for direction, capacity, usage, _, x0, _, x1, _ in entries:
        centre = (float(x0) + float(x1)) / 2
        place = "column" if left <= centre <= right else "elsewhere"
        key = (direction, place)
        total = counts.setdefault(key, [0, 0])
        total[0] += 1
        total[1] += int(usage) - int(capacity)
    share = (right - left) / die_width
    print(f"congestion: crossing bus column x {left:.1f} to {right:.1f} um, {100 * share:.1f}% of the die's width")
    for direction in ("Horizontal", "Vertical"):
        inside = counts.get((direction, "column"), [0, 0])
        outside = counts.get((direction, "elsewhere"), [0, 0])
        print(f"congestion: {direction.lower():10s} crowded edges {inside[0]:4d} in the column "
              f"({inside[1]} tracks over), {outside[0]:4d} elsewhere ({outside[1]} tracks over)")
    print(f"congestion: {len(entries)} crowded edges in all")


if __name__ == "__main__":
    main()
