#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_pins.py
# Pins of a hand-off abstract against the integration notes
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

EDGES          = ["west", "east", "north", "south", "across"]
SUPPLIES       = {"VDD", "VSS"}
ACROSS_SHARE   = 0.9                # of the block's width or height, for a strap
KEEPOUT_SHARE  = 0.2                # keep-out side as a share of the block's height
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID           = 0.0005             # um


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------

def read_table(path, title):
    """Rows of the named simple table: (port patterns, edges, layers)."""
    lines = read_text(path).splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == f".. table:: {title}"), None)
    if start is None:
        raise CheckError(f"{path}: no table '{title}'")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"\s*=+( +=+)*\s*", lines[index])]
    if len(rules) < 3:
        raise CheckError(f"{path}: table '{title}' is not a simple table")
    columns = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]

    def cell(line, index):
        end = columns[index + 1] if index + 1 < len(columns) else len(line)
        return line[columns[index]:end].strip()

    header = [cell(lines[rules[0] + 1], index) for index in range(len(columns))]
    if header[:1] != ["Ports"] or "Edge" not in header or "Layer" not in header:
        raise CheckError(f"{path}: table '{title}' needs the columns Ports, Edge and Layer, has {header}")

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [cell(line, index) for index in range(len(columns))]
        if cells[0] and any(cells[1:]) or not rows:
            rows.append(cells)
        else:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]

    table = []
    for cells in rows:
        patterns = re.findall(r"``([^`]+)``", cells[0])
        # Edges come before the first comma, which may start a place ("north, at the west end")
        edge_text = cells[header.index("Edge")].split(",")[0]
        edges = [word for word in re.findall(r"[a-z]+", edge_text) if word in EDGES]
        layers = re.findall(r"(?:Top)?Metal\d", cells[header.index("Layer")])
        if not patterns or not edges or not layers:
            raise CheckError(f"{path}: row of '{title}' not understood: {' | '.join(cells)}")
        table.append((patterns, edges, layers))
    return table


# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

def read_pins(path):
    """Block size, pin shapes and obstructions of the placed abstract."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "block":
                size = (float(fields[2]), float(fields[3]))
            elif fields[0] == "origin":
                origin = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin" and len(fields) == 7:
                pins.setdefault(fields[1], []).append((fields[2], *map(float, fields[3:])))
            elif fields[0] == "obstruction" and len(fields) == 6:
                obstructions.append((fields[1], *map(float, fields[2:])))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if size is None:
        raise CheckError(f"{path}: no block size")

    def local(shape):
        layer, x0, y0, x1, y1 = shape
        return (layer, x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])

    pins = {name: [local(shape) for shape in shapes] for name, shapes in pins.items()}
    return size, pins, [local(shape) for shape in obstructions]


def read_ports(path):
    """Port bits of the first module of a netlist."""
    text = read_text(path)
    match = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)(?=^\s*\S+\s+\S+\s*\(|\bendmodule\b)",
                      text, re.DOTALL | re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no module header")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(2), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports


def read_liberty_pins(path):
    """Pin names of a timing view, each with whether it has a timing arc."""
    text = read_text(path)
    groups = []
    for match in re.finditer(r"\b(pin|bus)\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        groups.append((match.group(1), match.group(2), match.start(), index))
    members = [(begin, end) for kind, _, begin, end in groups if kind == "pin"]
    bus_timed = []
    for kind, _, begin, end in groups:
        if kind == "bus":
            own = text[begin:end]
            for member_begin, member_end in reversed(members):
                if begin < member_begin and member_end < end:
                    own = own[:member_begin - begin] + own[member_end - begin:]
            bus_timed.append((begin, end, "timing()" in own))
    pins = {}
    for kind, name, begin, end in groups:
        if kind == "pin":
            pins[name] = "timing()" in text[begin:end] or any(
                timed for bus_begin, bus_end, timed in bus_timed if bus_begin < begin and end < bus_end)
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def edges_of(shapes, size):
    """Edges of the block that a pin's shapes touch, or across for a strap."""
    width, height = size
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if abs(x0) <= GRID:
            edges.add("west")
        if abs(x1 - width) <= GRID:
            edges.add("east")
        if abs(y0) <= GRID:
            edges.add("south")
        if abs(y1 - height) <= GRID:
            edges.add("north")
    if not edges:
        span_x = max(x1 for _, _, _, x1, _ in shapes) - min(x0 for _, x0, _, _, _ in shapes)
        span_y = max(y1 for _, _, _, _, y1 in shapes) - min(y0 for _, _, y0, _, _ in shapes)
        if span_x >= ACROSS_SHARE * width or span_y >= ACROSS_SHARE * height:
            edges.add("across")
    return edges


