#!/usr/bin/env python3
"""Map an ECO's gates onto spare cells of a routed layout.

Reads the ECO's netlist (gates of the spare kinds only), the bindings of its
ports to pins of the layout, and the layout's DEF and netlist. Writes a Tcl
plan that the ECO stage applies, and a report of the spares used.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

# Gate functions each spare kind can stand for, with the ECO gate's pins on
# the spare's pins. A spare pin left out keeps its tie.
IMPLEMENTATIONS = {
    "INV": {"inv": {"A": "A"}, "nand2": {"A": "A", "B": "A"}, "nor2": {"A": "A", "B": "A"},
            "aoi21": {"A1": "A", "A2": "A"}, "oai21": {"A1": "A", "A2": "A"}},
    "NOR2": {"nor2": {"A": "A", "B": "B"}, "aoi21": {"A1": "A", "A2": "A", "B": "B"},
             "oai21": {"A1": "A", "A2": "B"}},
    "NAND2": {"nand2": {"A": "A", "B": "B"}, "aoi21": {"A1": "A", "A2": "B"},
              "oai21": {"A1": "A", "A2": "A", "B": "B"}},
    "AOI21": {"aoi21": {"A1": "A1", "A2": "A2", "B": "B"}},
    "OAI21": {"oai21": {"A1": "A1", "A2": "A2", "B": "B"}},
    "XOR2": {"xor2": {"A": "A", "B": "B"}},
    "BUF": {"buf": {"A": "A"}, "xor2": {"A": "A"}},
}
# Loads from which a net of the ECO gets a buffer
BUFFER_LOADS = 5

OUTPUT_PIN = {"inv": "Y", "nand2": "Y", "nor2": "Y", "aoi21": "Y", "oai21": "Y", "xor2": "Y", "buf": "Y",
              "flop": "QN"}


def fail(message):
    print(f"eco_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    text = open(path).read()
    values = {}
    for name in ("spare_kinds",):
        match = re.search(r"^set %s \{(.*?)\}\s*$" % name, text, re.M | re.S)
        if not match:
            fail(f"{path} has no {name}")
        words = match.group(1).split()
        values[name] = dict(zip(words[::2], words[1::2]))
    return values


def function_of(master):
    match = re.match(r"(INV|NAND2|NOR2|AOI21|OAI21|XOR2|BUF)x", master)
    if not match:
        fail(f"the ECO netlist uses {master}, which no spare kind stands for")
    return match.group(1)


def read_delta(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [word.strip() for word in names.split(",")]:
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    gates = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        gates.append({"name": name, "master": master, "function": function_of(master), "pins": connections})
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements; the ECO netlist must be gates alone")
    return ports, gates


def read_bindings(path):
    bindings = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) not in (2, 3):
            fail(f"{path}:{number}: expected 'port pin' or 'port spare_flop/PIN register'")
        bindings[words[0]] = words[1:]
    return bindings


def read_def(path):
    places = {}
    masters = {}
    units = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        fail(f"no units or components read from {path}")
    return units, places, masters


def read_netlist(path):
    text = open(path).read()
    pins_of = {}
    loads = defaultdict(list)
    drivers = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            connections[pin] = net
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        pins_of[name] = (master, connections)
    if not pins_of:
        fail(f"no cells read from {path}")
    return pins_of, loads, drivers


def tree_taps(net, cells, loads):
    """Nets of the buffer and inverter tree below a net, with their polarity."""
    taps = [(net, True)]
    pending = [(net, True)]
    while pending:
        current, upright = pending.pop()
        for name, pin in loads.get(current, []):
            master = cells[name][0]
            if pin == "A" and re.match(r"(BUF|INV)x", master) and "Y" in cells[name][1]:
                output = cells[name][1]["Y"]
                polarity = upright if master.startswith("BUF") else not upright
                taps.append((output, polarity))
                pending.append((output, polarity))
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delta", required=True, help="the ECO's gate netlist")
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--netlist", required=True, help="the routed layout's netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True, help="list of spare flops and the registers they hold")
    args = parser.parse_args()

    kinds = read_settings(args.settings)["spare_kinds"]
    ports, gates = read_delta(args.delta)
    bindings = read_bindings(args.bindings)
    units, places, masters = read_def(args.def_file)
    cells, loads, drivers = read_netlist(args.netlist)

    # Spare slots
    slots = []
    for name, master in masters.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match and match.group(2) in kinds:
            # Spare flops are not kept from repair, which may size them.
            same = master == kinds[match.group(2)] or (
                match.group(2) == "flop" and master.split("x")[0] == kinds["flop"].split("x")[0])
            if not same:
                fail(f"{name} is {master}, not {kinds[match.group(2)]}")
            slots.append({"name": name, "set": int(match.group(1)), "kind": match.group(2), "place": places[name]})
    if not slots:
        fail("the layout holds no spare cells")

    # Count registers
    # Ports bound to 'spare_flop' are the pins of a register that a spare flop
    # holds, one flop for each bit: port[N] with pin D or QN.
    flops = defaultdict(dict)
    fixed = {}
    register_of = {}
    for port, words in bindings.items():
        target = words[0]
        if port not in ports:
            fail(f"binding for {port}, which the ECO netlist lacks")
        match = re.match(r"spare_flop/(D|QN)$", target)
        if match:
            bit = re.search(r"\[(\d+)\]$", port)
            bit = int(bit.group(1)) if bit else 0
            flops[bit][match.group(1)] = port
            if len(words) == 2:
                register_of[bit] = words[1]
            continue
        if len(words) == 2:
            fail(f"{port}: only a spare flop's binding names a register")
        instance, _, pin = target.rpartition("/")
        if instance not in cells:
            fail(f"{port} is bound to {target}, but the layout has no {instance}")
        if pin not in cells[instance][1]:
            fail(f"{port} is bound to {target}, but {instance} has no net on {pin}")
        fixed[port] = (instance, pin, cells[instance][1][pin])
    for port in ports:
        if port not in bindings:
            fail(f"ECO port {port} has no binding")

    def place_of(instance):
        key = instance.replace("\\", "")
        if key not in places:
            fail(f"no place for {instance} in the DEF")
        return places[key]

    # Taps of each input port: every net of the port net's buffer tree with
    # the same polarity, each with the places of its pins
    taps = {}
    for port, (instance, pin, net) in fixed.items():
        if ports[port] != "input":
            continue
        driver = drivers.get(net)
        if driver and driver[0] == instance:
            choices = [tap for tap, upright in tree_taps(net, cells, loads) if upright]
        else:
            choices = [net]
        taps[port] = []
        for tap in choices:
            points = [place_of(name) for name, _ in loads.get(tap, []) if name.replace("\\", "") in places]
            if tap in drivers and drivers[tap][0].replace("\\", "") in places:
                points.append(place_of(drivers[tap][0]))
            taps[port].append((tap, points))

    # Anchor: the output pins' instances, where the ECO's results land
    anchor_points = [place_of(instance) for port, (instance, pin, net) in fixed.items() if ports[port] == "output"]
    if not anchor_points:
        fail("no output of the ECO is bound to a pin of the layout")
    anchor = (sum(x for x, _ in anchor_points) / len(anchor_points), sum(y for _, y in anchor_points) / len(anchor_points))

    # Items to place: gates and count flops
    items = [{"name": gate["name"], "function": gate["function"], "pins": gate["pins"]} for gate in gates]
    for bit, pins in sorted(flops.items()):
        if set(pins) != {"D", "QN"}:
            fail(f"count bit {bit} needs both D and QN bound to spare_flop")
        items.append({"name": f"count_flop[{bit}]", "function": "FLOP",
                      "pins": {"D": pins["D"], "QN": pins["QN"]}})

    def compatible(item, slot):
        if item["function"] == "FLOP":
            return slot["kind"] == "flop"
        return slot["kind"] in IMPLEMENTATIONS[item["function"]]

    # Sets nearest the anchor first, enough for a full matching
    set_places = defaultdict(list)
    for slot in slots:
        set_places[slot["set"]].append(slot["place"])
    set_order = sorted(set_places, key=lambda index: math.dist(anchor, set_places[index][0]))

    def matching(candidate_slots):
        owner = {}

        def augment(item_index, seen):
            for slot_index, slot in enumerate(candidate_slots):
                if slot_index in seen or not compatible(items[item_index], slot):
                    continue
                seen.add(slot_index)
                if slot_index not in owner or augment(owner[slot_index], seen):
                    owner[slot_index] = item_index
                    return True
            return False

        for item_index in range(len(items)):
            if not augment(item_index, set()):
                return None
        return {item: candidate_slots[slot] for slot, item in owner.items()}

    assignment = None
    for count in range(1, len(set_order) + 1):
        chosen = [slot for slot in slots if slot["set"] in set_order[:count]]
        assignment = matching(chosen)
        if assignment:
            break
    if not assignment:
        fail("the spares cannot hold the ECO's gates")
    # One more ring of sets gives the improvement room to shorten wires.
    pool = [slot for slot in slots if slot["set"] in set_order[:count + 2]]

    # Wire length
    nets = defaultdict(list)
    for index, item in enumerate(items):
        for pin, net in item["pins"].items():
            nets[net].append(index)

    def tap_cost(port, points):
        best = None
        for tap, tap_points in taps[port]:
            cost = sum(min((math.dist(point, other) for other in tap_points), default=0) for point in points)
            if best is None or cost < best[0]:
                best = (cost, tap)
        return best

    def net_cost(net, where):
        points = [where[index]["place"] for index in nets[net]]
        if net in fixed and ports[net] == "input":
            return tap_cost(net, points)[0]
        if net in fixed:
            points.append(place_of(fixed[net][0]))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def total(where):
        return sum(net_cost(net, where) for net in nets)

    where = dict(assignment)
    cost = total(where)
    improved = True
    while improved:
        improved = False
        for index in range(len(items)):
            used = {id(slot): other for other, slot in where.items()}
            for slot in pool:
                if slot is where[index] or not compatible(items[index], slot):
                    continue
                trial = dict(where)
                other = used.get(id(slot))
                if other is not None:
                    if not compatible(items[other], where[index]):
                        continue
                    trial[other] = where[index]
                trial[index] = slot
                trial_cost = total(trial)
                if trial_cost < cost - 1:
                    where, cost = trial, trial_cost
                    used = {id(slot): other for other, slot in where.items()}
                    improved = True

    # Buffers on wide nets
    # The spare gates are x1 cells. A net of many loads over several sets
    # broke the slew limit at SS (revision A1's decode of the header state,
    # 335 ps against 320, seven loads), so such a net gets a spare buffer at
    # the centre of its loads, which take their input from it.
    used_slots = {id(slot) for slot in where.values()}
    for net in list(nets):
        if net in fixed:
            continue
        drivers = [index for index in nets[net] if items[index]["pins"].get("Y") == net]
        loads = [index for index in nets[net] if index not in drivers]
        if len(drivers) != 1 or len(loads) < BUFFER_LOADS:
            continue
        centre = (sum(where[index]["place"][0] for index in loads) / len(loads),
                  sum(where[index]["place"][1] for index in loads) / len(loads))
        free = [slot for slot in slots if id(slot) not in used_slots and slot["kind"] in IMPLEMENTATIONS["BUF"]]
        if not free:
            fail(f"no spare buffer is left for {net}")
        slot = min(free, key=lambda candidate: math.dist(candidate["place"], centre))
        buffered = net + "_buffered"
        for index in loads:
            for pin, pin_net in items[index]["pins"].items():
                if pin_net == net:
                    items[index]["pins"][pin] = buffered
        items.append({"name": f"buffer_{net}", "function": "BUF", "pins": {"A": net, "Y": buffered}})
        where[len(items) - 1] = slot
        used_slots.add(id(slot))
    nets = defaultdict(list)
    for index, item in enumerate(items):
        for pin, net in item["pins"].items():
            nets[net].append(index)
    cost = total(where)

    # Plan
    # A count flop's QN keeps its net, the scan chain's, which the ECO's
    # loads join.
    new_net = {}
    for index, item in enumerate(items):
        if item["function"] == "FLOP":
            flop = where[index]["name"]
            if flop not in cells or "QN" not in cells[flop][1]:
                fail(f"{flop} has no net on QN in the layout's netlist")
            new_net[item["pins"]["QN"]] = cells[flop][1]["QN"]
    for net in nets:
        if net in new_net:
            continue
        if net in fixed and ports[net] == "input":
            points = [where[index]["place"] for index in nets[net]]
            new_net[net] = tap_cost(net, points)[1]
        else:
            new_net[net] = "eco_" + re.sub(r"[^A-Za-z0-9]", "_", net).strip("_")
    lines = ["# Generated by scripts/eco_map.py from the ECO netlist, its bindings and the layout", "set eco_cells {"]
    report = []
    for index, item in enumerate(items):
        slot = where[index]
        if item["function"] == "FLOP":
            pin_nets = {"D": new_net[item["pins"]["D"]], "QN": new_net[item["pins"]["QN"]]}
        else:
            mapping = IMPLEMENTATIONS[item["function"]][slot["kind"]]
            pin_nets = {spare_pin: new_net[item["pins"][gate_pin]] for spare_pin, gate_pin in mapping.items()}
            pin_nets[OUTPUT_PIN[slot["kind"]]] = new_net[item["pins"]["Y"]]
        pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pin_nets.items()))
        lines.append(f"  {{{slot['name']} {{{pairs}}}}}")
        x, y = slot["place"]
        report.append(f"{slot['name']:<18} {slot['kind']:<6} {item['function']:<6} {item['name']:<16} "
                      f"{x / units:8.2f} {y / units:8.2f}")
    lines.append("}")
    lines.append("set eco_pins {")
    for port, (instance, pin, net) in sorted(fixed.items()):
        if ports[port] == "output":
            lines.append(f"  {{{{{instance}}} {pin} {{{new_net[port]}}}}}")
    lines.append("}")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    used_sets = sorted({where[index]["set"] for index in range(len(items))})
    by_kind = defaultdict(int)
    for index in range(len(items)):
        by_kind[where[index]["kind"]] += 1
    with open(args.report, "w") as handle:
        handle.write("# Spares used by the ECO (generated by scripts/eco_map.py)\n")
        handle.write(f"spares {len(items)}, sets {len(used_sets)} ({', '.join(map(str, used_sets))}), "
                     f"wire estimate {cost / units:.1f} um\n")
        handle.write("by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())) + "\n")
        handle.write(f"{'spare':<18} {'kind':<6} {'as':<6} {'ECO gate':<16} {'x um':>8} {'y um':>8}\n")
        handle.write("\n".join(report) + "\n")
        handle.write("nets: " + ", ".join(f"{net} -> {new_net[net]}" for net in sorted(nets)) + "\n")
    # Registers of the patched netlist that the count flops hold, for the
    # equivalence proof, which pairs registers by name
    with open(args.registers, "w") as handle:
        handle.write("# Spare flops and the registers they hold (generated by scripts/eco_map.py)\n")
        for index, item in enumerate(items):
            if item["function"] == "FLOP":
                bit = int(re.search(r"\[(\d+)\]", item["name"]).group(1))
                if bit not in register_of:
                    fail(f"count bit {bit} names no register of the patched netlist")
                handle.write(f"{where[index]['name']} {register_of[bit]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
