#!/usr/bin/env python3
"""Traces every scan chain of a flat netlist pin by pin, from scan_in[k] to scan_out[k], and shifts a pattern through it."""

import argparse
import re
import sys
from pathlib import Path

NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class Failure(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                directions[name] = {}
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin:
                directions[name][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances with their pin-to-net maps, and the ports, of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # A file cut short has no endmodule, and the module pattern would then
    # search to its end from every statement.
    ends = len(re.findall(r"\bendmodule\b", text))
    if ends != 1:
        raise Failure(f"{path} holds {ends} endmodule lines, not one flat module")
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, not one flat module")
    body = modules[0][2]
    ports = {}
    instances = {}
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            names = (width.group(3) if width else rest).split(",")
            for name in names:
                name = unescape(name)
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
        elif words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|.+?)\s*$", statement + " ", re.S)
            if not match:
                raise Failure(f"cannot read: {statement[:80]}")
            assigns.append((normal_net(match.group(1)), normal_net(match.group(2))))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Failure(f"cannot read: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                net = net.strip()
                if net:
                    pins[pin] = normal_net(net)
            instances[unescape(name)] = (master, pins)
    return ports, instances, assigns


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return re.sub(r"\s+", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--pattern", default="0011010111", help="bits shifted in through every chain")
    args = parser.parse_args()

    for lef in args.lef:
        if not Path(lef).is_file():
            raise Failure(f"missing LEF {lef}")
    directions = read_lef_directions(args.lef)
    ports, instances, assigns = read_netlist(args.netlist)

    # Nets to their drivers and loads
    aliases = {}
    for left, right in assigns:
        aliases[left] = right
    def net_of(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise Failure(f"{name}: cell {master} is in no LEF")
        for pin, net in pins.items():
            net = net_of(net)
            direction = directions[master].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    port_loads = {net_of(port): port for port, kind in ports.items() if kind == "output"}

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        raise Failure("no scan flops in the netlist")

    # Forward from a net through buffers and inverters to one scan input or port
    def follow(net, inverted):
        net = net_of(net)
        scan_targets = [inst for inst, pin in loads.get(net, []) if pin == "SI"]
        if len(scan_targets) == 1:
            return ("flop", scan_targets[0], inverted, 0)
        if len(scan_targets) > 1:
            return ("fork", net, inverted, 0)
        # A net that feeds the chain and logic may branch through several
        # buffers; the chain goes on through the one that reaches a scan
        # input or a port.
        found = []
        for inst, pin in loads.get(net, []):
            master, pins = instances[inst]
            if not (NON_INVERTING.match(master) or INVERTING.match(master)):
                continue
            outputs = [p for p, d in directions[master].items() if d == "OUTPUT" and p in pins]
            if len(outputs) != 1:
                continue
            result = follow(pins[outputs[0]], inverted ^ bool(INVERTING.match(master)))
            if result[0] != "none":
                found.append((result[0], result[1], result[2], result[3] + 1))
        # Functional outputs that share a net with the chain are not its end.
        if net in port_loads and port_loads[net].startswith("scan_out"):
            found.append(("port", port_loads[net], inverted, 0))
        found = [result for result in found if result[0] != "port" or result[1].startswith("scan_out")]
        if len(found) == 1:
            return found[0]
        if len(found) > 1:
            return ("fork", net, inverted, 0)
        return ("none", net, inverted, 0)

    # Back from a scan enable pin through buffers and inverter pairs to the port
    def enabled(net):
        inverted = False
        seen = set()
        while net is not None and net_of(net) not in seen:
            net = net_of(net)
            seen.add(net)
            if net == "scan_en":
                return not inverted
            driver = drivers.get(net)
            if driver is None:
                return False
            master, pins = instances[driver[0]]
            if INVERTING.match(master):
                inverted = not inverted
            elif not NON_INVERTING.match(master):
                return False
            net = pins.get("A")
        return False

    failures = []
    in_chain = {}
    lengths = []
    for chain in range(args.chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            failures.append(f"chain {chain}: ports {scan_in} and {scan_out} are missing")
            continue
        net = scan_in
        inversions = 0
        hops = []
        flops = []
        cells = 0
        while True:
            kind, where, inverted, path = follow(net, False)
            cells += path
            hops.append(int(inverted))
            if inverted:
                inversions += 1
            if kind == "flop":
                if where in in_chain:
                    failures.append(f"chain {chain}: {where} is reached again (already in chain {in_chain[where]})")
                    break
                in_chain[where] = chain
                flops.append(where)
                if not enabled(instances[where][1].get("SE")):
                    failures.append(f"chain {chain}: {where} does not take its SE upright from scan_en")
                qn = instances[where][1].get("QN")
                if qn is None:
                    failures.append(f"chain {chain}: {where} has QN open")
                    break
                inversions += 1
                net = qn
            elif kind == "port":
                if where != scan_out:
                    failures.append(f"chain {chain}: ends at {where}, not {scan_out}")
                break
            elif kind == "fork":
                failures.append(f"chain {chain}: net {where} after {len(flops)} flops feeds several scan inputs")
                break
            else:
                failures.append(f"chain {chain}: broken after {len(flops)} flops, net {where} reaches no scan input or {scan_out}")
                break
        else:
            continue
        if not flops or len(hops) != len(flops) + 1:
            continue
        # Shift the pattern through, cycle by cycle: each flop takes its scan
        # input and shows its complement on QN, and each hop inverts as often
        # as its inverters say.
        bits = [int(bit) for bit in args.pattern]
        state = [0] * len(flops)
        seen = []
        for cycle in range(len(bits) + len(flops)):
            seen.append((1 - state[-1]) ^ hops[-1])
            incoming = bits[cycle] if cycle < len(bits) else 0
            state = [incoming ^ hops[0]] + [(1 - state[index - 1]) ^ hops[index] for index in range(1, len(flops))]
        expected = [bit ^ (inversions % 2) for bit in bits]
        if seen[len(flops):] != expected:
            failures.append(f"chain {chain}: the pattern shifted in does not come out")
        lengths.append(len(flops))
        print(f"chain {chain:2d}: {len(flops)} flops, {cells} buffers and inverters, {inversions} inversions, "
              f"scan_out is scan_in {'inverted' if inversions % 2 else 'upright'} after {len(flops)} cycles")

    missing = sorted(scan_flops - set(in_chain))
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are {min(lengths)} to {max(lengths)} flops long")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check_scan_chains: {len(failures)} failures in {args.netlist}")
        return 1
    print(f"check_scan_chains: pass, {args.chains} chains, {len(in_chain)} flops, {args.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, RecursionError) as error:
        print(f"check_scan_chains: cannot check: {error}")
        sys.exit(2)
