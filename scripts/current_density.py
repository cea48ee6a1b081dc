#!/usr/bin/env python3
# ----------------------------------------------------------------------
# current_density.py
# DC current density of the supply grid
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET      = 20.0       # um, side of a lookup tile
SLACK       = 0.0015     # um, rounding of the solver's node places
WORST_SHOWN = 3          # items printed per layer and kind
KINDS       = ("wire", "via", "cut", "pin", "pin?")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.min_width = None
        self.widths = None       # table of widths in um, or None for one value
        self.limits = None       # mA per um of width, or mA per cut

    def limit(self, width=None):
        if self.widths is None:
            return self.limits[0]
        # Between two table widths the lower limit is taken, to stay on the safe side.
        if width <= self.widths[0]:
            return self.limits[0]
        for index in range(1, len(self.widths)):
            if width < self.widths[index]:
                return min(self.limits[index - 1], self.limits[index])
            if width == self.widths[index]:
                return self.limits[index]
        return self.limits[-1]


def lef_blocks(path):
    """Each LAYER and VIA block of a LEF as its name and statements."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"LEF {path}: {error.strerror}")
    block = None
    for line in re.sub(r"#[^\n]*", "", text).splitlines():
        words = line.split()
        if not words:
            continue
        # The kit's LEF writes some keywords in mixed case (Via, ViaRULE)
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA") and len(words) >= 2:
                block = (keyword, words[1], [])
                if words[2:3] == ["DEFAULT"]:
                    words = words[1:]
                block[2].extend(words[2:])
            elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block = ("SKIP", words[1], [])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = ("SKIP", words[0], [])
        elif words[0] == "END" and words[1:2] == [block[1]]:
            if block[0] != "SKIP":
                statements = [part.split() for part in " ".join(block[2]).replace(";", " ; ").split(" ; ")]
                yield block[0], block[1], [words for words in statements if words and words != [";"]]
            block = None
        else:
            block[2].extend(words)


def read_tech_lef(path):
    """Layers in stack order with their current limits, and the cuts of each fixed via."""
    layers = collections.OrderedDict()
    vias = {}
    for kind, name, statements in lef_blocks(path):
        if kind == "VIA":
            rects = []
            layer_name = None
            for words in statements:
                if words[0] == "LAYER":
                    layer_name = words[1]
                elif words[0] == "RECT" and layer_name:
                    rects.append((layer_name, *rect_of(words[1:], 1.0)))
            vias[name] = rects
            continue
        layer = Layer(name)
        layers[name] = layer
        table = None
        for words in statements:
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and table is None:
                layer.min_width = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if words[1:2] != ["AVERAGE"]:
                    raise Unreadable(f"LEF {path}: layer {name}: DCCURRENTDENSITY {' '.join(words[1:])}")
                if len(words) == 3:
                    layer.limits = [float(words[2])]
                elif words[2] == "WIDTH" and layer.kind == "ROUTING":
                    table = [float(value) for value in words[3:]]
                else:
                    raise Unreadable(f"LEF {path}: layer {name}: DCCURRENTDENSITY {' '.join(words[1:3])} is not supported")
            elif words[0] == "TABLEENTRIES" and table is not None:
                layer.widths = table
                layer.limits = [float(value) for value in words[1:]]
                if len(layer.limits) != len(table):
                    raise Unreadable(f"LEF {path}: layer {name}: DCCURRENTDENSITY table sizes differ")
                table = None
    if not layers:
        raise Unreadable(f"LEF {path}: no layers")
    return layers, {name: via_of(rects, layers) for name, rects in vias.items()}


def rect_of(values, scale):
    numbers = [float(value) / scale for value in values if value not in ("(", ")")]
    if len(numbers) != 4:
        raise Unreadable(f"rectangle {' '.join(values)}")
    x0, y0, x1, y1 = numbers
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def via_of(rects, layers):
    """Bottom, top, cut count and outline of a via drawn as rectangles."""
    cut = [rect for rect in rects if layers.get(rect[0]) and layers[rect[0]].kind == "CUT"]
    metal = sorted({rect[0] for rect in rects if rect not in cut}, key=list(layers).index)
    if not cut or len(metal) != 2:
        return None
    box = (min(r[1] for r in rects), min(r[2] for r in rects), max(r[3] for r in rects), max(r[4] for r in rects))
    return {"bottom": metal[0], "top": metal[1], "cuts": len(cut), "box": box}


def cut_between(layers, lower, upper):
    names = list(layers)
    low, high = sorted((names.index(lower), names.index(upper)))
    between = [name for name in names[low + 1:high] if layers[name].kind == "CUT"]
    routing = [name for name in names[low + 1:high] if layers[name].kind == "ROUTING"]
    if len(between) != 1 or routing:
        raise Unreadable(f"no single cut layer between {lower} and {upper}")
    return between[0]


# ----------------------------------------------------------------------
# Routed DEF: supply wires and vias
# ----------------------------------------------------------------------

def def_sections(path, names):
    """Text of the named sections, read line by line to skip the large ones."""
    sections = {}
    current = None
    scale = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        scale = float(words[3])
                    elif words[0] in names:
                        current = words[0]
                        sections[current] = []
                elif words[0] == "END" and words[1:2] == [current]:
                    current = None
                else:
                    sections[current].append(line)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    if scale is None:
        raise Unreadable(f"DEF {path}: no UNITS DISTANCE MICRONS")
    return scale, {name: " ".join(lines) for name, lines in sections.items()}


def read_def_vias(text, scale, layers):
    vias = {}
    for entry in text.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        options = parse_options(words[2:])
        if "VIARULE" in options:
            vias[name] = generated_via(name, options, scale)
        else:
            rects = []
            for values in options.get("RECT", []):
                rects.append((values[0], *rect_of(values[1:], scale)))
            if "POLYGON" in options:
                raise Unreadable(f"DEF via {name}: polygons are not supported")
            vias[name] = via_of(rects, layers)
        if vias[name] is None:
            raise Unreadable(f"DEF via {name}: no cut between two metals")
    return vias


def parse_options(words):
    options = collections.defaultdict(list)
    for part in " ".join(words).split("+")[1:]:
        values = part.split()
        if values:
            options[values[0]].append(values[1:])
    return options


def generated_via(name, options, scale):
    if "PATTERN" in options:
        raise Unreadable(f"DEF via {name}: cut patterns are not supported")
    bottom, _, top = options["LAYERS"][0]
    cut_x, cut_y = (float(value) / scale for value in options["CUTSIZE"][0])
    space_x, space_y = (float(value) / scale for value in options["CUTSPACING"][0])
    bottom_x, bottom_y, top_x, top_y = (float(value) / scale for value in options["ENCLOSURE"][0])
    rows, columns = (int(value) for value in options.get("ROWCOL", [["1", "1"]])[0])
    origin_x, origin_y = (float(value) / scale for value in options.get("ORIGIN", [["0", "0"]])[0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half_x = width / 2 + max(bottom_x, top_x)
    half_y = height / 2 + max(bottom_y, top_y)
    # The outline only serves to find nearby vias, so OFFSET just widens it
    shift = max((abs(float(value) / scale) for value in options.get("OFFSET", [["0"]])[0]), default=0.0)
    box = (origin_x - half_x - shift, origin_y - half_y - shift, origin_x + half_x + shift, origin_y + half_y + shift)
    return {"bottom": bottom, "top": top, "cuts": rows * columns, "box": box}


class Shapes:
    """Rectangles of one net and layer in square tiles, for point lookups."""

    def __init__(self):
        self.tiles = collections.defaultdict(list)

    def add(self, item, box):
        for column in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
            for row in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                self.tiles[column, row].append((box, item))

    def near(self, box):
        seen = set()
        for column in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
            for row in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                for shape, item in self.tiles.get((column, row), ()):
                    if id(item) not in seen and shape[0] <= box[2] and box[0] <= shape[2] \
                            and shape[1] <= box[3] and box[1] <= shape[3]:
                        seen.add(id(item))
                        yield shape, item

    def holding(self, x0, y0, x1, y1):
        for box, item in self.tiles.get((int(math.floor(x0 / BUCKET)), int(math.floor(y0 / BUCKET))), ()):
            if all(box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK
                   for x, y in ((x0, y0), (x1, y1))):
                yield item


def read_supply_routing(text, scale, via_masters):
    """Wires (layer, box, width), placed vias and pin connections of every supply net."""
    nets = {}
    for entry in text.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        net = {"use": None, "wires": collections.defaultdict(Shapes), "vias": collections.defaultdict(Shapes),
               "via_list": [], "pins": collections.defaultdict(Shapes), "connections": set()}
        index = 2
        while index + 2 < len(words) and words[index] == "(":
            net["connections"].add((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        nets[words[1]] = net
        walk_special_net(words[1], words[2:], scale, via_masters, net)
    return {name: net for name, net in nets.items() if net["use"] in ("POWER", "GROUND")}


def walk_special_net(name, words, scale, via_masters, net):
    index = 0
    wire = None
    last = None

    def place_via(master_name, x, y, repeat=(1, 1, 0.0, 0.0)):
        master = via_masters.get(master_name)
        if master is None:
            raise Unreadable(f"DEF net {name}: unknown via {master_name}")
        columns, rows, step_x, step_y = repeat
        for column in range(columns):
            for row in range(rows):
                cx = x + column * step_x
                cy = y + row * step_y
                box = (cx + master["box"][0], cy + master["box"][1], cx + master["box"][2], cy + master["box"][3])
                via = {"master": master, "x": cx, "y": cy, "id": len(net["via_list"])}
                net["via_list"].append(via)
                net["vias"][master["bottom"], master["top"]].add(via, box)

    while index < len(words):
        word = words[index]
        if word == "(" and wire is None:
            index = words.index(")", index) + 1
        elif word == "+":
            key = words[index + 1]
            if wire is not None and key in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                wire = {"layer": words[index], "width": float(words[index + 1]) / scale}
                last = None
                index += 2
            elif key == "RECT":
                wire = None
                layer = words[index + 2]
                box = rect_of(words[index + 3:index + 9], scale)
                net["wires"][layer].add(min(box[2] - box[0], box[3] - box[1]), box)
                index += 9
            elif key == "VIA":
                wire = None
                master_name = words[index + 2]
                index += 3
                if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise Unreadable(f"DEF net {name}: rotated via {master_name}")
                while index < len(words) and words[index] == "(":
                    place_via(master_name, float(words[index + 1]) / scale, float(words[index + 2]) / scale)
                    index += 4
            elif key == "POLYGON":
                raise Unreadable(f"DEF net {name}: polygons are not supported")
            elif key == "USE":
                net["use"] = words[index + 2]
                wire = None
                index += 3
            else:
                wire = None
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        elif word == "NEW":
            wire = {"layer": words[index + 1], "width": float(words[index + 2]) / scale}
            last = None
            index += 3
        elif wire is not None and word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            if last is not None and wire["width"] > 0:
                half = wire["width"] / 2
                if x != last[0] and y != last[1]:
                    raise Unreadable(f"DEF net {name}: diagonal wire on {wire['layer']}")
                box = (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
                net["wires"][wire["layer"]].add(wire["width"], box)
            last = (x, y)
            index = close + 1
        elif wire is not None and word == "MASK":
            index += 2
        elif wire is not None and last is not None:
            repeat = (1, 1, 0.0, 0.0)
            if index + 1 < len(words) and words[index + 1] == "DO":
                repeat = (int(words[index + 2]), int(words[index + 4]),
                          float(words[index + 6]) / scale, float(words[index + 7]) / scale)
                place_via(word, last[0], last[1], repeat)
                index += 8
            else:
                place_via(word, last[0], last[1])
                index += 1
        else:
            raise Unreadable(f"DEF net {name}: unexpected '{word}'")


# ----------------------------------------------------------------------
# Macro and cell LEF: supply pin shapes
# ----------------------------------------------------------------------

# Placed point of a LEF point (x, y) for each DEF orientation of a w by h master
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (h - y, w - x),
    "FE": lambda x, y, w, h: (y, x),
}
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


def read_macro_lef(path):
    """Size, origin and pins (use and rectangles) of every MACRO of a LEF."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"LEF {path}: {error.strerror}")
    words = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    macros = {}
    try:
        index = 0
        while index < len(words):
            keyword = words[index].upper()
            if keyword == "MACRO":
                name = words[index + 1]
                macros[name], index = read_macro(words, index + 2, name)
            elif keyword in NAMED_BLOCKS:
                index = block_end(words, index + 2, words[index + 1])
            elif keyword in KEYWORD_BLOCKS:
                index = block_end(words, index + 1, words[index])
            elif keyword == "END":
                index += 2
            else:
                index = words.index(";", index) + 1
    except Unreadable as error:
        raise Unreadable(f"LEF {path}: {error}")
    except (IndexError, ValueError):
        raise Unreadable(f"LEF {path}: cut short or malformed near word {index}")
    if not macros:
        raise Unreadable(f"LEF {path}: no MACRO")
    return macros


