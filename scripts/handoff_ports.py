#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_ports.py
# Port timing of the timing views against the final database
# ----------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_sdc import read_commands  # noqa: E402

TOLERANCE = 0.020   # ns between a view and the final database
CHECKS    = ("setup", "hold")
CORNERS   = ("slow", "typ", "fast")

HEADER_ARRIVAL = re.compile(r"^#\s+(\S+)\s+(slow|typ|fast)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+|-)\s+([-0-9.]+|-)\s*$")
HEADER_REFERENCE = re.compile(r"^#\s+reference of (\S+): (\S+)\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------
# Constraints at the clock ports
# ----------------------------------------------------------------------

def read_arrivals(path):
    """Early and late arrival at each clock's reference register by corner,
    from the header of a handed-off SDC: {(clock, corner): (early, late)},
    the reference registers by clock, and the latest arrival over every
    clock pin of the trees by corner."""
    arrivals = {}
    references = {}
    latest = {}
    for line in read_text(path).splitlines():
        if not line.startswith("#"):
            continue
        match = HEADER_ARRIVAL.match(line)
        if match:
            arrivals[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            if match.group(6) != "-":
                latest[match.group(2)] = max(latest.get(match.group(2), 0.0), float(match.group(6)))
            continue
        match = HEADER_REFERENCE.match(line)
        if match:
            references[match.group(1)] = match.group(2)
    if not arrivals:
        raise CheckError(f"{path}: no clock arrivals in the header")
    return arrivals, references, latest


def read_asynchronous(path):
    """Ports whose paths are bounded with the clock latency ignored."""
    ports = set()
    for command in read_commands(path):
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            for names in re.findall(r"get_ports \{([^}]+)\}", command):
                ports.update(names.split())
    return ports


def at_clock_ports(path, corner, free=()):
    """Commands of a handed-off SDC with every port delay counted from the
    clock port instead of the reference register, at one corner.

    An input delay grows by the register's arrival and an output delay
    shrinks by it, late for a late check at an input and an early one at
    an output, early otherwise. The driving cell is left out, as in the
    sessions that wrote the views, and so is case analysis on the ports
    named in free. The derates stay, because a view's arcs are written
    without them.
    """
    arrivals, references, _ = read_arrivals(path)
    try:
        commands = read_commands(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    converted = []
    for command in commands:
        name = command.split()[0]
        if name == "set_driving_cell":
            continue
        if name == "set_case_analysis" and any(f"{{{port}}}" in command for port in free):
            continue
        match = PORT_DELAY.match(command)
        if match and "-reference_pin" in command:
            kind, delay, rest = match.group(1), float(match.group(2)), match.group(3)
            clock = CLOCK.search(rest)
            reference = REFERENCE.search(rest)
            if not clock:
                raise CheckError(f"{path}: port delay without a clock: {command[:120]}")
            if references.get(clock.group(1)) != reference.group(1):
                raise CheckError(f"{path}: {reference.group(1)} is not the header's reference of {clock.group(1)}")
            if (clock.group(1), corner) not in arrivals:
                raise CheckError(f"{path}: no arrival of {clock.group(1)} at {corner}")
            early, late = arrivals[(clock.group(1), corner)]
            late_check = " -max" in rest
            if late_check == (" -min" in rest):
                raise CheckError(f"{path}: port delay needs exactly one of -min and -max: {command[:120]}")
            if kind == "set_input_delay":
                delay += late if late_check else early
            else:
                delay -= early if late_check else late
            command = f"{kind} {delay:.4f} {REFERENCE.sub('', rest)}"
        elif "-reference_pin" in command:
            raise CheckError(f"{path}: reference pin outside a port delay: {command[:120]}")
        converted.append(command)
    return converted


# ----------------------------------------------------------------------
# Wrapper netlist of a view
# ----------------------------------------------------------------------

def read_module_ports(path):
    """Ports of the first module of a netlist, as (direction, range, name)."""
    text = read_text(path)
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)(?=^\s*\S+\s+\S+\s*\(|\bendmodule\b)",
                      text, re.DOTALL | re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no module header")
    ports = []
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                            match.group(3), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            ports.append((direction, bus, name))
    if not ports:
        raise CheckError(f"{path}: no ports")
    return match.group(1), ports


def wrapper(module, ports):
    names = [name for _, _, name in ports]
    lines = [f"module {module}_view ({', '.join(names)});"]
    lines += [f"  {direction} {bus + ' ' if bus else ''}{name};" for direction, bus, name in ports]
    lines.append(f"  {module} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def read_slacks(path):
    """Worst slack of each port and check: {(port, check): slack or inf}."""
    slacks = {}
    problems = []
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if line.startswith(("Warning", "Error", "[ERROR", "[WARNING")):
            problems.append(line.strip())
            continue
        if fields[:1] == ["ports"] and fields[1:] == ["done"]:
            ended = True
            continue
        if fields[:1] != ["port"]:
            continue
        if len(fields) != 7 or fields[3] != "setup" or fields[5] != "hold":
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        for check, text in (("setup", fields[4]), ("hold", fields[6])):
            try:
                slacks[(fields[1], check)] = math.inf if text == "none" else float(text)
            except ValueError:
                raise CheckError(f"{path}:{number}: slack not understood: {text}")
    if not ended:
        raise CheckError(f"{path}: the session did not finish its list of ports")
    if not slacks:
        raise CheckError(f"{path}: no ports")
    return slacks, problems


def compare(view, flow, asynchronous=(), latest=0.0):
    """Differences of view against flow by port and check, failures, and
    the differences that are explained.

    An asynchronous input is bounded with the clock latency ignored, but a
    view can only hold it as a recovery arc from the clock port, which
    counts the insertion delay at the register. Its setup slack in the view
    may exceed the database's by up to the tree's latest arrival.
    """
    failures = []
    differences = []
    explained = []
    for key in sorted(set(view) | set(flow)):
        if key not in view or key not in flow:
            failures.append(f"port {key[0]} is timed {'only in the view' if key in view else 'only on the database'}")
            continue
        ours, theirs = view[key], flow[key]
        if math.isinf(ours) and math.isinf(theirs):
            continue
        if math.isinf(ours) != math.isinf(theirs):
            failures.append(f"{key[1]} of port {key[0]} is timed {'only on the database' if math.isinf(ours) else 'only in the view'}")
            continue
        difference = ours - theirs
        if key[0] in asynchronous and key[1] == "setup" and -TOLERANCE <= difference <= latest + TOLERANCE:
            if abs(difference) > TOLERANCE:
                explained.append(f"setup of asynchronous input {key[0]}: {ours:+.3f} in the view against "
                                 f"{theirs:+.3f} ({difference * 1000:+.0f} ps), the insertion delay that the view's "
                                 f"recovery arc counts (tree up to {latest * 1000:.0f} ps)")
            continue
        differences.append((abs(difference), difference, key, ours, theirs))
        if abs(difference) > TOLERANCE:
            failures.append(f"{key[1]} of port {key[0]}: {ours:+.3f} in the view against {theirs:+.3f} "
                            f"({difference * 1000:+.0f} ps)")
    return differences, failures, explained


def check(args):
    total = 0
    _, _, latest = read_arrivals(args.sdc)
    asynchronous = read_asynchronous(args.sdc)
    for item in args.corner:
        parts = item.split(":")
        if len(parts) != 3:
            raise CheckError(f"--corner {item}: expected CORNER:VIEW_LOG:FLOW_LOG")
        corner, view_path, flow_path = parts
        short = corner.split("_")[0]
        if short not in latest:
            raise CheckError(f"{args.sdc}: no tree arrival at {short}")
        view, view_problems = read_slacks(view_path)
        flow, flow_problems = read_slacks(flow_path)
        differences, failures, explained = compare(view, flow, asynchronous, latest[short])
        failures = [f"{len(view_problems)} warnings or errors in reading the view, first: {view_problems[0]}"
                    for _ in view_problems[:1]] + failures
        timed = sorted(differences, reverse=True)
        worst = {kind: max((entry for entry in timed if entry[2][1] == kind), default=None) for kind in CHECKS}
        fields = []
        for check_name in CHECKS:
            entry = worst[check_name]
            if entry is None:
                fields.append(f"{check_name} -")
            else:
                _, difference, key, ours, theirs = entry
                fields.append(f"{check_name} {difference * 1000:+4.0f} ps ({key[0]}, {ours:+.3f} against {theirs:+.3f})")
        ports = len({key[0] for _, _, key, _, _ in differences})
        verdict = "FAIL" if failures else "explained" if explained else "agree"
        print(f"{args.level:9} {args.mode:5} {short:4}  {ports:3} ports  worst {'  '.join(fields)}  {verdict}")
        for reason in explained:
            print(f"{'':16}{reason}")
        for failure in failures[:12]:
            print(f"{'':16}{failure}")
        if len(failures) > 12:
            print(f"{'':16}and {len(failures) - 12} more")
        if flow_problems:
            print(f"{'':16}the database's session printed {len(flow_problems)} warnings, first: {flow_problems[0]}")
        total += len(failures)
    return total


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of a level's views with its final database")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="write a handed-off SDC with port delays at the clock ports")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--corner", required=True, choices=CORNERS)
    sdc.add_argument("--free", action="append", default=[], help="port whose case analysis is left out")
    sdc.add_argument("--out", required=True)
    netlist = commands.add_parser("wrapper", help="write a netlist that holds one instance of the level")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--out", required=True)
    compared = commands.add_parser("check", help="compare the port slacks of the views and the database")
    compared.add_argument("--level", required=True)
    compared.add_argument("--mode", required=True)
    compared.add_argument("--sdc", required=True, help="the handed-off SDC of the mode")
    compared.add_argument("--corner", action="append", required=True, metavar="CORNER:VIEW_LOG:FLOW_LOG")
    args = parser.parse_args()

    try:
        if args.command == "sdc":
            commands_text = at_clock_ports(args.sdc, args.corner, args.free)
            pathlib.Path(args.out).write_text("\n".join(commands_text) + "\n")
        elif args.command == "wrapper":
            module, ports = read_module_ports(args.netlist)
            pathlib.Path(args.out).write_text(wrapper(module, ports))
        else:
            failures = check(args)
            print(f"{args.level} {args.mode} view ports: {'FAIL' if failures else 'PASS'}")
            sys.exit(1 if failures else 0)
    except CheckError as error:
        if args.command == "check":
            print(f"{args.level:9} {args.mode:5} FAIL  not read: {error}")
            print(f"{args.level} {args.mode} view ports: FAIL")
        else:
            print(f"handoff_ports: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
