#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Workload power of one sign-off run by group, by unit and by register
# ----------------------------------------------------------------------
"""Reads the sign-off's power table of every instance (power/instances.tsv),
the activity that the power was computed with (activity/activity.tcl) and
the sign-off figures (report.json) of one level, and prints:

- power by group: clock tree, clock gates, registers, combinational
  logic, macros, with the sign-off's own group figures beside them;
- power by unit, split the same way;
- macro accesses: the share of cycles with each port enabled, and the
  accesses a block of 2048 cycles that this gives;
- clock-gate coverage: registers behind a gate, the share of cycles that
  each gate is open, and registers clocked every cycle that hold their
  value in most cycles;
- the register groups with the largest power.

A missing file or an unparsed line stops the script with exit status 1.
"""

import argparse
import collections
import json
import os
import re
import sys

BLOCK_CYCLES = 2048

PART_UNITS = [
    (r"^u_operands\.g_buffer\[\d+\]\.u_sram\.", "sample buffers"),
    (r"^u_writer\.", "sample writer"),
    (r"^u_operands\.", "operand registers"),
    (r"^g_cell\[\d+\]\.", "cells"),
    (r"^g_bank\[\d+\]\.", "banks"),
    (r"^u_export\.", "export stage"),
    (r"^u_sequencer\.", "sequencer"),
]

TOP_UNITS = [
    (r"^u_part\d\b", "partitions"),
    (r"^u_ingress\.", "ingress"),
    (r"^u_tracker\.u_\w+\.u_macro$", "tracker macros"),
    (r"^u_tracker\.", "tracker"),
    (r"^u_requant\.", "requantizer"),
    (r"^u_distrib\.", "distributor"),
    (r"^u_auto_link\.", "chain links"),
    (r"^u_auto_queue\.", "autocorrelation queue"),
    (r"^u_merger\.", "merger"),
    (r"^u_regs\.", "registers (AXI)"),
]

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)")
SPARE = re.compile(r"^spare")


def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail("unparsed activity line: " + line[:120])
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in " + path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("unparsed instance line: " + line[:120])
            rows.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4]),
                         float(fields[5])))
    return rows


def group_of(name, cell):
    if cell.startswith("RM_") or cell.startswith("xeng_"):
        return "macros"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if "dfrbp" in cell or "dllr" in cell or "dlhq" in cell:
        return "registers"
    return "combinational"


def unit_of(name, units):
    if CLOCK_TREE.match(name):
        return "clock tree"
    if SPARE.match(name):
        return "spare cells"
    for pattern, unit in units:
        if re.search(pattern, name):
            return unit
    if "." in name:
        return name.split(".")[0]
    return "cells named by synthesis or layout, no unit"


