#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_job.py
# Job file and inputs of one equivalence check
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil


def strip_outputs(text, top, ports):
    """Turns the named outputs of the top module into plain wires."""
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:start.end()] + ", ".join(kept) + text[header_end:]
    for port in ports:
        text = re.sub(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                      r"\1wire\2%s;" % port, text, count=1, flags=re.M)
    return text


def tie_inputs(text, top, ties):
    """Turns the named inputs of the top module into wires held at a value."""
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ties]
    text = text[:start.end()] + ", ".join(kept) + text[header_end:]
    for port, value in ties.items():
        text, count = re.subn(r"^(\s*)input(\s+(?:wire\s+)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;\n\1assign %s = 1'b%s;" % (port, port, value), text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("no one-bit input %s in the netlist's top module" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--constants", default="", help="NAME=VALUE, blank separated")
    parser.add_argument("--reset", default="", help="NAME=LEVEL of the reset input")
    parser.add_argument("--reset-cycles", default="3")
    parser.add_argument("--remove", default="scan_out", help="outputs left out of both sides")
    parser.add_argument("--budget", default="1800", help="wall seconds")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="a library clock gate of the netlist may stand for a load enable of the reference")
    parser.add_argument("--mode", default="replace", help="replace, or reset: both sides after the reset")
    parser.add_argument("--tie", default="", help="NAME=VALUE inputs of the netlist alone, held, blank separated")
    args = parser.parse_args()

    inputs = os.path.join(args.work, "in")
    netlist = open(args.netlist).read()
    with open(os.path.join(inputs, "netlist.v"), "w") as out:
        netlist = strip_outputs(netlist, args.top, args.remove.split())
        if args.tie:
            netlist = tie_inputs(netlist, args.top, dict(item.split("=") for item in args.tie.split()))
        out.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)

    # Macros are library cells here, compared at their pins
    boxes = "in/%s.boxes" % os.path.basename(args.reference)
    constants = dict(item.split("=") for item in args.constants.split())

    lines = [
        "input_paths:",
        "  - ['in/%s', '%s']" % (os.path.basename(args.reference), boxes),
        "  - ['in/netlist.v', '%s']" % boxes,
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % os.path.abspath(lib) for lib in args.lib),
        "mode: %s" % args.mode,
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/stages']",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.budget,
        "report_json: report.json",
    ]
    if args.reset:
        name, level = args.reset.split("=")
        lines.append("reset: {%s: %s}" % (name, level))
        lines.append("reset_cycles: %s" % args.reset_cycles)
    if args.gates_as_enables:
        lines.append("clock_gates: as_enables")
    if constants:
        lines.append("constants: {%s}" % ", ".join("%s: %s" % item for item in constants.items()))
    with open(os.path.join(args.work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
