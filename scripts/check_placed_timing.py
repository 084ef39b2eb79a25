#!/usr/bin/env python3
"""Holds the placement report to the placed-timing target: setup WNS at SS in mode func no worse than 5% of the period."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="summary.txt of the placement report")
    parser.add_argument("--period-ps", type=float, default=952.0)
    args = parser.parse_args()

    path = Path(args.summary)
    if not path.is_file():
        print(f"check_placed_timing: cannot check, {path} is missing")
        return 2
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            print(f"check_placed_timing: cannot check, line {number} of {path} is not 'name value': {line!r}")
            return 2
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            print(f"check_placed_timing: cannot check, line {number} of {path} has no number: {line!r}")
            return 2
    if "setup_wns_ps" not in figures:
        print(f"check_placed_timing: cannot check, {path} has no setup_wns_ps")
        return 2

    limit = -0.05 * args.period_ps
    wns = figures["setup_wns_ps"]
    if wns < limit:
        print(f"check_placed_timing: FAIL setup WNS {wns:.1f} ps is worse than {limit:.1f} ps (5% of {args.period_ps:.0f} ps)")
        return 1
    print(f"check_placed_timing: PASS setup WNS {wns:.1f} ps, limit {limit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