def register_base(name):
    base = re.sub(r"\$.*", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return base


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [".. table:: " + title, "", "   " + rule,
           "   " + "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), "   " + rule]
    for row in rows:
        out.append("   " + "  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    out += ["   " + rule, ""]
    return "\n".join(out)


def compare(args):
    """Power of each fix's instances, and of each group, before and after."""
    sides = []
    for folder in (args.compare, args.report_dir):
        path = os.path.join(folder, "power/instances.tsv")
        if not os.path.isfile(path):
            fail("missing " + path)
        figures = json.load(open(os.path.join(folder, "report.json"))).get("figures", {})
        if "power_mw" not in figures:
            fail("no power_mw in the sign-off report of " + folder)
        sides.append((read_instances(path), figures))
    fixes = []
    for item in args.fix:
        if "=" not in item:
            fail("a fix is NAME=REGEX, not " + item)
        name, pattern = item.split("=", 1)
        fixes.append((name, re.compile(pattern)))
    out = []
    for name, pattern in fixes:
        row = [name]
        for rows, _ in sides:
            matched = [total for inst, cell, _, _, _, total in rows if pattern.search(inst)]
            row += [len(matched), "%.3f" % (sum(matched) * 1e3)]
        row.append("%.3f" % (float(row[4]) - float(row[2])))
        out.append(row)
    print(table("Power of each fix's instances before and after",
                ["fix", "instances before", "mW before", "instances after", "mW after", "change mW"], out))
    out = []
    for group in ["clock tree", "clock gates", "registers", "combinational", "macros"]:
        row = [group]
        for rows, _ in sides:
            row.append("%.3f" % (sum(r[5] for r in rows if group_of(r[0], r[1]) == group) * 1e3))
        row.append("%.3f" % (float(row[2]) - float(row[1])))
        out.append(row)
    row = ["sign-off power_mw"] + ["%.3f" % figures["power_mw"] for _, figures in sides]
    row.append("%.3f" % (float(row[2]) - float(row[1])))
    out.append(row)
    print(table("Power by group before and after (mW)", ["group", "before", "after", "change"], out))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report_dir", help="the sign-off's folder of one level")
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--registers", type=int, default=25, help="register groups listed")
    parser.add_argument("--compare", help="the sign-off folder of the same level before a change")
    parser.add_argument("--fix", action="append", default=[],
                        help="NAME=REGEX: instances of one fix, compared before and after (with --compare)")
    args = parser.parse_args()
    if args.compare:
        compare(args)
        return

    for sub in ("power/instances.tsv", "activity/activity.tcl", "report.json"):
        if not os.path.isfile(os.path.join(args.report_dir, sub)):
            fail("missing " + os.path.join(args.report_dir, sub))
    activity = read_activity(os.path.join(args.report_dir, "activity/activity.tcl"))
    rows = read_instances(os.path.join(args.report_dir, "power/instances.tsv"))
    figures = json.load(open(os.path.join(args.report_dir, "report.json"))).get("figures", {})
    if "clk" not in activity:
        fail("no activity for the clock port")
    clock_toggles = activity["clk"][0]
    cycles_per_s = clock_toggles / 2
    units = PART_UNITS if args.level == "part" else TOP_UNITS

    groups = ["clock tree", "clock gates", "registers", "combinational", "macros"]
    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    count_group = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        by_group[group] += total
        count_group[group] += 1
        by_unit[unit_of(name, units)][group] += total

    total = sum(by_group.values())
    if "power_mw" not in figures:
        fail("no power_mw in the sign-off report")
    print("Level %s, sign-off power_mw %.3f, sum of instances %.3f mW" % (
        args.level, figures["power_mw"], total * 1e3))
    if args.level == "top":
        # The partitions' instances carry no power of their own in the table;
        # the sign-off counts each with the partition's own workload run.
        print("Partitions, the sign-off figure less the sum of instances: %.3f mW" % (
            figures["power_mw"] - total * 1e3))
    print()
    signoff_group = {"clock tree": None, "clock gates": None, "registers": "sequential_power_mw",
                     "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    out = []
    for group in groups:
        key = signoff_group[group]
        out.append([group, count_group[group], "%.3f" % (by_group[group] * 1e3),
                    "%.1f" % (100 * by_group[group] / total),
                    "%.3f" % figures[key] if key and key in figures else "-"])
    clock = (by_group["clock tree"] + by_group["clock gates"]) * 1e3
    out.append(["clock network (tree and gates)", count_group["clock tree"] + count_group["clock gates"],
                "%.3f" % clock, "%.1f" % (100 * clock / total / 1e3),
                "%.3f" % figures["clock_power_mw"] if "clock_power_mw" in figures else "-"])
    print(table("Power by group", ["group", "instances", "mW", "%", "sign-off group mW"], out))

    out = []
    for unit, counter in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        out.append([unit] + ["%.3f" % (counter[group] * 1e3) for group in groups]
                   + ["%.3f" % (sum(counter.values()) * 1e3)])
    print(table("Power by unit (mW)", ["unit"] + groups + ["total"], out))

    # Macro ports: share of cycles with the enable high
    out = []
    for name, cell, *_ in rows:
        if not cell.startswith("RM_"):
            continue
        for port in ("A", "B"):
            men = activity.get(name + ".%s_MEN" % port)
            if men is None:
                continue
            wen = activity.get(name + ".%s_WEN" % port, (0, 0))
            ren = activity.get(name + ".%s_REN" % port, (0, 0))
            out.append([name.replace(".u_macro", ""), port, "%.4f" % men[1], "%.4f" % wen[1], "%.4f" % ren[1],
                        "%.0f" % (men[1] * BLOCK_CYCLES)])
    print(table("Macro ports, share of cycles enabled over the whole run",
                ["macro", "port", "MEN", "WEN", "REN", "accesses a 2048-cycle block"], out))

    # Registers: gated or clocked every cycle, and how often they change
    gates = []
    registers = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "open": 0.0, "change": 0.0})
    free = {"count": 0, "power": 0.0}
    gated = {"count": 0, "power": 0.0}
    holding = {"count": 0, "power": 0.0}
    for name, cell, internal, switching, leakage, power in rows:
        group = group_of(name, cell)
        if group == "clock gates":
            gclk = activity.get(name + ".GCLK")
            if gclk is None:
                fail("no activity for the output of " + name)
            gates.append((name, gclk[0] / clock_toggles))
        if group != "registers":
            continue
        clock = activity.get(name + ".CLK", activity.get(name + ".GATE_N"))
        if clock is None:
            fail("no clock activity for " + name)
        output = activity.get(name + ".Q", activity.get(name + ".Q_N", (0.0, 0.0)))
        share_open = clock[0] / clock_toggles
        change = output[0] / cycles_per_s
        entry = registers[register_base(name)]
        entry["count"] += 1
        entry["power"] += power
        entry["open"] += share_open
        entry["change"] += change
        if share_open > 0.999:
            free["count"] += 1
            free["power"] += power
            if change < 0.1:
                holding["count"] += 1
                holding["power"] += power
        else:
            gated["count"] += 1
            gated["power"] += power
    out = [["behind a clock gate", gated["count"], "%.3f" % (gated["power"] * 1e3)],
           ["clocked every cycle", free["count"], "%.3f" % (free["power"] * 1e3)],
           ["clocked every cycle, output changes in under 10 % of cycles", holding["count"],
            "%.3f" % (holding["power"] * 1e3)],
           ["clock gates", len(gates), "-"]]
    print(table("Clock-gate coverage", ["registers", "count", "mW"], out))
    if gates:
        shares = sorted(share for _, share in gates)
        buckets = [(0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)]
        out = [["%.0f to %.0f %%" % (low * 100, min(high, 1.0) * 100),
                sum(1 for share in shares if low <= share < high)] for low, high in buckets]
        print(table("Clock gates by share of cycles open", ["open", "gates"], out))

    out = []
    for base, entry in sorted(registers.items(), key=lambda item: -item[1]["power"])[:args.registers]:
        count = entry["count"]
        out.append([base, count, "%.3f" % (entry["power"] * 1e3), "%.3f" % (entry["open"] / count),
                    "%.3f" % (entry["change"] / count)])
    print(table("Register groups with the largest power",
                ["register", "bits", "mW", "share of cycles clocked", "output changes a cycle"], out))


if __name__ == "__main__":
    main()
