#!/usr/bin/env python3
"""Counts the cells of a netlist or DEF by threshold voltage and holds the SLVT share to its limit."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Failure, read_def_text, read_settings, section_of, unescape
from check_scan_chains import Failure as NetlistFailure, read_netlist

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def kit_cells(platform):
    names = set()
    for lef in sorted((platform / "lef").glob("asap7sc7p5t_*.lef")):
        names.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    if not names:
        raise Failure(f"no standard-cell LEF in {platform / 'lef'}")
    return names


def masters_of_def(path):
    masters = {}
    for entry in section_of(read_def_text(path), "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[unescape(match.group(1))] = match.group(2)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    args = parser.parse_args()

    macro_masters = set(read_settings(args.settings)["macro_masters"].split())
    cells = kit_cells(Path(args.platform))
    if args.netlist:
        _, instances, _ = read_netlist(args.netlist)
        masters = {name: master for name, (master, _) in instances.items()}
    else:
        masters = masters_of_def(args.def_file)
    if not masters:
        raise Failure("no instances")

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {"fill and decap": 0, "tap": 0, "macro": 0}
    for name, master in masters.items():
        if master in macro_masters:
            excluded["macro"] += 1
            continue
        if master not in cells:
            raise Failure(f"{name}: {master} is no cell of the kit and no macro")
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise Failure(f"{name}: {master} names no threshold voltage")
        if PHYSICAL_ONLY.match(master):
            excluded["tap" if master.startswith("TAPCELL") else "fill and decap"] += 1
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1

    total = sum(counts.values())
    if not total:
        raise Failure("no logic cells")
    share = 100 * counts["SLVT"] / total
    source_file = args.netlist or args.def_file
    print("vt_mix: counts exclude fill, decap and tap cells, which hold no logic, and the macros")
    print("vt_mix: " + ", ".join(f"{flavour} {count}" for flavour, count in counts.items())
          + " (excluded: " + ", ".join(f"{kind} {count}" for kind, count in excluded.items()) + ")")
    if share > args.slvt_max_pct:
        print(f"check_vt_mix: FAIL SLVT {counts['SLVT']} of {total} cells ({share:.2f}%), over {args.slvt_max_pct:g}%, {source_file}")
        return 1
    print(f"check_vt_mix: pass, SLVT {counts['SLVT']} of {total} cells ({share:.2f}%), limit {args.slvt_max_pct:g}%, {source_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, NetlistFailure, OSError, KeyError, ValueError) as error:
        print(f"check_vt_mix: cannot check: {error}")
        sys.exit(2)
