#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pair_constraints.py
# Pairs sky130 reference constraints with the IHP ones
# ----------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["xeng_top", "xeng_part"]
MODES = ["func", "shift"]

# ----------------------------------------------------------------------
# Command kinds
# ----------------------------------------------------------------------

CLOCK = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
         "set_clock_transition", "set_propagated_clock", "set_clock_sense"}
IO = {"set_input_delay", "set_output_delay"}
EXCEPTION = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
             "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one"}
ENVIRONMENT = {"set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
               "set_max_fanout", "set_max_capacitance", "set_units", "set_operating_conditions",
               "set_wire_load_model", "set_ideal_network", "set_dont_touch", "set_max_area", "source"}
QUERIES = ["get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"]

# Options that take the next word as their value. All others are switches.
VALUED = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-source", "-divide_by", "-multiply_by",
          "-edges", "-edge_shift", "-master_clock", "-from", "-to", "-through", "-rise_from", "-fall_from",
          "-rise_to", "-fall_to", "-rise_through", "-fall_through", "-lib_cell", "-pin", "-from_pin", "-library",
          "-group", "-comment", "-filter", "-of_objects", "-input_transition_rise", "-input_transition_fall"}

# Standard cells carry the kit's prefix and keep their base name between kits.
CELL_NAMES = [(re.compile(r"\bsky130_fd_sc_hd__(\w+)"), r"sg13g2_\1")]

# Macros exist in one kit only. Settings on them need no counterpart, but
# a clock, port delay or exception that names one must still pair.
KIT_ONLY = re.compile(r"sky130_sram_\w*|RM_IHPSG13_\w*")

# ----------------------------------------------------------------------
# Tcl reader
# ----------------------------------------------------------------------

# The SDC runs in a plain Tcl interpreter, so variables, expressions and
# conditions are evaluated as a timer would. Each SDC command is recorded
# with its source line instead of being applied.
RECORDER = r"""
namespace eval ::pair {}

proc ::pair::quote {text} {
    return "\"[string map [list \\ \\\\ \" \\\" \n \\n \r \\r \t \\t] $text]\""
}

proc ::pair::emit {command words} {
    set place [info frame -2]
    set file ""
    set line 0
    if {[dict exists $place file]} { set file [dict get $place file] }
    if {[dict exists $place line]} { set line [dict get $place line] }
    set quoted [lmap word $words { ::pair::quote $word }]
    puts "@@ {\"file\": [::pair::quote $file], \"line\": $line, \"command\": [::pair::quote $command], \"words\": \[[join $quoted {, }]\]}"
}

proc ::pair::query {command words} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-filter -of_objects}} {
            lappend options "$word [lindex $words [incr index]]"
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    return "@$command\[[join [lsort $options] { }]\]{[join [lsort -unique $patterns] { }]}"
}

foreach ::pair::name {__QUERIES__} {
    proc $::pair::name {args} [format {::pair::query %s $args} $::pair::name]
}
foreach ::pair::name {__COMMANDS__} {
    proc $::pair::name {args} [format {::pair::emit %s $args} $::pair::name]
}

proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {clock {corner ""}} { return 0.0 }

rename source ::pair::real_source
proc source {args} {
    set file [lindex $args end]
    if {[string match *.sdc $file]} {
        uplevel #0 [list ::pair::real_source {*}$args]
    } else {
        ::pair::emit source [list [file tail $file]]
    }
}

proc unknown {command args} {
    ::pair::emit $command $args
}

::pair::real_source [lindex $argv 0]
"""


def read_sdc(path, mode):
    """Records of every SDC command in the file, with SIGNOFF_MODE set to mode or left unset."""
    commands = sorted(CLOCK | IO | EXCEPTION | ENVIRONMENT - {"source"})
    script = RECORDER.replace("__QUERIES__", " ".join(QUERIES)).replace("__COMMANDS__", " ".join(commands))
    environment = {key: value for key, value in os.environ.items() if key != "SIGNOFF_MODE"}
    if mode:
        environment["SIGNOFF_MODE"] = mode
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["tclsh", handle.name, str(path)], capture_output=True, text=True, env=environment)
    finally:
        os.unlink(handle.name)
    if run.returncode != 0:
        raise RuntimeError(f"{path}: {run.stderr.strip() or run.stdout.strip()}")
    records = []
    for line in run.stdout.splitlines():
        if line.startswith("@@ "):
            records.append(json.loads(line[3:]))
    return records


# ----------------------------------------------------------------------
# Normal form
# ----------------------------------------------------------------------

