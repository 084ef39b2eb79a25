#!/usr/bin/env python3
"""Places two abstracts in a top, powers and routes it, and checks that every block pin is reached."""

import argparse
import os
import re
import resource
import shlex
import subprocess
import sys
import time
from pathlib import Path

from check_views_in_top import CLOCK, INSTANCES, CheckError, block_ports, port_bits, write_top_netlist

BLOCK = "parowan_dme"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
MARKER = "placed_top: "
# Every good run warns that the abstract has no timing model, and so global
# routing has no timing either.
KNOWN_WARNINGS = [re.compile(r"LEF master parowan_dme has no liberty cell"),
                  re.compile(r"Timing is not available, setting critical nets percentage to 0")]
SHOWN_FAULTS = 20
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def micron_rect(values, units):
    x1, y1, x2, y2 = (round(float(value) * units) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps_inside(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def shapes_of(body, units, where):
    shapes = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)\s*;", line)
        if found:
            layer = found.group(1)
        elif re.match(r"\s*RECT\b", line):
            values = re.match(r"\s*RECT\s+(?:MASK \d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if not values or layer is None:
                raise CheckError(f"{where}: unparsed '{line.strip()}'")
            shapes.append((layer, micron_rect(values.groups(), units)))
        elif re.match(r"\s*(POLYGON|PATH|VIA)\b", line):
            raise CheckError(f"{where}: a {line.split()[0]} shape, which the check does not read")
    return shapes


# Technology: default widths of the routing layers and the library's vias
def read_technology(path, units):
    text = Path(path).read_text()
    kinds = {}
    widths = {}
    for layer in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\w+)", layer.group(2), re.M)
        kinds[layer.group(1)] = kind.group(1) if kind else None
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", layer.group(2), re.M)
        if width and kinds[layer.group(1)] == "ROUTING":
            widths[layer.group(1)] = round(float(width.group(1)) * units)
    vias = {}
    for via in re.finditer(r"^VIA (\S+)(?: DEFAULT| Default)?\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        vias[via.group(1)] = shapes_of(via.group(2), units, f"{path}: via {via.group(1)}")
    if not widths or not vias:
        raise CheckError(f"{path}: no routing layers or no vias")
    return kinds, widths, vias


# The abstract
def read_abstract(path, units):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != BLOCK:
        raise CheckError(f"{path}: no MACRO {BLOCK}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", pin.group(2), re.M)
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                              "shapes": shapes_of(pin.group(2), units, f"{path}: pin {pin.group(1)}")}
    return {"size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), "pins": pins}


# The routed DEF
def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path}: no {name} section")
    return [tokens_of(entry) for entry in found.group(1).split(";") if entry.strip()]


def point(tokens, index, last):
    """A routing point ( x y [extension] ) at tokens[index], with * taken from the last point."""
    end = tokens.index(")", index)
    fields = tokens[index + 1:end]
    if len(fields) not in (2, 3):
        raise CheckError(f"a routing point of {len(fields)} fields")
    x = last[0] if fields[0] == "*" else int(fields[0])
    y = last[1] if fields[1] == "*" else int(fields[1])
    extension = None if len(fields) == 2 else int(fields[2])
    return (x, y), extension, end + 1


def segment(start, end, width, extensions):
    half = width // 2
    first, second = extensions
    if start[1] == end[1]:
        low, high = (start, end) if start[0] <= end[0] else (end, start)
        low_extension, high_extension = (first, second) if start[0] <= end[0] else (second, first)
        return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        low_extension, high_extension = (first, second) if start[1] <= end[1] else (second, first)
        return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
    raise CheckError(f"a diagonal wire from {start} to {end}")


def via_shapes(name, at, orientation, vias):
    if name not in vias:
        raise CheckError(f"via {name} is neither in the technology nor in the DEF")
    if orientation not in (None, "N"):
        raise CheckError(f"via {name} in orientation {orientation}, which the check does not read")
    return [(layer, (at[0] + rect[0], at[1] + rect[1], at[0] + rect[2], at[1] + rect[3])) for layer, rect in vias[name]]


def wiring(tokens, start, widths, vias, kinds, special):
    """The pieces of one net's wiring, each a list of (layer, rect) that is joined in itself."""
    pieces = []
    index = start
    while index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
        layer = tokens[index + 1]
        index += 2
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            if layer not in widths:
                raise CheckError(f"wire on {layer}, which has no default width")
            width = widths[layer]
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            default_extension = 0 if special else width // 2
            if token == "(":
                at, extension, index = point(tokens, index, last)
                extension = default_extension if extension is None else extension
                if last is not None:
                    pieces.append([(layer, segment(last, at, width, (last_extension, extension)))])
                last, last_extension = at, extension
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                end = tokens.index(")", index)
                x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:end])
                pieces.append([(layer, (last[0] + min(x1, x2), last[1] + min(y1, y2), last[0] + max(x1, x2), last[1] + max(y1, y2)))])
                index = end + 1
            elif token == "VIRTUAL":
                last, _, index = point(tokens, index + 1, last)
                last_extension = default_extension
            else:
                # A via joins the wire to its other metal, on which the path goes on.
                orientation = tokens[index + 1] if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else None
                if last is None:
                    raise CheckError(f"via {token} without a point")
                shapes = via_shapes(token, last, orientation, vias)
                pieces.append(shapes)
                metals = [shape_layer for shape_layer, _ in shapes if kinds.get(shape_layer) == "ROUTING"]
                others = [metal for metal in metals if metal != layer]
                if layer in metals and others:
                    layer = others[0]
                    width = width if special else widths.get(layer, width)
                last_extension = 0 if special else width // 2
                index += 2 if orientation else 1
    return pieces, index


