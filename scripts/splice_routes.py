#!/usr/bin/env python3
"""Put the routes of named nets from one DEF into another.

The base DEF keeps every other line as it is; each named net's entry in its
NETS section is replaced by that net's entry in the routed DEF.
"""

import argparse
import re
import sys


def fail(message):
    print(f"splice_routes: {message}", file=sys.stderr)
    sys.exit(1)


def net_entries(lines, path):
    """Start and end line of each net's entry in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                fail(f"{path}: net {name} has no end")
            return entries
        if not inside:
            continue
        if start is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"{path}:{number + 1}: expected a net")
            name = match.group(1).replace("\\", "")
            start = number
        if line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    fail(f"{path}: no NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    base = open(args.base).readlines()
    routes = open(args.routes).readlines()
    base_entries = net_entries(base, args.base)
    route_entries = net_entries(routes, args.routes)

    replacements = []
    unrouted = []
    for name in names:
        if name not in base_entries:
            fail(f"{name} is not in {args.base}")
        if name not in route_entries:
            fail(f"{name} is not among the routed nets of {args.routes}")
        start, end = route_entries[name]
        entry = routes[start:end]
        text = "".join(entry)
        pins = re.findall(r"\( \S+ \S+ \)", text.split("+", 1)[0])
        if len(pins) > 1 and "ROUTED" not in text:
            unrouted.append(name)
        replacements.append((base_entries[name], entry))
    if unrouted:
        fail(f"{len(unrouted)} nets have no route: {' '.join(unrouted[:10])}")

    output = []
    position = 0
    for (start, end), entry in sorted(replacements, key=lambda item: item[0][0]):
        output.extend(base[position:start])
        output.extend(entry)
        position = end
    output.extend(base[position:])
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice_routes: {len(replacements)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
