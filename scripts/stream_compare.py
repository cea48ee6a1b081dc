#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_compare.py
# Output streams of the testbench on both kits' netlists
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
WORD_LINE = re.compile(r"^WORD (\d+) ([0-9a-fA-F]{16})$")
CASE_LINE = re.compile(r"^\S+: (\d+) words received, \d+ missing, (\d+) unexpected")

# Enable of each latch clock gate type: the term latched while the clock
# is low, and a term added after the latch
GATE_ENABLES = {
    "latch_posedge": ("{enable}", None),
    "latch_posedge_precontrol": ("{enable} | {test}", None),
    "latch_posedge_postcontrol": ("{enable}", "{test}"),
}


class KitAction(argparse.Action):
    """--kit starts a kit, and the kit options after it belong to that kit."""

    def __call__(self, parser, namespace, value, option):
        kits = getattr(namespace, "kits", None) or []
        if option == "--kit":
            kits.append({"name": value, "seed": 1, "netlist": None, "liberty": None,
                         "models": [], "parameters": []})
        elif not kits:
            parser.error("%s before any --kit" % option)
        elif option == "--model":
            kits[-1]["models"].append(value)
        elif option == "--parameter":
            kits[-1]["parameters"].append(value)
        elif option == "--seed":
            kits[-1]["seed"] = int(value)
        else:
            kits[-1][option.lstrip("-")] = value
        namespace.kits = kits


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build and log folder")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--build", required=True, help="bench build command with {files} {top} {dir}")
    parser.add_argument("--models", required=True, help="cell model command with {liberty} {out}")
    parser.add_argument("--start", action="append", required=True,
                        help="NAME=OPTIONS, the run options of one start state, with {seed}")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--time-limit", type=float, default=3600.0, help="seconds for builds and runs")
    parser.add_argument("--only", action="append", default=[], help="run name, such as test=k17")
    parser.add_argument("--allow-empty", action="append", default=[], help="run that may send no word")
    for option in ("--kit", "--seed", "--netlist", "--liberty", "--model", "--parameter"):
        parser.add_argument(option, action=KitAction, dest="kits")
    args = parser.parse_args()
    if not args.kits or len(args.kits) != 2:
        parser.error("exactly two kits are compared")
    for kit in args.kits:
        if not kit["netlist"] or not kit["liberty"]:
            parser.error("kit %s needs --netlist and --liberty" % kit["name"])
    return args


def fail(message):
    print("stream compare: FAIL, %s" % message)
    sys.exit(1)


def fill(template, **values):
    text = template
    for key, value in values.items():
        text = text.replace("{%s}" % key, value)
    return text


def run_command(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def liberty_cell_bodies(path, names):
    """Text of each named cell group of a Liberty file."""
    text = open(path).read()
    bodies = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z_]\w*)"?\s*\)\s*\{', text):
        if match.group(1) not in names:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        bodies[match.group(1)] = text[match.end():index]
    return bodies