def read_vias(text, path):
    found = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\s*$", text, re.M | re.S)
    vias = {}
    if not found:
        return vias
    for entry in found.group(1).split(";"):
        tokens = tokens_of(entry)
        if not tokens:
            continue
        name = tokens[1]
        fields = {}
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"{path}: via {name}: unparsed '{tokens[index]}'")
            key = tokens[index + 1]
            if key == "RECT":
                end = tokens.index(")", tokens.index(")", index) + 1)
                values = [int(value) for value in tokens[index + 3:end] if value not in "()"]
                rects.append((tokens[index + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                                  max(values[0], values[2]), max(values[1], values[3]))))
                index = end + 1
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields[key] = tokens[index + 2:end]
            index = end
        if rects:
            vias[name] = rects
            continue
        if "VIARULE" not in fields or "PATTERN" in fields:
            raise CheckError(f"{path}: via {name} is neither of rectangles nor of a plain via rule")
        cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_width + (columns - 1) * space_x) // 2
        half_y = (rows * cut_height + (rows - 1) * space_y) // 2

        def box(extra_x, extra_y, shift_x, shift_y):
            return (origin_x + shift_x - half_x - extra_x, origin_y + shift_y - half_y - extra_y,
                    origin_x + shift_x + half_x + extra_x, origin_y + shift_y + half_y + extra_y)
        vias[name] = [(bottom, box(bottom_x, bottom_y, offsets[0], offsets[1])), (cut, box(0, 0, 0, 0)),
                      (top, box(top_x, top_y, offsets[2], offsets[3]))]
    return vias


