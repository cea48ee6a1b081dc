#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION       = 53.0     # percent, both levels
UTILIZATION_BAND  = 5.0      # points either side, before the tree and routing
CHANNEL_LIMIT     = 40.0     # um between partitions
HALO_LIMIT        = 20.0     # um around macros
KEEPOUT_SHARE     = 0.2      # keep-out side as a share of the die height
KEEPOUT_LAYERS    = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PARTITION         = "xeng_part"

TOP_LAYER = {"top": "TopMetal2", "partition": "TopMetal1"}

# Port prefixes by edge; the first match wins
PIN_SIDES = {
    "top": [
        ("in_", "west"), ("out_", "east"), ("s_axi_", "north"), ("scan_", "north"),
        ("test_mode", "north"), ("clk", "west"), ("rst_n", "west"),
    ],
    "partition": [("", "north")],
}

# Orientations by master; DEF names FS for MX and N for R0
TURNED = {"E", "W", "FE", "FW"}
PARTITION_MACROS = [
    ("RM_IHPSG13_2P_1024x32", "FS", "accumulate bank"),
    ("RM_IHPSG13_1P_256x64", "N", "sample buffer"),
]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Masters with class, size and pin names; routing layers in order; via layers."""
    masters = {}
    layers = []
    vias = {}
    via = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        master = None
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "VIA" and master is None and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER" and len(words) > 1:
                vias[via].add(words[1])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "LAYER" and master is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer and len(words) > 1 and words[1] == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": None, "subclass": None, "size": None, "pins": set()}
                masters[words[1]] = master
            elif master is not None:
                if words[0] == "CLASS" and master["class"] is None:
                    master["class"] = words[1]
                    master["subclass"] = words[2] if words[2] != ";" else None
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    master["pins"].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters, layers, vias


def read_settings(paths):
    """Variables of make includes, as the flow sets them."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"settings {path}: {error.strerror}")
        for line in lines:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def def_statements(section):
    """Statements of a DEF section, each a list of tokens."""
    statements = []
    current = []
    for token in section.split():
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    return statements


