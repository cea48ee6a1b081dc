#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_compare.py
# Wire estimates against extraction, net by net
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import math
import re
import sys

LENGTH_BINS = [(0.0, 20.0, "<20"), (20.0, 100.0, "20-100"), (100.0, 500.0, "100-500"),
               (500.0, 2000.0, "500-2000"), (2000.0, math.inf, ">2000")]
MARGIN_FLOOR = 20.0      # fF, routed load above which margins-01 counted nets
CAP_TOLERANCE = 1e-3     # share, between a D_NET's total and the sum of its entries
SPEF_UNITS = {"C": {"FF": 1e-3, "PF": 1.0, "NF": 1e3}, "R": {"OHM": 1.0, "KOHM": 1e3}}


class Unreadable(Exception):
    pass


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}")


# SPEF and the layout database escape brackets and dots differently
def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

class SpefNet:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.caps = collections.defaultdict(float)
        self.cap_sum = 0.0
        self.resistors = []
        self.drivers = []
        self.sinks = []


def read_spef(path):
    """Nets of a SPEF file, capacitance in pF and resistance in ohms."""
    names = {}
    nets = {}
    scale = {"C": None, "R": None}
    net = None
    section = "header"
    with open_text(path, "SPEF") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                unit = SPEF_UNITS[key[1]].get(words[2].upper()) if len(words) == 3 else None
                if unit is None:
                    raise Unreadable(f"{where}: unit not understood: {line.strip()}")
                scale[key[1]] = float(words[1]) * unit
            elif section == "header" and key in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                                                 "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                                                 "*T_UNIT", "*L_UNIT"):
                pass
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                names[key] = words[1]
            elif key == "*PORTS" and net is None:
                section = "ports"
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                pass
            elif key == "*D_NET" and len(words) == 3 and net is None:
                if None in scale.values():
                    raise Unreadable(f"{where}: net before the units")
                name = plain_name(names.get(words[1], words[1]))
                if name in nets:
                    raise Unreadable(f"{where}: net {name} twice")
                net = SpefNet(name, to_float(words[2], where) * scale["C"])
                section = "net"
            elif net is not None and key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                direction = words[2]
                cell = words[words.index("*D") + 1] if "*D" in words else None
                pin = (words[1], cell)
                if (key == "*I") == (direction == "O"):
                    net.drivers.append(pin)
                elif direction in ("I", "O"):
                    net.sinks.append(pin)
                else:
                    raise Unreadable(f"{where}: pin direction {direction} not handled")
            elif section == "*CAP" and len(words) in (3, 4):
                value = to_float(words[-1], where) * scale["C"]
                net.caps[words[1]] += value
                net.cap_sum += value
            elif section == "*RES" and len(words) == 4:
                net.resistors.append((words[1], words[2], to_float(words[3], where) * scale["R"]))
            elif key == "*END" and net is not None:
                if abs(net.cap_sum - net.total) > CAP_TOLERANCE * max(net.total, 1e-6):
                    raise Unreadable(f"{where}: net {net.name} totals {net.total} pF, "
                                     f"its entries {net.cap_sum:.6g} pF")
                nets[net.name] = net
                net = None
                section = "nets"
            else:
                raise Unreadable(f"{where}: line not understood: {line.strip()}")
    if net is not None:
        raise Unreadable(f"{path}: net {net.name} has no *END")
    if not nets:
        raise Unreadable(f"{path}: no net")
    return nets


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: not a number: {text}")


def elmore(net, loads):
    """Largest Elmore delay in ps from the driver to a sink, the pins'
    input capacitance included. Resistors that close a loop are left out,
    and their count is returned beside the delay."""
    if len(net.drivers) != 1 or not net.sinks:
        return None, 0
    caps = dict(net.caps)
    for node, cell in net.sinks:
        pin = node.rsplit(":", 1)[-1]
        caps[node] = caps.get(node, 0.0) + loads.get((cell, pin), 0.0)
    neighbours = collections.defaultdict(list)
    for first, second, ohms in net.resistors:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    root = net.drivers[0][0]
    parent = {root: (None, 0.0)}
    order = [root]
    loops = 0
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
            elif parent[node][0] != other:
                loops += 1
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    reached = [delay[node] for node, _ in net.sinks if node in delay]
    if len(reached) != len(net.sinks):
        return None, loops // 2
    return max(reached), loops // 2


