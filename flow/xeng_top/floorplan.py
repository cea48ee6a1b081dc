#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py
# Top outline and macro positions from measured areas
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------
# Targets and margins (um)
# ----------------------------------------------------------------------

UTILIZATION     = 0.53    # (cells + own macros) / (core - partitions - keep-out)
GROWTH          = 1.15    # clock tree and repair on the scan netlist
MARGIN          = 10.0    # die edge to core edge
CHANNEL_ROWS    = 10      # horizontal channel between the partition rows, in rows
CHANNEL_LIMIT   = 40.0
PARTITION_GAP   = 19.2    # between the two partitions of a row
KEEPOUT_GAP     = 38.4    # north row to the keep-out, where the channel turns to the merger
HALO            = 10.0    # rows are cut this far from every macro
TRACKER_EXIT    = 76.8    # free width beside the tracker SRAMs for the bands' wires
KEEPOUT_SHARE   = 0.2     # keep-out side as a share of the die height

SITE_WIDTH      = 0.48
ROW_HEIGHT      = 3.78
GRID            = 0.005

PARTITION       = "xeng_part"
SCAN_TWINS      = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
TRACKER_SRAM    = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def read_lef_sizes(paths):
    """Size and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and sizes[name]["class"] is None:
                    sizes[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_netlist_masters(path, top):
    """Count the masters instantiated in the top module of a flat netlist."""
    counts = {}
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan: module {top} not found in {path}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, _ in pattern.findall(match.group(1)):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def derive(sizes, counts):
    cell_area = 0.0
    sram_area = 0.0
    missing = []
    for master, count in counts.items():
        # Every flop is swapped for its scan twin after the floorplan
        master = SCAN_TWINS.get(master, master)
        if master not in sizes or sizes[master]["size"] is None:
            missing.append(master)
            continue
        width, height = sizes[master]["size"]
        if master == PARTITION:
            continue
        if sizes[master]["class"] == "BLOCK":
            sram_area += count * width * height
        else:
            cell_area += count * width * height
    if missing:
        sys.exit("floorplan: no LEF size for " + ", ".join(sorted(missing)))
    if counts.get(PARTITION, 0) != 4 or counts.get(TRACKER_SRAM, 0) != 4:
        sys.exit(f"floorplan: expected 4 {PARTITION} and 4 {TRACKER_SRAM}, found "
                 f"{counts.get(PARTITION, 0)} and {counts.get(TRACKER_SRAM, 0)}")

    part_width, part_height = sizes[PARTITION]["size"]
    sram_width, sram_height = sizes[TRACKER_SRAM]["size"]

    # Height from the two partition rows
    channel = CHANNEL_ROWS * ROW_HEIGHT
    if channel > CHANNEL_LIMIT:
        sys.exit(f"floorplan: channel of {channel:.2f} um is over {CHANNEL_LIMIT:.0f} um")

    # Core edges lie on the site grid of the die, so nothing is lost to snapping
    core_x0 = snap_up(MARGIN, SITE_WIDTH)
    core_y0 = snap_up(MARGIN, ROW_HEIGHT)
    core_height = snap_up(2 * part_height + channel, ROW_HEIGHT)
    die_height = core_height + 2 * core_y0
    keepout = snap_up(KEEPOUT_SHARE * die_height, SITE_WIDTH)
    keepout_area = (keepout - core_x0) * (keepout - core_y0)

    # Width from the utilization target
    own_area = GROWTH * cell_area + sram_area
    free_area = own_area / UTILIZATION
    core_area = free_area + 4 * part_width * part_height + keepout_area
    width_by_area = core_area / core_height
    # The tracker bands are closed by SRAMs above and below, and their
    # wires leave only past the macros' east side, on Metal2 and Metal4.
    column_least = sram_width + HALO + TRACKER_EXIT
    width_by_column = column_least + 2 * part_width + PARTITION_GAP
    core_width = snap_up(max(width_by_area, width_by_column), SITE_WIDTH)
    die_width = core_width + 2 * core_x0

    # South row flush with the east core edge, north row ending at the keep-out
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height
    south_y = core_y0
    north_y = core_y1 - part_height
    part3_x = snap(core_x1 - part_width, GRID)
    part2_x = snap(part3_x - PARTITION_GAP - part_width, GRID)
    keepout_x0 = die_width - keepout
    keepout_y0 = die_height - keepout
    part1_x = snap(keepout_x0 - KEEPOUT_GAP - part_width, GRID)
    part0_x = snap(part1_x - PARTITION_GAP - part_width, GRID)
    column_south = part2_x - core_x0
    column_north = part0_x - core_x0
    if column_north < HALO + 50:
        sys.exit(f"floorplan: west column beside the north row is {column_north:.1f} um")

    # Tracker SRAMs in two facing pairs, each pair around a logic band
    column_top = south_y + part_height
    sram_pitch = snap_up(sram_height, ROW_HEIGHT)
    band = math.floor((column_top - core_y0 - 4 * sram_pitch) / 2 / ROW_HEIGHT) * ROW_HEIGHT
    if band < 2 * HALO + 40:
        sys.exit(f"floorplan: tracker logic band of {band:.1f} um is too narrow")
    # The SRAMs stand against the south row's halo, so that the corridor
    # beside them lies under the ingress column, where their bands' wires
    # go on north without crossing the column's top.
    sram_x = core_x0 + math.floor((part2_x - HALO - sram_width - core_x0) / SITE_WIDTH) * SITE_WIDTH
    sram_x = round(sram_x, 3)
    sram_y = [core_y0]
    for gap in (band, 0.0, band):
        sram_y.append(round(sram_y[-1] + sram_pitch + gap, 3))

    utilization = own_area / (core_width * core_height - 4 * part_width * part_height - keepout_area)
    return {
        "cell_area": cell_area, "sram_area": sram_area, "own_area": own_area,
        "die": (0.0, 0.0, die_width, die_height),
        "core": (core_x0, core_y0, core_x1, core_y1),
        "channel": north_y - (south_y + part_height),
        "partitions": {
            "u_part0": (part0_x, north_y, "MX"),
            "u_part1": (part1_x, north_y, "MX"),
            "u_part2": (part2_x, south_y, "R0"),
            "u_part3": (part3_x, south_y, "R0"),
        },
        "srams": [(sram_x, sram_y[0], "MX"), (sram_x, sram_y[1], "R0"),
                  (sram_x, sram_y[2], "MX"), (sram_x, sram_y[3], "R0")],
        "keepout": (keepout_x0, keepout_y0, die_width, die_height),
        "merger": (keepout_x0, north_y, core_x1, keepout_y0 - HALO),
        "channel_box": (part2_x, south_y + part_height, core_x1, north_y),
        "gaps": [(part0_x + part_width, north_y, part1_x, core_y1),
                 (part2_x + part_width, south_y, part3_x, south_y + part_height)],
        "column_south": column_south, "column_north": column_north, "band": band,
        "width_by_area": width_by_area + 2 * core_x0, "width_by_column": width_by_column + 2 * core_x0,
        "utilization": utilization,
        "pins": {
            "ingress": ("left", sram_y[3] + sram_height + HALO, north_y + part_height / 2),
            "clock": ("left", column_top, north_y),
            "output": ("right", north_y + HALO, keepout_y0 - HALO),
            "control": ("top", core_x0, part0_x - HALO),
        },
    }


def box(values):
    return "{" + " ".join(f"{v:.3f}" for v in values) + "}"


def write_tcl(plan, path):
    lines = [
        "# Generated by flow/xeng_top/floorplan.py",
        f"set floorplan_die          {box(plan['die'])}",
        f"set floorplan_core         {box(plan['core'])}",
        f"set floorplan_keepout      {box(plan['keepout'])}",
        f"set floorplan_merger       {box(plan['merger'])}",
        f"set floorplan_channel      {box(plan['channel_box'])}",
        "set floorplan_gaps         {" + " ".join(box(gap) for gap in plan["gaps"]) + "}",
        f"set floorplan_halo         {HALO}",
        "set floorplan_partitions   {",
    ]
    for name, (x, y, orient) in plan["partitions"].items():
        lines.append(f"    {name} {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for name, (edge, begin, end) in plan["pins"].items():
        lines.append(f"    {name:8s} {{{edge} {begin:.3f} {end:.3f}}}")
    lines.append("}")
    lines.append("set floorplan_srams {")
    for x, y, orient in plan["srams"]:
        lines.append(f"    {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def write_mk(plan, path):
    lines = [
        "# Generated by flow/xeng_top/floorplan.py",
        "export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in plan["die"]),
        "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in plan["core"]),
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the top outline and macro positions.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="xeng_top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    plan = derive(read_lef_sizes(args.lef), read_netlist_masters(args.netlist, args.top))
    write_tcl(plan, args.tcl)
    write_mk(plan, args.mk)

    die = plan["die"]
    print(f"cell area      {plan['cell_area'] / 1e6:8.3f} mm2 with scan flops, x {GROWTH} after tree and repair")
    print(f"SRAM area      {plan['sram_area'] / 1e6:8.3f} mm2")
    print(f"die            {die[2]:8.2f} x {die[3]:.2f} um "
          f"(width by area {plan['width_by_area']:.2f}, by west column {plan['width_by_column']:.2f})")
    print(f"channel        {plan['channel']:8.2f} um")
    print(f"keep-out       {plan['keepout'][2] - plan['keepout'][0]:8.2f} um square")
    print(f"west column    {plan['column_south']:8.2f} um beside the south row, "
          f"{plan['column_north']:.2f} um beside the north row")
    print(f"tracker band   {plan['band']:8.2f} um")
    print(f"utilization    {100 * plan['utilization']:8.1f} % expected after routing")


if __name__ == "__main__":
    main()
