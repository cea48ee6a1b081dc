#!/usr/bin/env python3
# ----------------------------------------------------------------------
# multiply_cells.py
# Multiply cells of a netlist against the build's count
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PARTITION = "xeng_part"

# A flat netlist names each cell's logic u_partN.g_cell[K]..., a
# partition netlist g_cell[K]...
CELL_NAME = re.compile(r"(?:\b(u_part\d+)\S*?)?\bg_cell\[(\d+)\]")


def module_body(text, name):
    start = re.search(r"^\s*module\s+%s\b" % re.escape(name), text, re.M)
    if not start:
        return None
    return text[start.start():text.index("endmodule", start.start())]


def cells_of(text):
    """Distinct multiply cells, as (partition instance, index) pairs."""
    return {(match.group(1) or "", int(match.group(2))) for match in CELL_NAME.finditer(text)}


def partition_instances(text, top):
    body = module_body(text, top)
    if body is None:
        raise ValueError(f"no module {top}")
    return re.findall(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % PARTITION, body, re.M)


def count(netlist, partition_netlist=None, top="xeng_top"):
    text = Path(netlist).read_text()
    if partition_netlist is None:
        return len(cells_of(text)), f"{netlist}"
    instances = partition_instances(text, top)
    if not instances:
        raise ValueError(f"{netlist}: no instance of {PARTITION} in {top}")
    if cells_of(text):
        raise ValueError(f"{netlist}: holds multiply cells of its own beside the partition macros")
    inner = {index for _, index in cells_of(Path(partition_netlist).read_text())}
    return len(instances) * len(inner), f"{netlist}: {len(instances)} partitions of {len(inner)} in {partition_netlist}"


def main():
    parser = argparse.ArgumentParser(description="count the multiply cells of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="flat or partition netlist; with --partition-netlist, the top's")
    parser.add_argument("--partition-netlist", help="netlist of the partition that the top instantiates")
    parser.add_argument("--top", default="xeng_top")
    parser.add_argument("--expect", type=int, required=True, help="multiply cells the build has")
    parser.add_argument("--check", required=True, help="name of the check that reads the netlist")
    args = parser.parse_args()

    status = 0
    for netlist in args.netlist:
        try:
            found, how = count(netlist, args.partition_netlist, args.top)
        except (OSError, ValueError) as error:
            print(f"multiply cells, {args.check}: ERROR, {error}")
            status = 1
            continue
        verdict = "pass" if found == args.expect else "FAIL"
        print(f"multiply cells, {args.check}: {found} of {args.expect} expected ({how}): {verdict}")
        if found != args.expect:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
