#!/usr/bin/env python3
"""Four-state reset check: no control output of the top is unknown once reset has acted."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "reset_x_tb"
BENCH_FILE = "tb/reset_x_tb.sv"
CELL_MODELS = "tb/cells"
CONTROL_OUTPUTS = ("s_ready", "n_valid")
TIME_LIMIT_S = 600

CYCLE_LINE = re.compile(r"^cycle (\d+) rst_n ([01xz]) s_ready ([01xz]) n_valid ([01xz])$", re.IGNORECASE)
SUMMARY_LINE = re.compile(r"^summary south_beats (\d+) north_beats (\d+) blocks (\d+) of (\d+) cycles (\d+)$")
TIMEOUT_LINE = re.compile(r"^summary timeout")


def source_files(rtl_root):
    """Macro models, cell models, the RTL in design order, then the bench."""
    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads((ROOT / "signoff" / "parowan_dme.toml").read_text())
    models = [ROOT / path for macro in config.get("macro", []) for path in macro.get("model", [])]
    cells = sorted((ROOT / CELL_MODELS).glob("*.sv"))
    rtl = [rtl_root / path for path in design["files"]]
    files = models + cells + rtl + [ROOT / BENCH_FILE]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError("missing sources: " + ", ".join(missing))
    return files


def patched_copy(patch, work):
    """The RTL with the patch applied, in a copy under work."""
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


def judge(lines):
    """Problems that stop a verdict, and the unknown control outputs after reset."""
    problems = []
    cycles = []
    summary = None
    for line in lines:
        line = line.strip()
        match = CYCLE_LINE.match(line)
        if match:
            cycles.append((int(match[1]), match[2].lower(), match[3].lower(), match[4].lower()))
        elif SUMMARY_LINE.match(line):
            summary = SUMMARY_LINE.match(line)
        elif TIMEOUT_LINE.match(line):
            problems.append(f"the bench timed out: {line}")
    if not cycles:
        problems.append("the simulator printed no cycle lines")
        return problems, [], 0, 0
    numbers = [cycle for cycle, _, _, _ in cycles]
    if numbers != list(range(1, len(numbers) + 1)):
        problems.append("the cycle lines are not consecutive from cycle 1")
    first_low = next((cycle for cycle, rst_n, _, _ in cycles if rst_n == "0"), None)
    if first_low is None:
        problems.append("rst_n is never sampled low")
        return problems, [], len(cycles), 0
    if summary is None:
        problems.append("the bench printed no summary")
    elif summary[3] != summary[4]:
        problems.append(f"only {summary[3]} of {summary[4]} blocks came out")

    unknown = []
    for cycle, _, s_ready, n_valid in cycles:
        if cycle < first_low:
            continue
        for name, value in zip(CONTROL_OUTPUTS, (s_ready, n_valid)):
            if value not in ("0", "1"):
                unknown.append((cycle, name, value))
    return problems, unknown, len(cycles), first_low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/reset_x", help="folder for the file list, log and patched copy")
    parser.add_argument("--simulator", default="tools/four_state_sim.sh",
                        help="four-state simulation hook, called as HOOK TOP FILE_LIST")
    parser.add_argument("--patch", help="run on a copy of rtl/ with this patch applied")
    parser.add_argument("--expect-unknown", action="store_true",
                        help="self-test: pass only if the check finds an unknown control output")
    args = parser.parse_args()

    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    try:
        rtl_root = patched_copy(Path(args.patch), work) if args.patch else ROOT
        files = source_files(rtl_root)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"check_reset_x: cannot check, {error}")
        return 2
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    hook = Path(args.simulator)
    if not hook.is_absolute():
        hook = ROOT / hook
    log = work / "simulation.log"
    try:
        result = subprocess.run([str(hook), BENCH_TOP, str(file_list)], cwd=work, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_reset_x: cannot check, the simulator did not run to its end: {error}")
        return 2
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"check_reset_x: cannot check, the simulator exited with {result.returncode}; see {log}")
        for line in (result.stdout + result.stderr).strip().splitlines()[-10:]:
            print(f"  {line}")
        return 2

    problems, unknown, count, first_low = judge(result.stdout.splitlines())
    if args.expect_unknown:
        if unknown and count:
            cycle, name, value = unknown[0]
            print(f"check_reset_x: self-test passed, the check failed on the patched copy: "
                  f"{name} is {value} in cycle {cycle}, {len(unknown)} unknown values in all")
            return 0
        print(f"check_reset_x: self-test failed, the patched copy gave no unknown control output "
              f"({'; '.join(problems) or 'every value known'}); see {log}")
        return 1

    if problems:
        for problem in problems:
            print(f"check_reset_x: cannot check, {problem}; see {log}")
        return 2
    if unknown:
        for cycle, name, value in unknown[:10]:
            print(f"check_reset_x: {name} is {value} in cycle {cycle}, after rst_n was sampled low in cycle {first_low}")
        print(f"check_reset_x: FAIL, {len(unknown)} unknown control output values after reset")
        return 1
    print(f"check_reset_x: PASS, {', '.join(CONTROL_OUTPUTS)} known in all {count - first_low + 1} cycles "
          f"from cycle {first_low}, when rst_n was first sampled low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
