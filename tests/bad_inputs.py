#!/usr/bin/env python3
"""Makes one bad input from a good one, for the checks' self-test."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from check_floorplan import CELL_LEF, areas_of, connectivity, grid_of, read_def, read_lef, read_settings, trace_chains, unescape  # noqa: E402
from check_spares import SPARE_NAME, free_spans, natural, spare_settings  # noqa: E402

MACRO = re.compile(r"^fake(ram|regfile)")


class Sections:
    """A DEF split so that single entries of a section can be rewritten."""

    def __init__(self, text, name):
        match = re.search(rf"^(\s*{name} \d+ ;)(.*?)(^\s*END {name})", text, re.M | re.S)
        if not match:
            sys.exit(f"bad_inputs: no {name} section")
        self.before = text[:match.end(1)]
        self.after = text[match.start(3):]
        self.entries = match.group(2).split(";")
        self.index = {}
        for number, entry in enumerate(self.entries):
            found = re.search(r"-\s+(\S+)", entry)
            if found:
                self.index[unescape(found.group(1))] = number

    def text(self):
        return self.before + ";".join(entry for entry in self.entries if entry is not None) + self.after

    def add_to_count(self, delta):
        self.before = re.sub(r"(\d+)(\s*;)\Z", lambda m: f"{int(m.group(1)) + delta}{m.group(2)}", self.before)


def layout_of(path, platform, settings, flavours):
    masters = read_lef([platform / "lef" / CELL_LEF.format(flavour) for flavour in flavours] + [platform / "lef" / f"{name}.lef" for name in settings["macro_masters"].split()])
    return masters, read_def(path)


def chains_of(design, masters, settings):
    pin_of, _, loads = connectivity(design, masters)
    chains = trace_chains(design, masters, int(settings["scan_chain_count"]), pin_of, loads)
    return [chain["flops"] for chain in chains], pin_of


def drop_pin(nets, inst, pin, net):
    """Takes the connection (inst pin) off the net and gives back its text."""
    entry = nets.entries[nets.index[net]]
    head_end = entry.find("+")
    head = entry if head_end < 0 else entry[:head_end]
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if unescape(match.group(1)) == inst and match.group(2) == pin:
            nets.entries[nets.index[net]] = entry[:match.start()] + entry[match.end():]
            return match.group(0)
    sys.exit(f"bad_inputs: ({inst} {pin}) is not on net {net}")


def add_pin(nets, token, net):
    entry = nets.entries[nets.index[net]]
    name_end = re.search(r"-\s+\S+", entry).end()
    nets.entries[nets.index[net]] = entry[:name_end] + " " + token + entry[name_end:]


def move_pin(nets, inst, pin, source, target):
    """Moves the connection (inst pin) from net source to net target."""
    add_pin(nets, drop_pin(nets, inst, pin, source), target)


def spare_layout(args):
    masters, design = layout_of(args.input, args.platform, args.settings_values, args.flavours.split())
    spare = spare_settings(args.settings)
    names = sorted((name for name in design["components"] if SPARE_NAME.match(name)), key=natural)
    if not names:
        sys.exit("bad_inputs: no spare cells")
    return masters, design, spare, names


def def_drop_spares(text, args):
    # Every spare whose centre lies in a square around the free row site
    # nearest the core's centre goes. The square's half side is over the
    # spacing limit, so that site is then too far from every kind.
    masters, design, spare, names = spare_layout(args)
    units = design["units"]
    core, _, row_height = grid_of(design)
    _, _, macros, _, _ = areas_of(design, masters, args.settings_values["macro_masters"].split())
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    sites = []
    for x0, row_y, step, free in free_spans(design["rows"], row_height, macros):
        for first, last in free:
            index = min(last, max(first, round((middle[0] - x0) / step - 0.5)))
            sites.append((x0 + step * (index + 0.5), row_y))
    centre = min(sites, key=lambda site: (site[0] - middle[0]) ** 2 + (site[1] - middle[1]) ** 2)
    half = (args.size if args.size else 2.4 * spare["spacing"]) * units / 2

    def inside(name):
        component = design["components"][name]
        width, height = (size * units for size in masters[component["master"]]["size"])
        return abs(component["x"] + width / 2 - centre[0]) <= half and abs(component["y"] + height / 2 - centre[1]) <= half
    dropped = [name for name in names if design["components"][name]["x"] is not None and inside(name)]
    if not dropped:
        sys.exit("bad_inputs: no spare near the core's centre")
    print(f"bad_inputs: {len(dropped)} spares dropped within {2 * half / units:g} um of ({centre[0] / units:.3f}, {centre[1] / units:.3f}) um")

    components = Sections(text, "COMPONENTS")
    for name in dropped:
        components.entries[components.index[name]] = None
    components.add_to_count(-len(dropped))
    text = components.text()

    # A dropped flop's chain is closed around it: what its QN drove moves to its SI net.
    nets = Sections(text, "NETS")
    members = {net: list(pins) for net, pins in design["nets"].items()}
    pin_of = {pin: net for net, pins in members.items() for pin in pins}
    touched = set()
    for name in dropped:
        master = masters[design["components"][name]["master"]]
        scan_in, scan_out = pin_of.get((name, "SI")), pin_of.get((name, "QN"))
        if "SI" in master["pins"] and scan_in and scan_out and scan_in != scan_out:
            for inst, pin in [member for member in members[scan_out] if member[0] != name]:
                token = drop_pin(nets, inst, pin, scan_out)
                add_pin(nets, token, scan_in)
                members[scan_out].remove((inst, pin))
                members[scan_in].append((inst, pin))
                pin_of[(inst, pin)] = scan_in
        for pin in master["pins"]:
            net = pin_of.pop((name, pin), None)
            if net is not None:
                drop_pin(nets, name, pin, net)
                members[net].remove((name, pin))
                touched.add(net)
    empty = sorted(net for net in touched if not members[net])
    for net in empty:
        nets.entries[nets.index[net]] = None
    nets.add_to_count(-len(empty))
    return nets.text()


def def_float_spare_input(text, args):
    masters, design, spare, names = spare_layout(args)
    gates = [name for name in names if SPARE_NAME.match(name).group(2) == args.kind]
    if args.kind not in spare["gates"] or not gates:
        sys.exit(f"bad_inputs: no spare {args.kind}")
    name = gates[0]
    pin = next(pin for pin, way in masters[design["components"][name]["master"]]["pins"].items() if way == "INPUT")
    net = next(net for net, pins in design["nets"].items() if (name, pin) in pins)
    nets = Sections(text, "NETS")
    drop_pin(nets, name, pin, net)
    print(f"bad_inputs: floated {name}/{pin}, taken off net {net}")
    return nets.text()


def def_copy_spare_sets(text, args):
    # Whole sets are copied two rows up from their originals, inputs on the
    # originals' nets and outputs open, until the area passes the ceiling.
    masters, design, spare, names = spare_layout(args)
    core, _, row_height = grid_of(design)
    sets = {}
    for name in names:
        sets.setdefault(SPARE_NAME.match(name).group(1), []).append(name)
    order = sorted(sets, key=natural)

    def area(name):
        width, height = masters[design["components"][name]["master"]]["size"]
        return width * height
    total = sum(area(name) for name in names)
    pin_of = {pin: net for net, pins in design["nets"].items() for pin in pins}
    components = []
    nets = Sections(text, "NETS")
    copies = 0
    while total <= spare["area_max"]:
        original = order[copies % len(order)]
        for name in sets[original]:
            component = design["components"][name]
            kind = SPARE_NAME.match(name).group(2)
            copy = f"spare_copy{copies}_{kind}"
            y = component["y"] + 2 * row_height
            if y + row_height > core[3]:
                y = component["y"] - 2 * row_height
            components.append(f"    - {copy} {component['master']} + PLACED ( {component['x']} {y} ) {component['orient']} ;")
            for pin, way in masters[component["master"]]["pins"].items():
                if way == "INPUT" and (name, pin) in pin_of:
                    add_pin(nets, f"( {copy} {pin} )", pin_of[(name, pin)])
            total += area(name)
        copies += 1
    print(f"bad_inputs: {copies} sets copied, spares {total:.2f} um2 against {spare['area_max']:g} um2")
    text = nets.text()
    sections = Sections(text, "COMPONENTS")
    sections.entries[-1] = "\n" + "\n".join(components) + sections.entries[-1]
    sections.add_to_count(len(components))
    return sections.text()


def def_rotate_macro(text, args):
    found = re.search(r"^(\s*-\s+\S+\s+fake\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)", text, re.M)
    return text[:found.start(2)] + "S" + text[found.end(2):]


def def_macro_north(text, args):
    masters, design = layout_of(args.input, args.platform, args.settings_values, args.flavours.split())
    core, _, row_height = grid_of(design)
    components = Sections(text, "COMPONENTS")
    name = max((n for n, c in design["components"].items() if MACRO.match(c["master"])), key=lambda n: design["components"][n]["y"])
    component = design["components"][name]
    height = round(masters[component["master"]]["size"][1] * design["units"])
    y = core[1] + (core[3] - height - core[1]) // row_height * row_height
    number = components.index[name]
    components.entries[number] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", f"( {component['x']} {y} )", components.entries[number], count=1)
    return components.text()


def def_move_pin(text, args):
    pins = Sections(text, "PINS")
    number = pins.index[args.pin]
    entry = pins.entries[number]
    found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    x, y = int(found.group(1)) + args.dx, int(found.group(2)) + args.dy
    pins.entries[number] = entry[:found.start(1)] + f"{x} {y}" + entry[found.end(2):]
    return pins.text()


def def_swap_pins(text, args):
    pins = Sections(text, "PINS")
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)")
    first, second = pins.index[args.pin], pins.index[args.other]
    first_place = place.search(pins.entries[first]).group(0)
    second_place = place.search(pins.entries[second]).group(0)
    pins.entries[first] = place.sub(second_place, pins.entries[first], count=1)
    pins.entries[second] = place.sub(first_place, pins.entries[second], count=1)
    return pins.text()


def def_cut_scan(text, args):
    nets = Sections(text, "NETS")
    for number, entry in enumerate(nets.entries):
        head = entry.split("+")[0]
        found = re.search(r"\(\s*\S+\s+SI\s*\)", head)
        if found and re.search(r"\(\s*\S+\s+QN\s*\)", head):
            nets.entries[number] = entry[:found.start()] + entry[found.end():]
            return nets.text()
    sys.exit("bad_inputs: no scan net to cut")


def def_splice_chains(text, args):
    # Two swaps of scan inputs between chains 0 and 1 keep every flop on a
    # chain and every chain on its own ports, but give chain 0 most of both.
    masters, design = layout_of(args.input, args.platform, args.settings_values, args.flavours.split())
    chains, pin_of = chains_of(design, masters, args.settings_values)
    first, second = chains[0], chains[1]
    nets = Sections(text, "NETS")
    for a, b in ((len(first) // 10, len(second) // 10), (len(first) // 5, 9 * len(second) // 10)):
        net_a = pin_of[(first[a], "SI")]
        net_b = pin_of[(second[b], "SI")]
        move_pin(nets, first[a], "SI", net_a, net_b)
        move_pin(nets, second[b], "SI", net_b, net_a)
    return nets.text()


def def_shuffle_flops(text, args):
    # One flop in twenty trades places with a flop half the list away.
    _, design = layout_of(args.input, args.platform, args.settings_values, args.flavours.split())
    flops = sorted(name for name, c in design["components"].items() if c["master"].startswith("SDFH"))
    components = Sections(text, "COMPONENTS")
    half = len(flops) // 2
    for index in range(0, half, 20):
        a, b = flops[index], flops[index + half]
        place_a = (design["components"][a]["x"], design["components"][a]["y"])
        place_b = (design["components"][b]["x"], design["components"][b]["y"])
        for name, (x, y) in ((a, place_b), (b, place_a)):
            number = components.index[name]
            components.entries[number] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", f"( {x} {y} )", components.entries[number], count=1)
    return components.text()


def def_signal_wire_m8(text, args):
    nets = Sections(text, "NETS")
    for number, entry in enumerate(nets.entries):
        found = re.search(r"^(\s*NEW\s+)M7(\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)$", entry, re.M)
        if found:
            nets.entries[number] = entry[:found.start()] + found.group(1) + "M8" + found.group(2) + entry[found.end():]
            return nets.text()
    sys.exit("bad_inputs: no M7 wire")


def def_signal_via_m8(text, args):
    nets = Sections(text, "NETS")
    for number, entry in enumerate(nets.entries):
        found = re.search(r"^(\s*NEW\s+M7\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)VIA67(\s*)$", entry, re.M)
        found = found or re.search(r"^(\s*NEW\s+M6\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)VIA67(\s*)$", entry, re.M)
        if found:
            nets.entries[number] = entry[:found.start()] + found.group(1).replace("M6", "M7") + "VIA78" + found.group(2) + entry[found.end():]
            return nets.text()
    sys.exit("bad_inputs: no via to M7")


def def_unroute(text, args):
    nets = Sections(text, "NETS")
    for number, entry in enumerate(nets.entries):
        routed = re.search(r"\+\s*ROUTED", entry)
        if routed and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry[:routed.start()])) > 1:
            nets.entries[number] = entry[:routed.start()].rstrip() + " "
            return nets.text()
    sys.exit("bad_inputs: no routed net")


def def_power_wire_m4(text, args):
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    y = (die[1] + die[3]) // 2
    stripe = f"\n      NEW M4 288 + SHAPE STRIPE ( {die[0] + 10000} {y} ) ( {die[2] - 10000} {y} )"
    found = re.search(r"^\s*SPECIALNETS \d+ ;.*?\+\s*ROUTED[^\n]*", text, re.M | re.S)
    return text[:found.end()] + stripe + text[found.end():]


def def_widen(text, args):
    rows = re.findall(r"^\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    sites = int(round(int(rows[0][0]) * args.percent / 100))
    step = int(rows[0][1])
    text = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) + sites * step} {m.group(4)} )", text, count=1)
    return re.sub(r"^(\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + sites), text, flags=re.M)


def verilog_slvt(text, args):
    # Every second logic cell that has an SLVT twin becomes SLVT.
    slvt = set(re.findall(r"^MACRO\s+(\S+)", (args.platform / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef").read_text(), re.M))
    count = 0

    def swap(match):
        nonlocal count
        base = match.group(2)
        if f"{base}_ASAP7_75t_SL" not in slvt or base.startswith(("TAPCELL", "FILLER", "DECAP")):
            return match.group(0)
        count += 1
        return f"{match.group(1)}{base}_ASAP7_75t_SL{match.group(3)}" if count % 2 else match.group(0)
    return re.sub(r"^(\s*)(\w+)_ASAP7_75t_L(\s)", swap, text, flags=re.M)


def verilog_cut_scan(text, args):
    found = re.search(r"^\s*SDFH\w+\s+\S+\s*\(.*?\.SI\(([^()]*)\)", text, re.M | re.S)
    return text[:found.start(1)] + "scan_cut_open" + text[found.end(1):]


def spef_slow_clock(text, args):
    # A clock net's wire resistance is scaled up (the trunk behind the clock port buffer), which delays every register.
    index = re.search(r"^\*(\d+)\s+" + re.escape(args.net) + r"\s*$", text, re.M).group(1)
    net = re.search(rf"^\*D_NET \*{index} .*?^\*END", text, re.M | re.S)
    body = net.group(0)
    res = body.index("*RES")
    scaled = re.sub(r"^(\d+\s+\S+\s+\S+\s+)(\S+)$", lambda m: f"{m.group(1)}{float(m.group(2)) * args.factor:g}", body[res:], flags=re.M)
    return text[:net.start()] + body[:res] + scaled + text[net.end():]


def group_end(text, begin):
    depth = 1
    end = begin
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return end


def liberty_shift_arc(text, args):
    # The clock-to-output delays of one pin's early or late arc move by --shift ps.
    start = text.index("{", text.index(f'pin("{args.pin}")')) + 1
    pin_end = group_end(text, start)
    for found in re.finditer(r"timing\(\) \{", text[start:pin_end]):
        begin = start + found.end()
        end = group_end(text, begin)
        group = text[begin:end]
        if ("sdf_cond" in group) == (args.arc == "early") and "rising_edge" in group:
            shifted = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)",
                             lambda m: m.group(1) + re.sub(r"-?\d+(?:\.\d+)?", lambda v: f"{float(v.group(0)) + args.shift:g}", m.group(2)),
                             group)
            return text[:begin] + shifted + text[end:]
    sys.exit(f"bad_inputs: no {args.arc} clock-to-output arc on pin {args.pin}")


def lef_pin(text, name):
    found = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"bad_inputs: no pin {name} in the LEF")
    return found


def lef_drop_pin(text, args):
    found = lef_pin(text, args.pin)
    return text[:found.start()] + text[found.end():]


def lef_move_pin(text, args):
    # The pin's shapes move by --dx and --dy database units.
    units = int(re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M).group(1))
    found = lef_pin(text, args.pin)
    shift = [args.dx / units, args.dy / units] * 2

    def move(match):
        values = [float(value) + delta for value, delta in zip(match.group(2).split(), shift)]
        return match.group(1) + " ".join(f"{value:g}" for value in values) + " ;"
    moved = re.sub(r"^(\s*RECT\s+)([-\d. ]+?)\s*;", move, found.group(0), flags=re.M)
    return text[:found.start()] + moved + text[found.end():]


def lef_narrow_pin(text, args):
    # Each shape of the pin keeps its centre and loses half its width.
    found = lef_pin(text, args.pin)

    def narrow(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        if x2 - x1 <= y2 - y1:
            x1, x2 = x1 + (x2 - x1) / 4, x2 - (x2 - x1) / 4
        else:
            y1, y2 = y1 + (y2 - y1) / 4, y2 - (y2 - y1) / 4
        return match.group(1) + " ".join(f"{value:g}" for value in (x1, y1, x2, y2)) + " ;"
    narrowed = re.sub(r"^(\s*RECT\s+)([-\d. ]+?)\s*;", narrow, found.group(0), flags=re.M)
    return text[:found.start()] + narrowed + text[found.end():]


def lef_pin_layer(text, args):
    found = lef_pin(text, args.pin)
    moved = re.sub(r"^(\s*LAYER )\S+( ;)", rf"\g<1>{args.layer}\2", found.group(0), flags=re.M)
    return text[:found.start()] + moved + text[found.end():]


def log_replace_line(text, args):
    """Each line that starts with --line becomes --value, or goes if --value is empty."""
    lines = text.splitlines(keepends=True)
    return "".join((args.value + "\n" if args.value else "") if line.startswith(args.line) else line for line in lines)


def truncate(text, args):
    return text[:len(text) // 3]


RECIPES = {
    "def-rotate-macro": def_rotate_macro,
    "def-macro-north": def_macro_north,
    "def-move-pin": def_move_pin,
    "def-swap-pins": def_swap_pins,
    "def-cut-scan": def_cut_scan,
    "def-splice-chains": def_splice_chains,
    "def-shuffle-flops": def_shuffle_flops,
    "def-signal-wire-m8": def_signal_wire_m8,
    "def-signal-via-m8": def_signal_via_m8,
    "def-unroute": def_unroute,
    "def-power-wire-m4": def_power_wire_m4,
    "def-widen": def_widen,
    "def-drop-spares": def_drop_spares,
    "def-float-spare-input": def_float_spare_input,
    "def-copy-spare-sets": def_copy_spare_sets,
    "verilog-slvt": verilog_slvt,
    "verilog-cut-scan": verilog_cut_scan,
    "spef-slow-clock": spef_slow_clock,
    "liberty-shift-arc": liberty_shift_arc,
    "lef-drop-pin": lef_drop_pin,
    "lef-move-pin": lef_move_pin,
    "lef-narrow-pin": lef_narrow_pin,
    "lef-pin-layer": lef_pin_layer,
    "log-replace-line": log_replace_line,
    "truncate": truncate,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("recipe", choices=sorted(RECIPES))
    parser.add_argument("input", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--flavours", default="L", help="cell flavours in use, in one argument (\"L SL\")")
    parser.add_argument("--settings", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "settings.tcl")
    parser.add_argument("--percent", type=float, default=12.0)
    parser.add_argument("--net", default="clk")
    parser.add_argument("--factor", type=float, default=1000.0)
    parser.add_argument("--pin", default="n_data[0]")
    parser.add_argument("--other", default="n_data[1]")
    parser.add_argument("--layer", default="M8")
    parser.add_argument("--arc", choices=["early", "late"], default="late")
    parser.add_argument("--shift", type=float, default=20.0, help="ps")
    parser.add_argument("--dx", type=int, default=0, help="database units")
    parser.add_argument("--dy", type=int, default=0, help="database units")
    parser.add_argument("--kind", default="nand2", help="spare kind")
    parser.add_argument("--size", type=float, help="um, side of the square whose spares are dropped")
    parser.add_argument("--line", default="FIGURE ", help="start of the log lines to replace")
    parser.add_argument("--value", default="", help="the line that replaces them")
    args = parser.parse_args()
    args.settings_values = read_settings(args.settings)
    text = args.input.read_text()
    bad = RECIPES[args.recipe](text, args)
    if bad == text:
        sys.exit(f"bad_inputs: {args.recipe} changed nothing in {args.input}")
    args.output.write_text(bad)


if __name__ == "__main__":
    main()
