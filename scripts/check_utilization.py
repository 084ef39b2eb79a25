#!/usr/bin/env python3
"""Utilization of a DEF in revisions A and B, and the outline at which revision B meets its target;
with --revision-b, of revision B's own DEF."""

import argparse
import math
import sys
from pathlib import Path

from check_floorplan import CELL_LEF, Failure, areas_of, grid_of, read_def, read_lef, read_settings, revision_b_top


def outline_for(cell_area, macro_area, target, aspect, share, margin, site_width, row_height):
    """The die on the placement grid, held to the aspect ratio, whose revision B
    comes nearest the target utilization without passing it."""
    def layout(rows):
        height = rows * row_height + 2 * margin
        sites = round((aspect * height - 2 * margin) / site_width)
        width = sites * site_width + 2 * margin
        core_width = sites * site_width
        rows_b = math.floor((share * height - 2 * margin) / row_height + 1e-6)
        free_a = core_width * rows * row_height - macro_area
        free_b = core_width * rows_b * row_height - macro_area
        if free_b <= cell_area:
            return None
        return width, height, cell_area / free_a, cell_area / free_b, rows_b * row_height + 2 * margin

    # Off the grid, revision B needs a core of (aspect H - 2 margin) (share H - 2 margin).
    # The row counts near that height are then tried on the grid.
    core_b = macro_area + cell_area / target
    linear = 2 * margin * (aspect + share)
    square = aspect * share
    height = (linear + math.sqrt(linear ** 2 - 4 * square * (4 * margin ** 2 - core_b))) / (2 * square)
    guess = round((height - 2 * margin) / row_height)
    candidates = [layout(rows) for rows in range(max(1, guess - 40), guess + 40)]
    candidates = [candidate for candidate in candidates if candidate and candidate[3] <= target]
    if not candidates:
        raise Failure("no outline near the estimate meets the target")
    return max(candidates, key=lambda candidate: candidate[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavours", nargs="+", default=["L"], help="cell flavours in use (L, R, SL)")
    parser.add_argument("--revb-target", type=float, help="revision B utilization in percent that the DEF must meet")
    parser.add_argument("--revision-b", action="store_true",
                        help="the DEF is revision B's own layout, whose core gives its utilization")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, in percentage points")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macro_masters = settings["macro_masters"].split()
    platform = Path(args.platform)
    lefs = [platform / "lef" / CELL_LEF.format(flavour) for flavour in args.flavours] + [platform / "lef" / f"{name}.lef" for name in macro_masters]
    for lef in lefs:
        if not lef.is_file():
            raise Failure(f"missing LEF {lef}")
    masters = read_lef(lefs)
    design = read_def(args.def_file, nets=False)
    units = design["units"]

    core, site_width, row_height = grid_of(design)
    cell_area, macro_area, macros, boxes, unplaced = areas_of(design, masters, macro_masters)
    if unplaced:
        raise Failure(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    if not boxes or not macros:
        raise Failure("the DEF holds no standard cells or no macros")
    margin = float(settings["core_margin"])
    share = float(settings["revision_b_height_share"])
    aspect = float(settings["aspect_ratio"])

    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    core_width = (core[2] - core[0]) / units
    core_area_a = core_width * (core[3] - core[1]) / units
    top_b = revision_b_top(design, core, row_height, round(margin * units), share)
    core_area_b = core_width * (top_b - core[1]) / units
    height_b = (top_b - core[1]) / units + 2 * margin
    utilization_a = cell_area / (core_area_a - macro_area)
    utilization_b = cell_area / (core_area_b - macro_area)

    print("utilization: standard cells with taps, buffers and clock cells, without fill and decap, "
          "over the core less the macros")
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2 ({len(macros)})")

    # Revision B's own layout: its rows are its core.
    if args.revision_b:
        utilization_b = utilization_a
        print(f"revision B: die {width:.3f} x {height:.3f} um, core {core_area_a:.1f} um2, utilization {100 * utilization_b:.2f}%")
    else:
        print(f"revision A: die {width:.3f} x {height:.3f} um, core {core_area_a:.1f} um2, utilization {100 * utilization_a:.2f}%")
        print(f"revision B: die {width:.3f} x {height_b:.3f} um, core {core_area_b:.1f} um2, utilization {100 * utilization_b:.2f}%")

        target = args.revb_target / 100 if args.revb_target is not None else float(settings["revision_b_utilization_max"])
        outline = outline_for(cell_area, macro_area, target, aspect, share, margin, site_width / units, row_height / units)
        w, h, outline_a, outline_b, outline_height_b = outline
        print(f"outline for revision B at {100 * target:g}% at most: W {w:.3f} um, H {h:.3f} um, die_area_um2 {w * h:.1f}, "
              f"revision A {100 * outline_a:.2f}%, revision B {100 * outline_b:.2f}% (die {w:.3f} x {outline_height_b:.3f} um)")

    if args.revb_target is None:
        return 0
    if abs(100 * utilization_b - args.revb_target) > args.tolerance:
        print(f"check_utilization: FAIL revision B {100 * utilization_b:.2f}% is more than {args.tolerance:g} points "
              f"from {args.revb_target:g}%, {args.def_file}")
        return 1
    print(f"check_utilization: pass, revision B {100 * utilization_b:.2f}% within {args.tolerance:g} points "
          f"of {args.revb_target:g}%, {args.def_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"check_utilization: cannot check: {error}")
        sys.exit(2)