def check(level, table, size, pins, obstructions, ports, liberties, keepout):
    failures = []
    rows = {index: [] for index in range(len(table))}

    for name, shapes in sorted(pins.items()):
        base = name.split("[")[0]
        index = next((index for index, (patterns, _, _) in enumerate(table)
                      if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern)
                             for pattern in patterns)), None)
        if index is None:
            failures.append(f"pin {name} is in no row of the table")
            continue
        rows[index].append(name)
        _, edges, layers = table[index]
        found = edges_of(shapes, size)
        if found != set(edges):
            failures.append(f"pin {name} is on {'/'.join(sorted(found)) or 'no edge'}, not {'/'.join(sorted(edges))}")
        wrong = sorted({shape[0] for shape in shapes} - set(layers))
        if wrong:
            failures.append(f"pin {name} is on {', '.join(wrong)}, not {' or '.join(layers)}")

    for index, (patterns, edges, layers) in enumerate(table):
        names = ", ".join(patterns)
        print(f"{level:9} {names[:44]:44} {'/'.join(edges):10} {'/'.join(layers):16} {len(rows[index]):4} pins")
        if not rows[index]:
            failures.append(f"no pin for the row {names}")

    for port in ports:
        if port not in pins:
            failures.append(f"port {port} is missing from the LEF")
    for name in pins:
        if name not in ports and name not in SUPPLIES:
            failures.append(f"LEF pin {name} is no port of the netlist")

    for path, liberty in liberties:
        missing = [port for port in ports if port not in liberty]
        for port in missing:
            failures.append(f"port {port} is missing from {path.split('/')[-1]}")
        untimed = [port for port in ports if port in liberty and not liberty[port]]
        if untimed:
            print(f"{level:9} {path.split('/')[-1]}: ports without a timing arc, constant or held by "
                  f"case analysis ({len(untimed)}): {' '.join(untimed)}")

    if keepout:
        width, height = size
        side = KEEPOUT_SHARE * height
        area = (width - side, height - side, width, height)
        for layer, x0, y0, x1, y1 in obstructions:
            if layer in KEEPOUT_LAYERS and x0 < area[2] - GRID and x1 > area[0] + GRID \
                    and y0 < area[3] - GRID and y1 > area[1] + GRID:
                failures.append(f"obstruction on {layer} reaches into the keep-out "
                                f"({x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f})")
        print(f"{level:9} keep-out {side:.2f} um square at the northeast corner checked on "
              f"{', '.join(KEEPOUT_LAYERS)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the pins of a hand-off abstract against the integration notes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pins", required=True, help="pin list of the placed abstract")
    parser.add_argument("--doc", required=True, help="integration notes")
    parser.add_argument("--table", required=True, help="title of the pin table")
    parser.add_argument("--netlist", required=True, help="netlist whose ports the abstract must carry")
    parser.add_argument("--liberty", action="append", default=[], help="timing view that must carry every port")
    parser.add_argument("--keepout", action="store_true", help="the northeast keep-out must be free")
    args = parser.parse_args()

    try:
        table = read_table(args.doc, args.table)
        size, pins, obstructions = read_pins(args.pins)
        ports = read_ports(args.netlist)
        liberties = [(path, read_liberty_pins(path)) for path in args.liberty]
        failures = check(args.level, table, size, pins, obstructions, ports, liberties, args.keepout)
    except CheckError as error:
        failures = [f"not read: {error}"]
    for failure in failures[:40]:
        print(f"{args.level:9} FAIL  {failure}")
    if len(failures) > 40:
        print(f"{args.level:9} FAIL  and {len(failures) - 40} more")
    print(f"{args.level} abstract pins: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
