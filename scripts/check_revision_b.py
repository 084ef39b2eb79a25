#!/usr/bin/env python3
"""Holds revision B's DEF to revision A's: outline, pin positions and order, macro orientations."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import ORIENTATIONS, Failure, grid_of, read_def_text, read_lef, read_settings, section_of, unescape

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", re.S)
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
COMPONENT_PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^fake(ram|regfile)")


def read_layout(path):
    """Die, rows, signal pins (layer, box on the die, orientation) and macros of a DEF."""
    text = read_def_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure(f"{path} has no UNITS or no DIEAREA")
    rows = [tuple(int(value) for value in row.groups()) for row in
            re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    layout = {"path": path, "units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
              "rows": rows, "pins": {}, "macros": {}}

    for entry in section_of(text, "PINS").split(";"):
        match = PIN.search(entry)
        if not match or "+ SPECIAL" in match.group(2):
            continue
        name, rest = unescape(match.group(1)), match.group(2)
        shapes = PIN_SHAPE.findall(rest)
        place = PIN_PLACE.search(rest)
        if len(shapes) != 1 or not place:
            raise Failure(f"{path}: pin {name} has {len(shapes)} shapes or no place")
        layer, lx, ly, ux, uy = shapes[0]
        x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
        if orientation != "N":
            raise Failure(f"{path}: pin {name} is in {orientation}; only N is read")
        layout["pins"][name] = {"layer": layer, "box": (x + int(lx), y + int(ly), x + int(ux), y + int(uy))}

    for entry in section_of(text, "COMPONENTS").split(";"):
        match = COMPONENT.search(entry)
        if not match or not MACRO.match(match.group(2)):
            continue
        place = COMPONENT_PLACE.search(match.group(3))
        layout["macros"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else None,
        }
    if not layout["pins"] or not layout["macros"]:
        raise Failure(f"{path} holds no signal pins or no macros")
    return layout


def side_of(box, die):
    """The die edge that a pin's shape touches."""
    lx, ly, ux, uy = die
    sides = [side for side, touches in (("west", box[0] == lx), ("east", box[2] == ux),
                                        ("south", box[1] == ly), ("north", box[3] == uy)) if touches]
    return sides[0] if len(sides) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="revision B's DEF")
    parser.add_argument("--reference", required=True, help="revision A's DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [Path(args.platform) / "lef" / f"{name}.lef" for name in settings["macro_masters"].split()]
    masters = read_lef(lefs)
    reference = read_layout(args.reference)
    layout = read_layout(args.def_file)
    if reference["units"] != layout["units"]:
        raise Failure("the two DEFs have different units")
    units = layout["units"]
    failures = []

    def um(value):
        return value / units

    # Outline
    # Revision B keeps the width, the south edge and the margins, and its core
    # takes the whole rows that fit below the share of revision A's height.
    margin = round(float(settings["core_margin"]) * units)
    share = float(settings["revision_b_height_share"])
    a_lx, a_ly, a_ux, a_uy = reference["die"]
    _, _, row_height = grid_of({"rows": reference["rows"]})
    rows = (a_ly + round(share * (a_uy - a_ly)) - margin - (a_ly + margin)) // row_height
    wanted_top = a_ly + 2 * margin + rows * row_height
    wanted_die = (a_lx, a_ly, a_ux, wanted_top)
    die = layout["die"]
    core, _, _ = grid_of({"rows": layout["rows"]})
    wanted_core = (a_lx + margin, a_ly + margin, a_ux - margin, wanted_top - margin)
    print(f"outline: die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, "
          f"{rows} rows below {share:g} of {um(a_uy - a_ly):.3f} um give {um(wanted_top - a_ly):.3f} um")
    if die != wanted_die:
        failures.append(f"die ({um(die[0])}, {um(die[1])}) to ({um(die[2])}, {um(die[3])}) um, "
                        f"not ({um(wanted_die[0])}, {um(wanted_die[1])}) to ({um(wanted_die[2])}, {um(wanted_die[3])})")
    if core != wanted_core:
        failures.append(f"rows span ({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])}) um, "
                        f"not the core inside the {settings['core_margin']} um margin")

    # Pins
    # South and west pins stay exactly. North pins keep their x, layer and
    # shape and move down with the edge, which keeps their order and spacing.
    shift = a_uy - die[3]
    sides = {}
    for name, pin in sorted(reference["pins"].items()):
        side = side_of(pin["box"], reference["die"])
        if side is None:
            raise Failure(f"{args.reference}: pin {name} is on no single edge")
        sides.setdefault(side, []).append(name)
        own = layout["pins"].get(name)
        if own is None:
            failures.append(f"pin {name} is missing")
            continue
        box = pin["box"]
        if side == "north":
            box = (box[0], box[1] - shift, box[2], box[3] - shift)
        if own["layer"] != pin["layer"] or own["box"] != box:
            failures.append(f"{side} pin {name} at ({um(own['box'][0])}, {um(own['box'][1])}) on {own['layer']}, "
                            f"not ({um(box[0])}, {um(box[1])}) on {pin['layer']}")
    for name in sorted(set(layout["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name} is not in revision A")

    for side in ("north", "south", "west"):
        names = sides.get(side, [])
        placed = [name for name in names if name in layout["pins"]]
        order_a = sorted(names, key=lambda name: (reference["pins"][name]["box"][0], reference["pins"][name]["box"][1]))
        order_b = sorted(placed, key=lambda name: (layout["pins"][name]["box"][0], layout["pins"][name]["box"][1]))
        if side == "west":
            order_a = sorted(names, key=lambda name: reference["pins"][name]["box"][1])
            order_b = sorted(placed, key=lambda name: layout["pins"][name]["box"][1])
        if order_a != order_b:
            first = next((a for a, b in zip(order_a, order_b) if a != b), order_a[-1])
            failures.append(f"{side} pins are out of revision A's order, first at {first}")
        if side == "north" and names:
            gaps_a = [reference["pins"][b]["box"][0] - reference["pins"][a]["box"][0] for a, b in zip(order_a, order_a[1:])]
            gaps_b = [layout["pins"][b]["box"][0] - layout["pins"][a]["box"][0] for a, b in zip(order_b, order_b[1:])]
            if gaps_a != gaps_b:
                failures.append("north pins are not spaced as in revision A")
            off_edge = [name for name in placed if layout["pins"][name]["box"][3] != die[3]]
            if off_edge:
                failures.append(f"{len(off_edge)} north pins are off the new north edge, first {off_edge[0]}")
    if sides.get("east"):
        failures.append(f"revision A has {len(sides['east'])} pins on the east edge")
    print("pins: " + ", ".join(f"{side} {len(sides.get(side, []))}" for side in ("north", "south", "west", "east"))
          + f", north edge moved down {um(shift):.3f} um")

    # Macros
    for name, macro in sorted(reference["macros"].items()):
        own = layout["macros"].get(name)
        if own is None or own["x"] is None:
            failures.append(f"macro {name} is missing or not placed")
            continue
        if own["orient"] not in ("R0", "MY"):
            failures.append(f"macro {name} is in {own['orient']}, not R0 or MY")
        if own["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {own['status']}, not fixed")
        width, height = (round(size * units) for size in masters[own["master"]]["size"])
        if own["x"] < core[0] or own["y"] < core[1] or own["x"] + width > core[2] or own["y"] + height > core[3]:
            failures.append(f"macro {name} at ({um(own['x'])}, {um(own['y'])}) leaves revision B's core")
    extra = sorted(set(layout["macros"]) - set(reference["macros"]))
    if extra:
        failures.append(f"{len(extra)} macros are not in revision A, first {extra[0]}")
    moved = sum(1 for name, macro in layout["macros"].items()
                if name in reference["macros"] and (macro["x"], macro["y"]) != (reference["macros"][name]["x"], reference["macros"][name]["y"]))
    print(f"macros: {len(layout['macros'])}, {moved} moved from revision A's places")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check_revision_b: {len(failures)} failures in {args.def_file}")
        return 1
    print(f"check_revision_b: pass, {args.def_file} against {args.reference}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"check_revision_b: cannot check: {error}")
        sys.exit(2)
