#!/usr/bin/env python3
"""Holds the integrator's SDC of each mode and corner to the flow's: self-contained, read without a warning, same worst slack."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLOW_SDC = "constraints/parowan_dme.sdc"
# Anything that needs Tcl beyond plain commands with literal arguments
NOT_LITERAL = [
    (re.compile(r"^\s*source\b"), "a source"),
    (re.compile(r"^\s*proc\b"), "a proc"),
    (re.compile(r"^\s*(set|if|foreach|for|while|expr|namespace|package)\b"), "a Tcl command"),
    (re.compile(r"\$"), "a Tcl variable"),
    (re.compile(r"\[(?!get_ports |get_pins |get_clocks |get_lib_cells |get_cells |get_nets |all_inputs|all_outputs)"), "a command substitution"),
]


# The first line names the file's mode and corner.
TITLE = re.compile(r"^# Parowan-DME .* constraints, mode (\S+) at (\S+), on the routed layout")


def title_faults(path, mode, corner):
    first = Path(path).read_text().partition("\n")[0]
    title = TITLE.match(first)
    if not title:
        return [f"{path}:1: no title line with the mode and corner: {first[:100]}"]
    if title.groups() != (mode, corner):
        return [f"{path}:1: written for mode {title.group(1)} at {title.group(2)}, given as mode {mode} at {corner}"]
    return []


def literal_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        # Names in braces are literal, brackets and dollar signs included
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for pattern, what in NOT_LITERAL:
            if pattern.search(bare):
                faults.append(f"{path}:{number}: {what}: {line[:100]}")
                break
    return faults


def session(args, sdc, corner, mode, work, flow):
    name = f"{'flow' if flow else 'handoff'}_{mode}_{corner}"
    result = work / f"{name}.result"
    log = work / f"{name}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, NETLIST_FILE=args.netlist, SPEF_FILE=args.spef[corner], SDC_FILE=str(sdc),
                       CORNER=corner, RESULT_FILE=str(result))
    environment.pop("SIGNOFF_MODE", None)
    if flow:
        environment["SIGNOFF_MODE"] = mode
    command = shlex.split(args.sta) + ["scripts/handoff_slack.tcl"]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    text = log.read_text()
    if status != 0 or not result.exists():
        raise RuntimeError(f"{name}: the session ended with {status} and no result, see {log}")
    figures = dict(line.split() for line in result.read_text().splitlines())
    start, end = text.find("handoff_slack: reading"), text.find("handoff_slack: read\n")
    if start < 0 or end < 0:
        raise RuntimeError(f"{name}: the SDC read is not marked in {log}")
    complaints = [line for line in text[start:end].splitlines()[1:] if re.search(r"warning|error", line, re.I)]
    return {key: float(value) for key, value in figures.items()}, complaints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True,
                        help="MODE:CORNER=FILE, the integrator's SDC of a mode at a corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE, the parasitics of a corner")
    parser.add_argument("--corners", default="SS TT FF", help="corners that every mode must have an SDC of")
    parser.add_argument("--sta", required=True, help="the OpenSTA command line, without the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    # Each file and the flow's constraints pick the port budgets' reference
    # register in a session of the same corner, so they should read the same
    # slack. The files written with both corners loaded kept one register for
    # both and came up to 2.15 ps off (mode shift at SS, revision A).
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lines = []
    failures = []
    try:
        corners = args.corners.split()
        spef = {}
        for entry in args.spef:
            corner, equals, path = entry.partition("=")
            if not equals or not path:
                raise RuntimeError(f"--spef {entry}: CORNER=FILE expected")
            spef[corner] = path
        runs = []
        given = set()
        for entry in args.sdc:
            key, equals, sdc = entry.partition("=")
            mode, colon, corner = key.partition(":")
            if not equals or not colon or not mode or not sdc:
                raise RuntimeError(f"--sdc {entry}: MODE:CORNER=FILE expected")
            if corner not in corners:
                raise RuntimeError(f"--sdc {entry}: corner {corner} is not one of {args.corners}")
            if (mode, corner) in given:
                raise RuntimeError(f"--sdc {entry}: mode {mode} at {corner} is given twice")
            if corner not in spef or not Path(spef[corner]).is_file():
                raise RuntimeError(f"no parasitics of corner {corner}")
            if not Path(sdc).is_file():
                raise RuntimeError(f"{sdc} is missing")
            failures += title_faults(sdc, mode, corner) + literal_faults(sdc)
            runs.append((mode, corner, sdc))
            given.add((mode, corner))
        for mode in sorted({mode for mode, _ in given}):
            missing = [corner for corner in corners if (mode, corner) not in given]
            if missing:
                raise RuntimeError(f"mode {mode} has no SDC at {', '.join(missing)}")
        args.spef = spef
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            pending = [(mode, corner, pool.submit(session, args, FLOW_SDC, corner, mode, work, True),
                        pool.submit(session, args, sdc, corner, mode, work, False)) for mode, corner, sdc in runs]
            for mode, corner, flow_run, handoff_run in pending:
                flow, _ = flow_run.result()
                handoff, complaints = handoff_run.result()
                failures += [f"{mode} {corner}: read with '{line.strip()}'" for line in complaints]
                for kind in ("setup", "hold"):
                    gap = handoff[f"{kind}_ps"] - flow[f"{kind}_ps"]
                    line = (f"{mode} {corner} {kind}: flow {flow[f'{kind}_ps']:.2f} ps, "
                            f"hand-off {handoff[f'{kind}_ps']:.2f} ps, difference {gap:+.2f} ps")
                    lines.append(line)
                    print(line, flush=True)
                    if abs(gap) > args.tolerance_ps:
                        failures.append(f"{line}, over {args.tolerance_ps} ps")
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"check_handoff_sdc: cannot check: {error}")
        return 2

    verdict = "PASS" if not failures else "FAIL"
    summary = [f"check_handoff_sdc: {verdict} {len(lines)} slack figures within {args.tolerance_ps} ps"
               if not failures else f"check_handoff_sdc: FAIL {failures[0]}"]
    Path(args.report).write_text("\n".join(lines + failures + summary) + "\n")
    for failure in failures:
        print(failure)
    print(summary[0])
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
