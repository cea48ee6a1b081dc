#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift testbench for every chain of a netlist
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbp\w*)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
DRIVEN = re.compile(r"\.(Q|Q_N)\s*\(\s*\S")
SHIFT_PERIOD = 40.0
SETTLE = 2.0
CHECKED_BITS = 256

# The kit's flops change Q in the same time step as their clock. Behind a
# clock tree of zero-delay buffers a flop would then take its neighbour's
# new value, so the run-time copy of the models gives Q a short delay.
Q_DELAY = 0.1


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = int(words[words.index("length") + 1])
    return [chains[index] for index in sorted(chains)]


def count_scan_flops(netlist):
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+xeng_part\b", text, re.M)
    if not start:
        sys.exit("scan_shift_sim: module xeng_part not found in %s" % netlist)
    body = text[start.start():text.index("endmodule", start.start())]
    # A flop whose outputs drive nothing, such as a spare cell, is left
    # out of the chains on purpose, since no test could observe it
    return sum(1 for _, _, pins in SCAN_FLOP.findall(body) if DRIVEN.search(pins))


def write_cell_models(source, target):
    with open(source) as models, open(target, "w") as copy:
        for line in models:
            line = re.sub(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #%g (\2, " % Q_DELAY, line)
            copy.write(line)


def write_bench(path, lengths, seed):
    chains = len(lengths)
    cycles = max(lengths) + CHECKED_BITS
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    half = SHIFT_PERIOD / 2

    lines = []
    add = lines.append
    add("`timescale 1ns/10ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add("    localparam int CHAINS = %d;" % chains)
    add("    localparam int CYCLES = %d;" % cycles)
    add("")
    add("    logic        clk = 1'b0;")
    add("    logic        rst_n = 1'b1;")
    add("    logic [CHAINS-1:0] scan_in = '0;")
    add("    wire  [CHAINS-1:0] scan_out;")
    add("    logic [CYCLES-1:0] pattern [CHAINS];")
    add("    int                length  [CHAINS];")
    add("    int                errors = 0;")
    add("    int                checked = 0;")
    add("")
    add("    xeng_part dut (")
    add("        .clk           (clk),")
    add("        .rst_n         (rst_n),")
    add("        .test_mode     (1'b1),")
    add("        .scan_en       (1'b1),")
    add("        .scan_in       (scan_in),")
    add("        .scan_out      (scan_out),")
    add("        .smp_in_valid  (1'b0),")
    add("        .smp_in_dest   (1'b0),")
    add("        .smp_in_kind   (1'b0),")
    add("        .smp_in_data   (32'd0),")
    add("        .smp_in_free   (),")
    add("        .smp_in_idle   (),")
    add("        .smp_out_valid (),")
    add("        .smp_out_kind  (),")
    add("        .smp_out_data  (),")
    add("        .smp_out_free  (1'b1),")
    add("        .smp_out_idle  (1'b1),")
    add("        .exp_in_valid  (1'b0),")
    add("        .exp_in_ready  (),")
    add("        .exp_in_data   (57'd0),")
    add("        .exp_out_valid (),")
    add("        .exp_out_ready (1'b1),")
    add("        .exp_out_data  ()")
    add("    );")
    add("")
    add("    always #%g clk = ~clk;" % half)
    add("")
    add("    initial begin")
    for index, length in enumerate(lengths):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        add("        length[%d]  = %d;" % (index, length))
        add("        pattern[%d] = %d'b%s;" % (index, cycles, bits))
    add("")
    add("        // Bit k enters before edge k + 1 and leaves after edge k + length")
    add("        for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin")
    add("            for (int chain = 0; chain < CHAINS; chain++) begin")
    add("                scan_in[chain] = pattern[chain][edge_count - 1];")
    add("            end")
    add("            @(posedge clk);")
    add("            #%g;" % SETTLE)
    add("            for (int chain = 0; chain < CHAINS; chain++) begin")
    add("                if (edge_count >= length[chain]) begin")
    add("                    checked++;")
    add("                    if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin")
    add("                        if (errors < 10) begin")
    add("                            $display(\"chain %0d edge %0d: scan_out %b, expected %b\", chain, edge_count,")
    add("                                     scan_out[chain], pattern[chain][edge_count - length[chain]]);")
    add("                        end")
    add("                        errors++;")
    add("                    end")
    add("                end")
    add("            end")
    add("        end")
    add("")
    add("        $display(\"scan shift: %0d chains, %0d bits compared, %0d wrong\", CHAINS, checked, errors);")
    add("        if (errors != 0) begin")
    add("            $error(\"scan shift FAILED\");")
    add("        end else begin")
    add("            $display(\"scan shift passed\");")
    add("        end")
    add("        $finish;")
    add("    end")
    add("")
    add("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for the chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitching")
    parser.add_argument("--cells", action="append", required=True, help="the kit's cell models and primitives")
    parser.add_argument("--macro", action="append", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    flops = count_scan_flops(args.netlist)
    print("chains: %s, %d flops in chains, %d scan flops in the netlist" % (
        " ".join(str(length) for length in lengths), sum(lengths), flops))
    if not lengths or sum(lengths) != flops:
        print("scan shift FAILED: the chains do not hold every scan flop")
        return 1

    os.makedirs(args.work, exist_ok=True)
    cells = []
    for source in args.cells:
        cells.append(os.path.join(args.work, os.path.basename(source)))
        write_cell_models(source, cells[-1])
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, lengths, args.seed)
    with open(os.path.join(args.work, "files.f"), "w") as files:
        for path in cells + args.macro + [os.path.abspath(args.netlist), bench]:
            files.write(path + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