def block_end(words, index, name):
    while not (words[index] == "END" and words[index + 1] == name):
        index += 1
    return index + 2


def read_macro(words, index, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while not (words[index] == "END" and words[index + 1] == name):
        keyword = words[index]
        if keyword == "PIN":
            pin_name = words[index + 1]
            macro["pins"][pin_name], index = read_pin(words, index + 2, pin_name)
        elif keyword == "OBS":
            while words[index] != "END":
                index += 1
            index += 1
        else:
            end = words.index(";", index)
            values = words[index + 1:end]
            if keyword == "SIZE":
                if len(values) != 3 or values[1] != "BY":
                    raise Unreadable(f"macro {name}: SIZE {' '.join(values)}")
                macro["size"] = (float(values[0]), float(values[2]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(values[0]), float(values[1]))
            index = end + 1
    if macro["size"] is None:
        raise Unreadable(f"macro {name}: no SIZE")
    return macro, index + 2


def read_pin(words, index, name):
    pin = {"use": None, "rects": []}
    while not (words[index] == "END" and words[index + 1] == name):
        if words[index] == "PORT":
            # Only rectangles are kept. A segment in a pin polygon is judged as in no known pin.
            index += 1
            layer = None
            while words[index] != "END":
                end = words.index(";", index)
                values = words[index:end]
                if values[0] == "LAYER":
                    layer = values[1]
                elif values[0] == "RECT":
                    numbers = values[3:] if values[1] == "MASK" else values[1:]
                    if layer is None or "ITERATE" in numbers:
                        raise Unreadable(f"pin {name}: RECT {' '.join(values[1:])}")
                    pin["rects"].append((layer, *rect_of(numbers, 1.0)))
                index = end + 1
            index += 1
        else:
            end = words.index(";", index)
            if words[index] == "USE":
                pin["use"] = words[index + 1].upper()
            index = end + 1
    return pin, index + 2


def read_components(text, scale, macros):
    """Name, master, place and orientation of each placed instance of a known master."""
    placed = []
    for entry in text.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        options = parse_options(words[3:])
        status = [key for key in ("FIXED", "PLACED", "COVER") if key in options]
        if not status:
            continue
        values = options[status[0]][0]
        if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
            raise Unreadable(f"DEF component {words[1]}: placement {' '.join(values)}")
        placed.append((words[1], words[2], float(values[1]) / scale, float(values[2]) / scale, values[4]))
    return placed


def place_supply_pins(nets, macros, placed):
    """Adds the placed pin rectangles of each supply net, and counts them per master."""
    counts = collections.Counter()
    for component, master_name, place_x, place_y, orientation in placed:
        macro = macros[master_name]
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        turn = ORIENTATIONS[orientation]
        counts[master_name, "placed"] += 1
        for pin_name, pin in macro["pins"].items():
            owners = [net for net in nets.values()
                      if ("*", pin_name) in net["connections"] or (component, pin_name) in net["connections"]]
            # A supply pin that no net names is taken by every net of its use
            if not owners and pin["use"] in ("POWER", "GROUND"):
                owners = [net for net in nets.values() if net["use"] == pin["use"]]
            for layer, x0, y0, x1, y1 in pin["rects"] if owners else ():
                corners = [turn(x + origin_x, y + origin_y, width, height) for x, y in ((x0, y0), (x1, y1))]
                box = (place_x + min(corners[0][0], corners[1][0]), place_y + min(corners[0][1], corners[1][1]),
                       place_x + max(corners[0][0], corners[1][0]), place_y + max(corners[0][1], corners[1][1]))
                for net in owners:
                    net["pins"][layer].add(min(box[2] - box[0], box[3] - box[1]), box)
                counts[master_name, "shapes"] += 1
    return counts


# ----------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------

def read_currents(path, layers):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise Unreadable(f"{path}:{line}: {len(fields)} fields")
            try:
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise Unreadable(f"{path}:{line}: not a number in {','.join(fields)}")
            if not all(map(math.isfinite, (x0, y0, x1, y1, current))):
                raise Unreadable(f"{path}:{line}: not a finite number")
            for layer in (fields[0], fields[3]):
                if layer not in layers:
                    raise Unreadable(f"{path}:{line}: unknown layer {layer}")
            rows.append((line, fields[0], x0, y0, fields[3], x1, y1, abs(current)))
    if not rows:
        raise Unreadable(f"{path}: no segments")
    return rows


def distance_to_segment(x, y, x0, y0, x1, y1):
    length = (x1 - x0) ** 2 + (y1 - y0) ** 2
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length))
    return math.hypot(x - (x0 + share * (x1 - x0)), y - (y0 + share * (y1 - y0)))


