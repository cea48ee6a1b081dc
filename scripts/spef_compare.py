#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_compare.py
# Net-by-net comparison of two SPEF files
# ----------------------------------------------------------------------
"""Compares two SPEF files net by net and exits 1 unless they agree.

The header lines that name the program, its version, the vendor and the
date are left out. Every other header line must agree, and each net's
section is compared as text once the name map of each file is applied.
"""

import argparse
import re
import sys

IGNORED_HEADER = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")
MAPPED = re.compile(r"\*\d+")


class SpefError(Exception):
    pass


def read_spef(path):
    header = []
    names = {}
    nets = {}
    order = []
    section = "header"
    current = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unreadable net line: {line}")
                current = words[1]
                if current in nets:
                    raise SpefError(f"{path}:{number}: net {current} appears twice")
                nets[current] = [f"*D_NET {words[2]}"]
                order.append(current)
                continue
            if section == "header":
                if not line.startswith("*"):
                    raise SpefError(f"{path}:{number}: unreadable header line: {line}")
                if not line.startswith(IGNORED_HEADER):
                    header.append(line)
            elif section == "names":
                words = line.split()
                if line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                    section = "ports"
                    header.append(line)
                    continue
                if len(words) != 2 or not MAPPED.fullmatch(words[0]):
                    raise SpefError(f"{path}:{number}: unreadable name map line: {line}")
                names[words[0]] = words[1]
            elif section == "ports":
                header.append(line)
            elif section == "net":
                nets[current].append(line)
    if not nets:
        raise SpefError(f"{path}: no nets")

    def unmap(text):
        return MAPPED.sub(lambda match: names.get(match.group(0), match.group(0)), text)

    named = {}
    for key in order:
        name = unmap(key)
        named[name] = [unmap(line) for line in nets[key]]
    return header, named


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=5, help="differing nets to name")
    args = parser.parse_args()

    try:
        first_header, first = read_spef(args.first)
        second_header, second = read_spef(args.second)
    except (OSError, SpefError) as error:
        print(f"spef compare: FAIL, {error}")
        return 1

    failed = False
    if first_header != second_header:
        failed = True
        for one, other in zip(first_header + ["(none)"] * len(second_header), second_header + ["(none)"] * len(first_header)):
            if one != other:
                print(f"header differs: {one} | {other}")
                break
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    differing = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for label, names in (("only in the first", only_first), ("only in the second", only_second),
                         ("differing", differing)):
        if names:
            failed = True
            print(f"nets {label}: {len(names)}, such as {' '.join(names[:args.show])}")
    equal = len(set(first) & set(second)) - len(differing)
    print(f"nets: {len(first)} and {len(second)}, {equal} equal")
    print(f"spef compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
