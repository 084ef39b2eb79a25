#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

SEQUENTIAL_PLAIN = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
WEST_PORTS = re.compile(r"^(clk|rst_n|test_mode|scan_.*)$")


class Failure(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Failure("the DEF has no DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, step_x))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure("the DEF has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure("the DEF has no PINS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure("the DEF has no NETS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest):
            design["wires"].append((unescape(name), layer))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    platform = Path(args.platform)
    macro_masters = settings["macro_masters"].split()
    lefs = [platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"] + [platform / "lef" / f"{name}.lef" for name in macro_masters]
    for lef in lefs:
        if not lef.is_file():
            raise Failure(f"missing LEF {lef}")
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    failures = []

    def um(value):
        return value / units

    # Core from the rows
    if not design["rows"]:
        raise Failure("the DEF has no rows")
    core_lx = min(row[0] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_ux = max(row[0] + row[2] * row[3] for row in design["rows"])
    row_height = 0.27
    core_uy = max(row[1] for row in design["rows"]) + round(row_height * units)
    margin = round(float(settings["core_margin"]) * units)
    die_lx, die_ly, die_ux, die_uy = design["die"]
    if (core_lx, core_ly, core_ux, core_uy) != (die_lx + margin, die_ly + margin, die_ux - margin, die_uy - margin):
        failures.append(f"rows span ({um(core_lx)}, {um(core_ly)}) to ({um(core_ux)}, {um(core_uy)}), not the core inside the {settings['core_margin']} um margin")
    core_area = um(core_ux - core_lx) * um(core_uy - core_ly)
    core_height = core_uy - core_ly
    revision_b_top = core_ly + float(settings["revision_b_height_share"]) * core_height

    width = um(die_ux - die_lx)
    height = um(die_uy - die_ly)
    aspect = width / height
    if abs(aspect - float(settings["aspect_ratio"])) > 0.02:
        failures.append(f"outline {width:.2f} x {height:.2f} um is {aspect:.3f}:1, not {settings['aspect_ratio']}:1")

    # Placement and areas
    halo = round(float(settings["macro_halo"]) * units)
    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    boxes = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.append(f"{name}: master {component['master']} is in no LEF")
            continue
        if component["x"] is None:
            failures.append(f"{name} is not placed")
            continue
        w, h = (round(size * units) for size in master["size"])
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        if master["class"].startswith("BLOCK"):
            macros[name] = dict(component, box=box)
            macro_area += um(w) * um(h)
        else:
            if not re.match(r"^(FILLER|DECAP)", component["master"]):
                cell_area += um(w) * um(h)
            boxes.append((name, box))

    utilization = cell_area / (core_area - macro_area)
    revision_b = cell_area / (core_area * float(settings["revision_b_height_share"]) - macro_area)
    low, high = (float(value) for value in settings["utilization_limits"].split())
    print(f"utilization {100 * utilization:.2f}% (cells {cell_area:.0f} um2, core {core_area:.0f} um2, macros {macro_area:.0f} um2)")
    print(f"revision B utilization {100 * revision_b:.2f}%")
    if not low <= utilization <= high:
        failures.append(f"utilization {100 * utilization:.2f}% lies outside {100 * low:.0f}% to {100 * high:.0f}%")
    if revision_b > float(settings["revision_b_utilization_max"]):
        failures.append(f"revision B would be {100 * revision_b:.2f}% full, over {100 * float(settings['revision_b_utilization_max']):.0f}%")

    # Macros
    expected = len([1 for c in design["components"].values() if c["master"] in macro_masters])
    if len(macros) != expected or expected == 0:
        failures.append(f"{len(macros)} macros placed of {expected}")
    site_width = round(0.054 * units)
    row_step = round(row_height * units)
    lanes = sorted({int(m.group(1)) for m in (re.search(r"g_lane\[(\d+)\]", name) for name in macros) if m})
    for name, macro in sorted(macros.items()):
        lx, ly, ux, uy = macro["box"]
        orientation = ORIENTATIONS.get(macro["orient"], macro["orient"])
        if orientation not in ("R0", "MY"):
            failures.append(f"{name} is in {orientation}, not R0 or MY")
        lane = re.search(r"g_lane\[(\d+)\]", name)
        if lane:
            wanted = "MY" if int(lane.group(1)) < len(lanes) // 2 else "R0"
            if orientation != wanted:
                failures.append(f"{name} is in {orientation}, but its lane takes {wanted}")
        if macro["status"] not in ("FIXED", "FIRM"):
            failures.append(f"{name} is {macro['status']}, not fixed")
        if lx < core_lx or ly < core_ly or ux > core_ux:
            failures.append(f"{name} leaves the core")
        if uy > revision_b_top:
            failures.append(f"{name} reaches {um(uy):.3f} um, above revision B's core top at {um(revision_b_top):.3f} um")
        if (lx - core_lx) % site_width or (ly - core_ly) % row_step:
            failures.append(f"{name} at ({um(lx)}, {um(ly)}) is off the placement grid")
    names = sorted(macros)
    for index, first in enumerate(names):
        a = macros[first]["box"]
        for second in names[index + 1:]:
            b = macros[second]["box"]
            if a[0] - halo < b[2] and b[0] - halo < a[2] and a[1] - halo < b[3] and b[1] - halo < a[3]:
                failures.append(f"{first} and {second} stand closer than the {settings['macro_halo']} um halo")

    # Keep-outs
    intruders = []
    keep_outs = [(name, (m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo)) for name, m in macros.items()]
    for name, box in boxes:
        for macro, keep_out in keep_outs:
            if box[0] < keep_out[2] and keep_out[0] < box[2] and box[1] < keep_out[3] and keep_out[1] < box[3]:
                intruders.append(f"{name} in the halo of {macro}")
                break
    if intruders:
        failures.append(f"{len(intruders)} cells inside macro halos, first {intruders[0]}")

    # Pins
    # A pin stands on an edge when its origin lies within half a micron of it.
    west_top = die_ly + float(settings["west_pin_share"]) * (die_uy - die_ly)
    near = units // 2
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        if x >= die_ux - near:
            misplaced.append(f"{name} at ({um(x)}, {um(y)}) is on the east edge")
        elif name.startswith("s_"):
            if y > die_ly + near:
                misplaced.append(f"{name} at ({um(x)}, {um(y)}) is not on the south edge")
        elif name.startswith("n_"):
            if y < die_uy - near:
                misplaced.append(f"{name} at ({um(x)}, {um(y)}) is not on the north edge")
        elif WEST_PORTS.match(name):
            if x > die_lx + near or y > west_top:
                misplaced.append(f"{name} at ({um(x)}, {um(y)}) is not on the southern {settings['west_pin_share']} of the west edge")
        else:
            misplaced.append(f"{name} belongs to no interface")
    for entry in misplaced[:10]:
        failures.append(f"pin {entry}")
    if len(misplaced) > 10:
        failures.append(f"{len(misplaced) - 10} more pins misplaced")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    if settings.get("max_routing_layer") != top_layer:
        failures.append(f"the flow routes up to {settings.get('max_routing_layer')}, the limit is {top_layer}")
    top_index = int(top_layer[1:])
    high_wires = [net for net, layer in design["wires"] if int(layer[1:]) > top_index]
    if high_wires:
        failures.append(f"{len(high_wires)} signal wires above {top_layer}, first on {high_wires[0]}")

    # Scan flops and clock gates
    pin_of = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            if component and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    # Through buffers and pairs of inverters, back to the port
    def reaches_port(net, port):
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            if ("PIN", port) in design["nets"].get(net, []):
                return not inverted
            driver = drivers.get(net)
            if driver is None:
                return False
            master = design["components"][driver[0]]["master"]
            if INVERTING.match(master):
                inverted = not inverted
            elif not NON_INVERTING.match(master):
                return False
            net = pin_of.get((driver[0], "A"))
        return False

    plain = [name for name, c in design["components"].items() if SEQUENTIAL_PLAIN.match(c["master"])]
    if plain:
        failures.append(f"{len(plain)} flops without scan, first {plain[0]} ({design['components'][plain[0]]['master']})")
    scan_flops = [name for name, c in design["components"].items() if SCAN_FLOP.match(c["master"])]
    if not scan_flops:
        failures.append("no scan flops")
    unenabled = [name for name in scan_flops if not reaches_port(pin_of.get((name, "SE")), "scan_en")]
    if unenabled:
        failures.append(f"{len(unenabled)} scan flops whose SE does not come from scan_en, first {unenabled[0]}")
    open_inputs = [name for name in scan_flops if (name, "SI") not in pin_of]
    if open_inputs:
        failures.append(f"{len(open_inputs)} scan flops with SI open, first {open_inputs[0]}")
    stitched = sum(1 for name in scan_flops if drivers.get(pin_of.get((name, "SI")), (None,))[0] not in (name, None))
    print(f"scan flops {len(scan_flops)}, {stitched} with SI from another cell")
    gates = [name for name, c in design["components"].items() if CLOCK_GATE.match(c["master"])]
    closed = [name for name in gates if not reaches_port(pin_of.get((name, "SE")), "test_mode")]
    if closed:
        failures.append(f"{len(closed)} clock gates that test_mode does not open, first {closed[0]}")
    print(f"clock gates {len(gates)}, macros {len(macros)}, pins {len(design['pins'])}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check_floorplan: {len(failures)} failures in {args.def_file}")
        return 1
    print(f"check_floorplan: pass, {args.def_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot check: {error}")
        sys.exit(2)