def judge_net(rows, net, layers):
    """One item per wire segment and per placed via, with its density and limit."""
    items = []
    via_current = collections.defaultdict(float)
    via_line = {}

    def add(layer_name, kind, line, x, y, current, size, density, width=None):
        layer = layers[layer_name]
        if layer.limits is None:
            raise Unreadable(f"line {line}: {layer_name} has no DC current limit")
        limit = layer.limit(width)
        unit = "mA/um" if layer.kind == "ROUTING" else "mA/cut"
        items.append({"layer": layer_name, "kind": kind, "line": line, "x": x, "y": y, "current": current,
                      "size": size, "density": density, "limit": limit, "unit": unit, "ratio": density / limit})

    for line, layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            if layers[layer0].kind != "ROUTING":
                raise Unreadable(f"line {line}: segment on {layer0}, which is not a routing layer")
            widths = list(net["wires"][layer0].holding(x0, y0, x1, y1))
            kind = "wire"
            if not widths:
                widths = list(net["pins"][layer0].holding(x0, y0, x1, y1))
                kind = "pin"
            if not widths:
                # Outside every supply wire and known pin shape the segment lies in a cell
                # or macro whose LEF was not given. It is judged at the layer's minimum width.
                widths = [layers[layer0].min_width]
                kind = "pin?"
            width = min(widths)
            if not width:
                raise Unreadable(f"line {line}: no width for {layer0}")
            add(layer0, kind, line, (x0 + x1) / 2, (y0 + y1) / 2, current, f"{width:.2f} um",
                current * 1e3 / width, width)
            continue

        lower, upper = sorted((layer0, layer1), key=list(layers).index)
        cut = cut_between(layers, lower, upper)

        # The grid solver puts the two nodes of a via where the nodes of each
        # layer lie, up to a few um from the via itself. The via that meets the
        # box of both nodes and lies closest to the line between them is taken.
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        candidates = [(distance_to_segment(via["x"], via["y"], x0, y0, x1, y1), via["id"])
                      for box, via in net["vias"][lower, upper].near(span)]
        if candidates:
            via_id = min(candidates)[1]
            via_current[via_id] += current
            via_line.setdefault(via_id, line)
        else:
            add(cut, "cut", line, x0, y0, current, "1 cut", current * 1e3)

    # A via array that the solver splits into several branches carries their sum
    for via_id, current in via_current.items():
        via = net["via_list"][via_id]
        master = via["master"]
        cut = cut_between(layers, master["bottom"], master["top"])
        size = f"{master['cuts']} cuts" if master["cuts"] > 1 else "1 cut"
        add(cut, "via", via_line[via_id], via["x"], via["y"], current, size, current * 1e3 / master["cuts"])
    return items


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def report(level, net_items, layers, shown):
    over = 0
    worst = None
    for net_name, items in net_items.items():
        print(f"net {net_name}: {len(items)} items")
        print(f"  {'layer':<10} {'kind':<5} {'items':>7} {'over':>5}  {'ratio':>7}  {'current mA':>10}  {'size':>8}  "
              f"{'density':>8}  {'limit':>5}  {'unit':<6}  {'place um':<20}  csv line")
        groups = collections.defaultdict(list)
        for item in items:
            groups[item["layer"], item["kind"]].append(item)
        order = list(layers)
        for layer_name, kind in sorted(groups, key=lambda key: (order.index(key[0]), KINDS.index(key[1]))):
            group = sorted(groups[layer_name, kind], key=lambda item: item["ratio"], reverse=True)
            count_over = sum(item["ratio"] > 1.0 for item in group)
            over += count_over
            for rank, item in enumerate(group[:shown]):
                label = f"{layer_name:<10} {kind:<5} {len(group):>7} {count_over:>5}" if rank == 0 else " " * 30
                place = f"{item['x']:.2f} {item['y']:.2f}"
                print(f"  {label}  {item['ratio']:>7.4f}  {item['current'] * 1e3:>10.4f}  {item['size']:>8}  "
                      f"{item['density']:>8.4f}  {item['limit']:>5g}  {item['unit']:<6}  {place:<20}  {item['line']}")
            if worst is None or group[0]["ratio"] > worst[1]["ratio"]:
                worst = (net_name, group[0])
    net_name, item = worst
    verdict = "FAIL" if over else "PASS"
    print(f"current density {level}: {verdict}, {over} items over the limit, worst ratio {item['ratio']:.4f} "
          f"({net_name} {item['layer']} {item['kind']} at {item['x']:.2f} {item['y']:.2f})")
    return 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the kit's limits")
    parser.add_argument("--level", required=True, help="design name, for example xeng_part")
    parser.add_argument("--ir", help="folder with NET.current.csv (default build/signoff/LEVEL/ir)")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default build/LEVEL/final.def)")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="macro or cell LEF whose supply pin shapes give the width of pin segments")
    parser.add_argument("--worst", type=int, default=WORST_SHOWN, help="items printed per layer")
    args = parser.parse_args()
    ir_folder = pathlib.Path(args.ir or f"build/signoff/{args.level}/ir")
    def_path = args.def_path or f"build/{args.level}/final.def"

    try:
        layers, lef_vias = read_tech_lef(args.lef)
        macro_lefs = [(path, read_macro_lef(path)) for path in args.macro_lef]
        scale, sections = def_sections(def_path, ("VIAS", "SPECIALNETS", "COMPONENTS"))
        if "SPECIALNETS" not in sections:
            raise Unreadable(f"DEF {def_path}: no SPECIALNETS")
        via_masters = {name: via for name, via in lef_vias.items() if via}
        via_masters.update(read_def_vias(sections.get("VIAS", ""), scale, layers))
        nets = read_supply_routing(sections["SPECIALNETS"], scale, via_masters)
        if not nets:
            raise Unreadable(f"DEF {def_path}: no power or ground net")
        macros = {name: macro for path, found in macro_lefs for name, macro in found.items()}
        placed = read_components(sections.get("COMPONENTS", ""), scale, macros) if macros else []
        pin_counts = place_supply_pins(nets, macros, placed)

        found = {path.name[:-len(".current.csv")] for path in ir_folder.glob("*.current.csv")}
        found |= {path.name[:-len(".voltage.csv")] for path in ir_folder.glob("*.voltage.csv")}
        strangers = sorted(found - set(nets))
        if strangers:
            raise Unreadable(f"{ir_folder}: {', '.join(strangers)} is no supply net of the DEF")

        net_items = {}
        for name in sorted(nets):
            path = ir_folder / f"{name}.current.csv"
            rows = read_currents(path, layers)
            try:
                net_items[name] = judge_net(rows, nets[name], layers)
            except Unreadable as error:
                raise Unreadable(f"{path}, {error}")
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"current density {args.level}: ERROR, {error}")
        return 2

    # The IHP LEF carries the process specification's limits for 11 years at
    # 105 C. They are applied as given, with no derating for temperature.
    print(f"limits: DCCURRENTDENSITY AVERAGE of {args.lef}, without derating")
    for path, found in macro_lefs:
        print(f"pins: {path}: {sum(pin_counts[name, 'placed'] for name in found)} placed, "
              f"{sum(pin_counts[name, 'shapes'] for name in found)} supply pin shapes")
    print("pins: kind pin is judged at the width of its pin shape, kind pin? (in no known pin) "
          "at the layer's minimum width")
    return report(args.level, net_items, layers, args.worst)


if __name__ == "__main__":
    # A crash exits 2 like any unreadable input, so it never reads as a density failure
    try:
        sys.exit(main())
    except Exception as error:
        print(f"current density: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
