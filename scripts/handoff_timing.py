#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_timing.py
# Read-back slack of the hand-off views against the flow's
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys

TOLERANCE = 0.020   # ns between the read-back and the flow
CORNERS   = ["slow", "fast"]
CHECKS    = ["setup", "hold"]
KINDS     = ["all", "output", "inner"]


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def slack_value(text, path):
    if text == "none":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: slack not understood: {text}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_readback(path):
    """Slacks of the read-back session, its unannotated drivers and its warnings."""
    slacks = {}
    unannotated = None
    problems = []
    for line in open_text(path).splitlines():
        fields = line.split()
        if line.startswith(("Warning", "Error", "readback session ended")):
            problems.append(line.strip())
            continue
        if not fields or fields[0] != "readback":
            continue
        if fields[1] == "unannotated" and len(fields) == 3:
            unannotated = int(fields[2])
        elif len(fields) == 4 and fields[1] in CHECKS:
            slacks[("all", fields[1], fields[2])] = slack_value(fields[3], path)
        elif len(fields) == 5 and fields[1] in KINDS + ["block"] and fields[2] in CHECKS:
            slacks[(fields[1], fields[2], fields[3])] = slack_value(fields[4], path)
        else:
            raise Unreadable(f"{path}: line not understood: {line.strip()}")
    if unannotated is None:
        raise Unreadable(f"{path}: no count of unannotated drivers")
    return slacks, unannotated, problems


def read_figures(path):
    """Slacks of the flow's session on the final database, and the spread
    between early and late clock arrival at the reference registers."""
    slacks = {}
    spread = {}
    for line in open_text(path).splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in CHECKS:
            slacks[("all", fields[0], fields[1])] = slack_value(fields[2], path)
        elif len(fields) == 4 and fields[0] in KINDS + ["block", "report"] and fields[1] in CHECKS:
            slacks[(fields[0], fields[1], fields[2])] = slack_value(fields[3], path)
        elif len(fields) == 6 and fields[0] == "arrival":
            corner, early, late = fields[1], float(fields[3]), float(fields[4])
            spread[corner] = max(spread.get(corner, 0.0), late - early)
    return slacks, spread


def read_flow_report(path):
    """Worst setup and hold of the flow's final timing report.

    The top's report gives one worst slack over both corners, the
    partition's one for each corner.
    """
    text = open_text(path)
    slacks = {}
    for check, kind in (("setup", "max"), ("hold", "min")):
        match = re.search(rf"^worst slack {kind}\s+(\S+)$", text, re.MULTILINE)
        if match:
            slacks[(check, "both corners")] = slack_value(match.group(1), path)
            continue
        match = re.search(rf"^worst {check}\s+(\S+)\s+(\S+)$", text, re.MULTILINE)
        if match:
            slacks[(check, "slow")] = slack_value(match.group(1), path)
            slacks[(check, "fast")] = slack_value(match.group(2), path)
            continue
        raise Unreadable(f"{path}: no worst {check} slack")
    return slacks


def figure(slacks, key, path):
    if key not in slacks:
        raise Unreadable(f"{path}: no {key[0]} {key[1]} slack at {key[2]}")
    return slacks[key]


def picoseconds(difference):
    return "  same" if difference == 0 else f"{difference * 1000:+4.0f} ps"


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def judge(ours, theirs, spread):
    """Verdict on one check of one corner, with its reason.

    The paths that end elsewhere than at an output must agree. A path to
    an output may differ by up to the spread between early and late clock
    arrival at its reference register, because the open timer takes that
    register at its late arrival for setup and the layout program at its
    early arrival, with credit for the clock path that both ends share.
    The worst path of either side may be that output path.
    """
    inner = ours["inner"] - theirs["inner"]
    if abs(inner) > TOLERANCE:
        return "FAIL", (f"paths that end elsewhere than at an output {ours['inner']:+.3f} against "
                        f"{theirs['inner']:+.3f}")
    difference = ours["all"] - theirs["all"]
    if abs(difference) <= TOLERANCE:
        return "agree", ""
    output = ours["output"] - theirs["output"]
    if abs(output) <= spread + TOLERANCE:
        if ours["all"] == ours["output"]:
            return "explained", (f"the worst path ends at an output, whose reference register the two timers "
                                 f"take at different arrivals ({output * 1000:+.0f} ps, within the "
                                 f"{spread * 1000:.0f} ps between its early and late arrival); every other "
                                 f"path {ours['inner']:+.3f} against {theirs['inner']:+.3f}")
        if theirs["all"] == theirs["output"]:
            return "explained", (f"the flow's worst path ends at an output, whose reference register the two "
                                 f"timers take at different arrivals (the read-back's outputs "
                                 f"{ours['output']:+.3f}, {output * 1000:+.0f} ps, within the "
                                 f"{spread * 1000:.0f} ps between its early and late arrival); every other "
                                 f"path {ours['inner']:+.3f} against {theirs['inner']:+.3f}")
    return "FAIL", (f"paths to outputs {ours['output']:+.3f} against {theirs['output']:+.3f}, "
                    f"other paths {ours['inner']:+.3f} against {theirs['inner']:+.3f}")


