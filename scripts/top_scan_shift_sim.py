#!/usr/bin/env python3
# ----------------------------------------------------------------------
# top_scan_shift_sim.py
# Scan shift testbench for the top chains through partitions
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import CHECKED_BITS, SETTLE, SHIFT_PERIOD, write_cell_models  # noqa: E402

CHAINS = 4
PARTITION = "xeng_part"

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq")
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)
DECLARATION = re.compile(r"^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$")

# Ports of the top held for shift, all others at 0
HELD_PORTS = {
    "clk": "clk",
    "s_axi_aclk": "clk",
    "rst_n": "1'b1",
    "s_axi_aresetn": "1'b1",
    "scan_en": "1'b1",
    "test_mode": "1'b1",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


class Module:
    def __init__(self, path, name):
        text = open(path).read()
        start = re.search(r"^\s*module\s+%s\b" % name, text, re.M)
        if not start:
            raise SystemExit("top_scan_shift_sim: module %s not found in %s" % (name, path))
        body = text[start.start():text.index("endmodule", start.start())]
        self.name = name
        self.ports = []
        self.cells = {}
        self.loads = {}
        self.alias = {}
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                match = DECLARATION.match(statement)
                if match:
                    width = int(match.group(2)) + 1 if match.group(2) else 0
                    self.ports.append((match.group(1), width, match.group(4)))
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=")
                self.join(net_name(left), net_name(right))
            elif keyword != "wire":
                self.add_cell(statement)

    def add_cell(self, statement):
        head, _, connections = statement.partition("(")
        kind, instance = head.split(None, 1)
        instance = net_name(instance).strip()
        pins = {}
        connections = connections.strip()
        if connections.endswith(")"):
            connections = connections[:-1]
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = net.strip("{}").split(",")
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        self.cells[instance] = (kind, pins)

    def join(self, left, right):
        self.alias[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def index_loads(self):
        for instance, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if not re.match(r"^(Q|Q_N|X|Y|scan_out\[\d+\])$", pin):
                    self.loads.setdefault(self.find(net), []).append((instance, pin))


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

def next_stop(module, net, ends):
    """Scan loads of a net, looking through buffers and inverters."""
    stops = set()
    pending = [module.find(net)]
    seen = set(pending)
    while pending:
        current = pending.pop()
        if current in ends:
            stops.add(("end", None, ends[current]))
        for instance, pin in module.loads.get(current, []):
            kind, pins = module.cells[instance]
            if SCAN_FLOP.match(kind) and pin == "SCD":
                stops.add(("flop", instance, pins.get("Q")))
            elif LOCKUP_LATCH.match(kind) and pin == "D":
                stops.add(("latch", instance, pins.get("Q")))
            elif kind == PARTITION and pin.startswith("scan_in["):
                stops.add(("partition", instance, pin))
            elif (PASS_CELL.match(kind) and pin == "A") or (instance.startswith("scan_out_gate_") and pin == "A"):
                output = module.find(pins.get("X") or pins.get("Y") or "")
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
    return stops


def trace_chain(module, chain, partition_lengths):
    ends = {module.find("scan_out[%d]" % index): index for index in range(CHAINS)}
    net = "scan_in[%d]" % chain
    flops = latches = cycles = 0
    segments = []
    visited = set()
    while True:
        stops = next_stop(module, net, ends)
        if len(stops) != 1:
            return None, "chain %d: %d scan loads after %s" % (chain, len(stops), net.strip())
        stop, instance, detail = stops.pop()
        if stop == "end" and detail != chain:
            return None, "chain %d: ends at scan_out[%d]" % (chain, detail)
        if stop == "end":
            return {"flops": flops, "latches": latches, "segments": segments, "length": cycles}, None
        if instance in visited:
            return None, "chain %d: loop at %s" % (chain, instance)
        visited.add(instance)
        if stop == "flop":
            flops += 1
            cycles += 1
            net = detail
        elif stop == "latch":
            latches += 1
            net = detail
        else:
            index = int(re.search(r"\[(\d+)\]", detail).group(1))
            segments.append("%s/%d" % (instance, index))
            cycles += partition_lengths[index]
            net = module.cells[instance][1].get("scan_out[%d]" % index, "")
        if not net:
            return None, "chain %d: %s drives no net" % (chain, instance)


def read_top_chains(path):
    chains = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "chain":
                current = {"flops": int(words[3]), "latches": int(words[5]), "segments": []}
                chains[int(words[1])] = current
            elif words and "/scan_in[" in words[0]:
                partition, pin = words[0].split("/")
                current["segments"].append("%s/%s" % (partition, re.search(r"\d+", pin).group(0)))
    return chains


def read_partition_chains(path):
    lengths = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "chain":
                lengths[int(words[1])] = int(words[words.index("length") + 1])
    return [lengths[index] for index in sorted(lengths)]


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def write_bench(path, ports, lengths, seed):
    cycles = max(lengths) + CHECKED_BITS
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in lengths]

    connections = []
    for direction, width, name in ports:
        if name in HELD_PORTS:
            value = HELD_PORTS[name]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("        .%-14s (%s)" % (name, value))

    lines = [
        "`timescale 1ns/10ps",
        "",
        "module top_scan_shift_tb;",
        "",
        "    localparam int CHAINS = %d;" % len(lengths),
        "    localparam int CYCLES = %d;" % cycles,
        "",
        "    logic              clk = 1'b0;",
        "    logic [CHAINS-1:0] scan_in = '0;",
        "    wire  [CHAINS-1:0] scan_out;",
        "    logic [CYCLES-1:0] pattern [CHAINS];",
        "    int                length  [CHAINS];",
        "    int                checked [CHAINS];",
        "    int                errors = 0;",
        "",
        "    xeng_top dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    always #%g clk = ~clk;" % (SHIFT_PERIOD / 2),
        "",
        "    initial begin",
    ]
    for index, length in enumerate(lengths):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append("        length[%d]  = %d;" % (index, length))
        lines.append("        checked[%d] = 0;" % index)
        lines.append("        pattern[%d] = %d'b%s;" % (index, cycles, bits))
    lines += [
        "",
        "        for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                scan_in[chain] = pattern[chain][edge_count - 1];",
        "            end",
        "            @(posedge clk);",
        "            #%g;" % SETTLE,
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                if (edge_count >= length[chain]) begin",
        "                    checked[chain]++;",
        "                    if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin",
        "                        if (errors < 10) begin",
        "                            $display(\"chain %0d edge %0d: scan_out %b, expected %b\", chain, edge_count,",
        "                                     scan_out[chain], pattern[chain][edge_count - length[chain]]);",
        "                        end",
        "                        errors++;",
        "                    end",
        "                end",
        "            end",
        "        end",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            $display(\"chain %0d: length %0d, %0d bits compared\", chain, length[chain], checked[chain]);",
        "        end",
        "        $display(\"scan shift: %0d chains, %0d wrong\", CHAINS, errors);",
        "        if (errors != 0) begin",
        "            $error(\"scan shift FAILED\");",
        "        end else begin",
        "            $display(\"scan shift passed\");",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for the top chains.")
    parser.add_argument("--netlist", required=True, help="top netlist with the partition as a macro")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--chains", required=True, help="top chain list written by the scan stitching")
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--cells", action="append", required=True, help="the kit's cell models and primitives")
    parser.add_argument("--macro", action="append", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = []

    # Partition chains
    partition = Module(args.part_netlist, PARTITION)
    partition.index_loads()
    listed = read_partition_chains(args.part_chains)
    partition_lengths = []
    for chain in range(CHAINS):
        result, problem = trace_chain(partition, chain, [])
        if problem:
            failures.append("%s %s" % (PARTITION, problem))
            partition_lengths.append(0)
            continue
        partition_lengths.append(result["length"])
    print("%s chains: traced %s, listed %s" % (PARTITION, " ".join(map(str, partition_lengths)),
                                               " ".join(map(str, listed))))
    if partition_lengths != listed:
        failures.append("%s chain lengths differ from %s" % (PARTITION, args.part_chains))

    # Top chains
    top = Module(args.netlist, "xeng_top")
    top.index_loads()
    partition_count = sum(1 for kind, _ in top.cells.values() if kind == PARTITION)
    stitched = read_top_chains(args.chains)
    lengths = []
    for chain in range(CHAINS):
        result, problem = trace_chain(top, chain, partition_lengths)
        if problem:
            failures.append(problem)
            lengths.append(0)
            continue
        expected = stitched.get(chain)
        print("chain %d: %d top flops, %d latch, %s, length %d" % (
            chain, result["flops"], result["latches"], " ".join(result["segments"]), result["length"]))
        if expected is None:
            failures.append("chain %d is not in %s" % (chain, args.chains))
        elif (result["flops"], result["latches"], result["segments"]) != (
                expected["flops"], expected["latches"], expected["segments"]):
            failures.append("chain %d: listed %d top flops, %d latch, %s" % (
                chain, expected["flops"], expected["latches"], " ".join(expected["segments"])))
        lengths.append(result["length"])

    # Every scan flop in exactly one chain. A flop whose outputs drive
    # nothing, such as a spare cell, is left out of the chains on purpose,
    # since no test could observe it.
    def observable_flop(kind, pins):
        return SCAN_FLOP.match(kind) and ("Q" in pins or "Q_N" in pins)

    top_flops = sum(1 for kind, pins in top.cells.values() if observable_flop(kind, pins))
    part_flops = sum(1 for kind, pins in partition.cells.values() if observable_flop(kind, pins))
    chained = sum(stitched[chain]["flops"] for chain in stitched)
    print("scan flops: %d in the top, %d in each of %d partitions" % (top_flops, part_flops, partition_count))
    if top_flops != chained or part_flops != sum(partition_lengths):
        failures.append("the chains do not hold every scan flop")

    if failures:
        for failure in failures:
            print(failure)
        print("scan shift FAILED: the chains do not match the netlists")
        return 1

    os.makedirs(args.work, exist_ok=True)
    cells = []
    for source in args.cells:
        cells.append(os.path.join(args.work, os.path.basename(source)))
        write_cell_models(source, cells[-1])
    bench = os.path.join(args.work, "top_scan_shift_tb.sv")
    write_bench(bench, top.ports, lengths, args.seed)
    with open(os.path.join(args.work, "files.f"), "w") as files:
        netlists = [os.path.abspath(args.part_netlist), os.path.abspath(args.netlist)]
        for path in cells + args.macro + netlists + [bench]:
            files.write(path + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