def def_section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, lef_vias):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    # Components
    components = []
    for words in def_statements(def_section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["origin"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        components.append(component)
    if not components:
        raise Unreadable(f"DEF {path}: no COMPONENTS")
    design["components"] = components

    # Pins
    pins = []
    for words in def_statements(def_section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "use": "SIGNAL", "layers": set(), "location": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins.append(pin)
    design["pins"] = pins

    # Blockages
    blockages = []
    for words in def_statements(def_section(text, "BLOCKAGES")):
        if words[0] != "-":
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if "RECT" not in words or len(numbers) < 4:
            continue
        box = tuple(value / scale for value in numbers[-4:])
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
        blockages.append({"kind": kind, "box": box, "soft": "SOFT" in words or "PARTIAL" in words,
                          "component": "COMPONENT" in words})
    design["blockages"] = blockages

    # Vias and their layers
    vias = dict(lef_vias)
    for words in def_statements(def_section(text, "VIAS")):
        if words[0] == "-":
            if "LAYERS" in words:
                index = words.index("LAYERS")
                vias[words[1]] = {words[index + 1], words[index + 3]}
            else:
                vias[words[1]] = {words[index + 1] for index, word in enumerate(words)
                                  if word in ("RECT", "POLYGON")}
    design["shapes"] = read_wires(def_section(text, "SPECIALNETS"), scale, vias) + \
        read_wires(def_section(text, "NETS"), scale, vias)
    return design


def read_wires(section, scale, vias):
    """Wire segments, rectangles and vias as (layer, box) in um."""
    shapes = []
    for words in def_statements(section):
        layer = None
        width = 0.0
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "NOSHIELD"):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = 0.0
                last = None
                following = words[index + 2] if index + 2 < len(words) else ""
                if re.fullmatch(r"\d+", following):
                    width = int(following) / scale
                    index += 1
                index += 2
                continue
            if word == "RECT" and layer:
                numbers = [int(value) for value in words[index + 1:index + 9] if re.fullmatch(r"-?\d+", value)]
                if last and len(numbers) >= 4:
                    x, y = last
                    shapes.append((layer, (x + numbers[0] / scale, y + numbers[1] / scale,
                                           x + numbers[2] / scale, y + numbers[3] / scale)))
                index += 1
                continue
            if word == "(" and layer:
                x_word, y_word = words[index + 1], words[index + 2]
                x = last[0] if x_word == "*" else int(x_word) / scale
                y = last[1] if y_word == "*" else int(y_word) / scale
                point = (x, y)
                if last is not None and point != last:
                    half = width / 2
                    shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                           max(x, last[0]) + half, max(y, last[1]) + half)))
                last = point
                index += 4
                continue
            if layer and last and word in vias:
                for via_layer in vias[word]:
                    shapes.append((via_layer, (last[0], last[1], last[0], last[1])))
            index += 1
    return shapes


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def overlap(first, second):
    """Area shared by two boxes, and whether they touch inside at all."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0), width > 0 and height > 0


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, figure):
        print(f"{name:18s} {'pass' if passed else 'FAIL':4s}  {figure}")
        if not passed:
            self.failed = True


def keepout_box(design):
    x0, y0, x1, y1 = design["die"]
    side = KEEPOUT_SHARE * (y1 - y0)
    return (x1 - side, y1 - side, x1, y1)


def check_utilization(report, design, masters, core, level):
    cell_area = 0.0
    macro_area = 0.0
    excluded = 0.0
    for component in design["components"]:
        master = masters[component["master"]]
        width, height = master["size"]
        if master["subclass"] in ("SPACER", "WELLTAP"):
            continue
        if master["class"] == "BLOCK":
            if component["master"] == PARTITION:
                excluded += overlap(placed_box(component, masters), core)[0]
            else:
                macro_area += width * height
        else:
            cell_area += width * height
    if level == "top":
        excluded += overlap(keepout_box(design), core)[0]
    free = (core[2] - core[0]) * (core[3] - core[1]) - excluded
    utilization = 100.0 * (cell_area + macro_area) / free
    passed = abs(utilization - UTILIZATION) <= UTILIZATION_BAND
    report.item("utilization", passed,
                f"{utilization:.1f} % (cells {cell_area / 1e6:.3f} + macros {macro_area / 1e6:.3f} mm2 "
                f"in {free / 1e6:.3f} mm2; target {UTILIZATION:.0f} %, accepted within {UTILIZATION_BAND:.0f} points)")


def check_keepout(report, design, masters):
    keepout = keepout_box(design)
    side = keepout[2] - keepout[0]

    placement = any(block["kind"] == "PLACEMENT" and not block["soft"] and covers(block["box"], keepout)
                    for block in design["blockages"])
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(block["kind"] == layer and covers(block["box"], keepout) for block in design["blockages"])]
    report.item("keep-out blockage", placement and not missing,
                f"{side:.2f} um square at the northeast corner; placement blockage "
                f"{'present' if placement else 'missing'}, routing blockages "
                f"{'on Metal1 to Metal5' if not missing else 'missing on ' + ' '.join(missing)}")

    cells = [component["name"] for component in design["components"]
             if component["status"] and overlap(placed_box(component, masters), keepout)[1]]
    report.item("keep-out cells", not cells,
                f"{len(cells)} cells inside" + (f", such as {cells[0]}" if cells else ""))

    shapes = [(layer, box) for layer, box in design["shapes"]
              if layer in KEEPOUT_LAYERS and overlap(box, keepout)[1]]
    report.item("keep-out metal", not shapes,
                f"{len(shapes)} Metal1 to Metal5 shapes inside"
                + (f", such as {shapes[0][0]} at {shapes[0][1][0]:.2f} {shapes[0][1][1]:.2f}" if shapes else ""))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, level):
    wrong = []
    counted = 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        name = pin["name"]
        expected = next((side for prefix, side in PIN_SIDES[level] if name.startswith(prefix)), None)
        if expected is None:
            wrong.append(f"{name} has no side")
        elif pin["location"] is None:
            wrong.append(f"{name} unplaced")
        else:
            side = pin_side(pin["location"], design["die"])
            if side != expected:
                wrong.append(f"{name} on {side}, not {expected}")
    report.item("pin sides", counted > 0 and not wrong,
                f"{counted} signal pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))


def check_macros(report, design, masters, level):
    macros = [component for component in design["components"]
              if masters[component["master"]]["class"] == "BLOCK"]
    faults = []
    for macro in macros:
        if macro["status"] is None:
            faults.append(f"{macro['name']} unplaced")
        elif macro["orient"] in TURNED:
            faults.append(f"{macro['name']} turned ({macro['orient']})")

    if level == "top":
        partitions = [macro for macro in macros if macro["master"] == PARTITION and macro["status"]]
        if len(partitions) != 4:
            faults.append(f"{len(partitions)} partitions placed, not 4")
        else:
            middle = sum(macro["origin"][1] for macro in partitions) / 4
            for macro in partitions:
                expected = "FS" if macro["origin"][1] > middle else "N"
                if macro["orient"] != expected:
                    row = "north" if expected == "FS" else "south"
                    faults.append(f"{macro['name']} in the {row} row is {macro['orient']}, not {expected}")
    else:
        for macro in macros:
            for prefix, expected, use in PARTITION_MACROS:
                if macro["master"].startswith(prefix) and macro["orient"] != expected:
                    faults.append(f"{use} {macro['name']} is {macro['orient']}, not {expected}")

    report.item("macro orientation", macros and not faults,
                f"{len(macros)} macros, {len(faults)} faults" + (f", such as {faults[0]}" if faults else ""))


def check_channels(report, design, masters):
    boxes = sorted((placed_box(component, masters) for component in design["components"]
                    if component["master"] == PARTITION and component["status"]), key=lambda box: box[1])
    if len(boxes) != 4:
        report.item("channels", False, f"{len(boxes)} placed partitions, not 4")
        return
    south = sorted(boxes[:2])
    north = sorted(boxes[2:])
    widths = {
        "between the rows": max(box[1] for box in north) - min(box[3] for box in south),
        "in the south row": south[1][0] - south[0][2],
        "in the north row": north[1][0] - north[0][2],
    }
    passed = all(0 < width <= CHANNEL_LIMIT for width in widths.values())
    report.item("channels", passed, ", ".join(f"{width:.2f} um {where}" for where, width in widths.items())
                + f" (limit {CHANNEL_LIMIT:.0f})")


def check_halo(report, settings):
    halo = settings.get("MACRO_PLACE_HALO")
    if halo is None:
        report.item("macro halo", False, "MACRO_PLACE_HALO is not set")
        return
    values = [float(value) for value in halo.split()]
    report.item("macro halo", max(values) <= HALO_LIMIT, f"{halo} um (limit {HALO_LIMIT:.0f})")


def check_layers(report, design, settings, layers, level):
    limit = TOP_LAYER[level]
    if limit not in layers:
        raise Unreadable(f"layer {limit} is not in the technology LEF")
    highest = layers.index(limit)
    setting = settings.get("MAX_ROUTING_LAYER")
    faults = []
    if setting is None or setting not in layers:
        faults.append(f"MAX_ROUTING_LAYER is {setting}")
    elif layers.index(setting) > highest:
        faults.append(f"MAX_ROUTING_LAYER is {setting}")
    used = {layer for layer, _ in design["shapes"]} | {layer for pin in design["pins"] for layer in pin["layers"]}
    faults += [f"shapes on {layer}" for layer in sorted(used)
               if layer not in layers or layers.index(layer) > highest]
    report.item("routing layers", not faults,
                f"signals up to {setting}, level limit {limit}" + (f"; {', '.join(faults)}" if faults else ""))


def check_scan(report, design, masters):
    flops = 0
    plain = []
    for component in design["components"]:
        pins = masters[component["master"]]["pins"]
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins:
            flops += 1
            if "SCE" not in pins:
                plain.append(component["name"])
    scan = flops - len(plain)
    report.item("scan flops", scan > 0 and not plain,
                f"{scan} of {flops} flops are scan flops" + (f", such as {plain[0]} is not" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", choices=["top", "partition"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings (config.mk and the floorplan's make include)")
    args = parser.parse_args()

    try:
        masters, layers, vias = read_lefs(args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_file, vias)
        unknown = sorted({component["master"] for component in design["components"]} - set(masters))
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:3])}")
        if "CORE_AREA" not in settings:
            raise Unreadable("CORE_AREA is not in the settings")
        core = tuple(float(value) for value in settings["CORE_AREA"].split())
        if len(core) != 4:
            raise Unreadable(f"CORE_AREA {settings['CORE_AREA']}")

        report = Report()
        check_utilization(report, design, masters, core, args.level)
        if args.level == "top":
            check_keepout(report, design, masters)
            check_channels(report, design, masters)
        check_pins(report, design, args.level)
        check_macros(report, design, masters, args.level)
        check_halo(report, settings)
        check_layers(report, design, settings, layers, args.level)
        check_scan(report, design, masters)
    except Unreadable as error:
        print(f"check_floorplan: cannot read: {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot read the design ({type(error).__name__}: {error})")
        return 2

    print("floorplan check " + ("FAILED" if report.failed else "passed"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
