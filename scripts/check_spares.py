#!/usr/bin/env python3
"""Holds the spare cells of a final DEF to their area ceiling, their spacing and their ties."""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

from check_floorplan import CELL_LEF, SCAN_FLOP, Failure, areas_of, grid_of, read_def, read_lef

SPARE_NAME = re.compile(r"^spare_(.+)_([^_]+)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"x(\d+p?\d*|p\d+)[a-z]*_ASAP7_75t_[A-Z]+$")
SCAN_PINS = ("CLK", "SE", "SI")
ROW_LINE = re.compile(rb"^[ \t]*ROW\b[^;]*;", re.M)
ROW_STATEMENT = re.compile(rb"ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+(\d+)\s+STEP\s+\d+\s+\d+\s*;")


def counted(count, noun, plural=None):
    return f"{count} {noun if count == 1 else plural or noun + 's'}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_tcl_settings(path):
    """Values of the set commands, with braced lists over several lines and comments after a semicolon."""
    settings = {}
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        match = re.match(r"^\s*set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            depth = 0
            text = ""
            while True:
                for index, char in enumerate(value):
                    escaped = index > 0 and value[index - 1] == "\\"
                    if char == "{" and not escaped:
                        depth += 1
                    elif char == "}" and not escaped:
                        depth -= 1
                        if depth == 0:
                            text += value[:index + 1]
                            break
                else:
                    text += value + "\n"
                    value = next(lines, None)
                    if value is None:
                        raise Failure(f"{path}: the braces of {name} do not close")
                    continue
                break
            settings[name] = text[1:-1].strip()
        else:
            settings[name] = value.split(";")[0].split("#")[0].strip().strip('"')
    return settings


def setting(settings, name):
    if name not in settings:
        raise Failure(f"the settings give no {name}")
    return settings[name]


def kinds_of(settings, name):
    words = setting(settings, name).split()
    if not words or len(words) % 2:
        raise Failure(f"{name} is not a list of kinds and their masters")
    return dict(zip(words[::2], words[1::2]))


def spare_settings(path):
    settings = read_tcl_settings(path)
    return {
        "gates": kinds_of(settings, "spare_kinds"),
        "ties": kinds_of(settings, "spare_ties"),
        "spacing": float(setting(settings, "spare_spacing")),
        "area_max": float(setting(settings, "spare_area_max")),
        "macro_masters": setting(settings, "macro_masters").split(),
    }


def check_declared(path, design):
    """Rows and section counts as the DEF declares them, against what was read."""
    data = Path(path).read_bytes()
    counts = {}
    for section in ("COMPONENTS", "NETS"):
        found = re.search(rb"^[ \t]*" + section.encode() + rb"\s+(\d+)\s*;", data, re.M)
        if not found:
            raise Failure(f"the DEF has no {section} section")
        counts[section] = (int(found.group(1)), found.start())
    if counts["COMPONENTS"][0] != len(design["components"]):
        raise Failure(f"the DEF declares {counts['COMPONENTS'][0]} components and {len(design['components'])} were read")
    if counts["NETS"][0] != len(design["nets"]):
        raise Failure(f"the DEF declares {counts['NETS'][0]} nets and {len(design['nets'])} were read")

    # Rows come before the components
    rows = ROW_LINE.findall(data[:counts["COMPONENTS"][1]])
    for row in rows:
        statement = ROW_STATEMENT.search(row)
        if not statement:
            raise Failure(f"cannot read the row {row.decode()[:100]}")
        if statement.group(1) != b"1":
            raise Failure(f"the row {row.decode()[:100]} is not one site high")
    if not rows or len(rows) != len(design["rows"]):
        raise Failure(f"the DEF has {len(rows)} ROW statements and {len(design['rows'])} were read")


def free_spans(rows, row_height, macros):
    """Each row with its site ranges outside the macros. A site counts unless its
    whole area lies inside a macro's placed box."""
    spans = []
    for x0, y, count, step in rows:
        taken = []
        for macro in macros.values():
            lx, ly, ux, uy = macro["box"]
            if ly <= y and y + row_height <= uy:
                first = max(0, -(-(lx - x0) // step))
                last = min(count - 1, (ux - x0) // step - 1)
                if first <= last:
                    taken.append((first, last))
        free = []
        start = 0
        for first, last in sorted(taken):
            if first > start:
                free.append((start, first - 1))
            start = max(start, last + 1)
        if start < count:
            free.append((start, count - 1))
        spans.append((x0, y + row_height / 2, step, free))
    return spans


def envelope(points, row_y):
    """Lower envelope, along one row, of the squared distances to the points
    (sorted by x). Each is x^2 plus a line, so the lines' lower hull gives the
    nearest point in each piece of the row and the breaks between pieces."""
    lines = []
    for x, y, name in points:
        slope = -2.0 * x
        offset = x * x + (row_y - y) ** 2
        if lines and lines[-1][0] == slope:
            if lines[-1][1] <= offset:
                continue
            lines.pop()
        while len(lines) >= 2 and cross(lines[-2], (slope, offset)) <= cross(lines[-2], lines[-1]):
            lines.pop()
        lines.append((slope, offset, x, (row_y - y) ** 2, name))
    return lines, [cross(a, b) for a, b in zip(lines, lines[1:])]


def cross(first, second):
    return (second[1] - first[1]) / (first[0] - second[0])


def worst_site(spans, points, limit):
    """Largest distance from a site centre to the nearest point, exactly, and
    the count of sites farther than the limit. Within one piece of the
    envelope the squared distance is convex along the row, so the farthest
    sites are the ends of a piece or of a free span."""
    points = sorted(points)
    worst = (-1.0, None, None, None)
    beyond = 0
    hulls = {}
    for x0, row_y, step, free in spans:
        if not free:
            continue
        if row_y not in hulls:
            hulls[row_y] = envelope(points, row_y)
        lines, breaks = hulls[row_y]
        candidates = set()
        for first, last in free:
            candidates.update((first, last))
        for position in breaks:
            site = math.floor((position - x0) / step - 0.5)
            for index in range(site - 1, site + 3):
                if any(first <= index <= last for first, last in free):
                    candidates.add(index)
        for index in candidates:
            x = x0 + step * (index + 0.5)
            piece = bisect.bisect_left(breaks, x)
            near = min(lines[max(0, piece - 1):piece + 2], key=lambda line: (x - line[2]) ** 2 + line[3])
            distance = (x - near[2]) ** 2 + near[3]
            if distance > worst[0]:
                worst = (distance, x, row_y, near[4])

        # Sites beyond the limit, piece by piece: those outside the piece's
        # own point's reach along the row
        bounds = [-math.inf] + [math.floor((position - x0) / step - 0.5) for position in breaks] + [math.inf]
        for line, low, high in zip(lines, bounds, bounds[1:]):
            reach = limit * limit - line[3]
            inner = None
            if reach >= 0:
                inner = (math.ceil((line[2] - math.sqrt(reach) - x0) / step - 0.5),
                         math.floor((line[2] + math.sqrt(reach) - x0) / step - 0.5))
            for first, last in free:
                first, last = max(first, low + 1), min(last, high)
                if first > last:
                    continue
                beyond += last - first + 1
                if inner:
                    beyond -= max(0, min(last, inner[1]) - max(first, inner[0]) + 1)
    return worst, beyond


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavours", nargs="+", default=["L"], help="cell flavours in use (L, R, SL)")
    parser.add_argument("--allow-used", action="store_true",
                        help="spares whose outputs drive logic are listed as used, as after a functional ECO")
    parser.add_argument("--report", help="text report with tables by kind")
    args = parser.parse_args()

    spare = spare_settings(args.settings)
    kinds = dict(spare["gates"], **spare["ties"])
    platform = Path(args.platform)
    lefs = [platform / "lef" / CELL_LEF.format(flavour) for flavour in args.flavours] + \
        [platform / "lef" / f"{name}.lef" for name in spare["macro_masters"]]
    for lef in lefs:
        if not lef.is_file():
            raise Failure(f"missing LEF {lef}")
    masters = read_lef(lefs)
    for kind, master in kinds.items():
        if master not in masters or masters[master]["size"] is None:
            raise Failure(f"{kind} master {master} is in no LEF")
    design = read_def(args.def_file)
    check_declared(args.def_file, design)
    units = design["units"]
    components = design["components"]
    failures = []

    def um(value):
        return value / units

    _, _, row_height = grid_of(design)
    _, _, macros, _, _ = areas_of(design, masters, spare["macro_masters"])
    if not macros:
        raise Failure("the DEF holds no macros")

    # Spares by kind
    spares = {kind: [] for kind in kinds}
    strangers = []
    resized = []
    swapped = []
    unplaced = []
    for name in sorted((name for name in components if name.startswith("spare_")), key=natural):
        component = components[name]
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in kinds:
            strangers.append(name)
            continue
        kind = found.group(2)
        if DRIVE.sub("", component["master"]) != DRIVE.sub("", kinds[kind]):
            swapped.append(f"{name} is {component['master']}, not {kinds[kind]}")
        elif component["master"] != kinds[kind]:
            resized.append(f"{name} {component['master']}")
        if component["x"] is None:
            unplaced.append(name)
        spares[kind].append(name)
    total = sum(len(names) for names in spares.values())
    for text in [f"{name} is of no spare kind" for name in strangers] + swapped + [f"{name} is not placed" for name in unplaced]:
        print(f"FAIL {text}")
    if strangers:
        failures.append(f"{counted(len(strangers), 'spare_ cell')} of no spare kind, first {strangers[0]}")
    if swapped:
        failures.append(f"{counted(len(swapped), 'spare')} of another cell, first {swapped[0]}")
    if unplaced:
        failures.append(f"{counted(len(unplaced), 'spare')} not placed, first {unplaced[0]}")
    if not total:
        failures.append("no spare cells")

    def centre(name):
        component = components[name]
        width, height = (round(size * units) for size in masters[component["master"]]["size"])
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    # Count and area
    sets = {SPARE_NAME.match(name).group(1) for names in spares.values() for name in names}
    area = {}
    for kind, names in spares.items():
        area[kind] = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                         for name in names)
        print(f"spares: {kind} {kinds[kind]}, {counted(len(names), 'cell')}, {area[kind]:.2f} um2")
        if not names:
            failures.append(f"no {kind} spare")
    total_area = sum(area.values())
    print(f"spares: total {counted(total, 'cell')} in {counted(len(sets), 'set')}, {total_area:.2f} um2, "
          f"ceiling {spare['area_max']:g} um2")
    if resized:
        print(f"spares: {len(resized)} resized or of another flavour, counted at their own size: {', '.join(resized)}")
    if total_area > spare["area_max"]:
        failures.append(f"area {total_area:.2f} um2 over {spare['area_max']:g} um2")

    # Spacing from every row site outside the macros
    spans = free_spans(design["rows"], row_height, macros)
    site_count = sum(last - first + 1 for _, _, _, free in spans for first, last in free)
    if not site_count:
        raise Failure("no row site lies outside the macros")
    limit = spare["spacing"]
    spacing = {}
    for kind in spare["gates"]:
        points = [centre(name) + (name,) for name in spares[kind] if components[name]["x"] is not None]
        if not points:
            continue
        (distance, x, y, nearest), beyond = worst_site(spans, points, limit * units)
        spacing[kind] = (um(math.sqrt(distance)), um(x), um(y), nearest, beyond)
        print(f"spares: spacing {kind} {spacing[kind][0]:.2f} um at most, limit {limit:g} um, "
              f"from the site at ({spacing[kind][1]:.3f}, {spacing[kind][2]:.3f}) um to {nearest}, "
              f"{counted(beyond, 'site')} beyond the limit")
        if spacing[kind][0] > limit:
            failures.append(f"spacing {kind} {spacing[kind][0]:.2f} um over {limit:g} um "
                            f"at ({spacing[kind][1]:.3f}, {spacing[kind][2]:.3f}) um")
    print(f"spares: spacing measured exactly from the centre of each of {site_count} row sites outside the macros "
          f"({len(spans)} rows) to the centre of each spare")

    # Ties and connections
    pin_of = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_of[member] = net

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin)

    def source_of(inst, pin):
        """How an input pin is driven: open, undriven, looped from its own cell, tied (with the tie cell),
        shorted (tie and logic) or driven (with the driver)."""
        net = pin_of.get((inst, pin))
        if net is None:
            return "open", None, None
        drivers = []
        for member, member_pin in design["nets"][net]:
            if member == "PIN":
                drivers.append(("PIN", member_pin))
            elif member not in components:
                raise Failure(f"net {net} names {member}, which is no component")
            elif direction(member, member_pin) == "OUTPUT":
                drivers.append((member, member_pin))
        if not drivers:
            return "undriven", net, None
        if any(driver[0] == inst for driver in drivers):
            return "looped", net, None
        ties = [driver for driver in drivers if driver[0] != "PIN" and TIE_CELL.match(components[driver[0]]["master"])]
        if len(ties) == len(drivers):
            return "tied", net, ties[0][0]
        if ties:
            return "short", net, " and ".join(f"{driver[0]}/{driver[1]}" for driver in drivers)
        return "driven", net, f"{drivers[0][0]}/{drivers[0][1]}"

    def described(status, net, driver):
        if status == "open":
            return "on no net"
        if status == "undriven":
            return f"on net {net}, which nothing drives"
        if status == "looped":
            return f"on net {net}, driven by its own cell"
        if status == "tied":
            return f"tied by {driver}"
        if status == "short":
            return f"on net {net}, driven by both {driver}"
        return f"on net {net}, driven by {driver}"

    untied = []
    unconnected = []
    in_use = []
    used = []
    tied_rows = []
    own_ties = 0
    other_ties = 0
    for kind in spare["gates"]:
        for name in spares[kind]:
            master = masters[components[name]["master"]]
            inputs = [pin for pin, way in master["pins"].items() if way == "INPUT"]
            outputs = [pin for pin, way in master["pins"].items() if way == "OUTPUT"]
            flop = SCAN_FLOP.match(components[name]["master"]) is not None
            data_pins = [pin for pin in inputs if not (flop and pin in SCAN_PINS)]

            # A gate is in use when its output reaches another pin, a flop when its data is no longer tied.
            if flop:
                active = any(source_of(name, pin)[0] == "driven" for pin in data_pins)
                loaded = []
            else:
                loaded = [pin for pin in outputs
                          if pin_of.get((name, pin)) and len(design["nets"][pin_of[(name, pin)]]) > 1]
                active = bool(loaded)
            if active and args.allow_used:
                x, y = centre(name) if components[name]["x"] is not None else (math.nan, math.nan)
                used.append((kind, name, um(x), um(y), ", ".join(f"{pin} on {pin_of[(name, pin)]}" for pin in loaded)))
            elif loaded:
                in_use += [(f"{name}/{pin}", pin_of[(name, pin)]) for pin in loaded]

            for pin in data_pins:
                status, net, driver = source_of(name, pin)
                if status == "tied":
                    tied_rows.append((kind, name, pin, net, driver))
                    if driver.startswith(f"spare_{SPARE_NAME.match(name).group(1)}_"):
                        own_ties += 1
                    else:
                        other_ties += 1
                elif not (active and args.allow_used and status == "driven"):
                    untied.append((f"{name}/{pin}", described(status, net, driver)))
            if flop:
                for pin in SCAN_PINS:
                    status, net, driver = source_of(name, pin)
                    if status != "driven":
                        unconnected.append((f"{name}/{pin}", described(status, net, driver)))

    flops = sum(len(spares[kind]) for kind in spare["gates"]
                if SCAN_FLOP.match(spare["gates"][kind]))
    spent = f", {counted(len(used), 'spare')} used" if args.allow_used else ""
    print(f"spares: ties {counted(len(tied_rows), 'data input')} tied, {own_ties} by their own set's ties and {other_ties} by "
          f"another set's, {len(untied)} untied; {counted(flops, 'flop')} with {', '.join(SCAN_PINS)} driven, "
          f"{len({item[0].split('/')[0] for item in unconnected})} without; "
          f"{counted(len(in_use), 'gate output')} in use{spent}")
    for kind, name, x, y, where in used:
        print(f"spares: used {kind} {name} at ({x:.3f}, {y:.3f}) um{f', {where}' if where else ''}")
    for pin, why in untied:
        print(f"FAIL untied input {pin}, {why}")
    for pin, why in unconnected:
        print(f"FAIL flop pin {pin} {why}")
    for pin, net in in_use:
        print(f"FAIL output in use {pin}, on net {net}")
    if untied:
        failures.append(f"{counted(len(untied), 'untied input')} {', '.join(pin for pin, _ in untied[:10])}"
                        f"{f' and {len(untied) - 10} more' if len(untied) > 10 else ''}")
    if unconnected:
        failures.append(f"{counted(len(unconnected), 'flop clock or scan pin')} not driven {', '.join(pin for pin, _ in unconnected[:10])}"
                        f"{f' and {len(unconnected) - 10} more' if len(unconnected) > 10 else ''}")
    if in_use:
        failures.append(f"{counted(len(in_use), 'output')} in use {', '.join(pin for pin, _ in in_use[:10])}")

    if args.report:
        write_report(args, kinds, spare, spares, area, total, total_area, spacing, tied_rows,
                     untied, unconnected, in_use, used, failures)

    if failures:
        print(f"check_spares: FAIL ({'; '.join(failures)})")
        return 1
    print("check_spares: PASS")
    return 0


def write_report(args, kinds, spare, spares, area, total, total_area, spacing, tied_rows,
                 untied, unconnected, in_use, used, failures):
    lines = [f"Spare cells of {args.def_file}", "",
             f"Area ceiling {spare['area_max']:g} um2. Spacing limit {spare['spacing']:g} um, measured from the centre "
             "of every row site outside the macros to the centre of each spare.", ""]
    lines.append(f"{'kind':8} {'master':22} {'cells':>6} {'area um2':>9} {'spacing um':>11} {'beyond':>8}  "
                 "worst site (um) and nearest spare")
    for kind, master in kinds.items():
        far = spacing.get(kind)
        figures = f"{far[0]:11.2f} {far[4]:8}  ({far[1]:.3f}, {far[2]:.3f}) {far[3]}" if far else ""
        lines.append(f"{kind:8} {master:22} {len(spares[kind]):6} {area[kind]:9.2f} {figures}".rstrip())
    lines.append(f"{'total':31} {total:6} {total_area:9.2f}")

    # Ties by kind
    lines += ["", f"{'kind':8} {'tied':>6} {'own set':>8} {'other set':>10} {'untied':>7}"]
    for kind in spare["gates"]:
        tied = [row for row in tied_rows if row[0] == kind]
        own = sum(1 for row in tied if row[4].startswith(f"spare_{SPARE_NAME.match(row[1]).group(1)}_"))
        loose = sum(1 for pin, _ in untied if SPARE_NAME.match(pin.split("/")[0]).group(2) == kind)
        lines.append(f"{kind:8} {len(tied):6} {own:8} {len(tied) - own:10} {loose:7}")
    borrowed = [row for row in tied_rows if not row[4].startswith(f"spare_{SPARE_NAME.match(row[1]).group(1)}_")]
    if borrowed:
        lines += ["", "Inputs tied by another set's tie cell"]
        lines += [f"{name}/{pin} on {net}, tied by {driver}" for _, name, pin, net, driver in borrowed]

    if used:
        lines += ["", f"{'kind':8} {'used spare':24} {'x um':>10} {'y um':>10}  outputs"]
        lines += [f"{kind:8} {name:24} {x:10.3f} {y:10.3f}  {where}" for kind, name, x, y, where in used]
    problems = [f"untied input {pin}, {why}" for pin, why in untied] + \
        [f"flop pin {pin} {why}" for pin, why in unconnected] + [f"output in use {pin}, on net {net}" for pin, net in in_use]
    if problems:
        lines += ["", "Problems"] + problems
    lines += ["", f"check_spares: FAIL ({'; '.join(failures)})" if failures else "check_spares: PASS"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, TypeError, AttributeError, IndexError) as error:
        print(f"check_spares: FAIL (cannot check: {error})")
        sys.exit(2)
