#!/usr/bin/env python3
"""Which 10 um windows of the die a drc run checked, from its window GDS files.

Each window file holds the layout cut around one window. Its index on the
die's window grid is taken from the centre of the layer with the most shapes.
"""
import argparse
import glob
import os
import sys

import klayout.db as db


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    best = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if best is None or region.count() > best[0]:
            best = (region.count(), region.bbox().to_dtype(layout.dbu))
    if best is None:
        raise ValueError(f"{path}: no shapes")
    box = best[1]
    width = die.width() / columns
    height = die.height() / rows
    column = int((box.center().x - die.left) / width)
    row = int((box.center().y - die.bottom) / height)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: centre {box.center()} lies off the window grid")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=17)
    parser.add_argument("--expect", type=int, required=True, help="windows each run must hold")
    parser.add_argument("--list", action="store_true", help="print each run's windows")
    args = parser.parse_args()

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
