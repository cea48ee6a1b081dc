#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_strict.py
# Antenna check that sees nets across a hardened block's edge
# ----------------------------------------------------------------------
#
# The kit's antenna deck decides once per net whether it has a protection
# diode, with the net joined up to TopMetal2. A net whose only diode (or
# driver) is reached through a higher metal then passes at the lower
# metals, although during manufacture those lower metals were etched
# while the gate still had no discharge path. That is the case for nets
# that cross the edge of a hardened partition: the abstract carries no
# antenna values, and the router's antenna repair does not see the gates
# inside the partition.
#
# "deck" writes a stricter copy of the installed deck into the build
# folder: the diode is looked up layer by layer, with the net joined only
# up to that layer, a layer's metal counts only while the net has no
# diode yet, and every gate is held to the ratio without a diode.
# "judge" reads the report and fails on any marker whose ratio is over
# the accepted bound, on any unreadable report and on a report without
# the checks' categories.

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# The ratio without a diode is 200 in the kit's rules. Nets of the top
# that reach the bound only because the stricter deck ignores a diode
# joined above stand up to 10 % over it.
ACCEPTED_RATIO = 220.0

EDITS = [
    # The net-wide diode flag is never set, so every marker is judged
    # against the ratio without a diode.
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    # Each layer's ratio is evaluated with the diode layer beside it ...
    (r"\{ var => eval\(layer\.to_s\) \}", "{ 'd' => diode, var => eval(layer.to_s) }"),
    # ... and counts only while the net, joined up to that layer, has no diode.
    (r"area\(#\{var\}\) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area"),
]


def write_deck(kit_deck, output):
    kit_deck = pathlib.Path(kit_deck)
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            sys.exit(f"antenna_strict: expected one match of {pattern} in {kit_deck}, found {count}")
    # The deck finds its rule values beside itself
    text, count = re.subn(r"^(\s*)script_dir = .*$",
                          lambda match: f"{match.group(1)}script_dir = '{kit_deck.parent}'",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_strict: expected one script_dir line in {kit_deck}, found {count}")
    pathlib.Path(output).write_text(text)


# The cumulative ratio that each category of the deck judges
CUMULATIVE = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
PROPERTY = re.compile(r"^\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def judge(report, bound):
    """Count the markers by category and fail on any over the bound."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: report {report} unreadable: {error}")
        return 1
    categories = {(element.findtext("name") or "").strip("'") for element in root.iter("category")}
    missing = sorted(name for name in CUMULATIVE if name not in categories)
    if missing:
        print(f"FAIL: report {report} lacks the categories {', '.join(missing)}")
        return 1
    counts = {}
    worst = {}
    gates = {}
    over = 0
    unread = 0
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        values = {}
        shape = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = PROPERTY.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif POLYGON.match(text):
                shape = (item.findtext("cell"), POLYGON.match(text).group(1))
        if category not in CUMULATIVE:
            over += 1                      # Ant.a, Ant.c and the diode rules: no marker may stand
            continue
        if CUMULATIVE[category] not in values or shape is None:
            unread += 1
            continue
        ratio = values[CUMULATIVE[category]]
        worst[category] = max(worst.get(category, 0.0), ratio)
        gates[shape] = max(gates.get(shape, 0.0), ratio)
        limit = bound if category.startswith("Ant.b_") else 0.0
        if not ratio <= limit:
            over += 1
    for category in sorted(counts):
        shown = f", worst ratio {worst[category]:.1f}" if category in worst else ""
        print(f"{category}: {counts[category]} markers{shown}")
    total = sum(counts.values())
    print(f"markers: {total} on {len(gates)} gates; over the accepted ratio {bound:g} "
          f"(Ant.b) or in another category: {over}; unreadable: {unread}")
    for (cell, polygon), ratio in sorted(gates.items(), key=lambda entry: -entry[1])[:10]:
        print(f"  gate in {cell} at ({polygon}): ratio {ratio:.1f}")
    if over or unread:
        print("antenna strict: FAIL")
        return 1
    print("antenna strict: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck", help="write the stricter deck")
    deck.add_argument("--kit-deck", required=True)
    deck.add_argument("--output", required=True)
    verdict = commands.add_parser("judge", help="judge the report")
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--bound", type=float, default=ACCEPTED_RATIO)
    arguments = parser.parse_args()
    if arguments.command == "deck":
        write_deck(arguments.kit_deck, arguments.output)
        return 0
    return judge(arguments.report, arguments.bound)


if __name__ == "__main__":
    sys.exit(main())
