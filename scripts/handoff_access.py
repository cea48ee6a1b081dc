#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_access.py
# Wires and straps of a chip reaching an abstract's pins
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 0.0005   # um
ACROSS_SHARE   = 0.9      # of the block's width or height, for a strap
KINDS          = ("port", "pin", "wire", "supply_pin", "strap")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_facts(path):
    """Frame of the layout session: block outline, grid verdicts, and the
    rectangles of each net by kind, as {kind: {net: {element: [rect]}}}."""
    block = None
    grid = {}
    nets = []
    shapes = {kind: defaultdict(lambda: defaultdict(list)) for kind in KINDS}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "block" and len(fields) == 6:
                block = (fields[1], *map(float, fields[2:]))
            elif fields[0] == "grid" and len(fields) >= 3 and fields[2] in ("whole", "open"):
                grid[fields[1]] = " ".join(fields[2:])
            elif fields[0] == "net" and len(fields) == 2:
                nets.append(fields[1])
            elif fields[0] in KINDS and len(fields) == 8:
                kind, net, element, layer = fields[:4]
                shapes[kind][net][int(element)].append((layer, *map(float, fields[4:])))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if block is None:
        raise CheckError(f"{path}: no block outline")
    return block, grid, nets, shapes


def read_drc(path):
    """Violations of the rule check, as (type, sources, layer, box text)."""
    text = read_text(path)
    violations = []
    for match in re.finditer(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)",
                             text, re.MULTILINE):
        violations.append((match.group(1).strip(), match.group(2).strip(), match.group(4), match.group(3).strip()))
    if text.count("violation type:") != len(violations):
        raise CheckError(f"{path}: a violation not understood")
    return violations


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def touch(a, b):
    """Two rectangles on one layer that touch or overlap."""
    return (a[0] == b[0] and a[1] <= b[3] + EDGE_TOLERANCE and b[1] <= a[3] + EDGE_TOLERANCE
            and a[2] <= b[4] + EDGE_TOLERANCE and b[2] <= a[4] + EDGE_TOLERANCE)


def overlap(a, b):
    """Two rectangles on one layer that share an area."""
    return (a[0] == b[0] and min(a[3], b[3]) - max(a[1], b[1]) > EDGE_TOLERANCE
            and min(a[4], b[4]) - max(a[2], b[2]) > EDGE_TOLERANCE)


def components(elements):
    """Groups of elements joined by touching rectangles, as sets of keys.

    elements maps a key to the rectangles of one element, which are
    joined among themselves (the layers of a via).
    """
    keys = list(elements)
    parent = {key: key for key in keys}

    def find(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    by_layer = defaultdict(list)
    for key in keys:
        for rect in elements[key]:
            by_layer[rect[0]].append((rect, key))
    for items in by_layer.values():
        items.sort(key=lambda item: item[0][1])
        for index, (rect, key) in enumerate(items):
            for other, other_key in items[index + 1:]:
                if other[1] > rect[3] + EDGE_TOLERANCE:
                    break
                if touch(rect, other):
                    parent[find(key)] = find(other_key)
    groups = defaultdict(set)
    for key in keys:
        groups[find(key)].add(key)
    return list(groups.values())


def edge_of(rect, block):
    """Edge of the block that a pin touches, across for a strap over it."""
    _, x0, y0, x1, y1 = rect
    _, left, bottom, right, top = block
    for name, value, bound in (("west", x0, left), ("east", x1, right), ("south", y0, bottom), ("north", y1, top)):
        if abs(value - bound) <= EDGE_TOLERANCE:
            return name
    if x1 - x0 >= ACROSS_SHARE * (right - left) or y1 - y0 >= ACROSS_SHARE * (top - bottom):
        return "across"
    return "inside"


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_signals(nets, shapes):
    """Each signal net must join its port outside the outline to the
    block's pin. Returns (reached by layer, failures)."""
    reached = defaultdict(int)
    failures = []
    for net in nets:
        ports = shapes["port"].get(net, {})
        pins = shapes["pin"].get(net, {})
        wires = shapes["wire"].get(net, {})
        if not ports or not pins:
            failures.append(f"net {net} lacks its {'port' if not ports else 'block pin'}")
            continue
        if not wires:
            failures.append(f"net {net} has no wire")
            continue
        elements = {}
        for kind, group in (("port", ports), ("pin", pins), ("wire", wires)):
            for element, rects in group.items():
                elements[(kind, element)] = rects
        joined = any(any(kind == "port" for kind, _ in group) and any(kind == "pin" for kind, _ in group)
                     for group in components(elements))
        if joined:
            layer = next(iter(pins.values()))[0][0]
            reached[layer] += 1
        else:
            failures.append(f"net {net} is open between its port and the block's pin")
    return reached, failures


def check_supplies(block, grid, shapes):
    """Each supply pin of the block must share metal with a strap of the
    chip on its net, and the chip's straps of each net must hang together.
    Returns (pins reached by net and place, failures)."""
    reached = defaultdict(lambda: [0, 0])
    failures = []
    pins = shapes["supply_pin"]
    if not pins:
        failures.append("the block has no supply pins")
    for net in sorted(pins):
        straps = shapes["strap"].get(net, {})
        rects = [rect for group in straps.values() for rect in group]
        for element, group in sorted(pins[net].items()):
            for rect in group:
                place = f"{rect[0]} {edge_of(rect, block)}"
                reached[(net, place)][1] += 1
                if any(overlap(rect, strap) for strap in rects):
                    reached[(net, place)][0] += 1
                else:
                    failures.append(f"supply pin {net} on {rect[0]} at {rect[1]:.2f} {rect[2]:.2f} "
                                    f"{rect[3]:.2f} {rect[4]:.2f} is reached by no strap of the chip")
        parts = components(straps)
        if len(parts) > 1:
            failures.append(f"the chip's straps of {net} fall into {len(parts)} parts")
    for net in sorted(pins):
        verdict = grid.get(net)
        if verdict is None:
            failures.append(f"no verdict of the grid check on {net}")
        elif verdict != "whole":
            failures.append(f"the grid check finds {net} {verdict}")
    return reached, failures


def report(level, block, grid, nets, shapes, violations):
    failures = []
    reached, signal_failures = check_signals(nets, shapes)
    failures += signal_failures
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(reached.items()))
    print(f"{level:9} signal pins   {sum(reached.values()):4} of {len(nets):4} wired from outside the "
          f"outline ({layers or 'none'})")
    if not nets:
        failures.append("no signal nets")

    supplies, supply_failures = check_supplies(block, grid, shapes)
    failures += supply_failures
    for (net, place), (count, total) in sorted(supplies.items()):
        print(f"{level:9} supply pins   {count:4} of {total:4} {net} on {place}")

    print(f"{level:9} rule check    {len(violations):4} violations")
    for kind, sources, layer, box in violations:
        failures.append(f"{kind} of {sources} on {layer} at {box}")
    return failures