def place(rect, at, orientation, size=(0, 0)):
    """A rectangle of a master or a pin, placed at `at` in an orientation; size is the master's."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orientation == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orientation == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orientation == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    else:
        raise CheckError(f"orientation {orientation}, which the check does not read")
    xs = [at[0] + x for x, _ in corners]
    ys = [at[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_routed(path, technology_path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    units = int(units.group(1))
    kinds, widths, vias = read_technology(technology_path, units)
    vias.update(read_vias(text, path))
    components = {}
    for tokens in section(text, "COMPONENTS", path):
        found = re.fullmatch(r"- (\S+) (\S+) \+ (FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(tokens))
        if not found:
            raise CheckError(f"{path}: unparsed component '{' '.join(tokens)[:80]}'")
        components[found.group(1)] = {"master": found.group(2), "at": (int(found.group(4)), int(found.group(5))),
                                      "orientation": found.group(6)}
    pins = {}
    for tokens in section(text, "PINS", path):
        name = tokens[1].replace("\\", "")
        ports = []
        layers = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"{path}: pin {name}: unparsed '{tokens[index]}'")
            key = tokens[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                layers = []
                index += 2
            elif key == "LAYER":
                end = tokens.index(")", tokens.index(")", index) + 1)
                values = [int(value) for value in tokens[index + 3:end] if value not in "()"]
                layers.append((tokens[index + 2], (values[0], values[1], values[2], values[3])))
                index = end + 1
            elif key in ("FIXED", "PLACED", "COVER"):
                at = (int(tokens[index + 3]), int(tokens[index + 4]))
                orientation = tokens[index + 6]
                ports += [(layer, place(rect, at, orientation)) for layer, rect in layers]
                index += 7
            else:
                raise CheckError(f"{path}: pin {name}: unread key {key}")
        pins[name] = ports
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        for tokens in section(text, kind, path):
            name = tokens[1].replace("\\", "")
            index = 2
            connections = []
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index += 4
            pieces = []
            while index < len(tokens):
                if tokens[index] != "+":
                    raise CheckError(f"{path}: net {name}: unparsed '{tokens[index]}'")
                key = tokens[index + 1]
                if key in ("ROUTED", "FIXED", "COVER"):
                    try:
                        found, index = wiring(tokens, index + 1, widths, vias, kinds, kind == "SPECIALNETS")
                    except (ValueError, IndexError) as error:
                        raise CheckError(f"{path}: net {name}: unparsed wiring ({error})")
                    pieces += found
                elif key in ("USE", "SOURCE", "WEIGHT"):
                    index += 3
                elif key == "NONDEFAULTRULE":
                    raise CheckError(f"{path}: net {name} has a non-default rule, whose widths the check does not read")
                else:
                    raise CheckError(f"{path}: net {name}: unread key {key}")
            nets[name] = {"connections": connections, "pieces": pieces, "special": kind == "SPECIALNETS"}
    return {"units": units, "die": [int(value) for value in die.groups()], "components": components, "pins": pins,
            "nets": nets, "kinds": kinds}


# The layout session's log and the router's violation report
def read_log(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    markers = [line[len(MARKER):] for line in lines if line.startswith(MARKER)]
    if "done" not in markers:
        raise CheckError(f"{path}: the session did not reach its end")
    faults = []
    for line in lines:
        if re.match(r"\[ERROR |Error:", line):
            faults.append(f"layout log: {line.strip()}")
        elif line.startswith("[WARNING ") and not any(pattern.search(line) for pattern in KNOWN_WARNINGS):
            faults.append(f"layout log, a warning that the check does not know: {line.strip()}")
    stopped = [marker for marker in markers if re.match(r"(global|detailed) route failed", marker)]
    routed = re.findall(r"Routed nets: (\d+)$", text, re.M)
    congestion = text.rfind("Final congestion report:")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)\s*$", text[congestion:], re.M) if congestion >= 0 else None
    end = text.rfind("Complete detail routing.")
    counts = re.findall(r"Number of violations = (\d+)\.", text[:end]) if end >= 0 else []
    if stopped:
        faults += stopped
    else:
        missing = [name for name, value in (("routed nets", routed), ("final congestion report", total),
                                              ("detailed route's violation count", counts)) if not value]
        if missing:
            raise CheckError(f"{path}: no {', no '.join(missing)}")
    supplies = {}
    for marker in markers:
        found = re.match(r"supply (\S+) (joined|open)", marker)
        if found:
            supplies[found.group(1)] = marker
    return {"markers": markers, "faults": faults, "stopped": stopped,
            "routed_nets": int(routed[-1]) if routed else None, "overflow": int(total.group(3)) if total else None,
            "violations": int(counts[-1]) if counts else None, "supplies": supplies,
            "grid_failed": [marker for marker in markers if marker.startswith("power grid failed")]}


def read_violations(path):
    if not Path(path).exists():
        raise CheckError(f"{path}: no violation report")
    lines = Path(path).read_text().splitlines()
    violations = []
    index = 0
    while index < len(lines):
        kind = re.match(r"violation type: (.+)$", lines[index])
        sources = re.match(r"\tsrcs: (.*)$", lines[index + 1]) if kind and index + 1 < len(lines) else None
        box = re.match(r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$",
                       lines[index + 2]) if sources and index + 2 < len(lines) else None
        if not box:
            raise CheckError(f"{path}:{index + 1}: unparsed violation '{lines[index]}'")
        violations.append(f"{kind.group(1)} on {box.group(5)} at ({box.group(1)}, {box.group(2)}): {sources.group(1)}")
        index += 3
    return violations


# Pins of the blocks in the top
def side_of(rect, outline):
    distances = {"west": rect[0] - outline[0], "south": rect[1] - outline[1],
                 "north": outline[3] - rect[3], "east": outline[2] - rect[2]}
    return min(distances, key=distances.get)


def instance_shapes(component, abstract):
    at, orientation = component["at"], component["orientation"]
    size = abstract["size"]
    pins = {name: [(layer, place(rect, at, orientation, size)) for layer, rect in pin["shapes"]]
            for name, pin in abstract["pins"].items()}
    outline = place((0, 0, size[0], size[1]), at, orientation, size)
    return pins, outline


def groups(pieces):
    parent = list(range(len(pieces)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item
    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if root(first) != root(second) and any(
                    layer == other_layer and overlaps(rect, other_rect)
                    for layer, rect in pieces[first] for other_layer, other_rect in pieces[second]):
                parent[root(second)] = root(first)
    return [root(item) for item in range(len(pieces))]


def touching(pieces, shapes):
    return {number for number, piece in enumerate(pieces)
            for layer, rect in piece for shape_layer, shape_rect in shapes
            if layer == shape_layer and overlaps(rect, shape_rect)}


def check_signals(design, abstract, expected):
    """Faults and a count of the block pins that routed metal joins to their top pin."""
    faults = []
    reached = {}
    placed = {name: instance_shapes(design["components"][name], abstract) for name in INSTANCES}
    for net_name, terminals in sorted(expected.items()):
        net = design["nets"].get(net_name)
        if net is None or net["special"]:
            faults.append(f"net {net_name} is not in the routed DEF")
            continue
        missing = [f"{instance} {pin}" for instance, pin in terminals if (instance, pin) not in net["connections"]]
        if ("PIN", net_name) not in net["connections"] or net_name not in design["pins"]:
            missing.append(f"top pin {net_name}")
        if missing:
            faults.append(f"net {net_name} lacks {', '.join(missing)}")
            continue
        pieces = net["pieces"]

        # Within a block's outline, metal may lie only on the block pins of the net.
        own = [shape for instance, pin in terminals for shape in placed[instance][0][pin]]
        over = []
        for piece in pieces:
            for layer, rect in piece:
                for instance in INSTANCES:
                    outline = placed[instance][1]
                    if overlaps_inside(rect, outline) and not any(
                            layer == pin_layer and contains(pin_rect, clip(rect, outline)) for pin_layer, pin_rect in own):
                        over.append(f"net {net_name}: {layer} shape {rect} lies over {instance} outside its pins")
        faults += over

        roots = groups(pieces)
        top = {roots[number] for number in touching(pieces, design["pins"][net_name])}
        if not top:
            faults.append(f"net {net_name}: no wire reaches the top pin")
        for instance, pin in terminals:
            shapes = placed[instance][0][pin]
            side = side_of(shapes[0][1], placed[instance][1])
            joined = {roots[number] for number in touching(pieces, shapes)}
            if not joined:
                faults.append(f"{instance} {pin} ({side}) is not reached: no wire of net {net_name} touches it")
            elif not joined & top:
                faults.append(f"{instance} {pin} ({side}) is reached, but not joined to top pin {net_name}")
            else:
                key = (instance, "over a block" if over else side)
                reached[key] = reached.get(key, 0) + 1
    return faults, reached


def check_supply(design, abstract):
    """Faults and, by instance and net, the straps that a via of the top grid lands on."""
    faults = []
    fed = {}
    for instance in INSTANCES:
        pins, _ = instance_shapes(design["components"][instance], abstract)
        for supply in SUPPLIES:
            net = design["nets"].get(supply)
            if net is None or not net["special"]:
                faults.append(f"no special net {supply} in the routed DEF")
                continue
            if (instance, supply) not in net["connections"] and ("*", supply) not in net["connections"]:
                faults.append(f"{instance} {supply} is not on net {supply}")
            wires = [shape for piece in net["pieces"] if len(piece) == 1 for shape in piece]
            vias = [piece for piece in net["pieces"] if len(piece) > 1]
            other = [piece for name in SUPPLIES if name != supply and name in design["nets"]
                     for piece in design["nets"][name]["pieces"] if len(piece) > 1]
            straps = pins.get(supply, [])
            count = 0
            landed = 0
            for layer, strap in straps:
                hits = [via for via in vias if any(via_layer == layer and overlaps_inside(rect, strap) for via_layer, rect in via)]
                joined = [via for via in hits if any(
                    via_layer != layer and design["kinds"].get(via_layer) == "ROUTING" and overlaps(rect, wire_rect)
                    for via_layer, rect in via for wire_layer, wire_rect in wires if wire_layer == via_layer)]
                if joined:
                    count += 1
                    landed += len(joined)
                shorts = [via for via in other if any(via_layer == layer and overlaps_inside(rect, strap) for via_layer, rect in via)]
                if shorts:
                    faults.append(f"{instance} {supply}: a via of another net lands on the strap at {strap}")
            fed[(instance, supply)] = (count, len(straps), landed)
            if not straps:
                faults.append(f"{instance} has no {supply} shapes")
            elif count < len(straps):
                faults.append(f"{instance} {supply}: {len(straps) - count} of {len(straps)} straps are not fed by the top grid")
    return faults, fed


# The layout session
def run_session(args, work):
    log = work / "placed_top.log"
    for stale in ("routed.def", "drc.rpt", "placed_top.log"):
        (work / stale).unlink(missing_ok=True)
    environment = dict(os.environ, PLACED_TOP_WORK=str(work), BLOCK_LEF=str(Path(args.lef).resolve()),
                       PLATFORM_DIR=str(args.platform))
    command = shlex.split(args.layout) + ["flow/placed_top.tcl"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the layout session gave no result within {args.timeout} s, see {log}")
    seconds = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    if status != 0:
        raise CheckError(f"the layout session ended with {status}, see {log}")
    (work / "session.txt").write_text(f"wall_s {seconds:.1f}\npeak_mb {peak:.0f}\n")


def session_figures(work):
    path = work / "session.txt"
    if not path.exists():
        raise CheckError(f"{path}: no session figures")
    figures = dict(line.split() for line in path.read_text().splitlines() if line.strip())
    return float(figures["wall_s"]), float(figures["peak_mb"])


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports = block_ports(args.netlist)
    bits = list(port_bits(ports))
    units = 1000
    abstract = read_abstract(args.lef, units)
    signals = {name for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}
    lines = [f"abstract {args.lef}, {len(signals)} signal pins; netlist {args.netlist}, {len(bits)} ports"]
    faults = [f"the abstract has no pin {bit}" for bit in bits if bit not in signals]
    faults += [f"the abstract's pin {name} is no port of the netlist" for name in sorted(signals - set(bits))]
    faults += [f"the abstract has no {supply} pin of USE {use}" for supply, use in SUPPLIES.items()
               if abstract["pins"].get(supply, {}).get("use") != use]
    if faults:
        lines.append("not placed: the abstract and the netlist differ")
        return faults, lines

    if not args.reuse:
        write_top_netlist(ports, work / "top.v", args.netlist)
        run_session(args, work)
    seconds, peak = session_figures(work)
    log = read_log(work / "placed_top.log")
    design = read_routed(work / "routed.def", args.platform / TECH_LEF)
    if design["units"] != units:
        raise CheckError(f"the routed DEF has {design['units']} units a micron, not {units}")
    missing = [name for name in INSTANCES if name not in design["components"]]
    if missing:
        raise CheckError(f"the routed DEF has no instance {missing[0]}")

    expected = {}
    for instance in INSTANCES:
        for bit in bits:
            expected.setdefault(CLOCK if bit == CLOCK else f"{instance}_{bit}", []).append((instance, bit))
    faults = list(log["faults"])
    die = design["die"]
    lines.append(f"top {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
                 + ", ".join(f"{name} at ({design['components'][name]['at'][0] / units:.3f}, "
                             f"{design['components'][name]['at'][1] / units:.3f}) {design['components'][name]['orientation']}"
                             for name in INSTANCES))

    # Router
    if log["stopped"]:
        lines.append(f"router: {'; '.join(log['stopped'])}")
    else:
        violations = read_violations(work / "drc.rpt")
        lines.append(f"global route: {log['routed_nets']} nets routed, overflow {log['overflow']}")
        lines.append(f"detailed route: {log['violations']} violations in the log, {len(violations)} in the report")
        if log["routed_nets"] != len(expected):
            faults.append(f"global route: {log['routed_nets']} nets routed, where the top has {len(expected)}")
        if log["overflow"]:
            faults.append(f"global route: overflow {log['overflow']}")
        if log["violations"] or violations:
            faults.append(f"detailed route: {log['violations']} violations, the first: "
                          f"{violations[0] if violations else 'not in the report'}")
        if log["violations"] != len(violations):
            faults.append(f"detailed route: the log counts {log['violations']} violations and the report {len(violations)}")

    # Signal pins
    signal_faults, reached = check_signals(design, abstract, expected)
    faults += signal_faults
    sides = ("south", "north", "west")
    total = sum(count for (_, side), count in reached.items() if side in sides)
    crossing = sum(count for (_, side), count in reached.items() if side not in sides)
    lines.append(f"pins: {total} of {len(INSTANCES) * len(bits)} block pins reached from outside the blocks and joined to "
                 f"{len(expected)} top pins ("
                 + "; ".join(f"{instance} " + ", ".join(f"{side} {reached.get((instance, side), 0)}" for side in sides)
                             for instance in INSTANCES) + ")"
                 + (f", {crossing} more only through metal over a block" if crossing else ""))

    # Supply
    faults += [f"power grid failed: {marker.split(': ', 1)[-1]}" for marker in log["grid_failed"]]
    for supply in SUPPLIES:
        marker = log["supplies"].get(supply)
        if marker is None:
            raise CheckError(f"the layout log has no result of the grid check of {supply}")
        if " open" in marker:
            faults.append(f"grid check: {marker}")
    supply_faults, fed = check_supply(design, abstract)
    faults += supply_faults
    lines.append("supply: " + "; ".join(
        f"{instance} {supply} {fed[(instance, supply)][0]} of {fed[(instance, supply)][1]} straps fed "
        f"({fed[(instance, supply)][2]} vias)" for instance in INSTANCES for supply in SUPPLIES if (instance, supply) in fed))
    lines.append("grid check: " + ", ".join(log["supplies"][supply] for supply in SUPPLIES))
    lines.append(f"layout session: {seconds:.0f} s, {peak:.0f} MB peak")
    return faults, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--netlist", required=True, help="the block's hand-off netlist, for its ports")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--layout", default="", help="command that runs a layout script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reuse", action="store_true", help="check the outputs already in --work, without a session")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.reuse and not args.layout:
        parser.error("--layout is needed unless --reuse is given")
    try:
        faults, lines = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        message = f"check_placed_top: cannot check: {error}"
        Path(args.report).write_text(message + "\n")
        print(message)
        return 2
    summary = f"check_placed_top: FAIL, {len(faults)} faults, the first: {faults[0]}" if faults else "check_placed_top: PASS"
    Path(args.report).write_text("\n".join(lines + [f"fault: {fault}" for fault in faults] + [summary]) + "\n")
    shown = [f"fault: {fault}" for fault in faults[:SHOWN_FAULTS]]
    if len(faults) > SHOWN_FAULTS:
        shown.append(f"... {len(faults) - SHOWN_FAULTS} more in {args.report}")
    print("\n".join(lines + shown + [summary]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
