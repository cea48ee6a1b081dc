#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py
# Partition outline from the synthesized netlist's measured area
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------
# Targets and margins
# ----------------------------------------------------------------------

UTILIZATION   = 0.53    # (standard cells + macros) / core
TREE_REPAIR   = 0.10    # clock tree and timing repair, share of cell area
ASPECT        = 1.7     # width / height
HALO          = 20.0    # um around every SRAM
MACRO_GAP     = 20.0    # um between the two macros of a row
MARGIN_X      = 10.08   # um from die edge to core, 21 sites
MARGIN_Y      = 11.34   # um from die edge to core, 3 rows
PIN_PITCH     = 1.44    # um, three Metal2 tracks
SITE_WIDTH    = 0.48
ROW_HEIGHT    = 3.78

SAMPLE_BUFFER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANK          = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Flops are swapped for their scan twins after the floorplan
SCAN_TWIN = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Port prefixes of the two pin groups on the north edge
WEST_PORTS = ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "smp_in_", "exp_in_")
EAST_PORTS = ("scan_out", "smp_out_", "exp_out_")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("floorplan: module %s not found in %s" % (top, path))
    body = text[start.start():text.index("endmodule", start.start())]

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[name.strip()] = width

    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return ports, masters


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="xeng_part")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tree-repair", type=float, default=TREE_REPAIR,
                        help="growth of the cell area by clock tree, repair and spares, as a share")
    parser.add_argument("--core-width", type=float, help="keep this core width (um), so the band grows in height")
    parser.add_argument("--core-height", type=float,
                        help="with --core-width, keep this whole core outline (um) whatever the cell area")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist, args.top)

    # Measured areas
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macros = {}
    for master, count in masters.items():
        if master not in sizes:
            sys.exit("floorplan: no LEF size for %s" % master)
        width, height = sizes[master]
        if master in (SAMPLE_BUFFER, BANK):
            macros[master] = macros.get(master, 0) + count
            continue
        cell_area += count * width * height
        if master in SCAN_TWIN:
            twin_width, twin_height = sizes[SCAN_TWIN[master]]
            scan_area += count * (twin_width * twin_height - width * height)
            flops += count
    if macros.get(SAMPLE_BUFFER) != 2 or macros.get(BANK) != 2:
        sys.exit("floorplan: expected two of each SRAM, found %s" % macros)

    buffer_width, buffer_height = sizes[SAMPLE_BUFFER]
    bank_width, bank_height = sizes[BANK]
    macro_area = 2 * buffer_width * buffer_height + 2 * bank_width * bank_height
    tree_area = args.tree_repair * cell_area
    placed_area = cell_area + scan_area + tree_area
    core_area = (placed_area + macro_area) / UTILIZATION

    # Width floor from the north edge: two pin groups beside the buffer row
    west_pins = sum(w for name, w in ports.items() if name.startswith(WEST_PORTS))
    east_pins = sum(w for name, w in ports.items() if name.startswith(EAST_PORTS))
    if west_pins + east_pins != sum(ports.values()):
        sys.exit("floorplan: ports outside both pin groups")
    pin_zone = PIN_PITCH * max(west_pins, east_pins)
    buffer_row = 2 * buffer_width + MACRO_GAP + 2 * HALO
    bank_row = 2 * bank_width + MACRO_GAP + 2 * HALO
    min_width = max(buffer_row + 2 * pin_zone, bank_row)

    if args.core_width:
        core_width = snap(args.core_width, SITE_WIDTH)
        if core_width < min_width:
            sys.exit("floorplan: core width %.2f is below the floor of %.2f" % (core_width, min_width))
    else:
        core_width = snap(max(math.sqrt(core_area * ASPECT), min_width), SITE_WIDTH)
    if args.core_height:
        if not args.core_width:
            sys.exit("floorplan: --core-height needs --core-width")
        core_height = snap(args.core_height, ROW_HEIGHT)
    else:
        core_height = snap(core_area / core_width, ROW_HEIGHT)
    band = core_height - buffer_height - bank_height - 2 * HALO
    if band <= 0:
        sys.exit("floorplan: no room between the macro rows")

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    utilization = (placed_area + macro_area) / (core_width * core_height)

    with open(args.out, "w") as out:
        out.write("export DIE_AREA  = 0 0 %.2f %.2f\n" % (die_width, die_height))
        out.write("export CORE_AREA = %.2f %.2f %.2f %.2f\n" % (
            MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height))

    rows = [
        ("standard cells, synthesized", "um2", cell_area),
        ("flops swapped for scan", "", flops),
        ("scan twins, added area", "um2", scan_area),
        ("clock tree and repair (%.1f %%)" % (100 * args.tree_repair), "um2", tree_area),
        ("standard cells, placed estimate", "um2", placed_area),
        ("macros (2 + 2)", "um2", macro_area),
        ("core at %.0f %% utilization" % (100 * UTILIZATION), "um2", core_area),
        ("pins west / east", "", "%d / %d" % (west_pins, east_pins)),
        ("pin group length", "um", pin_zone),
        ("width floor (buffer row and pins)", "um", min_width),
        ("core width x height", "um", "%.2f x %.2f" % (core_width, core_height)),
        ("aspect", "", core_width / core_height),
        ("logic band between macro rows", "um", band),
        ("die width x height", "um", "%.2f x %.2f" % (die_width, die_height)),
        ("utilization estimate", "%", 100 * utilization),
    ]
    with open(args.report, "w") as report:
        for label, unit, value in rows:
            text = "%.2f" % value if isinstance(value, float) else str(value)
            report.write("%-36s %-4s %s\n" % (label, unit, text))
    sys.stdout.write(open(args.report).read())


if __name__ == "__main__":
    main()