def clock_gate_model(name, body):
    kind = re.search(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?', body)
    if not kind or kind.group(1) not in GATE_ENABLES:
        return None
    roles = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
        for role in ("clock", "enable", "test", "out"):
            if re.search(r"clock_gate_%s_pin\s*:\s*\"?true" % role, pin.group(2)):
                roles[role] = pin.group(1)
    latched, after = GATE_ENABLES[kind.group(1)]
    if "clock" not in roles or "enable" not in roles or "out" not in roles:
        return None
    if ("{test}" in latched or after) and "test" not in roles:
        return None

    inputs = [roles[role] for role in ("clock", "enable", "test") if role in roles]
    enable = fill(latched, enable=roles["enable"], test=roles.get("test", ""))
    gate = "enable_latch" if not after else "(enable_latch | %s)" % fill(after, test=roles["test"])
    lines = ["module %s (%s);" % (name, ", ".join([roles["out"]] + inputs)),
             "    output %s;" % roles["out"]]
    lines += ["    input  %s;" % pin for pin in inputs]
    lines += ["    reg    enable_latch;",
              "    always @(%s)" % " or ".join(inputs),
              "        if (!%s)" % roles["clock"],
              "            enable_latch = %s;" % enable,
              "    assign %s = %s & %s;" % (roles["out"], roles["clock"], gate),
              "endmodule",
              ""]
    return "\n".join(lines)


def prepare_kit(kit, args, folder, deadline):
    """Cell and macro models and the file list of one kit; returns the list."""
    netlist = os.path.abspath(kit["netlist"])
    if not os.path.isfile(netlist):
        return None, "netlist %s not found" % kit["netlist"]
    netlist_text = open(netlist).read()
    defined = set(MODULE.findall(netlist_text))
    used = set(match.group(1) for match in INSTANCE.finditer(netlist_text)) - defined
    used.discard("module")

    cells = os.path.join(folder, "cells.v")
    status = run_command(fill(args.models, liberty=kit["liberty"], out=cells),
                         os.path.join(folder, "models.log"), max(1.0, deadline - time.time()))
    if status != 0 or not os.path.isfile(cells):
        return None, "cell models from %s failed, see %s/models.log" % (kit["liberty"], folder)
    modelled = set(MODULE.findall(open(cells).read()))

    # Macro models, copied with their parameters set
    sources = []
    for model in kit["models"]:
        text = open(model).read()
        for setting in kit["parameters"]:
            name, value = setting.split("=", 1)
            text = re.sub(r"(\bparameter\s+%s\s*=\s*)[^;,\n]+" % re.escape(name), r"\g<1>%s " % value, text)
        copy = os.path.join(folder, os.path.basename(model))
        with open(copy, "w") as out:
            out.write(text)
        sources.append(copy)
        modelled |= set(MODULE.findall(text))

    # Clock gates from their Liberty attributes
    missing = used - modelled
    gates = []
    for name, body in sorted(liberty_cell_bodies(kit["liberty"], missing).items()):
        model = clock_gate_model(name, body)
        if model:
            gates.append(model)
            missing.discard(name)
    if missing:
        return None, "no model for %s" % ", ".join(sorted(missing))
    gate_file = os.path.join(folder, "clock_gates.v")
    with open(gate_file, "w") as out:
        out.write("\n".join(gates))

    files = [cells, gate_file] + sources + [netlist]
    return files, None


def build_kit(kit, args, bench, deadline):
    folder = os.path.join(args.work, kit["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    files, problem = prepare_kit(kit, args, folder, deadline)
    if problem:
        return None, problem, 0.0
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files + [os.path.join(ROOT, path) for path in bench["files"]]) + "\n")
    build_dir = os.path.join(folder, "obj")
    command = fill(args.build, files=file_list, top=bench["top"], dir=build_dir)
    status = run_command(command, os.path.join(folder, "build.log"), max(1.0, deadline - time.time()))
    binary = os.path.join(build_dir, "bench")
    if status is None:
        return None, "build out of time, the netlist could not be simulated in the time given", 0.0
    if status != 0 or not os.path.isfile(binary):
        return None, "build failed, see %s/build.log" % folder, 0.0
    return binary, None, time.time() - start


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_run(log_path):
    words = []
    counted = 0
    verdict = None
    errors = []
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            word = WORD_LINE.match(line)
            if word:
                words.append((int(word.group(1)), int(word.group(2), 16)))
                continue
            case = CASE_LINE.match(line)
            if case:
                counted += int(case.group(1)) + int(case.group(2))
            if line.startswith("BENCH "):
                verdict = line
            if line.startswith(("ERROR", "%Error", "%Fatal")) and len(errors) < 3:
                errors.append(line)
    return words, counted, verdict, errors


def simulate(kit, binary, start, plusargs, period, args, deadline):
    start_name, start_options = start
    folder = os.path.join(args.work, kit["name"])
    log_name = "%s_%s.log" % (start_name, run_name(plusargs).replace("=", "_").replace(",", "_"))
    log_path = os.path.join(folder, log_name)
    command = " ".join([shlex.quote(binary), plusargs, "+print_words",
                        fill(start_options, seed=str(kit["seed"])), "+period_ns=%g" % period])
    began = time.time()
    status = run_command(command, log_path, max(1.0, deadline - time.time()))
    seconds = time.time() - began
    result = {"seconds": seconds, "log": log_path, "words": [], "problem": None}
    if status is None:
        result["problem"] = "out of time after %.0f s, the netlist could not be simulated in the time given" % seconds
        return result
    words, counted, verdict, errors = read_run(log_path)
    result["words"] = words
    if status != 0 or verdict != "BENCH PASS" or errors:
        detail = errors[0] if errors else (verdict or "no verdict, exit %s" % status)
        result["problem"] = "bench failed (%s)" % detail
    elif len(words) != counted:
        result["problem"] = "%d words printed, the bench counted %d" % (len(words), counted)
    return result


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    if len(left) != len(right):
        return min(len(left), len(right))
    return None


def describe(stream, index):
    if index >= len(stream):
        return "nothing"
    return "%016x at cycle %d" % (stream[index][1], stream[index][0])


def main():
    args = parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deadline = time.time() + args.time_limit
    starts = [tuple(text.split("=", 1)) for text in args.start]

    design = json.load(open(args.design))
    bench = design["bench"]
    period = float(design["clocks"][0]["period_ns"])
    all_runs = bench["plusargs"]
    runs = [plusargs for plusargs in all_runs if not args.only or run_name(plusargs) in args.only]
    if not runs:
        fail("no run matches %s" % ", ".join(args.only))
    subset = len(runs) < len(all_runs)
    if subset:
        print("stream compare: SUBSET, %d of %d runs: %s" % (len(runs), len(all_runs),
                                                             ", ".join(run_name(run) for run in runs)))

    # Builds, both kits side by side
    binaries = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        builds = {kit["name"]: pool.submit(build_kit, kit, args, bench, deadline) for kit in args.kits}
        for kit in args.kits:
            binary, problem, seconds = builds[kit["name"]].result()
            if problem:
                fail("%s: %s" % (kit["name"], problem))
            print("%-8s built in %.0f s from %s (seed %d)" % (kit["name"], seconds, kit["netlist"], kit["seed"]))
            binaries[kit["name"]] = binary

    # Runs, both kits of a run side by side
    jobs = [(start, run, kit) for start in starts for run in runs for kit in args.kits]
    results = {}
    lock = threading.Lock()

    def one(job):
        start, run, kit = job
        result = simulate(kit, binaries[kit["name"]], start, run, period, args, deadline)
        with lock:
            results[(start[0], run, kit["name"])] = result
            print("%-8s %-8s %-22s %7d words  %6.0f s  %s" % (
                kit["name"], start[0], run_name(run), len(result["words"]), result["seconds"],
                result["problem"] or "pass"), flush=True)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(one, jobs))

    # Comparison
    left, right = [kit["name"] for kit in args.kits]
    print()
    print("%-8s %-22s %12s %12s %9s %9s  %s" % ("start", "run", left + " words", right + " words",
                                               left + " s", right + " s", "result"))
    problems = []
    failed = 0
    compared = 0
    for start_name, _ in starts:
        for run in runs:
            a = results[(start_name, run, left)]
            b = results[(start_name, run, right)]
            name = "%s %s" % (start_name, run_name(run))
            index = first_difference(a["words"], b["words"])
            if index is None:
                verdict = "identical"
            else:
                verdict = "differ at word %d" % index
                problems.append("%s: word %d is %s on %s and %s on %s" % (
                    name, index, describe(a["words"], index), left, describe(b["words"], index), right))
            if not a["words"] and not b["words"] and run_name(run) not in args.allow_empty:
                verdict = "empty"
                problems.append("%s: no output word on either kit" % name)
            for kit, result in ((left, a), (right, b)):
                if result["problem"]:
                    verdict += ", failed on " + kit
                    problems.append("%s on %s: %s" % (name, kit, result["problem"]))
            if verdict == "identical":
                compared += len(a["words"])
            else:
                failed += 1
            print("%-8s %-22s %12d %12d %9.0f %9.0f  %s" % (start_name, run_name(run), len(a["words"]),
                                                           len(b["words"]), a["seconds"], b["seconds"], verdict))
    print()
    for problem in problems:
        print("  " + problem)
    total = len(runs) * len(starts)
    if problems:
        fail("%d of %d runs" % (failed, total))
    if subset:
        print("stream compare: FAIL, only %d of %d runs compared (%d words identical)" % (
            len(runs), len(all_runs), compared))
        sys.exit(1)
    print("stream compare: PASS, %d words identical over %d runs" % (compared, total))


if __name__ == "__main__":
    main()