def judge_blocks(slacks, flow, key, verdict, reason):
    """Paths through the partitions must agree, whatever else does.

    They are decided by the partitions' timing views alone, so a view of
    another layout shows here first.
    """
    ours = slacks.get(("block",) + key)
    theirs = flow.get(("block",) + key)
    if ours is None and theirs is None:
        return verdict, reason
    if ours is None or theirs is None or abs(ours - theirs) > TOLERANCE:
        ours_text = "none" if ours is None else f"{ours:+.3f}"
        theirs_text = "none" if theirs is None else f"{theirs:+.3f}"
        return "FAIL", (f"paths through the partitions {ours_text} against {theirs_text}, so their "
                        f"timing views are not those that the flow timed")
    return verdict, reason


def compare(level, modes, report_path, report_figures, report_mode):
    """Print one line per mode and corner; return the count of failures."""
    failures = 0
    readback_worst = {}
    verdicts_by_check = {}
    for mode, readback_path, figures_path in modes:
        slacks, unannotated, problems = read_readback(readback_path)
        flow, spread = read_figures(figures_path)
        if problems:
            failures += 1
            print(f"{level:9} {mode:5} FAIL  {len(problems)} warnings or errors in reading the views, "
                  f"first: {problems[0]}")
        if unannotated:
            failures += 1
            print(f"{level:9} {mode:5} FAIL  {unannotated} loaded drivers without parasitics")
        for corner in CORNERS:
            if corner not in spread:
                raise Unreadable(f"{figures_path}: no clock arrival at {corner}")
            fields = []
            reasons = []
            verdicts = []
            for check in CHECKS:
                ours = {kind: figure(slacks, (kind, check, corner), readback_path) for kind in KINDS}
                theirs = {kind: figure(flow, (kind, check, corner), figures_path) for kind in KINDS}
                verdict, reason = judge(ours, theirs, spread[corner])
                verdict, reason = judge_blocks(slacks, flow, (check, corner), verdict, reason)
                verdicts_by_check[(mode, check, corner)] = verdict
                verdicts.append(verdict)
                if reason:
                    reasons.append(f"{check}: {reason}")
                fields.append(f"{check} {ours['all']:+.3f} (flow {theirs['all']:+.3f}, "
                              f"{picoseconds(ours['all'] - theirs['all'])})")
                readback_worst[(mode, check, corner)] = ours["all"]
            verdict = "FAIL" if "FAIL" in verdicts else "explained" if "explained" in verdicts else "agree"
            failures += verdict == "FAIL"
            print(f"{level:9} {mode:5} {corner:4}  {'  '.join(fields)}  {verdict}")
            for reason in reasons:
                print(f"{'':16}{reason}")

    # The flow's own report of the final database. Where it differs, the
    # difference must come from the report's reading of the constraints:
    # the same reading on the same database must give the report's figure.
    report = read_flow_report(report_path)
    again, _ = read_figures(report_figures)
    for (check, where), theirs in sorted(report.items()):
        corners = CORNERS if where == "both corners" else [where]
        ours = min(readback_worst[(report_mode, check, corner)] for corner in corners)
        difference = ours - theirs
        line = (f"{level:9} {report_mode:5} {check} against the flow's final report, {where}: "
                f"{ours:+.3f} against {theirs:+.3f} ({picoseconds(difference).strip()})")
        if abs(difference) <= TOLERANCE:
            print(f"{line}  agree")
            continue
        reread = min(figure(again, ("report", check, corner), report_figures) for corner in corners)
        same_reading = all(verdicts_by_check[(report_mode, check, corner)] != "FAIL" for corner in corners)
        if abs(reread - theirs) <= TOLERANCE and same_reading:
            print(f"{line}  explained")
            print(f"{'':16}the report's own constraints give {reread:+.3f} on this database; they leave "
                  f"scan_en free and count the port budgets from registers picked on the tree before routing, "
                  f"where the hand-off's are read as sign-off reads them, as compared above")
        elif not same_reading:
            failures += 1
            print(f"{line}  FAIL")
            print(f"{'':16}the read-back differs from the flow's reading of the same constraints too")
        else:
            failures += 1
            print(f"{line}  FAIL")
            print(f"{'':16}the report's own constraints give {reread:+.3f} on this database, so the "
                  f"report is not of this database")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the read-back slack of the hand-off views with the flow's")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="MODE:READBACK_LOG:FIGURES",
                        help="mode with its read-back log and the flow's figures")
    parser.add_argument("--report", required=True, help="the flow's final timing report")
    parser.add_argument("--report-figures", required=True,
                        help="slack of the same database as the report's constraints read it")
    parser.add_argument("--report-mode", default="func", help="mode of the flow's report")
    args = parser.parse_args()

    modes = []
    for item in args.mode:
        parts = item.split(":")
        if len(parts) != 3:
            parser.error(f"--mode {item}: expected MODE:READBACK_LOG:FIGURES")
        modes.append(parts)
    try:
        failures = compare(args.level, modes, args.report, args.report_figures, args.report_mode)
    except Unreadable as error:
        print(f"{args.level:9} FAIL  figure not read: {error}")
        failures = 1
    print(f"{args.level} read-back timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
