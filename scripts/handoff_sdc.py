#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py
# Standalone hand-off SDC from the flow's written constraints
# ----------------------------------------------------------------------

import argparse
import re
import sys
import textwrap

RULE = "# " + "-" * 70
CORNERS = ["slow", "typ", "fast"]

REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]+)\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) ([-0-9.]+) (.*?)\[get_ports \{([^}]+)\}\]$")
PORT_COMMAND = re.compile(r"^(set_driving_cell|set_load) (.*?)\[get_ports \{([^}]+)\}\]$")

SECTIONS = [
    ("Clocks", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition")),
    ("Test controls and variation", ("set_case_analysis", "set_timing_derate")),
    ("Port delays", ("set_input_delay", "set_output_delay")),
    ("Port environment", ("set_driving_cell", "set_load", "set_input_transition")),
    ("Exceptions", ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")),
]


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_commands(path):
    """Commands of a written SDC, with continued lines joined."""
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append(re.sub(r"\s+", " ", (pending + line).strip()))
            pending = ""
    if pending:
        fail(f"{path}: file ends inside a command")
    return commands


def read_figures(path):
    """Clock arrivals at the reference registers and tree latencies by corner."""
    figures = {"arrival": {}, "latency": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] in ("mode", "setup", "hold", "output", "inner", "block"):
                continue
            try:
                if fields[0] == "arrival" and len(fields) == 6:
                    corner, clock, early, late, pin = fields[1:]
                    figures["arrival"][(corner, clock)] = (float(early), float(late), pin)
                elif fields[0] == "latency" and len(fields) == 5:
                    figures["latency"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    return figures


# ----------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------

def convert(commands, figures):
    references = {pin for _, _, pin in figures["arrival"].values()}
    converted = []
    for command in commands:
        if command.startswith("current_design"):
            continue
        reference = REFERENCE.search(command)
        if reference and reference.group(1) not in references:
            fail(f"no clock arrival for reference pin {reference.group(1)}")
        if command.startswith("set_driving_cell"):
            # Each corner takes the cell from its own library
            command = re.sub(r" -library \S+", "", command)
            command = re.sub(r" -input_transition_(rise|fall) [-0-9.]+", "", command)
        converted.append(command)
    return converted


def grouped(commands):
    """Port commands that differ only in their port, joined into one."""
    groups = {}
    order = []
    for command in commands:
        match = DELAY.match(command)
        if match:
            key = f"{match.group(1)} {match.group(2)} {match.group(3)}"
            port = match.group(4)
        else:
            match = PORT_COMMAND.match(command)
            if not match:
                order.append((command, None))
                continue
            key = f"{match.group(1)} {match.group(2)}"
            port = match.group(3)
        if key not in groups:
            groups[key] = []
            order.append((key, groups[key]))
        groups[key].append(port)
    result = []
    for key, ports in order:
        if ports is None:
            result.append(key)
            continue
        lines = []
        line = ""
        for port in sorted(ports, key=port_order):
            if len(line) + len(port) > 66:
                lines.append(line.rstrip())
                line = ""
            line += port + " "
        lines.append(line.rstrip())
        body = " \\\n    ".join(lines)
        result.append(f"{key}[get_ports {{ \\\n    {body} \\\n}}]")
    return result


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def header(args, figures):
    lines = [RULE, f"# {args.out.split('/')[-1]}", f"# {args.level} constraints in {args.mode} mode", RULE, ""]
    note = (f"Written from {args.run}, with the clock trees as built. Each port delay counts from the "
            "clock arrival at one register of the block (-reference_pin), as the block's budgets are "
            "defined, so the file holds at every corner. The arrivals that this implies are listed below "
            "in ns, at the reference register and over every clock pin of the tree, each early and late. "
            "With the block's timing view in place of its netlist, an input delay grows and an output "
            "delay shrinks by the reference register's arrival at the corner.")
    lines += textwrap.wrap(note, width=74, initial_indent="# ", subsequent_indent="# ")
    lines += [
        "#",
        "#   clock      corner   reference register   tree",
    ]
    for corner, clock in sorted(figures["arrival"], key=lambda key: (key[1], CORNERS.index(key[0]))):
        early, late, _ = figures["arrival"][(corner, clock)]
        tree = figures["latency"].get((corner, clock))
        tree_text = f"{tree[0]:6.3f} {tree[1]:6.3f}" if tree else "     -      -"
        lines.append(f"#   {clock:10} {corner:8} {early:6.3f} {late:6.3f}        {tree_text}")
    references = sorted({(clock, pin) for (_, clock), (_, _, pin) in figures["arrival"].items()})
    lines.append("#")
    for clock, pin in references:
        lines.append(f"#   reference of {clock}: {pin}")
    lines.append("")
    return lines


def write(args, commands, figures):
    sections = {title: [] for title, _ in SECTIONS}
    for command in commands:
        name = command.split()[0]
        for title, names in SECTIONS:
            if name in names:
                sections[title].append(command)
                break
        else:
            fail(f"command of no known kind: {command}")

    # The edges at the block's clock ports are the time origin
    sections["Clocks"].append("set_clock_latency -source 0.0000 [all_clocks]")

    lines = header(args, figures)
    for title, _ in SECTIONS:
        if not sections[title]:
            continue
        lines += [RULE, f"# {title}", RULE, ""]
        lines += grouped(sections[title])
        lines.append("")
    text = "\n".join(lines)
    if re.search(r"^\s*source\b|at_mean_arrival|/opt/|SIGNOFF_MODE", text, re.MULTILINE):
        fail("the written file still depends on the flow")
    with open(args.out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write a standalone SDC of one mode")
    parser.add_argument("--raw", required=True, help="SDC written by the layout program")
    parser.add_argument("--figures", required=True, help="clock arrivals written beside it")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--run", required=True, help="the database, as the header names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    if not figures["arrival"]:
        fail(f"{args.figures}: no clock arrivals")
    write(args, convert(read_commands(args.raw), figures), figures)


if __name__ == "__main__":
    main()