def bury(args):
    """Writes a copy of a LEF in which the first shape of each named pin
    lies a given depth inside its edge, so that the obstruction over the
    block lies across its access."""
    text = read_text(args.lef)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        raise CheckError(f"{args.lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    for name in args.pin:
        start = re.search(rf"^  PIN {re.escape(name)}\n", text, re.MULTILINE)
        if not start:
            raise CheckError(f"{args.lef}: no pin {name}")
        rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start.end())
        x0, y0, x1, y1 = map(float, rect.groups())
        depth = args.depth
        if abs(x0) <= EDGE_TOLERANCE:
            x0, x1 = x0 + depth, x1 + depth
        elif abs(x1 - width) <= EDGE_TOLERANCE:
            x0, x1 = x0 - depth, x1 - depth
        elif abs(y1 - height) <= EDGE_TOLERANCE:
            y0, y1 = y0 - depth, y1 - depth
        elif abs(y0) <= EDGE_TOLERANCE:
            y0, y1 = y0 + depth, y1 + depth
        else:
            raise CheckError(f"{args.lef}: the first shape of pin {name} touches no edge")
        moved = f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"
        text = text[:rect.start()] + moved + text[rect.end():]
        print(f"pin {name}: {rect.group(0)} moved to {moved}")
    with open(args.out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Check that a chip's wires and straps reach every pin of an abstract")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="judge the facts of an access session")
    check.add_argument("--level", required=True)
    check.add_argument("--facts", required=True, help="facts written by the access session")
    check.add_argument("--drc", required=True, help="report of the rule check on the frame")
    moved = commands.add_parser("bury", help="write a LEF whose obstruction lies across the access of some pins")
    moved.add_argument("--lef", required=True)
    moved.add_argument("--out", required=True)
    moved.add_argument("--pin", action="append", required=True)
    moved.add_argument("--depth", type=float, default=1.0, help="um")
    args = parser.parse_args()

    if args.command == "bury":
        try:
            bury(args)
        except CheckError as error:
            print(f"handoff_access: {error}", file=sys.stderr)
            sys.exit(1)
        return

    try:
        block, grid, nets, shapes = read_facts(args.facts)
        violations = read_drc(args.drc)
        failures = report(args.level, block, grid, nets, shapes, violations)
    except CheckError as error:
        failures = [f"not read: {error}"]
    for failure in failures[:40]:
        print(f"{args.level:9} FAIL  {failure}")
    if len(failures) > 40:
        print(f"{args.level:9} FAIL  and {len(failures) - 40} more")
    print(f"{args.level} pin access: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
