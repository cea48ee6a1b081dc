#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_cells.py
# Spare cells of a routed level, by region and kind
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import heapq
import math
import re
import sys
import textwrap

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

REACH_LIMIT   = 50.0     # um, from a spare to the nearest cell of its region's modules
WIRE_STEP     = 5.0      # um, grid of the wire reach
WIRE_HALO     = 0.0      # um, added round every macro for the wire reach
PERCENTILE    = 0.95
TIE_FANOUT    = 8        # the kit's fanout limit
GDS_TOLERANCE = 0.5      # um, between a spare's place in the DEF and in the GDS
TIE_MASTERS   = {"sg13g2_tielo", "sg13g2_tiehi"}
CLOCK_PIN     = "CLK"

# Kinds by master name, in the order of the tables
KINDS = [
    ("flip-flop", re.compile(r"df")),
    ("NAND", re.compile(r"_nand")),
    ("NOR", re.compile(r"_nor")),
    ("inverter", re.compile(r"_inv_")),
    ("buffer", re.compile(r"_buf_")),
    ("mux", re.compile(r"_mux")),
]

SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)")


class Unreadable(Exception):
    pass


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.search(master):
            return kind
    return None


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------

def read_settings(path, cells=None):
    """SPARE_GROUP and SPARE_REGIONS of a flow's make include, with the build's own regions."""
    text = read_text(path, "settings").replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(SPARE_[A-Z]+(?:_[0-9]+)?)\s*[:?]?=\s*(.*?)\s*$", line.split("#")[0])
        if match:
            settings[match.group(1)] = match.group(2).split()
    if cells is not None:
        settings["SPARE_REGIONS"] = settings.get("SPARE_REGIONS", []) + settings.get(f"SPARE_REGIONS_{cells}", [])
    for name in ("SPARE_GROUP", "SPARE_REGIONS"):
        if not settings.get(name):
            raise Unreadable(f"settings {path}: no {name}")

    group = collections.Counter()
    for master in settings["SPARE_GROUP"]:
        kind = kind_of(master)
        if kind is None:
            raise Unreadable(f"settings {path}: spare master {master} is of no known kind")
        group[kind] += 1

    regions = {}
    for entry in settings["SPARE_REGIONS"]:
        fields = entry.split(":")
        if len(fields) not in (3, 4) or not re.fullmatch(r"[a-z]+", fields[0]) or not fields[2].isdigit():
            raise Unreadable(f"settings {path}: spare region '{entry}' is not NAME:MODULES:GROUPS[:CLOCK]")
        regions[fields[0]] = {"modules": fields[1].split(","), "groups": int(fields[2]),
                              "clock": fields[3] if len(fields) == 4 else None}
    return group, regions


def read_lefs(paths):
    """Size, class and input and output pins of every macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": None, "size": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and master["class"] is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    master["inputs"].add(pin)
                elif words[1] == "OUTPUT":
                    master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def def_section(text, name, needed=True):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        if needed:
            raise Unreadable(f"DEF has no {name} section")
        return ""
    return match.group(1)


def statements(section):
    return [statement.split() for statement in section.split(";") if statement.strip().startswith("-")]


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def read_def(path, masters):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "components": {}, "nets": {},
              "blockages": []}

    for words in statements(def_section(text, "COMPONENTS")):
        name = words[1].replace("\\", "")
        component = {"name": name, "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["origin"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        if component["master"] not in masters:
            raise Unreadable(f"DEF {path}: no LEF for {component['master']} of {name}")
        if component["status"]:
            component["box"] = box_of(component, masters)
        design["components"][name] = component

    # Only the connections of each net are read, not its wires
    for statement in def_section(text, "NETS").split(";"):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["nets"][name] = {"use": use.group(1) if use else "SIGNAL",
                                "pins": [(inst.replace("\\", ""), pin) for inst, pin in pins]}

    for words in statements(def_section(text, "BLOCKAGES", needed=False)):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if words[1] == "PLACEMENT" and "RECT" in words and len(numbers) >= 4:
            design["blockages"].append(tuple(value / scale for value in numbers[-4:]))
    return design


# ----------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------

def read_netlist(path):
    """Master of every spare instance in a Verilog netlist."""
    text = read_text(path, "netlist")
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+\\?(spare_\w+)\s*\(", text, re.M):
        found[name] = master
    return found


def read_gds(path, top):
    """Centres of the top cell's instances, by cell name."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable("the klayout Python module is needed to read the GDS")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"GDS {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise Unreadable(f"GDS {path}: no cell {top}")
    centres = collections.defaultdict(lambda: collections.defaultdict(list))
    for instance in cell.each_inst():
        point = instance.dbbox().center()
        centres[instance.cell.name][(round(point.x), round(point.y))].append((point.x, point.y))
    return centres


