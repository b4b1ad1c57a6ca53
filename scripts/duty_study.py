#!/usr/bin/env python3
"""Netlists of the clock mux's path with other cells, for duty_study.tcl,
and the summary of its tables.

Two families of variants:

cells
    From a leaf buffer through the clock gate, the merge and the test mux
    into the core tree's three root buffers, with other kit cells for the
    merge and the test mux. The end point is the first root buffer's output.
pairs
    The whole clk_pll path, from the pin to a slice clock pin, built from
    inverting stages in pairs, so that each edge passes one rising and one
    falling output in every pair: two stages after the pin (or the layout's
    two buffers), a clock gate made of a latch and a NAND, a NAND merge, a
    test mux of two NANDs, two inverters or none into the root buffers, and
    the slice branch of four stages (buffers or inverters). The nets carry
    the wire capacitance of the layout's nets (sign-off's slow extraction,
    run r15). The end point is a slice clock pin.

With --summary the script reads the tables that duty_study.tcl wrote for the
slow and fast corners and prints them."""
import argparse
import itertools
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--summary", action="store_true", help="print the tables of slow.tsv and fast.tsv")
arguments = parser.parse_args()


def fail(text):
    print("FAIL duty_study: %s" % text)
    sys.exit(1)


# BENCH RESOLUTION
# The mode switch bench counts a phase under 4.25 ns when it is more than
# 1 ps short, so a variant meets it only with every difference within 1 ps.
RESOLUTION = 0.001

