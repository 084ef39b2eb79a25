#!/usr/bin/env python3
"""Holds a placed or routed DEF and the layout settings to the floorplan, scan and routing targets."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SEQUENTIAL_PLAIN = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
WEST_PORTS = re.compile(r"^(clk|rst_n|test_mode|scan_.*)$")
CELL_LEF = "asap7sc7p5t_28_{}_1x_220121a.lef"
TECH_LEF = "asap7_tech_1x_201209.lef"

# Scan chain bounds
# The tester's shift time follows the longest chain, and the stitch cuts one
# curve into equal pieces, so a spread of 5% already means a bad cut. A chain
# stitched by location through n flops over a free area A runs a few times
# sqrt(n A), because it must go round the macro columns, while one stitched in
# netlist order runs near n (W + H) / 3, some thirty times more. A hop longer
# than 40% of the die width crosses the die.
CHAIN_RATIO_MAX = 1.05
CHAIN_LENGTH_FACTOR = 5.0
CROSSING_SHARE = 0.40
CROSSINGS_MAX = 4

# Routes
# Below the grid a power wire is legitimate only as a rail (FOLLOWPIN on M1 or
# M2) or as a short patch centred on a via of its own net, such as the grid's
# via stacks carry on M5 and M6.
RAIL_LAYERS = ("M1", "M2")
PATCH_LENGTH_MAX_UM = 1.0
POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
ROUTE_START = r"^(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+"
ROUTE_OPTIONS = r"(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*"
SIGNAL_ROUTE = re.compile(
    ROUTE_START + r"(\S+)" + ROUTE_OPTIONS + r"((?:\s*" + POINT + r")+)"
    r"(?:\s*(RECT)\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|\s*([A-Za-z_]\S*))?\s*;?$")
SPECIAL_ROUTE = re.compile(
    ROUTE_START + r"(\S+)\s+(\d+)(?:\s*\+\s*SHAPE\s+(\w+))?((?:\s*" + POINT + r")+)"
    r"(?:\s*([A-Za-z_]\S*)(?:\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+-?\d+\s+-?\d+)?)?\s*;?$")
POINTS = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
POWER_USES = ("POWER", "GROUND")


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


def read_tech_lef(path):
    """Routing layers from the bottom up, and the routing layers of each via."""
    layers = []
    vias = {}
    block = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    vias[words[1]] = []
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (words[0], words[0])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
            block = None
        elif block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and block[1] not in layers:
            layers.append(block[1])
        elif block[0] == "VIA" and words[0] == "LAYER":
            vias[block[1]].append(words[1])
    if not layers or not vias:
        raise Failure(f"{path} holds no routing layers or no vias")
    return layers, {name: [layer for layer in used if layer in layers] for name, used in vias.items()}


def unescape(name):
    return name.replace("\\", "")


def section_of(text, name, required=True):
    section = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.M | re.S)
    if not section:
        if required:
            raise Failure(f"the DEF has no {name} section")
        return ""
    return section.group(1)


def route_lines(rest):
    """The routing statements of one net, one a line as the DEF writer puts them."""
    start = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
    if not start:
        return rest, []
    lines = [line.strip() for line in rest[start.start():].splitlines()]
    return rest[:start.start()], [line for line in lines if line]


def read_def_text(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*END DESIGN\s*$", text[-1000:], re.M):
        raise Failure(f"{path} does not end in END DESIGN")
    return text


def read_def(path, routes=False, nets=True):
    text = read_def_text(path)
    design = {"components": {}, "pins": {}, "nets": {}, "uses": {}, "rows": [], "wires": {}, "vias": {},
              "special": {}, "routed_nets": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure("the DEF has no UNITS")
    design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Failure("the DEF has no DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, step_x))

    for entry in section_of(text, "COMPONENTS").split(";"):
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

    for entry in section_of(text, "PINS").split(";"):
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

    # Vias that the DEF defines itself, by their layers
    design["def_vias"] = {}
    for entry in section_of(text, "VIAS", required=False).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", match.group(2))
        used = [layers.group(1), layers.group(2)] if layers else re.findall(r"\+\s*RECT\s+(\S+)", match.group(2))
        if not used:
            raise Failure(f"cannot read the layers of via {match.group(1)}")
        design["def_vias"][match.group(1)] = used

    for entry in section_of(text, "NETS").split(";") if nets else []:
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        name = unescape(name)
        head, lines = route_lines(rest)
        body = head.split("+")[0]
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        use = re.search(r"\+\s*USE\s+(\w+)", head)
        design["uses"][name] = use.group(1) if use else "SIGNAL"
        if lines:
            design["routed_nets"].add(name)
        if not routes or not lines:
            continue
        wire_layers = set()
        vias = set()
        for line in lines:
            route = SIGNAL_ROUTE.match(line)
            if not route:
                raise Failure(f"cannot read the route of net {name}: {line[:100]}")
            layer, points, rect, via = route.groups()
            if points.count("(") > 1 or rect or not via:
                wire_layers.add(layer)
            if via:
                vias.add(via)
        design["wires"][name] = wire_layers
        design["vias"][name] = vias

    if routes:
        for entry in section_of(text, "SPECIALNETS").split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            head, lines = route_lines(rest)
            use = re.search(r"\+\s*USE\s+(\w+)", head)
            elements = []
            for line in lines:
                route = SPECIAL_ROUTE.match(line)
                if not route:
                    raise Failure(f"cannot read the route of special net {name}: {line[:100]}")
                layer, width, shape, points, via = route.groups()
                coordinates = []
                for x, y in POINTS.findall(points):
                    last = coordinates[-1] if coordinates else (None, None)
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if x is None or y is None:
                        raise Failure(f"cannot read the route of special net {name}: {line[:100]}")
                    coordinates.append((x, y))
                elements.append({"layer": layer, "shape": shape or "", "points": coordinates, "via": via})
            design["special"][unescape(name)] = {"use": use.group(1) if use else "", "elements": elements}
    return design


def grid_of(design):
    """Core box, site width and row height from the rows."""
    rows = design["rows"]
    if len(rows) < 2:
        raise Failure("the DEF has fewer than two rows")
    steps = {row[3] for row in rows}
    heights = sorted({row[1] for row in rows})
    heights = sorted({upper - lower for lower, upper in zip(heights, heights[1:])})
    if len(steps) != 1 or not heights:
        raise Failure("the rows have no common site width or row height")
    site_width = steps.pop()
    row_height = heights[0]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    return core, site_width, row_height


def revision_b_top(design, core, row_height, margin, share):
    """Revision B keeps the south edge and the margins, and its core takes the
    whole rows that fit below the given share of the outline height."""
    die_ly, die_uy = design["die"][1], design["die"][3]
    top = die_ly + share * (die_uy - die_ly) - margin
    rows = math.floor((top - core[1]) / row_height + 1e-6)
    return core[1] + rows * row_height


def areas_of(design, masters, macro_masters):
    """Standard-cell area (fill and decap out) and macro area, in um2, with the macros."""
    units = design["units"]
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    boxes = []
    missing = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Failure(f"{name}: master {component['master']} is in no LEF")
        if component["x"] is None:
            missing.append(name)
            continue
        w, h = (round(size * units) for size in master["size"])
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        if master["class"].startswith("BLOCK") or component["master"] in macro_masters:
            macros[name] = dict(component, box=box)
            macro_area += w * h / units / units
        else:
            if not PHYSICAL_ONLY.match(component["master"]):
                cell_area += w * h / units / units
            boxes.append((name, box))
    return cell_area, macro_area, macros, boxes, missing


def connectivity(design, masters):
    """Pin-to-net map, net drivers and net loads."""
    pin_of = {}
    drivers = {}
    loads = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            if component is None:
                raise Failure(f"net {net} names {inst}, which is no component")
            direction = masters[component["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            elif direction == "INPUT":
                loads.setdefault(net, []).append((inst, pin))
    return pin_of, drivers, loads


def trace_chains(design, masters, count, pin_of, loads):
    """Each chain from scan_in[k] through buffers and inverters to scan_out[k]:
    its flops in order, how it ends and where."""
    def follow(net, depth=0):
        if net is None or depth > 64:
            return ("none", net)
        targets = [inst for inst, pin in loads.get(net, []) if pin == "SI"]
        if len(targets) == 1:
            return ("flop", targets[0])
        if len(targets) > 1:
            return ("fork", net)
        found = []
        for inst, pin in loads.get(net, []):
            master = design["components"][inst]["master"]
            if not (NON_INVERTING.match(master) or INVERTING.match(master)):
                continue
            outputs = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
            if len(outputs) != 1:
                continue
            result = follow(pin_of.get((inst, outputs[0])), depth + 1)
            if result[0] != "none":
                found.append(result)
        ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN" and pin.startswith("scan_out")]
        found += [("port", port) for port in ports]
        if len(found) == 1:
            return found[0]
        if len(found) > 1:
            return ("fork", net)
        return ("none", net)

    chains = []
    for chain in range(count):
        net = pin_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        seen = set()
        while True:
            kind, where = follow(net)
            if kind != "flop" or where in seen:
                break
            seen.add(where)
            flops.append(where)
            net = pin_of.get((where, "QN"))
        chains.append({"flops": flops, "end": kind, "where": where})
    return chains


def check_chains(design, masters, settings, scan_flops, pin_of, loads, free_area, failures):
    units = design["units"]
    count = int(settings["scan_chain_count"])
    chains = trace_chains(design, masters, count, pin_of, loads)
    owner = {}
    endings = {"none": "breaks", "fork": "forks", "flop": "loops back"}
    for index, chain in enumerate(chains):
        if chain["end"] == "port" and chain["where"] != f"scan_out[{index}]":
            failures.append(f"chain {index}: ends at {chain['where']} after {len(chain['flops'])} flops, not at scan_out[{index}]")
        elif chain["end"] != "port":
            failures.append(f"chain {index}: {endings[chain['end']]} after {len(chain['flops'])} flops, at {chain['where']}")
        for flop in chain["flops"]:
            if flop in owner:
                failures.append(f"chain {index}: {flop} is on chain {owner[flop]} too")
            owner[flop] = index
    outside = sorted(set(scan_flops) - set(owner))
    if outside:
        failures.append(f"{len(outside)} scan flops on no chain, first {outside[0]}")

    lengths = [len(chain["flops"]) for chain in chains]
    if min(lengths) == 0:
        failures.append(f"{lengths.count(0)} chains hold no flop")
        return
    ratio = max(lengths) / min(lengths)
    if ratio > CHAIN_RATIO_MAX:
        failures.append(f"chains are {min(lengths)} to {max(lengths)} flops long, ratio {ratio:.3f} over {CHAIN_RATIO_MAX}")

    # Order by location
    if any(design["components"][flop]["x"] is None for flop in owner):
        return
    die_width = (design["die"][2] - design["die"][0]) / units
    crossing = CROSSING_SHARE * die_width
    total = 0.0
    crossings = []
    for chain in chains:
        points = [(design["components"][flop]["x"] / units, design["components"][flop]["y"] / units) for flop in chain["flops"]]
        hops = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        crossings.append(sum(1 for hop in hops if hop > crossing))
        total += sum(hops)
    worst = max(range(len(chains)), key=lambda index: crossings[index])
    wandering = sum(1 for count in crossings if count > CROSSINGS_MAX)
    if wandering:
        failures.append(f"{wandering} chains cross the die (hops over {crossing:.0f} um) more than {CROSSINGS_MAX} times, "
                        f"chain {worst} {crossings[worst]} times")
    bound = CHAIN_LENGTH_FACTOR * math.sqrt(len(owner) * free_area)
    print(f"chains {len(chains)}, {min(lengths)} to {max(lengths)} flops (ratio {ratio:.3f}), "
          f"flop to flop {total:.0f} um against {bound:.0f} um, at most {crossings[worst]} crossings (chain {worst})")
    if total > bound:
        failures.append(f"chains run {total:.0f} um flop to flop, over {bound:.0f} um ({CHAIN_LENGTH_FACTOR:g} sqrt(n A)), so they are not stitched by location")


def check_routes(design, layers, lef_vias, limits, failures):
    units = design["units"]
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if top_layer not in layers or top_supply not in layers:
        raise Failure(f"{top_layer} or {top_supply} is no routing layer")
    top_index = layers.index(top_layer)
    grid_layers = layers[top_index + 1:layers.index(top_supply) + 1]

    def via_layers(name):
        if name in design["def_vias"]:
            return [layer for layer in design["def_vias"][name] if layer in layers]
        if name in lef_vias:
            return lef_vias[name]
        raise Failure(f"via {name} is defined neither in the DEF nor in the technology LEF")

    # Every net with two pins or more is routed
    unrouted = [net for net, members in design["nets"].items() if len(members) > 1 and net not in design["routed_nets"]]
    if unrouted:
        failures.append(f"{len(unrouted)} nets unrouted, first {unrouted[0]}")
    if not design["routed_nets"]:
        raise Failure("the DEF holds no routed net")

    # Signals on M1 to the top signal layer
    high_wires = []
    high_vias = []
    stray = []
    for net, wire_layers in design["wires"].items():
        if design["uses"].get(net) in POWER_USES:
            stray += [f"{net} wire on {layer}" for layer in sorted(wire_layers) if layer not in grid_layers]
            continue
        if any(layers.index(layer) > top_index for layer in wire_layers if layer in layers):
            high_wires.append(net)
        unknown = [layer for layer in wire_layers if layer not in layers]
        if unknown:
            raise Failure(f"net {net} has a wire on {unknown[0]}, which is no routing layer")
        if any(layers.index(layer) > top_index for via in design["vias"][net] for layer in via_layers(via)):
            high_vias.append(net)
    if high_wires:
        failures.append(f"{len(high_wires)} signal nets with wires above {top_layer}, first {high_wires[0]}")
    if high_vias:
        failures.append(f"{len(high_vias)} signal nets with vias reaching above {top_layer}, first {high_vias[0]}")

    # Power on the grid layers, with rails, via stacks and their patches below
    power = 0
    for net, special in design["special"].items():
        if special["use"] not in POWER_USES:
            for element in special["elements"]:
                used = via_layers(element["via"]) if element["via"] else [element["layer"]]
                if any(layers.index(layer) > top_index for layer in used if layer in layers):
                    failures.append(f"special signal net {net} reaches above {top_layer}")
                    break
            continue
        power += 1
        via_points = set()
        for element in special["elements"]:
            if element["via"]:
                for layer in via_layers(element["via"]):
                    via_points.add((layer, element["points"][0]))
        for element in special["elements"]:
            layer = element["layer"]
            if layer not in layers:
                raise Failure(f"special net {net} has a wire on {layer}, which is no routing layer")
            if element["via"] or layer in grid_layers:
                continue
            if element["shape"] == "FOLLOWPIN" and layer in RAIL_LAYERS:
                continue
            points = element["points"]
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                centre = ((x1 + x2) / 2, (y1 + y2) / 2)
                length = abs(x2 - x1) + abs(y2 - y1)
                if length <= PATCH_LENGTH_MAX_UM * units and (layer, centre) in via_points:
                    continue
            stray.append(f"{net} {element['shape'] or 'wire'} on {layer} at ({points[0][0] / units}, {points[0][1] / units})")
    if not power:
        raise Failure("the DEF has no routed power or ground net")
    if stray:
        failures.append(f"{len(stray)} power wires below {grid_layers[0]} that are neither rails nor via stacks, first {stray[0]}")
    print(f"routes: {len(design['routed_nets'])} nets routed, signals up to {top_layer}, "
          f"{power} power nets on {' and '.join(grid_layers)} with rails on {' and '.join(RAIL_LAYERS)} and via stacks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavours", nargs="+", default=["L"], help="cell flavours in use (L, R, SL)")
    parser.add_argument("--speed-grade", action="store_true", help="the DEF is a speed grade of revision A, never re-outlined")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: check the layers of every wire and via")
    parser.add_argument("--revision-b", action="store_true",
                        help="the DEF is revision B's own layout, whose core is the one that the macros must keep to")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    platform = Path(args.platform)
    macro_masters = settings["macro_masters"].split()
    lefs = [platform / "lef" / CELL_LEF.format(flavour) for flavour in args.flavours] + [platform / "lef" / f"{name}.lef" for name in macro_masters]
    for lef in lefs + [platform / "lef" / TECH_LEF]:
        if not lef.is_file():
            raise Failure(f"missing LEF {lef}")
    masters = read_lef(lefs)
    layers, lef_vias = read_tech_lef(platform / "lef" / TECH_LEF)
    design = read_def(args.def_file, routes=args.routed)
    units = design["units"]
    failures = []

    def um(value):
        return value / units

    # Core from the rows
    core, site_width, row_step = grid_of(design)
    core_lx, core_ly, core_ux, core_uy = core
    margin = round(float(settings["core_margin"]) * units)
    die_lx, die_ly, die_ux, die_uy = design["die"]
    if core != (die_lx + margin, die_ly + margin, die_ux - margin, die_uy - margin):
        failures.append(f"rows span ({um(core_lx)}, {um(core_ly)}) to ({um(core_ux)}, {um(core_uy)}), not the core inside the {settings['core_margin']} um margin")
    core_area = um(core_ux - core_lx) * um(core_uy - core_ly)
    share = float(settings["revision_b_height_share"])
    halo = round(float(settings["macro_halo"]) * units)

    # Revision B's own core
    # Its outline and utilization are held to revision A by their own checks.
    # Here a macro must keep its halo below the core top, as the cut floorplan
    # requires, and west pins may use the whole west edge, which is the
    # southern share of revision A's.
    if args.revision_b:
        top_b = core_uy - halo
    else:
        top_b = revision_b_top(design, core, row_step, margin, share)
    core_area_b = um(core_ux - core_lx) * um(top_b - core_ly)

    width = um(die_ux - die_lx)
    height = um(die_uy - die_ly)
    aspect = width / height
    if not args.revision_b and abs(aspect - float(settings["aspect_ratio"])) > 0.02:
        failures.append(f"outline {width:.2f} x {height:.2f} um is {aspect:.3f}:1, not {settings['aspect_ratio']}:1")

    # Placement and areas
    cell_area, macro_area, macros, boxes, unplaced = areas_of(design, masters, macro_masters)
    for name in unplaced[:10]:
        failures.append(f"{name} is not placed")
    if len(unplaced) > 10:
        failures.append(f"{len(unplaced) - 10} more components not placed")

    utilization = cell_area / (core_area - macro_area)
    print(f"utilization {100 * utilization:.2f}% (cells {cell_area:.0f} um2, core {core_area:.0f} um2, macros {macro_area:.0f} um2)")
    if args.revision_b:
        print(f"revision B's own core, macros below {um(top_b):.3f} um (check_utilization.py holds its utilization)")
    else:
        # Revision B takes out every tap cell and inserts its own on its
        # rows, so the taps of the rows that it cedes are not its cells.
        ceded_taps = 0.0
        tap_size = masters[settings["tap_master"]]["size"]
        for component in design["components"].values():
            if component["master"] == settings["tap_master"] and component["y"] is not None and component["y"] >= top_b:
                ceded_taps += tap_size[0] * tap_size[1]
        revision_b = (cell_area - ceded_taps) / (core_area_b - macro_area)
        low, high = (float(value) for value in settings["utilization_limits"].split())
        print(f"revision B utilization {100 * revision_b:.2f}% (core {core_area_b:.0f} um2, top at {um(top_b):.3f} um, "
              f"{ceded_taps:.1f} um2 of taps in the ceded rows left out)")
        if not low <= utilization <= high:
            failures.append(f"utilization {100 * utilization:.2f}% lies outside {100 * low:.0f}% to {100 * high:.0f}%")
        if args.speed_grade:
            print("revision B's utilization is not held: a speed grade keeps revision A's outline and has no revision B")
        elif revision_b > float(settings["revision_b_utilization_max"]):
            failures.append(f"revision B would be {100 * revision_b:.2f}% full, over {100 * float(settings['revision_b_utilization_max']):.0f}%")

    # Macros
    expected = len([1 for c in design["components"].values() if c["master"] in macro_masters])
    if len(macros) != expected or expected == 0:
        failures.append(f"{len(macros)} macros placed of {expected}")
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
        if uy > top_b:
            if args.revision_b:
                failures.append(f"{name} reaches {um(uy):.3f} um, within its halo of revision B's core top at {um(core_uy):.3f} um")
            else:
                failures.append(f"{name} reaches {um(uy):.3f} um, above revision B's core top at {um(top_b):.3f} um")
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
    west_top = die_uy if args.revision_b else die_ly + float(settings["west_pin_share"]) * (die_uy - die_ly)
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
    if args.routed:
        check_routes(design, layers, lef_vias, limits, failures)
    elif design["routed_nets"]:
        failures.append(f"{len(design['routed_nets'])} nets are routed, so the DEF is checked with --routed")

    # Scan flops and clock gates
    pin_of, drivers, loads = connectivity(design, masters)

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
    if scan_flops:
        check_chains(design, masters, settings, scan_flops, pin_of, loads, core_area - macro_area, failures)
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
    except (Failure, OSError, KeyError, ValueError, TypeError, AttributeError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot check: {error}")
        sys.exit(2)