def in_gds(centres, master, box):
    """An instance of the master whose centre lies within the tolerance of the box's."""
    x, y = centre(box)
    buckets = centres.get(master, {})
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for px, py in buckets.get((round(x) + dx, round(y) + dy), ()):
                if math.hypot(px - x, py - y) <= GDS_TOLERANCE:
                    return True
    return False


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Grid:
    """Points in square buckets, for the nearest point to a place."""

    def __init__(self, points, size=50.0):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        self.count = len(points)

    def nearest(self, x, y):
        if not self.count:
            return math.inf
        column, row = int(x // self.size), int(y // self.size)
        best = math.inf
        ring = 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for px, py in self.buckets.get((i, j), ()):
                        best = min(best, math.hypot(px - x, py - y))
            # Points beyond this ring are at least ring * size away
            if best <= ring * self.size or ring > 10000:
                return best
            ring += 1


def module_of(name, regions):
    """Region of a cell; the longest matching prefix wins where regions nest."""
    best = None
    best_length = -1
    for region, entry in regions.items():
        for module in entry["modules"]:
            if (name.startswith(module + ".") or name.startswith(module + "[")) and len(module) > best_length:
                best = region
                best_length = len(module)
    return best


def judge(design, masters, group, regions, keepout, netlist, gds):
    components = design["components"]
    nets = design["nets"]
    faults = []

    spares = {}
    ties = {}
    for name, component in components.items():
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        if match.group(3) == "tie":
            ties[name] = component
            continue
        region = match.group(1)
        if region not in regions:
            faults.append(f"{name} names region {region}, which the settings do not list")
            continue
        kind = kind_of(component["master"])
        if kind is None:
            faults.append(f"{name} is a {component['master']}, of no spare kind")
            continue
        spares[name] = dict(component, region=region, group=int(match.group(2)), kind=kind)

    # Pins of each instance, and the driver of each net
    pin_net = {}
    drivers = collections.defaultdict(list)
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name
            if inst in components and pin in masters[components[inst]["master"]]["outputs"]:
                drivers[net_name].append(inst)

    blocks = [component["box"] for component in components.values()
              if masters[component["master"]]["class"] == "BLOCK" and component["status"]]
    obstacles = blocks + design["blockages"] + ([keepout] if keepout else [])

    # A Verilog netlist cannot hold a net and a cell of one name
    for name in sorted(set(spares) | set(ties)):
        if name in nets:
            faults.append(f"{name} is the name of a cell and of a net")

    # Spares and ties clear of macros, partitions, blockages and the keep-out
    for name, cell in sorted(list(spares.items()) + list(ties.items())):
        if cell["status"] and any(overlaps(cell["box"], obstacle) for obstacle in obstacles):
            faults.append(f"{name} lies on a macro, a partition, a placement blockage or the keep-out")

    # Each spare in place, tied, open and in the views
    for name, spare in sorted(spares.items()):
        master = masters[spare["master"]]
        if not spare["status"]:
            faults.append(f"{name} is not placed")
            continue
        for pin in sorted(master["inputs"]):
            net = pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is not connected")
            elif pin == CLOCK_PIN:
                if nets[net]["use"] != "CLOCK":
                    faults.append(f"{name}/{pin} is on {net}, which is not a clock net")
            elif not drivers[net] or any(components[driver]["master"] not in TIE_MASTERS for driver in drivers[net]):
                faults.append(f"{name}/{pin} is on {net}, which no tie cell drives alone")
        for pin in sorted(master["outputs"]):
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]["pins"]) > 1:
                faults.append(f"{name}/{pin} drives {net}")
        if netlist is not None and netlist.get(name) != spare["master"]:
            faults.append(f"{name} is not in the netlist as {spare['master']}")
        if gds is not None and not in_gds(gds, spare["master"], spare["box"]):
            faults.append(f"{name} is not in the GDS as {spare['master']} at its place")

    for name, tie in sorted(ties.items()):
        if tie["master"] not in TIE_MASTERS:
            faults.append(f"{name} is a {tie['master']}, not a tie cell")
            continue
        for pin in masters[tie["master"]]["outputs"]:
            net = pin_net.get((name, pin))
            loads = len(nets[net]["pins"]) - 1 if net else 0
            if loads > TIE_FANOUT:
                faults.append(f"{name} drives {loads} pins, more than {TIE_FANOUT}")
        if not tie["status"]:
            faults.append(f"{name} is not placed")
        elif gds is not None and not in_gds(gds, tie["master"], tie["box"]):
            faults.append(f"{name} is not in the GDS as {tie['master']} at its place")

    # Cells of each region's modules, and how near the spares lie
    module_cells = collections.defaultdict(list)
    for name, component in components.items():
        region = module_of(name, regions)
        if region and component["status"]:
            module_cells[region].append(centre(component["box"]))
    all_spares = Grid([centre(spare["box"]) for spare in spares.values() if spare["status"]])
    rows = []
    for region, entry in regions.items():
        own = [spare for spare in spares.values() if spare["region"] == region]
        counts = collections.Counter(spare["kind"] for spare in own)
        stated = entry["groups"] * sum(group.values())
        cells = Grid(module_cells[region])
        if not module_cells[region]:
            faults.append(f"region {region}: no placed cell of {', '.join(entry['modules'])}")
        far = [spare["name"] for spare in own if spare["status"] and cells.nearest(*centre(spare["box"])) > REACH_LIMIT]
        if far:
            faults.append(f"region {region}: {len(far)} spares lie over {REACH_LIMIT:.0f} um from its modules' cells, "
                          f"such as {far[0]}")
        if not own:
            faults.append(f"region {region}: no spare cells")
        elif len(own) < stated:
            faults.append(f"region {region}: {len(own)} spare cells, fewer than the {stated} stated")
        missing = [kind for kind in group if counts[kind] == 0]
        if own and missing:
            faults.append(f"region {region}: no spare {', '.join(missing)}")
        reach = max((all_spares.nearest(x, y) for x, y in module_cells[region]), default=math.nan)
        groups = len({spare["group"] for spare in own})
        rows.append((region, groups, [counts[kind] for kind, _ in KINDS], len(own), stated, reach))
    return rows, spares, ties, faults


