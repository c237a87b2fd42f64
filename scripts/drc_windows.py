"""Which DRC windows and rules a sign-off run judged.

Sign-off's DRC on this kit runs the deck on windows of 10 um, a fifth of the
die's windows for a die of this size, and keeps one clipped GDS and one marker
database for each window it ran. This script reads those files and writes a
record of the windows judged (as grid positions and a map of the die) and of
the deck's rules with their marker counts. It fails when a file is missing or
cannot be read, so a record is never written from part of a run.

Run with the klayout module (PYTHON_EXE):
  $PYTHON_EXE scripts/drc_windows.py --drc build/signoff/nrx/drc --report build/signoff/nrx/report.json \
      --run NAME --out runs/NAME-drc-windows.rst
"""

import argparse
import glob
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

WINDOW_UM = 10.0
# via layers: their shapes are short, so the clip of a window holds only those on or beside it, where cells and
# rails reach far outside it (and a window over a macro may touch a single cell)
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def fail(text):
    print(f"drc-windows: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def window_place(path):
    """Die outline and the centre of the vias in a window's clip."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    die = top.dbbox()
    vias = kdb.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            vias += box
    if vias.empty() or vias.width() > 14 or vias.height() > 14:
        fail(f"{path}: the vias of the clip span {vias}, so the window cannot be placed")
    return die, vias.center().x, vias.center().y


def markers(path):
    """Rule names of the deck and the marker count of each, from a marker database."""
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    rules = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"{path} has no categories")
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = 0
    items = root.find("items")
    if items is not None:
        for item in items.findall("item"):
            name = (item.findtext("category") or "").strip("'")
            rules[name] = rules.get(name, 0) + 1
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="sign-off's drc folder of the run")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the run")
    parser.add_argument("--run", required=True, help="the run's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        drc = json.load(open(args.report))["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report} gives no drc check: {error}")
    if drc.get("status") not in ("pass", "fail", "open"):
        fail(f"the drc check of {args.report} did not run to a verdict: {drc.get('status')}")

    gds_files = glob.glob(os.path.join(args.drc, "window*.gds"))
    if not gds_files:
        fail(f"no window*.gds in {args.drc}")
    numbers = sorted(int(re.search(r"window(\d+)\.gds$", f).group(1)) for f in gds_files)
    if numbers != list(range(len(numbers))):
        fail(f"window numbers are not 0 to {len(numbers) - 1}: the run is not complete")

    die = None
    centres = {}
    rules = {}
    for number in numbers:
        gds = os.path.join(args.drc, f"window{number}.gds")
        lyrdb = os.path.join(args.drc, f"window{number}.lyrdb")
        log = os.path.join(args.drc, f"window{number}.log")
        if not os.path.exists(lyrdb):
            fail(f"window {number} has no marker database")
        if not os.path.exists(log) or "DECK FINISHED" not in open(log).read():
            fail(f"window {number}: the deck did not finish (no DECK FINISHED in {log})")
        window_die, cx, cy = window_place(gds)
        if die is None:
            die = window_die
        elif window_die != die:
            fail(f"window {number} has another die outline")
        centres[number] = (cx, cy)
        for name, count in markers(lyrdb).items():
            rules[name] = rules.get(name, 0) + count

    # the die is cut into equal windows of at most 10 um a side
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    places = {}
    for number, (cx, cy) in centres.items():
        gx, gy = int((cx - die.left) // pitch_x), int((cy - die.bottom) // pitch_y)
        if not (0 <= gx < columns and 0 <= gy < rows):
            fail(f"window {number} lies off the die's grid ({gx}, {gy})")
        if (gx, gy) in places.values():
            fail(f"window {number} lies on the grid cell of another window ({gx}, {gy})")
        places[number] = (gx, gy)

    judged = set(places.values())
    lines = []
    title = f"DRC windows and rules of run {args.run}"
    lines += [title, "=" * len(title), ""]
    lines += [
        f"Generated by ``scripts/drc_windows.py`` from sign-off's DRC folder of run",
        f"{args.run} (one clipped GDS and one marker database a window); do not edit.",
        "",
        f"The die is {die.width():.3f} x {die.height():.3f} um. Cut into equal windows of at most",
        f"{WINDOW_UM:.0f} um ({pitch_x:.3f} x {pitch_y:.3f} um), it has {columns} columns and {rows} rows,",
        f"{columns * rows} windows. Sign-off ran the deck on",
        f"{len(judged)} of them ({100.0 * len(judged) / (columns * rows):.0f}%). A window's grid cell is found from the",
        "centre of the vias in its clip, since each clip also holds whole cells and",
        "the rails and straps that cross it.",
        "",
        "Map of the die, north at the top: ``#`` a window judged, ``.`` one not",
        "judged. Column 0 is the west edge.",
        "",
        "::",
        "",
    ]
    for gy in reversed(range(rows)):
        row = "".join("#" if (gx, gy) in judged else "." for gx in range(columns))
        lines.append(f"  {gy * pitch_y:6.1f} um  {row}")
    lines += ["", ".. list-table:: Windows judged", "   :header-rows: 1", "",
              "   * - Window", "     - Column, row", "     - x and y from (um)"]
    for number in numbers:
        gx, gy = places[number]
        lines += [f"   * - {number}", f"     - {gx}, {gy}",
                  f"     - {gx * pitch_x:.1f}, {gy * pitch_y:.1f}"]
    broken = {name: count for name, count in rules.items() if count}
    lines += ["", f"The deck's marker databases name {len(rules)} rules, each run on every",
              f"window judged; {len(broken)} of them hold markers over the judged windows",
              f"({sum(broken.values())} markers). Sign-off's verdict on them is its drc check, whose",
              f"status in this run is ``{drc['status']}``, with these items and figures:", ""]
    lines += [".. list-table:: Sign-off's drc check", "   :header-rows: 1", "",
              "   * - Item", "     - Status", "     - Text"]
    for item in drc.get("items", []):
        lines += [f"   * - ``{item['name']}``", f"     - {item['status']}", f"     - {item['text']}"]
    for name, figure in sorted(drc.get("figures", {}).items()):
        value = figure.get("value") if isinstance(figure, dict) else figure
        lines += [f"   * - figure ``{name}``", "     -", f"     - {value}"]
    for note in drc.get("notes", []):
        lines += ["   * - note", "     -", f"     - {note}"]
    if broken:
        lines += ["", ".. list-table:: Markers in the judged windows, by rule", "   :header-rows: 1", "",
                  "   * - Rule", "     - Markers"]
        for name in sorted(broken):
            shown = f"``{name}``" if name.strip() else "(a marker with a blank rule name)"
            lines += [f"   * - {shown}", f"     - {broken[name]}"]
    lines += ["", "Rules of the deck, in its order:", ""]
    lines.append(", ".join(f"``{name}``" for name in rules))
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"drc-windows: {len(judged)} of {columns * rows} windows, {len(rules)} rules, "
          f"{sum(broken.values())} markers; wrote {args.out}")


if __name__ == "__main__":
    main()
