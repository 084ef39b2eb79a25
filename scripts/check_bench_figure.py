#!/usr/bin/env python3
"""Throughput check of a bench run: BENCH PASS, and a level-5 figure within 1,300 / LANES cycles."""

import argparse
import math
import re
import sys
from pathlib import Path

LANE_CYCLES = 1300
LANE_RANGE = range(3, 9)

ROUNDS_LINE = re.compile(r"^level-5 blocks (\d+), steady-state spacing from block \d+ to block \d+, (\d+) rounds of (\d+)$")


def judge(lines, figure, lanes):
    """Problems that stop a verdict, failures, and the figure."""
    problems = []
    failures = []
    passed = False
    values = []
    rounds = None
    figure_line = re.compile(rf"^FIGURE {re.escape(figure)}(?: (.*))?$")
    for line in lines:
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL"):
            failures.append(f"the bench failed: {line}")
        match = figure_line.match(line)
        if match:
            values.append(match[1] or "")
        match = ROUNDS_LINE.match(line)
        if match:
            rounds = (int(match[2]), int(match[3]))

    if not passed and not failures:
        problems.append("the log has no BENCH PASS line")
    if not values:
        problems.append(f"the log has no FIGURE {figure} line")
        return problems, failures, None
    if len(values) > 1:
        problems.append(f"the log has {len(values)} FIGURE {figure} lines")
        return problems, failures, None
    try:
        value = float(values[0])
    except ValueError:
        value = math.nan
    if not math.isfinite(value) or not re.fullmatch(r"\d+(\.\d+)?", values[0]):
        problems.append(f"the figure '{values[0]}' is not a number of cycles")
        return problems, failures, None
    if rounds is None:
        problems.append("the log does not say over how many rounds the figure was taken")
    elif rounds[1] != lanes:
        problems.append(f"the bench took rounds of {rounds[1]} lanes, not {lanes}")
    return problems, failures, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, type=Path, help="the simulator's log of the run")
    parser.add_argument("--lanes", required=True, type=int, help="the lane count that the run was built with")
    parser.add_argument("--figure", default="triangle_cycles")
    parser.add_argument("--status", type=int, default=0, help="the simulator's exit status")
    args = parser.parse_args()

    name = "check_bench_figure"
    if args.lanes not in LANE_RANGE:
        print(f"{name}: cannot check, {args.lanes} lanes is outside {LANE_RANGE.start} to {LANE_RANGE.stop - 1}")
        return 2
    target = LANE_CYCLES / args.lanes
    try:
        lines = args.log.read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"{name}: cannot check, {error}")
        return 2

    problems, failures, value = judge(lines, args.figure, args.lanes)
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")
    if value is not None and value > target:
        failures.append(f"{args.figure} {value:.1f} is over {target:.1f} (1,300 / {args.lanes})")
    for problem in problems:
        print(f"{name}: cannot check, {problem}; see {args.log}")
    for failure in failures:
        print(f"{name}: {failure}; see {args.log}")
    if problems:
        return 2
    if failures:
        print(f"{name}: FAIL at {args.lanes} lanes")
        return 1
    print(f"{name}: PASS, BENCH PASS and {args.figure} {value:.1f} within {target:.1f} (1,300 / {args.lanes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