if arguments.summary:
    tables = {}
    for corner in ("slow", "fast"):
        name = os.path.join(arguments.folder, corner + ".tsv")
        if not os.path.exists(name):
            fail("%s is missing" % name)
        rows = {}
        with open(name) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != ["variant", "family", "choice", "mux_fall_minus_rise", "end_fall_minus_rise"]:
            fail("%s has no header" % name)
        for line in lines[1:]:
            fields = line.split("\t")
            try:
                rows[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
            except (IndexError, ValueError):
                fail("%s: unparsed line: %s" % (name, line))
        tables[corner] = rows
    if set(tables["slow"]) != set(tables["fast"]) or not tables["slow"]:
        fail("the slow and fast tables hold different variants")
    variants = sorted(tables["slow"])
    print("cells: fall less rise at the mux output and the first root buffer (ns)")
    print("%-32s %-18s %-18s" % ("merge, test mux, load", "slow", "fast"))
    for variant in variants:
        family, choice, slow_mux, slow_end = tables["slow"][variant]
        _, _, fast_mux, fast_end = tables["fast"][variant]
        if family == "cells":
            print("%-32s %+.4f, %+.4f   %+.4f, %+.4f" % (choice.replace(" ", ", "), slow_mux, slow_end, fast_mux, fast_end))
    ranked = []
    for variant in variants:
        family, choice, slow_mux, slow_end = tables["slow"][variant]
        _, _, fast_mux, fast_end = tables["fast"][variant]
        if family == "pairs":
            figures = (slow_mux, slow_end, fast_mux, fast_end)
            ranked.append((max(abs(value) for value in figures), choice, figures))
    if not ranked:
        fail("no variant of the pairs family")
    ranked.sort()
    within = sum(1 for worst, _, _ in ranked if worst <= RESOLUTION)
    mux_within = sum(1 for _, _, figures in ranked if abs(figures[0]) <= RESOLUTION and abs(figures[2]) <= RESOLUTION)
    print()
    print("pairs: %d variants, %d with every difference within %.3f ns, %d with the mux output's at both corners;"
          % (len(ranked), within, RESOLUTION, mux_within))
    print("the ten best by their largest difference (ns):")
    print("%-58s %-18s %-18s" % ("front, gate merge leg mux, chain, slice branch", "slow: mux, pin", "fast: mux, pin"))
    for worst, choice, figures in ranked[:10]:
        print("%-58s %+.4f, %+.4f   %+.4f, %+.4f" % ((choice.replace(" ", ", "),) + figures))
    sys.exit(0)

os.makedirs(arguments.folder, exist_ok=True)
variants = []
loads = []
netlist = open(os.path.join(arguments.folder, "variants.v"), "w")

# CELLS FAMILY
# The other gate's output is low, as while clk_pll runs.
merges = {
    "or2_2": ["sg13g2_or2_2 merge (.A(gated), .B(1'b0), .X(mission));"],
    "or2_1": ["sg13g2_or2_1 merge (.A(gated), .B(1'b0), .X(mission));"],
    "inv_1+nand2_1": ["sg13g2_inv_1 invert (.A(gated), .Y(gated_n));",
                      "sg13g2_nand2_1 merge (.A(gated_n), .B(1'b1), .Y(mission));"],
    "inv_2+nand2_2": ["sg13g2_inv_2 invert (.A(gated), .Y(gated_n));",
                      "sg13g2_nand2_2 merge (.A(gated_n), .B(1'b1), .Y(mission));"],
}
# Test mux, test_mode low.
muxes = {
    "mux2_2": ["sg13g2_mux2_2 test_mux (.A0(mission), .A1(1'b0), .S(1'b0), .X(out));"],
    "mux2_1": ["sg13g2_mux2_1 test_mux (.A0(mission), .A1(1'b0), .S(1'b0), .X(out));"],
    "nand2_1+nand2_2": ["sg13g2_nand2_1 mission_leg (.A(mission), .B(1'b1), .Y(mission_n));",
                        "sg13g2_nand2_2 test_mux (.A(mission_n), .B(1'b1), .Y(out));"],
}
# The layout's mux drives the three root buffers of the core tree directly.
root_loads = {
    "roots": ["sg13g2_buf_16 root_0 (.A(out), .X(tree));",
              "sg13g2_buf_16 root_1 (.A(out), .X());",
              "sg13g2_buf_16 root_2 (.A(out), .X());"],
    "buf_4+roots": ["sg13g2_buf_4 isolate (.A(out), .X(root));",
                    "sg13g2_buf_16 root_0 (.A(root), .X(tree));",
                    "sg13g2_buf_16 root_1 (.A(root), .X());",
                    "sg13g2_buf_16 root_2 (.A(root), .X());"],
}
# Wire of the mux output (run r14, sign-off's slow extraction).
loads.append("cells out 0.018")
for (merge, merge_cells), (mux, mux_cells), (load, load_cells) in itertools.product(
        merges.items(), muxes.items(), root_loads.items()):
    module = "variant_%03d" % len(variants)
    mux_pin = "test_mux/X" if mux.startswith("mux2") else "test_mux/Y"
    variants.append("%s cells %s %s %s %s" % (module, mux_pin, merge, mux, load))
    netlist.write("module %s (input clk, input enable, output tree);\n" % module)
    netlist.write("  wire leaf, gated, gated_n, mission, mission_n, out, root;\n")
    netlist.write("  sg13g2_buf_1 leaf_buffer (.A(clk), .X(leaf));\n")
    netlist.write("  sg13g2_lgcp_1 gate (.CLK(leaf), .GATE(enable), .GCLK(gated));\n")
    for line in merge_cells + mux_cells + load_cells:
        netlist.write("  %s\n" % line)
    netlist.write("endmodule\n")

# PAIRS FAMILY
# Stages between the pin and the clock gate; the layout has two buffers.
fronts = {
    "buf_8+buf_1": [("buf_8", "X"), ("buf_1", "X")],
    "inv_2+inv_4": [("inv_2", "Y"), ("inv_4", "Y")],
    "inv_4+inv_4": [("inv_4", "Y"), ("inv_4", "Y")],
    "inv_2+inv_2": [("inv_2", "Y"), ("inv_2", "Y")],
    "pin": [],
}
nand_sizes = ["1", "2"]
chains = {"none": [], "inv_1+inv_4": ["inv_1", "inv_4"], "inv_2+inv_8": ["inv_2", "inv_8"]}
branches = {"buf_16": ("buf_16", "X"), "inv_16": ("inv_16", "Y")}
# Wire capacitance of the layout's nets (run r15, sign-off's slow
# extraction): the mux output, the slice branch's root, trunk and split
# nets, and a slice clock pin's net with the pin's 0.030 pF (slice view).
loads += ["pairs root 0.0168", "pairs branch_root 0.1185", "pairs branch_trunk 0.0689",
          "pairs branch_split 0.1315", "pairs tree 0.0336"]
for (front, front_cells), gate, merge, leg, mux, (chain, chain_cells), (branch, (branch_cell, branch_pin)) in \
        itertools.product(fronts.items(), nand_sizes, nand_sizes, nand_sizes, nand_sizes, chains.items(), branches.items()):
    module = "variant_%03d" % len(variants)
    variants.append("%s pairs test_mux/Y %s nand2_%s+nand2_%s+nand2_%s+nand2_%s %s %s"
                    % (module, front, gate, merge, leg, mux, chain, branch))
    netlist.write("module %s (input clk, input enable, output tree);\n" % module)
    netlist.write("  wire gated_n, mission, mission_n, out, root, branch_root, branch_trunk, branch_split;\n")
    previous = "clk"
    for number, (cell, pin) in enumerate(front_cells):
        netlist.write("  wire front_%d;\n" % number)
        netlist.write("  sg13g2_%s front_stage_%d (.A(%s), .%s(front_%d));\n" % (cell, number, previous, pin, number))
        previous = "front_%d" % number
    # The other sinks of the gate's clock net: the mux's five flops on
    # clk_pll and the gate's latch.
    for number in range(5):
        netlist.write("  sg13g2_dfrbp_1 sink_%d (.CLK(%s), .D(1'b0), .RESET_B(1'b1), .Q(), .Q_N());\n" % (number, previous))
    netlist.write("  sg13g2_dllrq_1 gate_latch (.GATE_N(%s), .D(1'b1), .RESET_B(1'b1), .Q());\n" % previous)
    netlist.write("  sg13g2_nand2_%s gate (.A(%s), .B(enable), .Y(gated_n));\n" % (gate, previous))
    netlist.write("  sg13g2_nand2_%s merge (.A(gated_n), .B(1'b1), .Y(mission));\n" % merge)
    netlist.write("  sg13g2_nand2_%s mission_leg (.A(mission), .B(1'b1), .Y(mission_n));\n" % leg)
    # The root net carries the layout's mux output wire: the mux drives it
    # without a chain, and the chain's last stage with one.
    netlist.write("  sg13g2_nand2_%s test_mux (.A(mission_n), .B(1'b1), .Y(%s));\n" % (mux, "out" if chain_cells else "root"))
    previous = "out"
    for number, cell in enumerate(chain_cells):
        output = "root" if number == len(chain_cells) - 1 else "chain_%d" % number
        netlist.write("  wire chain_%d;\n" % number)
        netlist.write("  sg13g2_%s chain_stage_%d (.A(%s), .Y(%s));\n" % (cell, number, previous, output))
        previous = output
    for name, driver, loaded in (("root_0", "root", "branch_root"), ("repeater_west", "branch_root", "branch_trunk"),
                                 ("repeater_east", "branch_root", ""), ("split", "branch_trunk", "branch_split"),
                                 ("driver_0", "branch_split", "tree"), ("driver_1", "branch_split", "")):
        netlist.write("  sg13g2_%s %s (.A(%s), .%s(%s));\n" % (branch_cell, name, driver, branch_pin, loaded))
    netlist.write("  sg13g2_buf_16 root_1 (.A(root), .X());\n")
    netlist.write("  sg13g2_buf_16 root_2 (.A(root), .X());\n")
    netlist.write("endmodule\n")
netlist.close()

with open(os.path.join(arguments.folder, "variants.txt"), "w") as handle:
    handle.write("\n".join(variants) + "\n")
with open(os.path.join(arguments.folder, "loads.txt"), "w") as handle:
    handle.write("\n".join(loads) + "\n")
print("duty_study: %d variants written" % len(variants))
