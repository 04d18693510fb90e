"""DRC window cover."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# Front-end layers of the streamed cells, which a window clips to its own cells
CELL_LAYERS = [(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0),
               (17, 0), (18, 0), (88, 0), (100, 0)]
WINDOW_UM = 10.0


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / rows
    counts = {}
    for layer, datatype in CELL_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            center = polygon.bbox().to_dtype(layout.dbu).center()
            place = (min(rows - 1, int(center.y // height)), min(columns - 1, int(center.x // width)))
            counts[place] = counts.get(place, 0) + 1
    if not counts:
        return columns * rows, None
    row, column = max(counts, key=counts.get)
    return columns * rows, row * columns + column


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each holding drc or cde/drc")
    parser.add_argument("--report", help="file for the cover table")
    args = parser.parse_args()

    lines = []
    covered = set()
    total = None
    failed = False
    for run in args.runs:
        folder = os.path.join(run, "drc")
        if not os.path.isdir(folder):
            folder = os.path.join(run, "cde", "drc")
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
        if not paths:
            print(f"FAIL drc_windows no window GDS in {folder}")
            failed = True
            continue
        drawn = set()
        for path in paths:
            total, place = window_place(path)
            if place is None:
                print(f"FAIL drc_windows {path} holds no cell shapes to place it")
                failed = True
                continue
            drawn.add(place)
        if len(drawn) != len(paths):
            print(f"FAIL drc_windows {folder}: {len(paths)} windows map to {len(drawn)} places")
            failed = True
        covered |= drawn
        name = os.path.basename(os.path.normpath(run))
        lines.append(f"{name}: {len(drawn)} windows: {' '.join(str(index) for index in sorted(drawn))}")
        print(lines[-1], flush=True)

    if total is None:
        print("FAIL drc_windows no window read")
        return 1
    missing = sorted(set(range(total)) - covered)
    lines.append(f"cover: {len(covered)} of {total} windows")
    if missing:
        lines.append(f"not drawn: {' '.join(str(index) for index in missing)}")
    for line in lines[-2:] if missing else lines[-1:]:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    if failed:
        return 1
    print(("PASS" if not missing else "OPEN") + f" drc_windows {len(covered)} of {total} windows drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
