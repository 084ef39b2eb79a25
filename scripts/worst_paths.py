#!/usr/bin/env python3
"""Maps the worst timing paths of the layout to the RTL lines that assign their registers, and writes them as tables."""

import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

TABLES = [
    ("setup", "func", "SS", "Setup, mode func, SS"),
    ("hold", "func", "FF", "Hold, mode func, FF"),
    ("setup", "shift", "SS", "Setup, mode shift, SS"),
    ("hold", "shift", "FF", "Hold, mode shift, FF"),
]
SCAN_PINS = {"SI", "SE"}
LITERAL = re.compile(r"^\s*(?:\d*'[sS]?[bBdDhHoO][0-9a-fA-F_xXzZ]+|'[01xXzZ]|\d+|'\{.*\})\s*;\s*$")
CELL = re.compile(r"^[A-Za-z]\w*_ASAP7_\w+$")
KEYWORDS = {"module", "if", "else", "for", "case", "assign", "begin", "end", "always_ff", "always_comb", "return"}


class MapError(Exception):
    pass


class Module:
    def __init__(self, name, path, lines, first, last):
        self.name = name
        self.path = path
        self.lines = lines
        self.first = first
        self.last = last
        self.instances = {}
        self.labels = set()
        self.ports = {}

    def text(self):
        return "\n".join(self.lines[self.first - 1:self.last])

    def where(self, number):
        return f"{self.path.name}:{number}"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Source:
    def __init__(self, folders):
        self.modules = {}
        self.bodies = {}
        for folder in folders:
            for path in sorted(Path(folder).glob("*.sv")):
                self.read(path)
        if not self.modules:
            raise MapError(f"no modules in {', '.join(map(str, folders))}")
        for module in self.modules.values():
            self.parse(module)

    def read(self, path):
        lines = strip_comments(path.read_text()).split("\n")
        start = None
        for number, line in enumerate(lines, 1):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                start = (found.group(1), number)
            elif re.match(r"\s*endmodule\b", line) and start:
                name, first = start
                self.modules[name] = Module(name, path, lines, first, number)
                start = None

    def parse(self, module):
        body = module.text()
        offsets = [0]
        for line in body.split("\n"):
            offsets.append(offsets[-1] + len(line) + 1)

        def line_of(position):
            low = 0
            while offsets[low + 1] <= position:
                low += 1
            return module.first + low

        parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
        for found in re.finditer(rf"\b([A-Za-z_]\w*)\s*{parameters}\b([A-Za-z_]\w*)\s*\(", body):
            kind, name = found.group(1), found.group(2)
            if kind in KEYWORDS or (kind not in self.modules and not CELL.match(kind)):
                continue
            depth, end = 0, found.end() - 1
            for end in range(found.end() - 1, len(body)):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
            module.instances[name] = (kind, line_of(found.start()), found.start(), end)
        for found in re.finditer(r"\bbegin\s*:\s*(\w+)", body):
            module.labels.add(found.group(1))
        for number in range(module.first, module.last + 1):
            line = module.lines[number - 1]
            found = re.match(r"\s*(input|output|inout)\b.*?(\w+)\s*(?:\[[^\]]*\]\s*)*[,)]?\s*$", line)
            if found:
                module.ports[found.group(2)] = (found.group(1), number)
        self.bodies[module.name] = (body, line_of)

    def module(self, name):
        if name not in self.modules:
            raise MapError(f"module {name} is not in the RTL")
        return self.modules[name]

    def assignments(self, module, base):
        """Lines that assign base by a nonblocking assignment, values first and reset constants after."""
        pattern = re.compile(rf"^\s*{re.escape(base)}\s*(?:\[[^\]]*\]\s*|\.\w+\s*)*<=(?!=)(.*)$")
        values, constants = [], []
        for number in range(module.first, module.last + 1):
            found = pattern.match(module.lines[number - 1])
            if found:
                (constants if LITERAL.match(found.group(1)) else values).append(number)
        return values or constants

    def connection(self, module, instance, port):
        """Line and expression of .port(...) in an instance."""
        body, line_of = self.bodies[module.name]
        _, _, start, end = module.instances[instance]
        found = re.search(rf"\.{re.escape(port)}\s*\(", body[start:end])
        if not found:
            raise MapError(f"{module.name}.{instance} has no connection to {port}")
        depth, stop = 0, start + found.end() - 1
        for stop in range(start + found.end() - 1, end + 1):
            depth += {"(": 1, ")": -1}.get(body[stop], 0)
            if depth == 0:
                break
        return line_of(start + found.start()), body[start + found.end():stop].strip()