# ----------------------------------------------------------------------
# Tables of the layout sessions
# ----------------------------------------------------------------------

def read_csv(path, what, first):
    with open_text(path, what) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:len(first)] != first:
        raise Unreadable(f"{what} {path}: header is not {','.join(first)}")
    header = rows[0]
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Unreadable(f"{what} {path}:{number}: {len(row)} fields, header has {len(header)}")
    return header, rows[1:]


def read_routed(path):
    """Routed length by layer (um) and via cuts by cut layer of each net."""
    header, rows = read_csv(path, "routed lengths", ["net"])
    cuts = [name for name in header[1:] if "Via" in name or name == "Cont"]
    layers = [name for name in header[1:] if name not in cuts]
    table = {}
    for row in rows:
        values = dict(zip(header[1:], row[1:]))
        try:
            table[plain_name(row[0])] = ({name: float(values[name]) for name in layers},
                                         {name: int(values[name]) for name in cuts})
        except ValueError:
            raise Unreadable(f"routed lengths {path}: net {row[0]} has a field that is not a number")
    return layers, cuts, table


def read_global_route(path):
    """Global route length by layer (um) and via count of each net, from
    the router's per-net wire length file."""
    table = {}
    with open_text(path, "global route lengths") as handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            raise Unreadable(f"global route lengths {path}: header not understood")
        layers = [name[:-3] for name in header[5:] if name.endswith("_wl")]
        if len(layers) != len(header) - 5:
            raise Unreadable(f"global route lengths {path}: header not understood")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if words[0] != "grt:" or len(words) != len(header):
                raise Unreadable(f"global route lengths {path}:{number}: line not understood")
            try:
                lengths = {name: float(value) for name, value in zip(layers, words[5:])}
                table[plain_name(words[1])] = (lengths, int(words[4]))
            except ValueError:
                raise Unreadable(f"global route lengths {path}:{number}: not a number")
    return layers, table


def read_kinds(path):
    _, rows = read_csv(path, "net kinds", ["net", "kind"])
    return {plain_name(row[0]): row[1] for row in rows}


def read_loads(path):
    _, rows = read_csv(path, "pin loads", ["cell", "pin", "capacitance_pf"])
    try:
        return {(row[0], row[1]): float(row[2]) for row in rows}
    except ValueError:
        raise Unreadable(f"pin loads {path}: a capacitance is not a number")


# ----------------------------------------------------------------------
# Kit and platform values
# ----------------------------------------------------------------------

