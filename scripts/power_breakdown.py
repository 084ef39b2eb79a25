#!/usr/bin/env python3
"""Power breakdown of a signed-off layout from the sign-off power results."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

SUPPLY_V = 0.7
CLOCK_HZ = 1.0 / 0.952e-9
MACRO_MW = 2.0

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw"]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
MACRO_ENABLE_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
DRIVE = re.compile(r"x(\d+)(?:p(\d+))?f?_ASAP7")
UNITS = ["lane 0", "lane 1", "lane 2", "ingest", "dispatch", "edge table", "packer",
         "clock tree", "rest"]


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing or empty input {path}")
    return path


# Sign-off figures

def read_report(path):
    with open(need(path)) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            raise InputError(f"{path}: no figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: figure {name} is missing")
    return figures


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 fields, got {len(fields)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power value")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: unparsed activity line")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed rate or duty")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
        else:
            raise InputError(f"{path}: ends before the block that applies the activity")
    if "clk" not in activity:
        raise InputError(f"{path}: no activity for clk")
    return activity


# Netlist

CONNECTION = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)")


def net_names(text):
    return [name.lstrip("\\") for name in re.findall(r"\\\S+|[^\s{},]+", text)]


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if "module" in text else ""
    if "endmodule" not in body:
        raise InputError(f"{path}: no complete module")
    cells, drivers, sinks = {}, {}, collections.defaultdict(list)
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in {"wire", "input", "output", "inout", "endmodule"}:
            continue
        if words[0] == "assign":
            continue
        if len(words) < 3 or not words[2].lstrip().startswith("("):
            raise InputError(f"{path}: unparsed statement '{statement.strip()[:60]}'")
        cell, name = words[0], words[1].lstrip("\\")
        cells[name] = cell
        for pin, nets in CONNECTION.findall(words[2]):
            for net in net_names(nets):
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return cells, drivers, sinks


# Liberty clock-pin energy of the SRAM views

def clock_pin_energy(paths):
    energy = {}
    for path in paths:
        with open(need(path)) as handle:
            text = handle.read()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            raise InputError(f"{path}: no cell")
        for pin, block in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if "clock : true" not in block:
                continue
            values = re.findall(r"(rise|fall)_power\(\w+\)\s*\{[^}]*?values\s*\(\"([\d.eE+-]+)", block)
            if len(values) != 2:
                raise InputError(f"{path}: clock pin {pin} has no rise and fall energy")
            energy[(cell.group(1), pin)] = sum(float(value) for _, value in values) * 1e-12
    return energy


# Timing slack of the sized cells

SLACK_TCL = """\
foreach lib {LIBS} { read_liberty $lib }
read_db {ODB}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {SPEF}] 1]
read_spef {SPEF}
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kOhm
# effective.sdc gives times in ns and loads in fF
read_sdc {SDC}
# The second read makes the constraints' port loads count.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {SPEF}] 1]
read_spef {SPEF}
sta::set_path_divider /
report_worst_slack -max
set out [open {OUT} w]
puts $out "instance\\tcell\\tslack_ns"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {x([2-9]|[1-9][0-9])[0-9p]*f?_ASAP7} $cell]} continue
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  puts $out "[get_full_name $inst]\\t$cell\\t$worst"
}
close $out
puts "SLACK DONE"
"""


def slack_table(directory, work):
    out = os.path.join(work, "slack_SS.tsv")
    if not os.path.isfile(out):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms/asap7/lib/NLDM")
        libs = [os.path.join(platform, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{date}.lib.gz")
                for group, date in [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                                    ("SIMPLE", "211120")] for vt in "RL"]
        libs += [os.path.join(directory, "liberty", platform.lstrip("/"),
                              f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib") for vt in "RL"]
        libs += [os.path.join(directory, "power", f"macro{index}.lib") for index in range(4)]
        files = {"ODB": os.path.join(directory, "layout/final.odb"),
                 "SPEF": os.path.join(directory, "parasitics/SS.spef"),
                 "SDC": os.path.join(directory, "timing/func/SS/effective.sdc")}
        for path in libs + list(files.values()):
            need(path)
        script = SLACK_TCL.replace("{LIBS}", "{" + " ".join(libs) + "}").replace("{OUT}", out)
        for key, path in files.items():
            script = script.replace("{" + key + "}", path)
        tcl = os.path.join(work, "slack_SS.tcl")
        with open(tcl, "w") as handle:
            handle.write(script)
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", tcl],
                                capture_output=True, text=True)
        worst = re.search(r"worst slack max (\S+)", result.stdout)
        if result.returncode != 0 or "SLACK DONE" not in result.stdout or not worst:
            if os.path.exists(out):
                os.remove(out)
            raise InputError(f"slack run failed: {result.stdout[-400:]}{result.stderr[-400:]}")
        if float(worst.group(1)) < 0:
            os.remove(out)
            raise InputError(f"slack run: worst setup slack {worst.group(1)} ns, so its constraints "
                             f"or units did not load as signed off")
    slack = {}
    with open(out) as handle:
        next(handle)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack[fields[0]] = float(fields[2])
            except (IndexError, ValueError):
                raise InputError(f"{out}:{number}: unparsed slack line")
    return slack


# Classification

def clock_network(cells, drivers, sinks):
    clock_cells, gate_of, frontier = set(), {}, [("clk", None)]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            cell = cells[name]
            if cell.startswith("fake") or SEQUENTIAL.match(cell):
                gate_of[(name, pin)] = gate
                continue
            clock_cells.add(name)
            next_gate = name if cell.startswith("ICG") else gate
            if cell.startswith("ICG") and pin == "CLK":
                parent_gate[name] = gate
            if cell.startswith("ICG") and pin != "CLK":
                continue
            for output in ("Y", "GCLK"):
                out_net = output_net.get((name, output))
                if out_net:
                    frontier.append((out_net, next_gate))
    return clock_cells, gate_of


def unit_of_name(name):
    match = re.match(r"g_lane\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    for prefix, unit in (("u_ingest.", "ingest"), ("u_dispatch.", "dispatch"),
                         ("u_edge_table.", "edge table"), ("u_packer.", "packer")):
        if name.startswith(prefix):
            return unit
    if re.match(r"(clkbuf_|clkload|macro_clock_|clock_port_buffer)", name):
        return "clock tree"
    if re.match(r"(port_buffer_|scan_|rebuffer|hold|load_slew|reset_)", name):
        return "rest"
    return None


def assign_units(cells, drivers, sinks, clock_cells, gate_of):
    unit = {name: unit_of_name(name) for name in cells}
    home = {name: value for name, value in unit.items() if value not in (None, "rest")}

    # clock gates go with the registers they clock
    gated = collections.defaultdict(collections.Counter)
    for (name, _), gate in gate_of.items():
        if gate and home.get(name):
            gated[gate][home[name]] += 1
    for gate, votes in gated.items():
        if unit[gate] is None:
            home[gate] = unit[gate] = votes.most_common(1)[0][0]

    inputs = collections.defaultdict(list)
    for net, loads in sinks.items():
        for name, pin in loads:
            inputs[name].append(net)

    # nearest named loads first, then nearest named drivers
    for forward in (False, True):
        frontier = [name for name in home]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                if forward:
                    net = output_net.get((name, "Y")) or output_net.get((name, "QN"))
                    neighbours = [load for load, _ in sinks.get(net, [])] if net else []
                else:
                    neighbours = [drivers[net][0] for net in inputs[name] if net in drivers]
                for other in neighbours:
                    if other not in home and other not in clock_cells:
                        votes[other][home[name]] += 1
            frontier = []
            for other, counter in votes.items():
                home[other] = counter.most_common(1)[0][0]
                frontier.append(other)
    for name in cells:
        if unit[name] is None:
            unit[name] = "clock tree" if name in clock_cells and not cells[name].startswith("ICG") \
                else home.get(name, "rest")
    return unit, home


output_net = {}
parent_gate = {}


def drive(cell):
    match = DRIVE.search(cell)
    if not match:
        return 0.0
    return float(match.group(1) + "." + (match.group(2) or "0"))


# Tables

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def analyse(label, directory, work, margin_ns):
    figures = read_report(os.path.join(directory, "report.json"))
    rows = read_instances(os.path.join(directory, "power/instances.tsv"))
    activity = read_activity(os.path.join(directory, "activity/activity.tcl"))
    cells, drivers, sinks = read_netlist(os.path.join(directory, "layout/final.v"))
    energy = clock_pin_energy([os.path.join(directory, f"power/macro{index}.lib")
                               for index in range(4)])
    missing = [name for name in rows if name not in cells and rows[name][1:] != (0.0, 0.0, 0.0)]
    if missing:
        raise InputError(f"{label}: {len(missing)} powered instances not in the netlist, "
                         f"such as {missing[0]}")
    output_net.clear()
    parent_gate.clear()
    for net, (name, pin) in drivers.items():
        output_net[(name, pin)] = net
    clock_cells, gate_of = clock_network(cells, drivers, sinks)
    unit, home = assign_units(cells, drivers, sinks, clock_cells, gate_of)
    out = [f"Revision {label}", "-" * (9 + len(label)), ""]

    # groups
    group = {}
    for name, (cell, *_) in rows.items():
        if cell.startswith("fake"):
            group[name] = "SRAM"
        elif name in clock_cells:
            group[name] = "clock"
        elif SEQUENTIAL.match(cell):
            group[name] = "sequential"
        else:
            group[name] = "combinational"
    macros = [name for name in rows if group[name] == "SRAM"]
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        for index, value in enumerate((internal, switching, leakage)):
            sums[group[name]][index] += value
    total = [sum(values[index] for values in sums.values()) for index in range(3)]
    report = {"clock": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
              "combinational": figures["combinational_power_mw"],
              "SRAM": figures["macro_power_mw"]}
    table_rows = []
    for name in ["clock", "sequential", "combinational", "SRAM"]:
        internal, switching, leakage = sums[name]
        extra = MACRO_MW * len(macros) / 1e3 if name == "SRAM" else 0.0
        ours = internal + switching + leakage + extra
        table_rows.append([name, mw(internal), mw(switching), mw(leakage),
                           mw(extra) if extra else "", mw(ours), f"{report[name]:.3f}",
                           f"{(ours * 1e3 - report[name]):+.4f}"])
    grand = sum(total) + MACRO_MW * len(macros) / 1e3
    table_rows.append(["total", mw(total[0]), mw(total[1]), mw(total[2]),
                       mw(MACRO_MW * len(macros) / 1e3), mw(grand), f"{figures['power_mw']:.3f}",
                       f"{(grand * 1e3 - figures['power_mw']):+.4f}"])
    checks = {"internal_power_mw": total[0], "switching_power_mw": total[1],
              "leakage_power_mw": total[2]}
    worst = max(abs(value * 1e3 - figures[key]) for key, value in checks.items())
    worst = max(worst, abs(grand * 1e3 - figures["power_mw"]))
    out.append(f"Power by group (mW), against report.json; internal, switching and leakage "
               f"sums differ from its figures by {worst:.1e} mW at most.\n")
    out.append(table(["group", "internal", "switching", "leakage", "configured", "total",
                      "report", "difference"], table_rows))

    # units
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage) in rows.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        entry = by_unit[unit.get(name, "rest")]
        power = internal + switching + leakage
        key = 0 if cell.startswith("fake") else (1 if group[name] == "clock" else 2)
        entry[key] += power
        entry[3] += power
        entry[4] += 1
        if cell.startswith("fake"):
            entry[0] += MACRO_MW / 1e3
            entry[3] += MACRO_MW / 1e3
    out.append("Power by unit (mW, SRAMs with their configured 2 mW).\n")
    unit_rows = []
    for name in UNITS:
        sram, clock, logic, power, count = by_unit[name]
        unit_rows.append([name, count, mw(sram), mw(clock), mw(logic), mw(power),
                          f"{100 * power * 1e3 / figures['power_mw']:.1f}%"])
    unknown = set(by_unit) - set(UNITS)
    if unknown:
        raise InputError(f"{label}: instances in no unit: {sorted(unknown)}")
    out.append(table(["unit", "cells", "SRAM", "clock cells", "other cells", "total", "share"],
                     unit_rows))

    # SRAM clock pins
    sram_rows, clock_pin_total, gated_estimate = [], 0.0, 0.0
    for name in sorted(macros):
        cell = rows[name][0]
        for pin in sorted(MACRO_CLOCK_PINS):
            key = f"{name}.{pin}"
            if (cell, pin) not in energy:
                continue
            if key not in activity or f"{name}.{MACRO_ENABLE_PINS[pin]}" not in activity:
                raise InputError(f"{label}: no activity for {key} or its enable")
            rate = activity[key][0]
            duty = activity[f"{name}.{MACRO_ENABLE_PINS[pin]}"][1]
            power = energy[(cell, pin)] * rate / 2
            clock_pin_total += power
            gated_estimate += power * duty
            sram_rows.append([name.replace(".u_macro", ""), pin, f"{rate / CLOCK_HZ:.2f}",
                              mw(power), MACRO_ENABLE_PINS[pin], f"{duty:.3f}", mw(power * duty)])
    internal_macro = sums["SRAM"][0]
    out.append(f"SRAM clock pins: {mw(clock_pin_total)} mW of the SRAMs' "
               f"{mw(internal_macro)} mW internal power is charged at the clock pins, whatever "
               f"the enable. Clocked only when enabled, they would draw {mw(gated_estimate)} mW.\n")
    out.append(table(["SRAM", "pin", "edges/cycle", "clock pin mW", "enable", "enable duty",
                      "if gated mW"], sram_rows))

    # clock gates
    registers = [name for name in rows if SEQUENTIAL.match(rows[name][0])]
    gated_registers, below = collections.Counter(), collections.Counter()
    for (name, pin), gate in gate_of.items():
        if gate and name in registers:
            gated_registers[gate] += 1
            while gate:
                below[gate] += 1
                gate = parent_gate.get(gate)
    behind = sum(gated_registers.values())
    gates = [name for name in cells if cells[name].startswith("ICG")]
    gate_rows, weighted, bins = [], 0.0, collections.Counter()
    clk_rate = activity["clk"][0]
    for gate in gates:
        if f"{gate}.ENA" not in activity or f"{gate}.GCLK" not in activity:
            raise InputError(f"{label}: no activity for clock gate {gate}")
        duty = activity[f"{gate}.ENA"][1]
        fraction = activity[f"{gate}.GCLK"][0] / clk_rate
        weighted += fraction * gated_registers[gate]
        bins[min(3, int(fraction * 4))] += gated_registers[gate]
        if not gate.startswith("clockgate$"):
            gate_rows.append([gate, cells[gate].replace("_ASAP7_75t_L", ""),
                              gated_registers[gate], below[gate], f"{duty:.3f}",
                              f"{fraction:.3f}"])
    inferred = [gate for gate in gates if gate.startswith("clockgate$")]
    out.append(f"Clock gates: {behind} of {len(registers)} registers "
               f"({100 * behind / len(registers):.1f}%) are behind one of {len(gates)} gates "
               f"({len(inferred)} inferred by synthesis). Their clocks run in "
               f"{100 * weighted / max(behind, 1):.1f}% of cycles, weighted by register; by "
               f"quarter of enabled fraction the registers number {bins[0]}, {bins[1]}, "
               f"{bins[2]} and {bins[3]}. The gates of the RTL:\n")
    gate_rows.sort()
    out.append(table(["gate", "cell", "registers", "all below", "ENA duty", "GCLK edges/clk"], gate_rows))
    ungated = [name for name in registers if not any(
        gate_of.get((name, pin)) for pin in ("CLK",))]
    ungated_power = sum(sum(rows[name][1:]) for name in ungated)
    gated_power = sum(sum(rows[name][1:]) for name in registers) - ungated_power
    out.append(f"Registers with an ungated clock: {len(ungated)}, {mw(ungated_power)} mW; "
               f"gated: {len(registers) - len(ungated)}, {mw(gated_power)} mW.\n")

    # biggest nets
    def net_table(names, count):
        table_rows = []
        for name in sorted(names, key=lambda name: -rows[name][2])[:count]:
            cell = rows[name][0]
            pin = "GCLK" if cell.startswith("ICG") else ("QN" if SEQUENTIAL.match(cell) else "Y")
            net = output_net.get((name, pin))
            if net is None or f"{name}.{pin}" not in activity:
                raise InputError(f"{label}: no output net or activity for {name}.{pin}")
            rate = activity[f"{name}.{pin}"][0]
            load = 2 * rows[name][2] / (SUPPLY_V ** 2 * rate) if rate else 0.0
            place = unit[name]
            if place == "rest" and home.get(name):
                place = f"rest, in {home[name]}"
            table_rows.append([net[:40], cell.replace("_ASAP7_75t_L", ""), place,
                               f"{rate / CLOCK_HZ:.3f}", len(sinks.get(net, [])),
                               f"{load * 1e15:.1f}", f"{rows[name][2] * 1e6:.1f}"])
        return table(["net", "driver", "unit", "edges/cycle", "fanout", "load fF",
                      "switching uW"], table_rows)

    data_nets = [name for name in rows if group[name] in ("combinational", "sequential")
                 and rows[name][2] > 0]
    data_switching = sum(rows[name][2] for name in data_nets)
    out.append(f"Data nets (driven by sequential and combinational cells) switch "
               f"{mw(data_switching)} mW in all, over {len(data_nets)} drivers. The largest "
               f"(load from P = C V^2 f / 2 at 0.7 V, edges per clock cycle):\n")
    out.append(net_table(data_nets, 10))
    out.append("Clock nets with the most switching power:\n")
    out.append(net_table([name for name in rows if group[name] == "clock"], 6))

    # clock tree cells
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name in clock_cells:
        if cells[name].startswith("ICG"):
            continue
        entry = tree[rows[name][0].replace("_ASAP7_75t_L", "")]
        entry[0] += 1
        entry[1] += rows[name][1]
        entry[2] += rows[name][2]
        net = output_net.get((name, "Y"))
        entry[3] += len(sinks.get(net, []))
    out.append("Clock buffers and inverters by cell (ICGs apart):\n")
    out.append(table(["cell", "count", "internal mW", "switching mW", "loads"],
                     [[cell, count, mw(internal), mw(switching), loads] for cell, (
                         count, internal, switching, loads) in sorted(
                             tree.items(), key=lambda item: -(item[1][1] + item[1][2]))]))

    # sized cells with slack to spare
    if work is not None:
        slack = slack_table(directory, work)
        oversized = collections.defaultdict(lambda: [0, 0.0])
        for name, value in slack.items():
            cell = cells.get(name)
            if cell is None or cell.startswith(("fake", "ICG")) or name in clock_cells:
                continue
            if drive(cell) >= 2 and value > margin_ns:
                family = "sequential" if SEQUENTIAL.match(cell) else (
                    "buffer" if cell.startswith(("BUF", "INV")) else "logic")
                if value >= 1e8:
                    family = "no timed path in func"
                oversized[family][0] += 1
                oversized[family][1] += sum(rows.get(name, ("", 0, 0, 0))[1:])
        sized = sum(1 for name, cell in cells.items() if drive(cell) >= 2
                    and not cell.startswith(("fake", "ICG")) and name not in clock_cells)
        out.append(f"Cells of size x2 and up outside the clock network: {sized}. Those whose "
                   f"worst setup slack at SS (mode func) exceeds {margin_ns * 1e3:.0f} ps:\n")
        out.append(table(["kind", "cells", "power mW"],
                         [[kind, count, mw(power)] for kind, (count, power) in
                          sorted(oversized.items())]))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision", nargs="+", metavar="LABEL=DIR",
                        help="a sign-off result folder and its label")
    parser.add_argument("--work", help="folder for the slack run; without it no slack")
    parser.add_argument("--margin-ps", type=float, default=150.0)
    parser.add_argument("--output", help="file for the tables; default: stdout")
    arguments = parser.parse_args()
    parts = []
    try:
        for entry in arguments.revision:
            if "=" not in entry:
                raise InputError(f"'{entry}' is not LABEL=DIR")
            label, directory = entry.split("=", 1)
            work = None
            if arguments.work:
                work = os.path.join(arguments.work, label)
                os.makedirs(work, exist_ok=True)
            parts.append(analyse(label, directory, work, arguments.margin_ps / 1e3))
    except InputError as error:
        fail(str(error))
    text = "\n".join(parts)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        print(text)


if __name__ == "__main__":
    main()
