#!/usr/bin/env python3
"""Writes the bump feed points of a layout into its sign-off configuration's [power] table, from the
final step's reports or from the M9 straps of a DEF."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Failure, read_def_text, read_settings, section_of

MARK = "# Bumps"
MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256"]


def read_points(path):
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(",")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: not 'x,y,width,volts': {line!r}")
        x, y = float(fields[0]), float(fields[1])
        points.append((x, y))
    if not points:
        raise ValueError(f"{path}: no feed points")
    return sorted(points)


def strap_points(def_file, settings):
    """The final step's rule, applied to the M9 straps of each supply net's pin.
    A square pad feeds every strap of its net that lies under it at the pad's
    middle and near both of its ends, moved onto the strap where it ends."""
    text = read_def_text(def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pitch = float(settings["bump_pitch"])
    first_x = float(settings["bump_first_x"])
    first_y = float(settings["bump_first_y"])
    pad_half = float(settings["bump_size"]) / 2
    points = {}
    for first_row, net in enumerate(("VDD", "VSS")):
        pin = re.search(rf"-\s+{net}\s+\+\s+NET\s+{net}\s+\+\s+SPECIAL(.*?);", section_of(text, "PINS"), re.S)
        if not pin:
            raise ValueError(f"{def_file}: no pin of net {net}")
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", pin.group(1))
        shapes = re.findall(r"\+\s+LAYER\s+M9\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin.group(1))
        if not place or not shapes:
            raise ValueError(f"{def_file}: the pin of net {net} has no M9 straps in orientation N")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        straps = []
        for lx, ly, ux, uy in shapes:
            lx, ux = (origin_x + int(lx)) / units, (origin_x + int(ux)) / units
            ly, uy = (origin_y + int(ly)) / units, (origin_y + int(uy)) / units
            straps.append(((lx + ux) / 2, ux - lx, ly, uy))
        found = []
        x = first_x
        while x <= die[2]:
            y = first_y + first_row * pitch / 2
            while y <= die[3]:
                for centre, width, bottom, top in straps:
                    reach = pad_half - width / 2
                    if abs(centre - x) > reach:
                        continue
                    for offset in (-reach, 0, reach):
                        found.append((centre, min(max(y + offset, bottom + width / 2), top - width / 2)))
                y += pitch
            x += pitch
        if not found:
            raise ValueError(f"{def_file}: no bump of net {net} lies over the layout")
        points[net] = sorted(found)
    return points


def table(points_by_net, sram_mw, origin):
    lines = [
        MARK,
        f"# Written by scripts/bump_sources.py from {origin[0]}",
        f"# ({origin[1]}). C4 bumps stand in columns 50 um apart from x = 10 um,",
        "# and VDD and VSS alternate every 25 um along each column from y = 9.375 um.",
        "# A bump is a 16 um pad, given as three points along each M9 strap of its net",
        "# under the pad; a point past the end of a strap is moved onto it.",
        "[power]",
    ]
    for macro in MACROS:
        lines.append(f"macro_mw.{macro} = {sram_mw}")
    for net, points in points_by_net.items():
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            row = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points[index:index + 3])
            lines.append(f"  {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reports", help="folder with VDD.vsrc and VSS.vsrc")
    source.add_argument("--def", dest="def_file", help="DEF whose supply pins hold the M9 straps")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the bump pitch and size")
    parser.add_argument("--config", required=True)
    parser.add_argument("--sram-mw", type=float, default=2.0)
    args = parser.parse_args()
    try:
        if args.reports:
            points = {net: read_points(Path(args.reports) / f"{net}.vsrc") for net in ("VDD", "VSS")}
            origin = ("the final layout's bump points", "make bump-sources")
        else:
            points = strap_points(args.def_file, read_settings(args.settings))
            origin = ("the M9 straps of the power grid", "make revb-bump-sources")
        config = Path(args.config).read_text()
        if config.count(MARK + "\n") != 1:
            raise ValueError(f"{args.config}: expected one line '{MARK}' ahead of the [power] table at the end")
        head = config[:config.index(MARK + "\n")]
        new = head + table(points, args.sram_mw, origin)
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"bump_sources: cannot write: {error}")
        return 2
    if new != config:
        Path(args.config).write_text(new)
        print(f"bump_sources: {args.config} rewritten, VDD {len(points['VDD'])} points, VSS {len(points['VSS'])} points")
    else:
        print(f"bump_sources: {args.config} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