def read_lef(path):
    """Routing layers (ohm/um, pF/um at minimum width) and cut layers
    (ohm a cut) of a technology LEF."""
    layers = {}
    cuts = {}
    with open_text(path, "technology LEF") as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        kind = kind.group(1) if kind else None
        if kind == "ROUTING":
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            sheet = re.search(r"\bRESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body)
            area = re.search(r"\bCAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)", body)
            edge = re.search(r"\bEDGECAPACITANCE\s+([\d.eE+-]+)", body)
            if not (width and sheet and area and edge):
                raise Unreadable(f"technology LEF {path}: layer {name} lacks width, resistance or capacitance")
            width = float(width.group(1))
            layers[name] = (float(sheet.group(1)) / width,
                            float(area.group(1)) * width + 2.0 * float(edge.group(1)))
        elif kind == "CUT":
            ohms = re.search(r"\bRESISTANCE\s+([\d.eE+-]+)\s*;", body)
            if ohms:
                cuts[name] = float(ohms.group(1))
    if not layers or not cuts:
        raise Unreadable(f"technology LEF {path}: no routing or cut layer")
    return layers, cuts


def read_platform(path):
    """Layer values (ohm/um, pF/um) and via values (ohm) of the platform's
    RC script, which is written in kohm and pF."""
    layers = {}
    vias = {}
    with open_text(path, "platform RC script") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            try:
                if "-layer" in options:
                    layers[options["-layer"]] = (float(options["-resistance"]) * 1e3, float(options["-capacitance"]))
                elif "-via" in options:
                    vias[options["-via"]] = float(options["-resistance"]) * 1e3
                else:
                    raise KeyError
            except (KeyError, ValueError):
                raise Unreadable(f"platform RC script {path}:{number}: line not understood")
    return layers, vias


# ----------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------

def least_squares(rows, targets, columns):
    """Coefficients of the columns that best give the targets, by the
    normal equations. Columns that no row uses are left out."""
    used = [index for index in range(len(columns)) if any(row[index] for row in rows)]
    size = len(used)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, target in zip(rows, targets):
        values = [row[index] for index in used]
        for i in range(size):
            if values[i]:
                for j in range(size):
                    matrix[i][j] += values[i] * values[j]
                matrix[i][size] += values[i] * target
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        if abs(matrix[pivot][i]) < 1e-12:
            raise Unreadable(f"fit: column {columns[used[i]]} cannot be told apart from the others")
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        for k in range(size):
            if k != i:
                factor = matrix[k][i] / matrix[i][i]
                for j in range(i, size + 1):
                    matrix[k][j] -= factor * matrix[i][j]
    return {columns[used[i]]: matrix[i][size] / matrix[i][i] for i in range(size)}


def fit_routed(nets, extracted, routed_layers, cuts, routed):
    """Effective values of the extraction from the routed wires: ohm/um
    per layer and ohm a cut, and pF/um per layer."""
    rows_r, rows_c, res, cap = [], [], [], []
    for name in nets:
        lengths, counts = routed[name]
        rows_r.append([lengths[layer] for layer in routed_layers] + [counts[cut] for cut in cuts])
        rows_c.append([lengths[layer] for layer in routed_layers])
        res.append(sum(ohms for _, _, ohms in extracted[name].resistors))
        cap.append(extracted[name].total)
    return least_squares(rows_r, res, routed_layers + cuts), least_squares(rows_c, cap, routed_layers)


def fit_global(nets, extracted, global_layers, global_route):
    """Ohm/um per layer of the global route that gives the extraction's
    resistance with no via term, as a fit that folds vias in would."""
    rows = [[global_route[name][0][layer] for layer in global_layers] for name in nets]
    res = [sum(ohms for _, _, ohms in extracted[name].resistors) for name in nets]
    return least_squares(rows, res, global_layers)


# ----------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    place = share * (len(ordered) - 1)
    low = int(math.floor(place))
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def spread(values):
    return percentile(values, 0.5), percentile(values, 0.1), percentile(values, 0.9)


def log_error(values):
    return percentile([abs(math.log(value)) for value in values if value > 0], 0.5)


def length_bin(length):
    for low, high, label in LENGTH_BINS:
        if low <= length < high:
            return label
    raise Unreadable(f"length {length} in no bin")


def number(value, digits=3):
    return "-" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.{digits}f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    lines = [title, "", line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [line, ""])


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def compared_nets(kinds, extracted, estimates, routed, global_route):
    """Signal nets with wires, present in every file. A net with wires
    that one file lacks is an error."""
    everywhere = set(extracted)
    for spef in estimates.values():
        everywhere |= set(spef)
    unknown = sorted(name for name in everywhere if name not in kinds)
    if unknown:
        raise Unreadable(f"net {unknown[0]} is in a SPEF file but not in the layout ({len(unknown)} such)")
    nets = []
    bare = 0
    for name in sorted(everywhere):
        if kinds[name] != "signal":
            continue
        lengths, counts = routed.get(name, ({}, {}))
        wired = any(lengths.values()) or any(counts.values()) or name in global_route
        missing = [label for label, spef in [("the extraction", extracted)] + list(estimates.items())
                   if name not in spef]
        if not wired:
            bare += 1
            continue
        if missing:
            raise Unreadable(f"net {name} has wires but is missing from {missing[0]}")
        if name not in routed:
            raise Unreadable(f"net {name} has no row of routed lengths")
        if name not in global_route:
            raise Unreadable(f"net {name} has no global route")
        nets.append(name)
    if not nets:
        raise Unreadable("no signal net to compare")
    return nets, bare


def load(arguments):
    kinds = read_kinds(arguments.kinds)
    extracted = read_spef(arguments.extracted)
    estimates = {}
    for item in arguments.estimate or []:
        label, _, path = item.partition("=")
        if not label or not path:
            raise Unreadable(f"--estimate {item}: give NAME=FILE")
        estimates[label] = read_spef(path)
    routed_layers, cuts, routed = read_routed(arguments.routed)
    global_layers, global_route = read_global_route(arguments.global_route)
    nets, bare = compared_nets(kinds, extracted, estimates, routed, global_route)
    return kinds, extracted, estimates, routed_layers, cuts, routed, global_layers, global_route, nets, bare


def command_sets(arguments):
    kit_layers, kit_cuts = read_lef(arguments.lef)
    _, platform_vias = read_platform(arguments.platform)
    kinds = read_kinds(arguments.kinds)
    extracted = read_spef(arguments.extracted)
    routed_layers, cuts, routed = read_routed(arguments.routed)
    nets = []
    for name in sorted(extracted):
        if name not in kinds or name not in routed:
            raise Unreadable(f"net {name} of the extraction is not in the layout's tables")
        if kinds[name] == "signal" and (any(routed[name][0].values()) or any(routed[name][1].values())):
            nets.append(name)
    if not nets:
        raise Unreadable("no routed signal net to fit")
    fit_r, fit_c = fit_routed(nets, extracted, routed_layers, cuts, routed)
    vias = [via for via in platform_vias if via in kit_cuts]

    # Session units are kohm and pF
    def layer_line(layer, ohms, farads=None):
        line = f"set_layer_rc -layer {layer:<9} -resistance {ohms / 1e3:.6g}"
        return line + (f" -capacitance {farads:.6g}" if farads is not None else "")

    def via_line(via, ohms):
        return f"set_layer_rc -via   {via:<9} -resistance {ohms / 1e3:.6g}"

    kit_vias = [via_line(via, kit_cuts[via]) for via in vias]
    sets = {
        "platform": [],
        "platform_kit_vias": kit_vias,
        "kit_sheet": [layer_line(layer, values[0]) for layer, values in kit_layers.items()] + kit_vias,
        "kit_lef": [layer_line(layer, *values) for layer, values in kit_layers.items()] + kit_vias,
        "extraction_fit": [],
        "extraction_fit_rc": [],
    }
    for layer in routed_layers:
        if layer in fit_r and layer in fit_c:
            if fit_r[layer] < 0 or fit_c[layer] < 0:
                raise Unreadable(f"fit: layer {layer} comes out negative")
            sets["extraction_fit"].append(layer_line(layer, fit_r[layer]))
            sets["extraction_fit_rc"].append(layer_line(layer, fit_r[layer], fit_c[layer]))
    for via in vias:
        if via in fit_r:
            if fit_r[via] < 0:
                raise Unreadable(f"fit: via {via} comes out negative")
            sets["extraction_fit"].append(via_line(via, fit_r[via]))
            sets["extraction_fit_rc"].append(via_line(via, fit_r[via]))
    descriptions = {
        "platform": "platform values as installed",
        "platform_kit_vias": "platform wires, kit vias",
        "kit_sheet": "kit sheet resistance and vias, platform capacitance",
        "kit_lef": "kit resistance and capacitance from the LEF",
        "extraction_fit": f"resistance fitted to the extraction of {len(nets)} nets, platform capacitance",
        "extraction_fit_rc": f"resistance and capacitance fitted to the extraction of {len(nets)} nets",
    }
    for name, lines in sets.items():
        with open(f"{arguments.out}/{name}.tcl", "w") as handle:
            handle.write(f"# Estimate set {name}: {descriptions[name]}\n")
            handle.write("# Sourced after the platform's RC script, in kohm and pF\n")
            handle.write("\n".join(lines) + ("\n" if lines else ""))
        print(f"estimate set {name}: {len(lines)} values")
    return 0


def net_figures(name, spef, loads):
    net = spef[name]
    ohms = sum(value for _, _, value in net.resistors)
    delay, loops = elmore(net, loads)
    return net.total * 1e3, ohms, delay, loops


def command_compare(arguments):
    kit_layers, kit_cuts = read_lef(arguments.lef)
    platform_layers, platform_vias = read_platform(arguments.platform)
    loads = read_loads(arguments.loads)
    kinds, extracted, estimates, routed_layers, cuts, routed, global_layers, global_route, nets, bare = load(arguments)
    if not estimates:
        raise Unreadable("no estimate given")
    baseline = arguments.baseline or next(iter(estimates))
    if baseline not in estimates:
        raise Unreadable(f"baseline {baseline} is not among the estimates")

    # Net figures
    reference = {name: net_figures(name, extracted, loads) for name in nets}
    figures = {label: {name: net_figures(name, spef, loads) for name in nets} for label, spef in estimates.items()}
    main_layer = {}
    length = {}
    for name in nets:
        lengths = routed[name][0]
        length[name] = sum(lengths.values())
        main_layer[name] = max(routed_layers, key=lambda layer: lengths[layer]) if length[name] > 0 else "none"
    no_delay = sum(1 for name in nets if reference[name][2] is None)
    loops = sum(1 for name in nets if reference[name][3])

    report = []
    report.append(f"Extraction {arguments.extracted}")
    report.append(f"Signal nets compared {len(nets)}, left out without wires {bare}, "
                  f"without a delay figure {no_delay} (one driver and a sink needed), "
                  f"extracted with resistor loops {loops}")
    report.append(f"Clock nets left out {sum(1 for kind in kinds.values() if kind == 'clock')}")
    report.append("")

    # Fit by layer
    fit_r, fit_c = fit_routed(nets, extracted, routed_layers, cuts, routed)
    fit_g = fit_global(nets, extracted, global_layers, global_route)
    rows = []
    for layer in routed_layers:
        used = sum(routed[name][0][layer] for name in nets)
        if not used:
            continue
        platform = platform_layers.get(layer)
        rows.append([layer, f"{used:.0f}",
                     number(platform[0]) if platform else "-", number(kit_layers[layer][0]),
                     number(fit_r.get(layer)), number(fit_g.get(layer)),
                     number(platform[1] * 1e3 if platform else None, 4), number(kit_layers[layer][1] * 1e3, 4),
                     number(fit_c[layer] * 1e3 if layer in fit_c else None, 4)])
    report.append(table("Wire values by layer: resistance in ohm/um, capacitance in fF/um",
                        ["layer", "routed um", "R platform", "R kit", "R fit", "R fit no vias",
                         "C platform", "C kit", "C fit"], rows))
    rows = []
    for cut in cuts:
        count = sum(routed[name][1][cut] for name in nets)
        if count:
            rows.append([cut, str(count), number(platform_vias.get(cut), 2), number(kit_cuts.get(cut), 2),
                         number(fit_r.get(cut), 2)])
    report.append(table("Via values: ohm a cut", ["cut layer", "cuts", "platform", "kit", "fit"], rows))

    # Ratios of estimate to extraction
    def ratios(label, members, index):
        values = []
        for name in members:
            estimate, extraction = figures[label][name][index], reference[name][index]
            if estimate is not None and extraction is not None and extraction > 0 and estimate > 0:
                values.append(estimate / extraction)
        return values

    def spread_cells(values):
        middle, low, high = spread(values)
        return [number(middle), number(low), number(high)]

    groups = [("layer", sorted(set(main_layer.values()), key=lambda layer: (routed_layers + ["none"]).index(layer)),
               lambda name: main_layer[name]),
              ("length um", [label for _, _, label in LENGTH_BINS], lambda name: length_bin(length[name]))]
    metrics = [("C", 0), ("R", 1), ("Elmore", 2)]
    for label in estimates:
        for title, keys, key_of in groups:
            rows = []
            for key in keys:
                members = [name for name in nets if key_of(name) == key]
                if not members:
                    continue
                row = [key, str(len(members))]
                for _, index in metrics:
                    row += spread_cells(ratios(label, members, index))
                rows.append(row)
            header = [title, "nets"]
            for metric, _ in metrics:
                header += [f"{metric} med", f"{metric} p10", f"{metric} p90"]
            report.append(table(f"Estimate {label} over extraction, by {title.split()[0]}", header, rows))

    # Candidate sets side by side
    rows = []
    long_nets = [name for name in nets if length[name] >= 100.0]
    for label in estimates:
        row = [label]
        for _, index in metrics:
            values = ratios(label, nets, index)
            row += [number(percentile(values, 0.5)), number(log_error(values)),
                    number(log_error(ratios(label, long_nets, index)))]
        rows.append(row)
    header = ["set"]
    for metric, _ in metrics:
        header += [f"{metric} med", f"{metric} err", f"{metric} err 100+"]
    report.append(table("Candidate sets: median ratio, and median |ln ratio| over all nets and over nets "
                        "of 100 um and more", header, rows))

    # Routed over estimated load, as margins-01 measured it: wire and
    # input pins together, over nets whose routed load passes the floor.
    # The Elmore ratio bounds the growth of wire delay and slew.
    pins = {name: sum(loads.get((cell, node.rsplit(":", 1)[-1]), 0.0) for node, cell in extracted[name].sinks) * 1e3
            for name in nets}
    rows = []
    for label in estimates:
        for figure, floor in (("wire C", 0.0), ("wire C", MARGIN_FLOOR), ("wire and pin C", 0.0),
                              ("wire and pin C", MARGIN_FLOOR), ("Elmore", 0.0)):
            values = []
            for name in nets:
                extraction, estimate = reference[name], figures[label][name]
                if figure == "Elmore":
                    routed_value, estimated_value = extraction[2], estimate[2]
                else:
                    extra = pins[name] if "pin" in figure else 0.0
                    routed_value, estimated_value = extraction[0] + extra, estimate[0] + extra
                if routed_value is not None and estimated_value and routed_value > floor:
                    values.append(routed_value / estimated_value)
            rows.append([label, figure, "all" if not floor else f">{floor:.0f} fF", str(len(values)),
                         number(percentile(values, 0.5)), number(percentile(values, 0.9)),
                         number(percentile(values, 0.99)), number(max(values) if values else None)])
    report.append(table("Routed over estimated figures", ["set", "figure", "nets", "count", "median", "p90", "p99", "max"],
                        rows))

    text = "\n".join(report)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "layer", "length_um", "set", "cap_ff", "res_ohm", "elmore_ps",
                             "ext_cap_ff", "ext_res_ohm", "ext_elmore_ps"])
            for name in nets:
                for label in estimates:
                    writer.writerow([name, main_layer[name], f"{length[name]:.2f}", label]
                                    + [number(value, 4) for value in figures[label][name][:3]]
                                    + [number(value, 4) for value in reference[name][:3]])
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare wire estimates with extraction.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("sets", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--lef", required=True, help="technology LEF")
        command.add_argument("--platform", required=True, help="platform RC script")
        command.add_argument("--kinds", required=True, help="net kinds of the routed layout (CSV)")
        command.add_argument("--extracted", required=True, help="SPEF of the routed layout")
        command.add_argument("--routed", required=True, help="routed lengths (CSV)")
    commands.choices["sets"].add_argument("--out", required=True, help="folder of the set files")
    compare = commands.choices["compare"]
    compare.add_argument("--global-route", required=True, help="router's per-net wire length file")
    compare.add_argument("--estimate", action="append", help="NAME=SPEF of the estimates, repeated")
    compare.add_argument("--baseline", help="name of the estimates in flow use (default the first)")
    compare.add_argument("--loads", required=True, help="input pin capacitances (CSV)")
    compare.add_argument("--report", help="report file")
    compare.add_argument("--nets", help="per-net figures (CSV)")
    arguments = parser.parse_args()
    try:
        status = command_sets(arguments) if arguments.command == "sets" else command_compare(arguments)
    except Unreadable as error:
        print(f"rc compare: FAIL: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
