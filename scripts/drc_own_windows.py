"""Run the flow's KLayout deck on the DRC windows that the sign-off draw leaves out.

The sign-off drc check runs the deck on a draw of the die's 10 um windows, and no seed has
drawn the windows that lie mostly over a black-box macro. This check stands in for those
windows only. It clips each of them, with a border, from the final GDS, runs the flow's
own deck on the clip as the deck stands, and judges the markers whose centre lies inside
the window.

A marker counts as a stock marker only if its rule is among the rules of the markers that
a passing sign-off drc run listed in its violations file (sign-off's stock rules, which
stock blocks break too). Any other marker is a violation, and so is a window that gives
no report, a deck that does not finish or a marker that cannot be read.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

WINDOW_UM = 10.0
BORDER_UM = 1.0
TAP_CELL = "TAPCELL_"
TAP_REACH_UM = 31.0


def fail(message):
    print(f"FAIL drc_own_windows {message}", flush=True)
    return 1


def stock_rules(runs):
    """Rules of the markers of passing sign-off drc runs."""
    rules = set()
    for run in runs:
        if not os.path.isdir(os.path.join(run, "drc")):
            run = os.path.join(run, "cde")
        report = os.path.join(run, "report.json")
        violations = os.path.join(run, "drc", "violations.txt")
        if not os.path.exists(report) or not os.path.exists(violations):
            raise RuntimeError(f"{run} has no report.json or drc/violations.txt")
        with open(report) as file:
            drc = json.load(file)["checks"].get("drc")
        if drc is None or drc["status"] != "pass" or drc["figures"]["drc_violations"]["value"] != 0:
            raise RuntimeError(f"{run} holds no passing drc check")
        with open(violations) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if len(words) != 5:
                    raise RuntimeError(f"{violations}:{number} is not a rule and a box: {line.strip()}")
                rules.add(words[0])
    return rules


def window_boxes(die, indices):
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / rows
    boxes = {}
    for index in indices:
        if not 0 <= index < columns * rows:
            raise RuntimeError(f"window {index} is not on the {columns} x {rows} grid")
        row, column = divmod(index, columns)
        boxes[index] = db.DBox(die.left + column * width, die.bottom + row * height,
                               die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    return columns * rows, boxes


def clip_windows(gds, boxes, folder):
    """Write each window's clip, flat, with the tap cells within the latch-up reach."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    taps = [instance for instance in top.each_inst() if instance.cell.name.startswith(TAP_CELL)]
    if not taps:
        raise RuntimeError(f"{gds} has no {TAP_CELL}* cell")
    paths = {}
    for index, box in boxes.items():
        clip = layout.clip(top.cell_index(), box.enlarged(BORDER_UM, BORDER_UM))
        # A clip cut at 1 um would leave the active without its taps, which the latch-up
        # rule looks for up to 30 um away, so whole tap cells within that reach join it.
        reach = box.enlarged(TAP_REACH_UM, TAP_REACH_UM)
        border = box.enlarged(BORDER_UM, BORDER_UM)
        for instance in taps:
            if instance.dbbox().overlaps(reach) and not instance.dbbox().inside(border):
                layout.cell(clip).insert(instance.cell_inst)
        layout.flatten(clip, -1, True)
        path = os.path.join(folder, f"window{index}.gds")
        options = db.SaveLayoutOptions()
        options.add_cell(clip)
        layout.write(path, options)
        paths[index] = path
    return die, paths


def marker_centre(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
    if len(numbers) < 2 or len(numbers) % 2:
        raise RuntimeError(f"marker value not read: {text}")
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    # The deck gives one rule a blank name (M1.S.2), which its description still names
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            names[name] = name.strip() or (category.findtext("description") or "").split(" :")[0].strip()
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        category = names.get(category, category.strip())
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            raise RuntimeError(f"{path}: an item without rule or value")
        markers.append((category, marker_centre(values[0])))
    return markers


def run_deck(deck, gds, report):
    gds = os.path.abspath(gds)
    report = os.path.abspath(report)
    log = report.replace(".lyrdb", ".log")
    with open(log, "w") as file:
        done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                               "-rd", f"report_file={report}"], stdout=file, stderr=subprocess.STDOUT)
    return done.returncode, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the final GDS")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--cover", help="cover report of scripts/drc_windows.py; its 'not drawn' windows are run")
    parser.add_argument("--windows", type=int, nargs="*", default=[], help="further window indices")
    parser.add_argument("--stock", nargs="+", required=True, help="passing sign-off drc output folders")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--report", help="file for the result table")
    parser.add_argument("-j", type=int, default=1, help="decks run side by side")
    args = parser.parse_args()

    indices = set(args.windows)
    if args.cover:
        with open(args.cover) as file:
            lines = [line for line in file if line.startswith("not drawn:")]
        if len(lines) > 1:
            return fail(f"{args.cover} has {len(lines)} 'not drawn' lines")
        if lines:
            indices |= {int(word) for word in lines[0].split(":", 1)[1].split()}
    if not indices:
        return fail("no window to run")
    for path in (args.gds, args.deck):
        if not os.path.exists(path):
            return fail(f"no file {path}")
    try:
        rules = stock_rules(args.stock)
    except RuntimeError as error:
        return fail(str(error))
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    die = layout.top_cell().dbbox()
    total, boxes = window_boxes(die, sorted(indices))
    _, paths = clip_windows(args.gds, boxes, args.out)
    print(f"Running {args.deck} on {len(paths)} of {total} windows of {args.gds}, "
          f"die {die.width():.3f} x {die.height():.3f} um; {len(rules)} stock rules from {len(args.stock)} runs",
          flush=True)

    def one(index):
        report = os.path.join(args.out, f"window{index}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        code, log = run_deck(args.deck, paths[index], report)
        return index, code, log, report

    lines = []
    failed = False
    violations = 0
    with ThreadPoolExecutor(max_workers=args.j) as pool:
        for index, code, log, report in pool.map(one, sorted(paths)):
            if code != 0 or not os.path.exists(report):
                failed = True
                lines.append(f"window {index}: the deck did not finish (exit {code}, {log})")
                print(lines[-1], flush=True)
                continue
            try:
                markers = read_markers(report)
            except (RuntimeError, ElementTree.ParseError) as error:
                failed = True
                lines.append(f"window {index}: {error}")
                print(lines[-1], flush=True)
                continue
            box = boxes[index]
            inside = [(rule, centre) for rule, centre in markers if box.contains(db.DPoint(*centre))]
            bad = [(rule, centre) for rule, centre in inside if rule not in rules]
            violations += len(bad)
            lines.append(f"window {index} ({box.left:.2f},{box.bottom:.2f};{box.right:.2f},{box.top:.2f}): "
                         f"{len(inside)} markers, {len(inside) - len(bad)} stock, {len(bad)} violations")
            for rule, (x, y) in bad[:20]:
                lines.append(f"  {rule} at {x:.3f} {y:.3f}")
            print("\n".join(lines[-1 - min(len(bad), 20):]), flush=True)

    lines.append(f"windows run: {len(paths)}, violations: {violations}")
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    if failed or violations:
        return fail(f"{violations} violations in {len(paths)} windows" + (", and a window did not run" if failed else ""))
    print(f"PASS drc_own_windows {len(paths)} windows, 0 violations", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
