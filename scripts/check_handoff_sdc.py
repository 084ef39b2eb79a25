#!/usr/bin/env python3
"""Holds the integrator's SDC to the flow's: self-contained, read without a warning, same worst slack."""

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
    environment = dict(os.environ, NETLIST_FILE=args.netlist, SPEF_FILE=args.spef, SDC_FILE=str(sdc),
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
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the integrator's SDC of a mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--sta", required=True, help="the OpenSTA command line, without the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    # The flow picks the port budgets' reference register from the mean clock
    # arrival in each one-corner session, and the integrator's file fixes one
    # for both corners, so the fast corner's setup can move by a picosecond
    # or so (1.25 ps on layout r024).
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lines = []
    failures = []
    try:
        runs = []
        for entry in args.sdc:
            mode, _, sdc = entry.partition("=")
            if not Path(sdc).is_file():
                raise RuntimeError(f"{sdc} is missing")
            failures += literal_faults(sdc)
            runs += [(mode, corner, sdc) for corner in args.corners.split()]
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
