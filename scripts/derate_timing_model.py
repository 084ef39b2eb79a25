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

The writer times the model without case analysis, so that one model serves
both modes, and a library check with a condition on a scan pin then keeps its
unconditional arc, the worse of its conditions. Under the shift mode's case
analysis the timer takes the conditional arc instead: a scan flop's SI setup
with D tied low is 7 ps smaller at SS once scan_en is held at 1. With
--case-model, the model written again under that case analysis, each input
whose checks differ there also gets those checks under a when condition of
the case values. A top that holds that case then times the input as flat
timing does, and any other top takes the worse of both.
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
PORT_CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{([A-Za-z_][\w\[\]]*)\}\]$")
TEMPLATE = re.compile(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}")
TABLE_TEMPLATE = re.compile(r"\b((?:rise|fall)_constraint\s*\(\s*)(\w+)(\s*\))")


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
    yield from (span for span, _ in named_groups(text, r"\btiming\s*\(\s*\)\s*\{"))


def named_groups(text, opening):
    """Offsets and first match group of every group that opening finds."""
    for match in re.finditer(opening, text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield (match.start(), position + 1), (match.group(1) if match.groups() else None)
                    break
        else:
            raise DerateError(f"a group at offset {match.start()} has no end")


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


# Checks of the inputs under a mode's case analysis
def condition_of(sdc):
    terms = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CASE.match(line.strip())
        if match is None:
            raise DerateError(f"{sdc}:{number}: not a case analysis of one port: '{line[:80]}'")
        terms.append(match.group(2) if match.group(1) == "1" else f"!{match.group(2)}")
    if not terms:
        raise DerateError(f"{sdc}: no case analysis")
    return " & ".join(terms)


def templates_of(text):
    return {name: " ".join(body.split()) for name, body in TEMPLATE.findall(text)}


def port_checks(text, templates):
    """The setup and hold groups of every pin, by related pin, each with its templates written out."""
    checks = {}
    for (start, end), pin in named_groups(text, r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{"):
        for group_start, group_end in timing_groups(text[start:end]):
            group = text[start + group_start:start + group_end]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r"\brelated_pin\s*:\s*\"([^\"]+)\"\s*;", group)
            if kind is None or kind.group(1) not in PORT_CHECK_TYPES:
                continue
            if related is None or re.search(r"\bwhen\s*:", group):
                raise DerateError(f"pin {pin}: a {kind.group(1)} group with no related pin, or with a condition")
            for name in TABLE_TEMPLATE.findall(group):
                if name[1] != "scalar" and name[1] not in templates:
                    raise DerateError(f"pin {pin}: template {name[1]} is not defined")
            resolved = TABLE_TEMPLATE.sub(lambda table: table.group(1) + templates.get(table.group(2), table.group(2))
                                          + table.group(3), group)
            checks.setdefault(pin, {}).setdefault(related.group(1), []).append((" ".join(resolved.split()), group))
    return checks


def add_case_checks(text, case_text, condition):
    """The case model's checks of each input whose checks differ from the model's, under the condition."""
    templates = templates_of(text)
    case_templates = templates_of(case_text)
    if not templates or not case_templates:
        raise DerateError("a model without lu_table_template groups")
    model_checks = port_checks(text, templates)
    case_checks = port_checks(case_text, case_templates)
    if not model_checks or not case_checks:
        raise DerateError("no setup or hold check in the model or in the case model")
    by_definition = {definition: name for name, definition in templates.items()}
    added_templates = {}
    insertions = []
    pins = {pin: span for span, pin in named_groups(text, r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")}
    for pin, by_related in sorted(case_checks.items()):
        for related, groups in sorted(by_related.items()):
            if related not in model_checks.get(pin, {}):
                raise DerateError(f"pin {pin}: checks against {related} under the case analysis alone")
            if sorted(resolved for resolved, _ in groups) == sorted(resolved for resolved, _ in model_checks[pin][related]):
                continue

            # The timer drops every unconditional arc between two pins once a
            # conditional one holds, so all of the pin's checks come along.
            copies = []
            for _, group in groups:
                def template(table):
                    name = table.group(2)
                    if name == "scalar":
                        return table.group(0)
                    definition = case_templates[name]
                    if definition not in by_definition:
                        added_templates[definition] = by_definition[definition] = f"{name}_case"
                    return table.group(1) + by_definition[definition] + table.group(3)
                group = TABLE_TEMPLATE.sub(template, group)
                group = re.sub(r"(\btiming_type\s*:\s*\w+\s*;)", lambda kind: f'{kind.group(1)}\n        when : "{condition}";',
                               group, count=1)
                copies.append(group)
            insertions.append((pins[pin][1] - 1, "".join(f"  {group}\n    " for group in copies), pin))
    if any(name in templates for name in added_templates.values()):
        raise DerateError("a template name of the case model is taken in the model")
    for position, block, _ in sorted(insertions, reverse=True):
        text = text[:position] + block + text[position:]
    if added_templates:
        last = list(TEMPLATE.finditer(text))[-1].end()
        text = text[:last] + "".join(f"\n  lu_table_template({name}) {{ {definition} }}"
                                     for definition, name in added_templates.items()) + text[last:]
    return text, [pin for _, _, pin in insertions]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the constraints the model was written with")
    parser.add_argument("--input", required=True, help="the model as written")
    parser.add_argument("--case-model", help="the model written again under a mode's case analysis")
    parser.add_argument("--case-sdc", help="that case analysis, set_case_analysis lines on ports alone")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if (args.case_model is None) != (args.case_sdc is None):
        parser.error("--case-model and --case-sdc go together")
    pins = []
    try:
        derates = derates_of(args.sdc)
        text, counts = derate(Path(args.input).read_text(), derates)
        if args.case_model:
            condition = condition_of(args.case_sdc)
            text, pins = add_case_checks(text, Path(args.case_model).read_text(), condition)
    except (OSError, DerateError, ValueError) as error:
        print(f"derate_timing_model: {error}")
        return 1
    note = (f"/* Delay arcs scaled by the block's derates, early {derates['early']} and late {derates['late']}, "
            f"by scripts/derate_timing_model.py; setup and hold arcs hold them from the writer. */")
    if pins:
        note += f"\n/* Setup and hold of {', '.join(pins)} also under the case analysis {condition}. */"
    header, _, body = text.partition("\n")
    if not header.startswith("/*"):
        raise SystemExit(f"derate_timing_model: {args.input} does not open with the project's header comment")
    Path(args.output).write_text(f"{header}\n{note}\n{body}")
    print(f"derate_timing_model: {counts['early']} early and {counts['late']} late delay arcs scaled, "
          f"{counts['checks']} check arcs kept")
    if args.case_model:
        print(f"derate_timing_model: checks under {condition} added on {len(pins)} inputs"
              + (f" ({', '.join(pins)})" if pins else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
