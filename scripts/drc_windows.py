#!/usr/bin/env python3
"""Which 10 um windows of the die a drc run checked, from its window GDS files.

Each window file holds the cells and wires that touch one window, whole, and
now and then a stray cell a few microns away. Its window is the one column
and row of the die's grid that nearly every shape reaches.
With --greedy it reads files of --list output instead and picks runs that
together hold every window drawn.
"""
import argparse
import bisect
import glob
import os
import re
import sys

import klayout.db as db

# The cut keeps about 0.6 um around the window. A stray cell's shapes may
# miss it, up to 1% of the file's shapes or 100, whichever is more.
REACH_UM = 1.0
STRAY_SHARE = 0.01
STRAY_MIN = 100


def grid_index(path, axis, lows, highs, origin, pitch, count, reach):
    # A window over an SRAM holds little but the cells along its edge, whose
    # centres lie in the next window, so no centre or mean is used.
    lows = sorted(lows)
    highs = sorted(highs)
    allowed = max(STRAY_MIN, int(len(lows) * STRAY_SHARE))
    fits = []
    for index in range(count):
        start = origin + index * pitch - reach
        end = origin + (index + 1) * pitch + reach
        missed = bisect.bisect_left(highs, start) + len(lows) - bisect.bisect_right(lows, end)
        if missed <= allowed:
            fits.append(index)
    if len(fits) != 1:
        raise ValueError(f"{path}: its shapes fit {len(fits)} {axis}s of the window grid")
    return fits[0]


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    boxes = []
    for index in layout.layer_indexes():
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox()
            if box != die:
                boxes.append(box)
    if not boxes:
        raise ValueError(f"{path}: no shapes")
    reach = REACH_UM / layout.dbu
    column = grid_index(path, "column", [b.left for b in boxes], [b.right for b in boxes],
                        die.left, die.width() / columns, columns, reach)
    row = grid_index(path, "row", [b.bottom for b in boxes], [b.top for b in boxes],
                     die.bottom, die.height() / rows, rows, reach)
    return column, row


def read_draws(path, columns, rows, expect):
    draws = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text or text.startswith("#"):
                continue
            name, drawn, windows = text.partition(": drawn ")
            if drawn:
                if name in draws:
                    raise ValueError(f"{where}: {name} listed twice")
                cells = set()
                for item in windows.split():
                    match = re.fullmatch(r"(\d+),(\d+)", item)
                    if not match:
                        raise ValueError(f"{where}: {item} is not a window")
                    cell = (int(match.group(1)), int(match.group(2)))
                    if not (cell[0] < columns and cell[1] < rows):
                        raise ValueError(f"{where}: window {item} lies off the {columns} x {rows} grid")
                    if cell in cells:
                        raise ValueError(f"{where}: window {item} drawn twice by {name}")
                    cells.add(cell)
                if len(cells) != expect:
                    raise ValueError(f"{where}: {name} drew {len(cells)} windows, expected {expect}")
                draws[name] = cells
                continue

            # Summary lines of --list output
            match = re.fullmatch(r"covered \d+ of (\d+) windows", text)
            if match:
                if int(match.group(1)) != columns * rows:
                    raise ValueError(f"{where}: listed on a grid of {match.group(1)} windows, not {columns} x {rows}")
                continue
            if re.fullmatch(r".+: \d+ windows, \d+ new, \d+ covered", text) or text.startswith("not checked "):
                continue
            raise ValueError(f"{where}: unparsed line")
    if not draws:
        raise ValueError(f"{path}: no runs listed")
    return draws


def greedy(args):
    draws = {}
    for path in args.folders:
        for name, cells in read_draws(path, args.columns, args.rows, args.expect).items():
            if name in draws:
                raise ValueError(f"{path}: {name} is also in an earlier file")
            draws[name] = cells
    order = list(draws)
    union = set().union(*draws.values())

    # Fixed runs first, then the run that adds most (the earlier on a tie)
    chosen = []
    covered = set()
    for name in args.first or []:
        if name not in draws:
            raise ValueError(f"--first {name} is not among the runs listed")
        if name in chosen:
            raise ValueError(f"--first {name} is given twice")
        new = draws[name] - covered
        chosen.append(name)
        covered |= new
        print(f"{name}: {len(new)} new, {len(covered)} covered")
    while covered != union:
        name = max((n for n in order if n not in chosen), key=lambda n: (len(draws[n] - covered), -order.index(n)))
        new = draws[name] - covered
        chosen.append(name)
        covered |= new
        print(f"{name}: {len(new)} new, {len(covered)} covered")

    total = args.columns * args.rows
    missing = sorted(set((c, r) for c in range(args.columns) for r in range(args.rows)) - union)
    print(f"{len(chosen)} of {len(draws)} runs cover all {len(union)} windows drawn, of {total}")
    if missing:
        print("drawn by no run (column, row):", " ".join(f"{c},{r}" for c, r in missing))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, or files of --list output")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=17)
    parser.add_argument("--expect", type=int, required=True, help="windows each run must hold")
    parser.add_argument("--list", action="store_true", help="print each run's windows")
    parser.add_argument("--greedy", action="store_true", help="pick runs from --list output that hold every window drawn")
    parser.add_argument("--first", action="append", help="with --greedy, a run that is always picked (the default draw, or a run already done); may be repeated")
    args = parser.parse_args()

    if args.greedy:
        try:
            return greedy(args)
        except (OSError, ValueError) as error:
            print(error)
            return 1

    covered = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if len(files) != args.expect:
            print(f"{folder}: {len(files)} window files, expected {args.expect}")
            return 1
        drawn = {window_of(path, args.columns, args.rows) for path in files}
        if len(drawn) != len(files):
            print(f"{folder}: {len(files)} files give only {len(drawn)} distinct windows")
            return 1
        if args.list:
            print(f"{folder}: drawn", " ".join(f"{c},{r}" for c, r in sorted(drawn)))
        new = drawn - covered
        covered |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(new)} new, {len(covered)} covered")
    total = args.columns * args.rows
    missing = sorted(set((c, r) for c in range(args.columns) for r in range(args.rows)) - covered)
    print(f"covered {len(covered)} of {total} windows")
    if missing:
        print("not checked (column, row):", " ".join(f"{c},{r}" for c, r in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
