#!/usr/bin/env python3
"""Holds a speed grade's DEF to revision A's floorplan: outline, rows, signal pins and macro places."""

import argparse
import sys

from check_floorplan import Failure
from check_revision_b import read_layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the grade's DEF")
    parser.add_argument("--reference", required=True, help="revision A's DEF, from its pin stage on")
    args = parser.parse_args()

    try:
        reference = read_layout(args.reference)
        layout = read_layout(args.def_file)
    except (Failure, OSError) as error:
        print(f"check_same_floorplan: cannot check: {error}")
        return 2
    if reference["units"] != layout["units"]:
        print("check_same_floorplan: cannot check: the two DEFs have different units")
        return 2
    units = layout["units"]
    failures = []

    def um(value):
        return f"{value / units:.3f}"

    # Outline and rows
    die = layout["die"]
    print(f"outline: die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, {len(layout['rows'])} rows")
    if die != reference["die"]:
        failures.append(f"die {[um(value) for value in die]} um, not {[um(value) for value in reference['die']]}")
    if sorted(layout["rows"]) != sorted(reference["rows"]):
        failures.append(f"{len(layout['rows'])} rows differ from revision A's {len(reference['rows'])}")

    # Pins
    for name, pin in sorted(reference["pins"].items()):
        own = layout["pins"].get(name)
        if own is None:
            failures.append(f"pin {name} is missing")
        elif own != pin:
            failures.append(f"pin {name} at ({um(own['box'][0])}, {um(own['box'][1])}) on {own['layer']}, "
                            f"not ({um(pin['box'][0])}, {um(pin['box'][1])}) on {pin['layer']}")
    for name in sorted(set(layout["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name} is not in revision A")
    print(f"pins: {len(layout['pins'])} signal pins against {len(reference['pins'])}")

    # Macros
    for name, macro in sorted(reference["macros"].items()):
        own = layout["macros"].get(name)
        if own is None:
            failures.append(f"macro {name} is missing")
            continue
        if (own["master"], own["x"], own["y"], own["orient"]) != (macro["master"], macro["x"], macro["y"], macro["orient"]):
            failures.append(f"macro {name} ({own['master']}) at ({um(own['x'])}, {um(own['y'])}) {own['orient']}, "
                            f"not ({um(macro['x'])}, {um(macro['y'])}) {macro['orient']}")
    for name in sorted(set(layout["macros"]) - set(reference["macros"])):
        failures.append(f"macro {name} is not in revision A")
    print(f"macros: {len(layout['macros'])} against {len(reference['macros'])}")

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"check_same_floorplan: FAIL, {len(failures)} differences from {args.reference}, {args.def_file}")
        return 1
    print(f"check_same_floorplan: pass, outline, rows, pins and macros as in {args.reference}, {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