def split_name(name):
    """Hierarchy, leaf and pin of a flat name: a.b.reg[3]$_DFF_P_/D."""
    name = name.replace("\\", "")
    pin = None
    if "/" in name:
        name, pin = name.rsplit("/", 1)
    name = re.sub(r"\$_\w*$", "", name)
    parts = name.split(".")
    return parts[:-1], parts[-1], pin


def base_of(segment):
    return re.sub(r"(\[\d+\])+$", "", segment)


class Mapper:
    def __init__(self, source, top):
        self.source = source
        self.top = top

    def walk(self, hierarchy):
        """Modules along an instance path, each with its parent and its instance name there."""
        module = self.source.module(self.top)
        trail = [(module, None, None)]
        for segment in hierarchy:
            name = base_of(segment)
            if name in module.instances:
                kind = module.instances[name][0]
                parent = module
                module = self.source.modules.get(kind)
                if module is None:
                    raise MapError(f"{segment} in {parent.name} is a cell ({kind}), not a module")
                trail.append((module, parent, name))
            elif name not in module.labels:
                raise MapError(f"{segment} is neither an instance nor a generate block of {module.name}")
        return trail

    def point(self, name):
        """RTL place of a path's start or end: kind, module, base name, assignment lines and pin."""
        try:
            return self.place(name)
        except MapError as error:
            raise MapError(f"{name}: {error}") from None

    def place(self, name):
        hierarchy, leaf, pin = split_name(name)
        if not hierarchy and pin is None:
            top = self.source.module(self.top)
            port = base_of(leaf)
            if port not in top.ports:
                raise MapError(f"{leaf} is not a port of {self.top}")
            return {"kind": "port", "module": top, "base": port, "lines": [top.ports[port][1]], "pin": None}
        trail = self.walk(hierarchy)
        module = trail[-1][0]
        base = base_of(leaf)
        if base in module.instances:
            kind = module.instances[base][0]
            inner = self.source.modules.get(kind)
            if inner is not None and inner.path.parent.name != "sram":
                raise MapError(f"{leaf} in {module.name} is an instance of {kind}, not a register")
            line, expression = self.source.connection(module, base, base_of(pin or ""))
            return {"kind": "macro" if inner else "cell", "module": module, "base": base, "lines": [line], "pin": pin,
                    "master": kind, "expression": expression, "trail": trail}
        lines = self.source.assignments(module, base)
        if not lines:
            raise MapError(f"no register {base} is assigned in {module.name} ({module.path.name})")
        return {"kind": "register", "module": module, "base": base, "lines": lines, "pin": pin}

    def driver(self, module, signal, depth=0):
        """Module and lines that drive an output port, followed into the instance that drives it, and
        whether they only tie it to a constant."""
        pattern = re.compile(rf"^\s*(?:assign\s+)?{re.escape(signal)}\s*(?:\[[^\]]*\]\s*)*(?:<=|=)(?!=)(.*)$")
        values, constants = [], []
        for number in range(module.first, module.last + 1):
            found = pattern.match(module.lines[number - 1])
            if found:
                (constants if LITERAL.match(found.group(1)) else values).append(number)
        if values or constants:
            return module, values or constants, not values
        for instance, (kind, _, _, _) in module.instances.items():
            inner = self.source.modules.get(kind)
            if inner is None:
                continue
            for port, (direction, _) in inner.ports.items():
                if direction != "output":
                    continue
                try:
                    _, expression = self.source.connection(module, instance, port)
                except MapError:
                    continue
                if expression == signal and depth < 8:
                    return self.driver(inner, port, depth + 1)
        raise MapError(f"nothing drives {signal} in {module.name}")

    def macro_input(self, point):
        """The wrapper line that feeds a macro input, or the parent's line where the wrapper passes a port on."""
        trail = point["trail"]
        module, parent, instance = trail[-1]
        line = point["lines"][0]
        if point["expression"] in module.ports and parent is not None:
            line, _ = self.source.connection(parent, instance, point["expression"])
            return parent.where(line)
        return module.where(line)


def where(point):
    module = point["module"]
    return ", ".join([module.where(point["lines"][0])] + [str(number) for number in point["lines"][1:3]])


def label(name, point):
    hierarchy, leaf, pin = split_name(name)
    flat = ".".join(hierarchy + [leaf])
    if point["kind"] == "port":
        return f"``{flat}`` (port)"
    if point["kind"] == "macro":
        return f"``{flat}/{pin}`` (macro pin, {point['master']})"
    if point["kind"] == "cell":
        return f"``{flat}/{pin}`` ({point['master']}, {where(point)})"
    return f"``{flat}`` ({where(point)})"


def limit_of(mapper, start, end):
    """The end's own line, where the notes name no line inside the path."""
    if end["kind"] == "register" and end["pin"] in SCAN_PINS:
        return "scan link, stitched in the layout"
    if end["kind"] == "register":
        return where(end)
    if end["kind"] in ("macro", "cell"):
        return mapper.macro_input(end)
    module, lines, tied = mapper.driver(end["module"], end["base"])
    place = where({"module": module, "lines": lines})
    return f"driven in the layout, tied at {place}" if tied else place


