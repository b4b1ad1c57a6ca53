#!/usr/bin/env python3
"""Netlists of the clock mux's path with other cells, for duty_study.tcl.
Each variant runs from a leaf buffer through the clock gate, the merge and
the test mux into the core tree's three root buffers."""
import argparse
import itertools
import os

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()

# MERGE OF THE TWO GATED CLOCKS
# The other gate's output is low, as while clk_pll runs.
merges = {
    "or2_2": ["sg13g2_or2_2 merge (.A(gated), .B(1'b0), .X(mission));"],
    "or2_1": ["sg13g2_or2_1 merge (.A(gated), .B(1'b0), .X(mission));"],
    "inv_1+nand2_1": ["sg13g2_inv_1 invert (.A(gated), .Y(gated_n));",
                      "sg13g2_nand2_1 merge (.A(gated_n), .B(1'b1), .Y(mission));"],
    "inv_2+nand2_2": ["sg13g2_inv_2 invert (.A(gated), .Y(gated_n));",
                      "sg13g2_nand2_2 merge (.A(gated_n), .B(1'b1), .Y(mission));"],
}

# TEST MUX, test_mode low
muxes = {
    "mux2_2": ["sg13g2_mux2_2 test_mux (.A0(mission), .A1(1'b0), .S(1'b0), .X(out));"],
    "mux2_1": ["sg13g2_mux2_1 test_mux (.A0(mission), .A1(1'b0), .S(1'b0), .X(out));"],
    "nand2_1+nand2_2": ["sg13g2_nand2_1 mission_leg (.A(mission), .B(1'b1), .Y(mission_n));",
                        "sg13g2_nand2_2 test_mux (.A(mission_n), .B(1'b1), .Y(out));"],
}

# LOAD
# The layout's mux drives the three root buffers of the core tree directly.
loads = {
    "roots": ["sg13g2_buf_16 root_0 (.A(out), .X(tree));",
              "sg13g2_buf_16 root_1 (.A(out), .X());",
              "sg13g2_buf_16 root_2 (.A(out), .X());"],
    "buf_4+roots": ["sg13g2_buf_4 isolate (.A(out), .X(root));",
                    "sg13g2_buf_16 root_0 (.A(root), .X(tree));",
                    "sg13g2_buf_16 root_1 (.A(root), .X());",
                    "sg13g2_buf_16 root_2 (.A(root), .X());"],
}

os.makedirs(arguments.folder, exist_ok=True)
names = []
with open(os.path.join(arguments.folder, "variants.v"), "w") as handle:
    for number, ((merge, merge_cells), (mux, mux_cells), (load, load_cells)) in enumerate(
            itertools.product(merges.items(), muxes.items(), loads.items())):
        module = "variant_%02d" % number
        names.append("%s %s %s %s" % (module, merge, mux, load))
        handle.write("module %s (input clk, input enable, output tree);\n" % module)
        handle.write("  wire leaf, gated, gated_n, mission, mission_n, out, root;\n")
        handle.write("  sg13g2_buf_1 leaf_buffer (.A(clk), .X(leaf));\n")
        handle.write("  sg13g2_lgcp_1 gate (.CLK(leaf), .GATE(enable), .GCLK(gated));\n")
        for line in merge_cells + mux_cells + load_cells:
            handle.write("  %s\n" % line)
        handle.write("endmodule\n")
with open(os.path.join(arguments.folder, "variants.txt"), "w") as handle:
    handle.write("\n".join(names) + "\n")
print("duty_study: %d variants written" % len(names))
