#!/usr/bin/env python3
"""Writes the bump feed points of the final layout into the sign-off configuration's [power] table."""

import argparse
import sys
from pathlib import Path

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


def table(points_by_net, sram_mw):
    lines = [
        MARK,
        "# Written by scripts/bump_sources.py from the final layout's bump points",
        "# (make bump-sources). C4 bumps stand in columns 50 um apart from x = 10 um,",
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
    parser.add_argument("--reports", required=True, help="folder with VDD.vsrc and VSS.vsrc")
    parser.add_argument("--config", required=True)
    parser.add_argument("--sram-mw", type=float, default=2.0)
    args = parser.parse_args()
    try:
        points = {net: read_points(Path(args.reports) / f"{net}.vsrc") for net in ("VDD", "VSS")}
        config = Path(args.config).read_text()
        if config.count(MARK + "\n") != 1:
            raise ValueError(f"{args.config}: expected one line '{MARK}' ahead of the [power] table at the end")
        head = config[:config.index(MARK + "\n")]
        new = head + table(points, args.sram_mw)
    except (OSError, ValueError) as error:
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