def key_of(point):
    if point["kind"] == "port":
        return f"port:{point['base']}"
    if point["kind"] in ("macro", "cell"):
        return f"{point['kind']}:{point['master']}/{point['pin']}"
    return f"{point['module'].name}.{point['base']}/{point['pin']}"


def read_notes(path, source):
    notes = []
    files = {module.path.name: len(module.lines) for module in source.modules.values()}
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise MapError(f"{path}:{number}: expected check, start, end, limiting line and note, tab separated")
            for place in filter(None, fields[3].split(", ")):
                file, _, at = place.partition(":")
                if file not in files or not at.isdigit() or not 0 < int(at) <= files[file]:
                    raise MapError(f"{path}:{number}: {place} is no line of the RTL")
            notes.append(fields)
    return notes


def note_for(notes, check, start, end, row):
    """Limiting line and note of the first entry that matches, or two empty strings."""
    for pattern_check, pattern_start, pattern_end, limit, text in notes:
        if fnmatch.fnmatchcase(check, pattern_check) and fnmatch.fnmatchcase(key_of(start), pattern_start) \
                and fnmatch.fnmatchcase(key_of(end), pattern_end):
            return limit, text.format(**row)
    return "", ""


def read_rows(folder, mode, corner):
    path = Path(folder) / f"{mode}_{corner}.tsv"
    if not path.is_file():
        raise MapError(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def list_table(title, header, rows, widths):
    out = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def comparison(rows_by_session, report):
    figures = json.loads(Path(report).read_text()).get("figures", {})
    out = []
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "SS"), ("setup", "FF")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            ours = [row for row in rows_by_session[(mode, corner)] if row["check"] == f"worst_{check}"]
            if key not in figures or not ours:
                raise MapError(f"no figure {key} in {report}, or no worst {check} in mode {mode} at {corner}")
            theirs = 1000.0 * figures[key]
            value = float(ours[0]["slack_ps"])
            out.append([f"{check}, mode {mode}, {corner}", f"{value:.1f}", f"{theirs:.1f}", f"{value - theirs:+.1f}"])
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", help="folder of MODE_CORNER.tsv from worst_paths.tcl")
    parser.add_argument("--rtl", nargs="+", default=["rtl", "sram"], help="folders of the RTL and the SRAM models")
    parser.add_argument("--top", default="parowan_dme")
    parser.add_argument("--notes", default="scripts/worst_paths_notes.tsv")
    parser.add_argument("--signoff-report", help="report.json of a sign-off run on the same layout")
    parser.add_argument("--output", help="reStructuredText tables")
    parser.add_argument("--map", nargs="+", metavar="NAME", help="map flat names alone and print them")
    args = parser.parse_args()

    try:
        mapper = Mapper(Source(args.rtl), args.top)
        if args.map:
            for name in args.map:
                point = mapper.point(name)
                print(f"{name}\t{point['kind']}\t{where(point)}")
            return 0
        if not args.reports or not args.output:
            parser.error("--reports and --output are needed unless --map is given")

        notes = read_notes(args.notes, mapper.source)
        sessions = {(mode, corner): read_rows(args.reports, mode, corner) for _, mode, corner, _ in TABLES}
        out = []
        missing = 0
        for check, mode, corner, title in TABLES:
            rows = [row for row in sessions[(mode, corner)] if row["check"] == check]
            if not rows:
                raise MapError(f"no {check} paths in mode {mode} at {corner}")
            table = []
            for row in rows:
                start = mapper.point(row["start"])
                end = mapper.point(row["end"])
                limit, note = note_for(notes, check, start, end, row)
                if not note:
                    missing += 1
                    print(f"worst_paths: no note for {check} {key_of(start)} -> {key_of(end)}")
                table.append([row["rank"], label(row["start"], start), label(row["end"], end), row["slack_ps"],
                              limit or limit_of(mapper, start, end), note])
            out += list_table(title, ["#", "start", "end", "slack (ps)", "limiting line", "possible change"],
                              table, [3, 24, 24, 7, 14, 28])
        if args.signoff_report:
            out += list_table("Worst slack against sign-off (ps)", ["check", "this report", "sign-off", "difference"],
                              comparison(sessions, args.signoff_report), [30, 14, 14, 14])
        Path(args.output).write_text("\n".join(out))
        print(f"worst_paths: {len(TABLES)} tables written to {args.output}, {missing} paths without a note")
    except (MapError, OSError, KeyError, ValueError) as error:
        print(f"worst_paths: cannot map, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
