#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py   Clock tree check over every mode and corner
# ============================================================================

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def run_session(mode, corner, args):
    work = Path(args.work)
    report = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ,
               CLOCK_TREE_MODE=mode,
               CLOCK_TREE_CORNER=corner,
               CLOCK_TREE_DEF=args.layout,
               CLOCK_TREE_SPEF=str(Path(args.parasitics) / f"{corner}.spef"),
               CLOCK_TREE_TARGETS=args.targets,
               CLOCK_TREE_REPORT=str(report))
    command = ["openroad", "-threads", "1", "-no_splash", "-exit", args.script]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, [f"FAIL {mode} {corner}: no result after {args.timeout} s"]
    lines = report.read_text().splitlines() if report.exists() else []
    faults = [line for line in lines if "FAIL" in line]
    finished = any(line.startswith(f"clock_tree: {mode} {corner}: ") and
                   ("faults" in line or "every figure" in line) for line in lines)
    if not finished:
        faults.append(f"FAIL {mode} {corner}: the session ended without its result "
                      f"(exit {status}, see {log})")
    elif status != 0 and not faults:
        faults.append(f"FAIL {mode} {corner}: exit {status} without a fault named")
    return mode, corner, lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the final layout")
    parser.add_argument("--parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--script", default=str(Path(__file__).with_name("check_clock_tree.tcl")))
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    missing = [path for path in [args.layout, args.targets, args.script] +
               [str(Path(args.parasitics) / f"{corner}.spef") for corner in args.corners]
               if not Path(path).is_file()]

    faults = [f"FAIL missing input {path}" for path in missing]
    sections = []
    if not missing:
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda session: run_session(*session, args), sessions))
        for mode, corner, lines, session_faults in results:
            sections.append(f"=== {mode} {corner}")
            sections.extend(lines or [])
            faults.extend(session_faults)

    summary = [f"=== {len(faults)} faults"] + faults
    text = "\n".join(["Clock tree report, made by scripts/check_clock_tree.py",
                      f"layout {args.layout}, parasitics {args.parasitics}, targets {args.targets}"] +
                     sections + summary) + "\n"
    Path(args.work, "report.txt").write_text(text)
    for line in summary:
        print(line)
    print(f"report: {Path(args.work, 'report.txt')}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
