#!/usr/bin/env python3
"""Puts the block's on-chip variation derates into the delay arcs of a timing model.

The model writer times the setup and hold arcs of the inputs with the
constraints' derates, but writes the clock-to-output and clock tree arcs
without them. So that every arc holds the derate, and a top can take the
model as it is, this scales each delay table of those arcs by the
constraints' global early or late derate: the early arc of each output (the
group that the writer marks with an sdf_cond) and the min_clock_tree_path arc
by the early derate, the others by the late one. Transitions and checks are
left as they are. Every delay path of the block is built from cells and nets
that both carry the global derate, so one factor fits a whole arc.
"""

import argparse
import re
import sys
from pathlib import Path

GLOBAL_DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+)$")
DELAY_TABLE = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))", re.S)
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")
EARLY_TYPES = {"min_clock_tree_path"}
LATE_TYPES = {"max_clock_tree_path"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "min_pulse_width", "minimum_period"}


class DerateError(Exception):
    pass


def derates_of(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = GLOBAL_DERATE.match(line.strip())
        if match:
            if match.group(1) in found:
                raise DerateError(f"{sdc}: two global {match.group(1)} derates")
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise DerateError(f"{sdc}: no global early and late derate (set_timing_derate -early X, -late Y)")
    if not 0 < found["early"] <= 1 <= found["late"] < 2:
        raise DerateError(f"{sdc}: derates early {found['early']} and late {found['late']} out of range")
    return found


def timing_groups(text):
    """Start and end offsets of every timing() group, from its brace to the matching one."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break
        else:
            raise DerateError(f"a timing group at offset {match.start()} has no end")


def scale_values(values, factor):
    return NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.3f}", values)


def derate(text, derates):
    pieces = []
    last = 0
    counts = {"early": 0, "late": 0, "checks": 0}
    for start, end in timing_groups(text):
        group = text[start:end]
        kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", group)
        if kind is None:
            raise DerateError(f"a timing group at offset {start} has no timing_type")
        kind = kind.group(1)
        if kind in CHECK_TYPES:
            counts["checks"] += 1
            continue
        if kind in EDGE_TYPES:
            edge = "early" if re.search(r"\bsdf_cond\s*:", group) else "late"
        elif kind in EARLY_TYPES:
            edge = "early"
        elif kind in LATE_TYPES:
            edge = "late"
        else:
            raise DerateError(f"a timing group of type {kind}, which this script does not know")
        tables = DELAY_TABLE.findall(group)
        if not tables:
            raise DerateError(f"a {kind} group at offset {start} has no cell_rise or cell_fall table")
        group = DELAY_TABLE.sub(lambda table: table.group(1) + scale_values(table.group(2), derates[edge]) + table.group(3),
                                group)
        pieces.append(text[last:start])
        pieces.append(group)
        last = end
        counts[edge] += 1
    pieces.append(text[last:])
    if counts["early"] == 0 or counts["late"] == 0:
        raise DerateError(f"no early or no late delay arc found ({counts})")
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the constraints the model was written with")
    parser.add_argument("--input", required=True, help="the model as written")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        derates = derates_of(args.sdc)
        text, counts = derate(Path(args.input).read_text(), derates)
    except (OSError, DerateError, ValueError) as error:
        print(f"derate_timing_model: {error}")
        return 1
    note = (f"/* Delay arcs scaled by the block's derates, early {derates['early']} and late {derates['late']}, "
            f"by scripts/derate_timing_model.py; setup and hold arcs hold them from the writer. */")
    header, _, body = text.partition("\n")
    if not header.startswith("/*"):
        raise SystemExit(f"derate_timing_model: {args.input} does not open with the project's header comment")
    Path(args.output).write_text(f"{header}\n{note}\n{body}")
    print(f"derate_timing_model: {counts['early']} early and {counts['late']} late delay arcs scaled, "
          f"{counts['checks']} check arcs kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
