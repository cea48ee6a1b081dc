#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_currents.py
# Current through the top's west and east supply pins, from the IR check
# ----------------------------------------------------------------------
"""Reads the sign-off IR check's current report of one supply net of the
top (ir/NET.current.csv, in amperes) and sums, for every horizontal
TopMetal2 strap that reaches the west or the east edge, the current of its
end segment at that edge, which is the current through that edge's pin.
Prints the straps counted, the sum at each edge and the largest current
through one pin. A missing column or an unreadable number stops it with
exit status 1."""

import argparse
import collections
import csv
import sys

EDGE_REACH = 50.0  # um from the die edge within which a strap end counts as at the pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("current_csv")
    parser.add_argument("--die-width", type=float, required=True, help="um")
    args = parser.parse_args()

    rows = collections.defaultdict(list)
    try:
        for row in csv.DictReader(open(args.current_csv)):
            if row["Node0 Layer"] != "TopMetal2" or row["Node1 Layer"] != "TopMetal2":
                continue
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            if abs(y0 - y1) < 1e-6:
                rows[y0].append((min(x0, x1), max(x0, x1), abs(float(row["Current"]))))
    except (KeyError, ValueError) as error:
        print("ERROR: unreadable current report %s: %s" % (args.current_csv, error), file=sys.stderr)
        sys.exit(1)
    if not rows:
        print("ERROR: no horizontal TopMetal2 segment in " + args.current_csv, file=sys.stderr)
        sys.exit(1)
    west = east = largest = 0.0
    west_count = east_count = 0
    for segments in rows.values():
        first = min(segments)
        last = max(segments, key=lambda segment: segment[1])
        if first[0] < EDGE_REACH:
            west += first[2]
            west_count += 1
            largest = max(largest, first[2])
        if last[1] > args.die_width - EDGE_REACH:
            east += last[2]
            east_count += 1
            largest = max(largest, last[2])
    print("west: %d straps, %.1f mA; east: %d straps, %.1f mA; largest through one pin %.1f mA" % (
        west_count, west * 1e3, east_count, east * 1e3, largest * 1e3))


if __name__ == "__main__":
    main()
