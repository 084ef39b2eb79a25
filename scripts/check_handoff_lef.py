#!/usr/bin/env python3
"""Holds the block's abstract LEF to the final DEF: signal pins and layers, supply pins, obstructions."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SIGNAL_OBSTRUCTIONS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        layers = Counter()
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            elif re.match(r"\s*RECT ", line) and layer:
                layers[layer] += 1
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return macro.group(1), size, pins, blocked


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n    - "):
        name = re.match(r"\s*-?\s*(\S+) \+ NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        pins[name.group(1)] = set(re.findall(r"\+ LAYER (\S+) ", entry))
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="parowan_dme")
    args = parser.parse_args()
    try:
        name, size, pins, blocked = read_lef(args.lef)
        width, height, placed = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_handoff_lef: cannot check: {error}")
        return 2
    if not placed:
        print(f"check_handoff_lef: cannot check: no signal pins in {args.def_file}")
        return 2

    faults = []
    if name != args.top:
        faults.append(f"macro {name}, not {args.top}")
    if not size or abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
        faults.append(f"size {size.group(0).strip() if size else 'missing'}, die {width:g} x {height:g}")

    # Signal pins
    for pin, layers in sorted(placed.items()):
        if pin not in pins:
            faults.append(f"pin {pin} missing")
        elif set(pins[pin][1]) != layers:
            faults.append(f"pin {pin} on {sorted(pins[pin][1])}, in the DEF on {sorted(layers)}")
    extra = sorted(set(pins) - set(placed) - set(SUPPLIES))
    if extra:
        faults.append(f"pins not in the DEF: {' '.join(extra[:5])}")
    signal_layers = Counter(layer for pin in placed if pin in pins for layer in pins[pin][1])

    # Supply pins
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            faults.append(f"supply pin {supply} missing")
            continue
        kind, layers = pins[supply]
        if kind != use:
            faults.append(f"supply pin {supply} is USE {kind}, not {use}")
        if not layers:
            faults.append(f"supply pin {supply} has no shapes")
        elif not set(layers) <= SUPPLY_LAYERS:
            faults.append(f"supply pin {supply} on {sorted(layers)}, outside M8 and M9")

    # Obstructions
    missing = [layer for layer in SIGNAL_OBSTRUCTIONS if layer not in blocked]
    if missing:
        faults.append(f"no obstruction on {' '.join(missing)}")

    for fault in faults:
        print(f"check_handoff_lef: FAIL {fault}")
    if faults:
        return 1
    supplies = ", ".join(f"{supply} {sum(pins[supply][1].values())} shapes on {' '.join(sorted(pins[supply][1]))}"
                         for supply in SUPPLIES)
    print(f"check_handoff_lef: PASS {len(placed)} signal pins ("
          + ", ".join(f"{layer} {count}" for layer, count in sorted(signal_layers.items()))
          + f"), {supplies}, obstructions on {' '.join(sorted(blocked))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
