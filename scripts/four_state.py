#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py
# Four-state run of the top from power-up
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = "tests/four_state_tb.sv"
SUMMARY = re.compile(r"^four-state: (\d+) cycles checked, (\d+) words, (\d+) unknown values")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}")
    parser.add_argument("--library", action="append", default=[], help="cell models, read as a library")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", help="gate-level netlist of the same top, run after the RTL")
    parser.add_argument("--time-limit", type=float, default=3600.0, help="seconds for each run")
    return parser.parse_args()


def run(name, sources, args):
    folder = os.path.join(args.work, name)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    lines = ["-v %s" % path for path in args.library] + args.model + sources + [BENCH]
    with open(file_list, "w") as out:
        out.write("\n".join(lines) + "\n")

    log_path = os.path.join(folder, "simulation.log")
    command = args.simulate.replace("{files}", file_list)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.time_limit).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start

    result = {"name": name, "seconds": seconds, "cycles": 0, "words": 0, "unknown": 0, "problem": None}
    if status is None:
        result["problem"] = "out of time after %.0f s" % seconds
        return result
    verdict = None
    first_error = None
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        summary = SUMMARY.match(line)
        if summary:
            result["cycles"], result["words"], result["unknown"] = (int(value) for value in summary.groups())
        if line.startswith("BENCH "):
            verdict = line
        if first_error is None and line.startswith("ERROR"):
            first_error = line
    if status != 0 or verdict != "BENCH PASS":
        result["problem"] = first_error or verdict or "no verdict, exit %s" % status
    return result


def main():
    args = parse_args()
    args.work = os.path.abspath(args.work)
    runs = [("rtl", args.rtl)]
    if args.netlist:
        if not os.path.isfile(args.netlist):
            print("four-state: FAIL, netlist %s not found" % args.netlist)
            sys.exit(1)
        runs.append(("netlist", [os.path.abspath(args.netlist)]))

    results = [run(name, sources, args) for name, sources in runs]

    print("%-8s %14s %7s %9s %9s  %s" % ("design", "cycles checked", "words", "unknown", "seconds", "result"))
    for result in results:
        print("%-8s %14d %7d %9d %9.0f  %s" % (result["name"], result["cycles"], result["words"],
                                              result["unknown"], result["seconds"], result["problem"] or "pass"))
    failed = [result["name"] for result in results if result["problem"]]
    if failed:
        print("four-state: FAIL on %s, logs in %s" % (", ".join(failed), args.work))
        sys.exit(1)
    print("four-state: PASS on %s" % ", ".join(name for name, _ in runs))


if __name__ == "__main__":
    main()