def kind_of(command):
    for kind, names in (("clock", CLOCK), ("I/O delay", IO), ("exception", EXCEPTION)):
        if command in names:
            return kind
    return "environment"


def number(word):
    try:
        return f"{float(word):.6g}"
    except ValueError:
        return None


def value(word):
    """A word in kit-neutral form: numbers rounded, lists element by element, cell names mapped."""
    if number(word) is not None:
        return number(word)
    parts = word.split()
    if len(parts) > 1 and all(number(part) is not None for part in parts):
        return " ".join(number(part) for part in parts)
    for pattern, replacement in CELL_NAMES:
        word = pattern.sub(replacement, word)
    return word


def normal(command, words):
    """The command as a key that ignores option order."""
    switches, options, positions = set(), [], []
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("-") and number(word) is None:
            if word in VALUED and index + 1 < len(words):
                options.append((word, value(words[index + 1])))
                index += 1
            else:
                switches.add(word)
        else:
            positions.append(value(word))
        index += 1
    through = [pair for pair in options if pair[0].endswith("through")]
    others = sorted(pair for pair in options if not pair[0].endswith("through"))
    return (command, tuple(sorted(switches)), tuple(others), tuple(through), tuple(positions))


def text_of(key):
    command, switches, options, through, positions = key
    words = [command, *switches, *(f"{flag} {word}" for flag, word in [*options, *through]), *positions]
    return " ".join(words)


# ----------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------

def contexts(path):
    """The flow reads a file with SIGNOFF_MODE unset, sign-off with the mode in its name."""
    mode = next((part for part in Path(path).name.split(".") if part in MODES), None)
    return [None, mode] if mode else [None]


def pair_files(reference, target):
    """Unpaired records of both files, as printable lines, and counts of the paired ones."""
    unpaired, notes = {}, {}
    paired = collections.defaultdict(set)
    for mode in contexts(target):
        label = f"SIGNOFF_MODE={mode}" if mode else "flow"
        sides = {}
        for side, path in (("reference", reference), ("target", target)):
            found = collections.defaultdict(list)
            for record in read_sdc(path, mode):
                found[normal(record["command"], record["words"])].append(record)
            sides[side] = found
        for key in sorted(set(sides["reference"]) | set(sides["target"]), key=text_of):
            left, right = sides["reference"].get(key, []), sides["target"].get(key, [])
            kind = kind_of(key[0])
            for record in left[:len(right)]:
                paired[kind].add((record["file"], record["line"], key))
            for record in left[len(right):] + right[len(left):]:
                place = f"{os.path.relpath(record['file'] or '?', ROOT)}:{record['line']}"
                line = f"{kind} in {place}: {text_of(key)}"
                listed = notes if kind == "environment" and KIT_ONLY.search(text_of(key)) else unpaired
                listed.setdefault(line, []).append(label)
    show = [f"{line} ({', '.join(labels)})" for line, labels in unpaired.items()]
    told = [f"{line} ({', '.join(labels)})" for line, labels in notes.items()]
    return show, collections.Counter({kind: len(keys) for kind, keys in paired.items()}), told


def default_pairs():
    pairs = []
    for level in LEVELS:
        for mode in MODES:
            name = f"{level}.{mode}.sdc"
            pairs.append((ROOT / "constraints" / "sky130" / name, ROOT / "constraints" / name))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Pair every clock, I/O delay and exception of the sky130 "
                                                 "constraints with its IHP counterpart.")
    parser.add_argument("--pair", nargs=2, action="append", metavar=("SKY130", "IHP"),
                        help="a pair of SDC files (default: the four of constraints/)")
    arguments = parser.parse_args()
    pairs = [tuple(Path(path) for path in pair) for pair in arguments.pair] if arguments.pair else default_pairs()

    failed = False
    for reference, target in pairs:
        for path in (reference, target):
            if not path.is_file():
                print(f"MISSING {path}")
                failed = True
        if failed:
            continue
        try:
            unpaired, paired, notes = pair_files(reference, target)
        except RuntimeError as error:
            print(f"ERROR {error}")
            failed = True
            continue
        counts = ", ".join(f"{paired[kind]} {kind}" for kind in ("clock", "I/O delay", "exception", "environment"))
        print(f"{reference.name}: {counts} paired")
        for line in notes:
            print(f"  kit only: {line}")
        for line in unpaired:
            print(f"  UNPAIRED {line}")
        failed |= bool(unpaired)

    print("constraint pairing FAILED" if failed else "constraint pairing passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
