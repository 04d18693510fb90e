"""Write a copy of a GDS with a deliberate M2 spacing error at a DRC window's centre.

This is a deliberate test bug: it gives scripts/drc_own_windows.py a bad input on which
it must fail (make drc-own-bad).
"""

import argparse
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0
M2 = (20, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("window", type=int)
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    row, column = divmod(args.window, columns)
    x = die.left + (column + 0.5) * die.width() / columns
    y = die.bottom + (row + 0.5) * die.height() / rows
    layer = layout.layer(*M2)
    # Two M2 bars 0.5 um long and 40 nm wide, 10 nm apart, where M2.S.1 asks for 18 nm
    # (bars of 36 nm or less would fall outside M2.S.1 and into no other spacing rule)
    for offset in (0.0, 0.050):
        top.shapes(layer).insert(db.DBox(x - 0.25, y + offset, x + 0.25, y + offset + 0.040))
    layout.write(args.out)
    print(f"Planted an M2 spacing error at {x:.3f} {y:.3f} in window {args.window} of {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