# ----------------------------------------------------------------------
# Wire reach
# ----------------------------------------------------------------------

class WireMap:
    """Rectilinear wire length to the nearest of a set of points, on a grid
    of squares that keeps out of the obstacles."""

    def __init__(self, die, obstacles, step):
        self.x0, self.y0 = die[0], die[1]
        self.step = step
        self.obstacles = obstacles
        self.columns = max(1, math.ceil((die[2] - die[0]) / step))
        self.rows = max(1, math.ceil((die[3] - die[1]) / step))
        self.free = bytearray(b"\x01") * (self.columns * self.rows)

        # A square is blocked when its centre lies in an obstacle or on its edge
        for x0, y0, x1, y1 in obstacles:
            first_column, last_column = self.span(x0 - self.x0, x1 - self.x0, self.columns)
            first_row, last_row = self.span(y0 - self.y0, y1 - self.y0, self.rows)
            if first_column > last_column:
                continue
            for row in range(first_row, last_row + 1):
                start = row * self.columns
                self.free[start + first_column:start + last_column + 1] = bytes(last_column - first_column + 1)

    def span(self, low, high, count):
        first = math.ceil(low / self.step - 0.5)
        last = math.floor(high / self.step - 0.5)
        return max(first, 0), min(last, count - 1)

    def centre(self, index):
        column, row = index % self.columns, index // self.columns
        return self.x0 + (column + 0.5) * self.step, self.y0 + (row + 0.5) * self.step

    def attachments(self, x, y):
        """Free squares that a point joins, with its wire to each centre.

        A point joins every free square of the three by three around it by
        an L-shaped wire. Near an obstacle only squares reached by an L that
        stays out of it are joined, so that a short join never crosses a
        macro's corner.
        """
        column = min(max(int((x - self.x0) // self.step), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.step), 0), self.rows - 1)
        margin = 2 * self.step
        near = [box for box in self.obstacles
                if box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin]
        joined = []
        for next_row in range(max(row - 1, 0), min(row + 2, self.rows)):
            for next_column in range(max(column - 1, 0), min(column + 2, self.columns)):
                index = next_row * self.columns + next_column
                if not self.free[index]:
                    continue
                cx, cy = self.centre(index)
                if near and not (clear_l(x, y, cx, cy, x, cy, near) or clear_l(x, y, cx, cy, cx, y, near)):
                    continue
                joined.append((index, abs(x - cx) + abs(y - cy)))
        return joined

    def spread(self, points):
        """Wire length from the nearest point to every square (Dijkstra)."""
        size = len(self.free)
        distance = [math.inf] * size
        heap = []
        for joined in points:
            for index, offset in joined:
                if offset < distance[index]:
                    distance[index] = offset
                    heap.append((offset, index))
        heapq.heapify(heap)

        columns, step, free = self.columns, self.step, self.free
        while heap:
            length, index = heapq.heappop(heap)
            if length > distance[index]:
                continue
            column = index % columns
            longer = length + step
            for neighbour in (index - columns if index >= columns else -1,
                              index + columns if index + columns < size else -1,
                              index - 1 if column > 0 else -1,
                              index + 1 if column + 1 < columns else -1):
                if neighbour >= 0 and free[neighbour] and longer < distance[neighbour]:
                    distance[neighbour] = longer
                    heapq.heappush(heap, (longer, neighbour))
        return distance

    def length(self, distance, joined):
        return min((distance[index] + offset for index, offset in joined), default=math.inf)


def crosses(x0, y0, x1, y1, box):
    """An axis-parallel segment through the inside of a box."""
    if y0 == y1:
        return box[1] < y0 < box[3] and min(x0, x1) < box[2] and max(x0, x1) > box[0]
    return box[0] < x0 < box[2] and min(y0, y1) < box[3] and max(y0, y1) > box[1]


def clear_l(x0, y0, x1, y1, corner_x, corner_y, boxes):
    """An L from one point to another by its corner, clear of every box."""
    return not any(crosses(x0, y0, corner_x, corner_y, box) or crosses(corner_x, corner_y, x1, y1, box)
                   for box in boxes)


def percentile(values, share):
    """Nearest-rank percentile, with unreachable cells sorted last."""
    if not values:
        return math.nan
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def nearest_straight(points, die):
    """Straight-line distance to the nearest point, by buckets sized to the count."""
    if not points:
        return lambda x, y: math.inf
    area = max((die[2] - die[0]) * (die[3] - die[1]), 1.0)
    grid = Grid(points, size=max(50.0, math.sqrt(area / len(points))))
    return grid.nearest


def wire_reach(design, masters, group, regions, spares, keepout, step, halo, farthest):
    """Straight-line and wire reach by region and kind, and the cells farthest from any spare."""
    components = design["components"]
    blocks = [component["box"] for component in components.values()
              if masters[component["master"]]["class"] == "BLOCK" and component["status"]]
    obstacles = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in blocks]
    if keepout:
        obstacles.append(keepout)
    grid = WireMap(design["die"], obstacles, step)

    # Macros of a region's modules are obstacles, not cells to reach
    cells = collections.defaultdict(list)
    for name, component in sorted(components.items()):
        region = module_of(name, regions)
        if region and component["status"] and masters[component["master"]]["class"] != "BLOCK":
            cells[region].append((name, centre(component["box"])))

    placed = [spare for spare in spares.values() if spare["status"]]
    kinds = [kind for kind, _ in KINDS if kind in group] + ["any"]
    faults = []
    joins = {spare["name"]: grid.attachments(*centre(spare["box"])) for spare in placed}
    for name in sorted(name for name, joined in joins.items() if not joined):
        faults.append(f"{name} has no free square of the {step:g} um wire grid beside it")

    # A spare flip-flop serves only the regions of its own clock
    def sources(kind, clock):
        return [spare for spare in placed if kind == "any" or spare["kind"] == kind and
                (kind != "flip-flop" or regions[spare["region"]]["clock"] == clock)]

    maps = {}
    cell_joins = {}
    rows = []
    lengths_to_any = []
    for region, entry in regions.items():
        for kind in kinds:
            clock = entry["clock"] if kind == "flip-flop" else None
            key = (kind, clock)
            if key not in maps:
                chosen = sources(kind, clock)
                maps[key] = (len(chosen), grid.spread([joins[spare["name"]] for spare in chosen]) if chosen else None,
                             nearest_straight([centre(spare["box"]) for spare in chosen], design["die"]))
            count, distance, straight = maps[key]
            if not count or not cells[region]:
                rows.append((region, kind, len(cells[region]), None, None, None, None))
                continue
            if region not in cell_joins:
                cell_joins[region] = [grid.attachments(x, y) for _, (x, y) in cells[region]]
            wires = [grid.length(distance, joined) for joined in cell_joins[region]]
            lines = [straight(x, y) for _, (x, y) in cells[region]]
            unreachable = [name for (name, _), wire in zip(cells[region], wires) if math.isinf(wire)]
            if unreachable:
                spare = "spare" if kind == "any" else f"spare {kind}"
                faults.append(f"region {region}: {len(unreachable)} cells unreachable by wire from any {spare} "
                              f"on a {step:g} um grid, such as {unreachable[0]}")
            rows.append((region, kind, len(cells[region]), max(lines), percentile(lines, PERCENTILE),
                         max(wires), percentile(wires, PERCENTILE)))
            if kind == "any":
                lengths_to_any.extend((wire, line, name, region, point)
                                      for (name, point), wire, line in zip(cells[region], wires, lines))

    lengths_to_any.sort(key=lambda entry: (-entry[0], entry[2]))
    macros = collections.Counter(component["master"] for component in components.values()
                                 if masters[component["master"]]["class"] == "BLOCK" and component["status"])
    summary = {"step": step, "halo": halo, "macros": macros, "keepout": keepout is not None}
    return rows, lengths_to_any[:farthest], summary, faults


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def text_table(rows, ties):
    header = ["region", "groups"] + [kind for kind, _ in KINDS] + ["total", "stated", "reach (um)"]
    lines = [header]
    for region, groups, counts, total, stated, reach in rows:
        lines.append([region, str(groups)] + [str(count) for count in counts] + [str(total), str(stated), f"{reach:.0f}"])
    totals = [sum(row[2][index] for row in rows) for index in range(len(KINDS))]
    lines.append(["all", str(sum(row[1] for row in rows))] + [str(count) for count in totals] +
                 [str(sum(row[3] for row in rows)), str(sum(row[4] for row in rows)), ""])
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(f"tie cells: {ties}")
    return "\n".join(text)


def rst_table(rows, level, source):
    header = ["Region", "Groups"] + [kind[0].upper() + kind[1:] for kind, _ in KINDS] + ["Total", "Reach (um)"]
    lines = [header]
    for region, groups, counts, total, stated, reach in rows:
        lines.append([region, str(groups)] + [str(count) for count in counts] + [str(total), f"{reach:.0f}"])
    totals = [sum(row[2][index] for row in rows) for index in range(len(KINDS))]
    lines.append(["all", str(sum(row[1] for row in rows))] + [str(count) for count in totals] +
                 [str(sum(row[3] for row in rows)), ""])
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    body = [f".. Generated by scripts/spare_cells.py from {source}", "",
            f".. table:: Spare cells of {level} (generated by scripts/spare_cells.py)", "", "   " + rule]
    body.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    body.append("   " + rule)
    for line in lines[1:]:
        body.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    body.append("   " + rule)
    return "\n".join(body) + "\n"


def reach_text(value):
    if value is None:
        return "none"
    if math.isinf(value):
        return "unreachable"
    return f"{value:.0f}"


def aligned(lines):
    widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
    return widths, ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def wire_lines(rows):
    lines = []
    for region, kind, cells, line_max, line_share, wire_max, wire_share in rows:
        figures = (line_max, line_share, wire_max, wire_share)
        lines.append([region, kind, str(cells)] + [reach_text(value) for value in figures])
    return lines


def farthest_lines(farthest):
    return [[name, region, f"{x:.1f}", f"{y:.1f}", reach_text(wire), reach_text(line)]
            for wire, line, name, region, (x, y) in farthest]


def obstacles_text(summary):
    macros = ", ".join(f"{count} ``{master}``" for master, count in sorted(summary["macros"].items()))
    text = f"the placed boxes of the macros ({macros})" if macros else "no macro"
    if summary["keepout"]:
        text += " and the keep-out"
    halo = f"grown by {summary['halo']:g} um" if summary["halo"] > 0 else "with no halo"
    return f"{text}, {halo}"


def wire_text(rows, farthest, summary):
    share = f"p{PERCENTILE * 100:.0f}"
    header = ["region", "kind", "cells", "line max", f"line {share}", "wire max", f"wire {share}"]
    _, text = aligned([header] + wire_lines(rows))
    obstacles = obstacles_text(summary).replace("``", "")
    text.insert(0, f"wire reach (um) on a {summary['step']:g} um grid round {obstacles}")
    text.append("line: straight-line distance; wire: shortest rectilinear path round the obstacles; "
                "a spare flip-flop serves only the regions of its own clock")
    text.append("farthest cells by wire from any spare:")
    _, listing = aligned([["cell", "region", "x (um)", "y (um)", "wire", "line"]] + farthest_lines(farthest))
    text.extend("  " + line for line in listing)
    return "\n".join(text)


def rst_simple(header, lines, caption):
    widths, _ = aligned([header] + lines)
    rule = "   " + "  ".join("=" * width for width in widths)
    body = [f".. table:: {caption}", "", rule]
    body.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    body.append(rule)
    for line in lines:
        body.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    body.append(rule)
    return body


def rst_wire(rows, farthest, summary, level):
    step = summary["step"]
    share = f"{PERCENTILE * 100:.0f}th percentile"
    sentence = (f"Wire reach is the length of the shortest rectilinear path from a placed cell of a region's "
                f"modules to the nearest spare of each kind, found on a {step:g} um grid that keeps out of "
                f"{obstacles_text(summary)}. A spare flip-flop serves only the regions of its own clock. "
                f"The path keeps out of every box, so the figure never understates the wire. It exceeds the "
                f"shortest wire by at most {2 * step:g} um in open ground (a step in each axis) and by at most "
                f"{2 * step:g} um more for each macro that the wire passes round, because a grid square is "
                f"blocked when its centre lies in a box or on its edge. The straight-line figures are "
                f"Euclidean distances to the same spares. Maximum and {share} are taken over the region's "
                f"cells, in um.")
    body = ["", *textwrap.wrap(sentence, 78, break_on_hyphens=False), ""]
    body += rst_simple(["Region", "Kind", "Cells", "Straight max", "Straight p95", "Wire max", "Wire p95"],
                       wire_lines(rows), f"Reach of the spare cells of {level}")
    body += ["", *textwrap.wrap(f"The cells of {level} farthest by wire from any spare are listed below, "
                                f"at their centres.", 78), ""]
    body += rst_simple(["Cell", "Region", "x (um)", "y (um)", "Wire (um)", "Straight (um)"],
                       [[f"``{line[0]}``"] + line[1:] for line in farthest_lines(farthest)],
                       f"Cells of {level} farthest from a spare")
    return "\n".join(body) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed level by region and kind, and check them.")
    parser.add_argument("--level", required=True, help="design name, the GDS's top cell")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="the level's flow settings, with SPARE_GROUP and SPARE_REGIONS")
    parser.add_argument("--cells", type=int, help="multiply cells of the build; adds the regions of SPARE_REGIONS_<cells>")
    parser.add_argument("--netlist", help="final netlist, which must hold every spare")
    parser.add_argument("--gds", help="final GDS, which must hold every spare at its place")
    parser.add_argument("--keepout-share", type=float, default=0.0,
                        help="side of the square keep-out at the die's northeast corner, as a share of its height")
    parser.add_argument("--wire-step", type=float, default=WIRE_STEP,
                        help="grid step of the wire reach in um; a figure may exceed the wire by two steps "
                             "in open ground and two more for each macro passed round")
    parser.add_argument("--wire-halo", type=float, default=WIRE_HALO,
                        help="margin in um added round every macro for the wire reach")
    parser.add_argument("--farthest", type=int, default=5, help="number of cells farthest from a spare to list")
    parser.add_argument("--table", help="write the table as reStructuredText here")
    parser.add_argument("--list", help="write every spare and tie with its place here, as CSV")
    args = parser.parse_args()
    if args.wire_step <= 0 or args.wire_halo < 0 or args.farthest < 1:
        parser.error("--wire-step must be positive, --wire-halo not negative and --farthest at least 1")

    try:
        group, regions = read_settings(args.settings, args.cells)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file, masters)
        keepout = None
        if args.keepout_share > 0:
            x0, y0, x1, y1 = design["die"]
            side = args.keepout_share * (y1 - y0)
            keepout = (x1 - side, y1 - side, x1, y1)
        netlist = read_netlist(args.netlist) if args.netlist else None
        gds = read_gds(args.gds, args.level) if args.gds else None
        rows, spares, ties, faults = judge(design, masters, group, regions, keepout, netlist, gds)
        wire_rows, farthest, summary, wire_faults = wire_reach(design, masters, group, regions, spares, keepout,
                                                               args.wire_step, args.wire_halo, args.farthest)
        faults += wire_faults
    except Unreadable as error:
        print(f"spare cells {args.level}: cannot read: {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"spare cells {args.level}: cannot read the design ({type(error).__name__}: {error})")
        return 2

    read = ["DEF"] + (["netlist"] if netlist is not None else []) + (["GDS"] if gds is not None else [])
    print(f"spare cells of {args.level} in {args.def_file} (read: {', '.join(read)})")
    print(text_table(rows, len(ties)))
    print(f"reach: farthest cell of a region's modules from the nearest spare; "
          f"a spare lies within {REACH_LIMIT:.0f} um of its own region's cells")
    print(wire_text(wire_rows, farthest, summary))
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(rst_table(rows, args.level, f"{args.def_file}"))
            handle.write(rst_wire(wire_rows, farthest, summary, args.level))
    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "region", "group", "kind", "master", "x_um", "y_um", "orient"])
            for name, cell in sorted(list(spares.items()) + list(ties.items())):
                match = SPARE_NAME.fullmatch(name)
                x, y = cell.get("origin", ("", ""))
                writer.writerow([name, match.group(1), match.group(2), cell.get("kind", "tie"), cell["master"],
                                 x, y, cell.get("orient", "")])
    print(f"spare cells {args.level}: " + (f"FAIL, {len(faults)} faults" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
