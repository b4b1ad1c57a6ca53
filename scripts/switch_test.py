#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import fail, need_files, design_files, run

CHECK = "switch_test"

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True, help="rtl, or a layout stage")
parser.add_argument("--netlists", nargs="*", default=[], help="slice and top netlists of a layout stage")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--case", default="switch", help="case folder under tests/cases")
parser.add_argument("--period", default="8.5", help="clk_pll period in ns")
parser.add_argument("--sdf", help="delay file that the simulator command annotates")
parser.add_argument("--clock-advance", default="0", help="ns by which the design's clk_pll and clk_fab lead the bench's")
parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
parser.add_argument("--folder", required=True)
parser.add_argument("--simulator-prefix", nargs="*", default=[], help="starts of the lines the simulator prints of its own")
arguments = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))
root = os.path.normpath(os.path.join(here, ".."))
bench = os.path.join(root, "tb", "switch_tb.sv")
case = os.path.join(root, "tests", "cases", arguments.case)
design = design_files(CHECK, arguments.stage, arguments.netlists)
need_files(CHECK, design + arguments.models + [bench] + ([arguments.sdf] if arguments.sdf else [])
           + [os.path.join(case, name) for name in ("ops.hex", "samples.hex", "stream.hex", "expect.txt")])


def netlist_path(name):
    """A netlist's instance name as a hierarchical path element."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


# CLOCK PINS IN THE NETLIST
# A netlist keeps the RTL hierarchy in flat, escaped names, so the bench is
# told where the mux output and the slice's clock pin are.
pins = []
if arguments.stage != "rtl":
    tops = []
    for path in design:
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*module\s+cedrela_corr\b", text, re.M):
            tops.append(text)
    if len(tops) != 1:
        fail(CHECK, "%d of the netlists hold module cedrela_corr, one must" % len(tops))
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", tops[0], re.M)
    names = {name.lstrip("\\"): (cell, name) for cell, name in cells}
    mux = [name for name in names if re.fullmatch(r"u_clock_mux[/.]u_test_mux", name)]
    if len(mux) != 1:
        fail(CHECK, "the top netlist holds %d instances of u_clock_mux/u_test_mux" % len(mux))
    if names.get("u_slice0", ("",))[0] != "corr_slice":
        fail(CHECK, "the top netlist holds no corr_slice u_slice0")
    pins = [os.path.join(arguments.folder, "clock_pins.sv")]
    os.makedirs(arguments.folder, exist_ok=True)
    with open(pins[0], "w") as handle:
        handle.write("`define MUX_CLOCK_PIN u_bench.dut.%s.X\n" % netlist_path(mux[0]))
        handle.write("`define SLICE_CLOCK_PIN u_bench.dut.u_slice0.clk_core\n")
    print("INFO %s: mux output at %s (%s), slice clock pin at u_slice0.clk_core"
          % (arguments.stage, mux[0], names[mux[0]][0]))

# The bench reads its case relative to the project's root.
os.chdir(root)
log = run(CHECK, arguments.models + design + ["+incdir+" + os.path.join(root, "tb")] + pins + [bench], arguments.folder,
          ["+case=%s" % arguments.case, "+period_ns=%s" % arguments.period,
           "+clock_advance_ns=%s" % arguments.clock_advance], timeout=arguments.timeout)
prefixes = tuple(prefix for prefix in arguments.simulator_prefix if prefix)
lines = [line for line in log.splitlines() if line.strip() and not (prefixes and line.startswith(prefixes))]
summary = [line for line in lines if "core clock switches" in line]
frames = [line for line in lines if "frames matched" in line]
clocks = [line[len("CLOCK "):] for line in lines if line.startswith("CLOCK ") and not line.startswith("CLOCK SHORT ")]
shorts = [line[len("CLOCK SHORT "):] for line in lines if line.startswith("CLOCK SHORT ")]
for line in shorts + frames + clocks + summary:
    print("INFO %s" % line)
failure = [line for line in lines if "BENCH FAIL" in line or "$error" in line or "Assertion" in line]
if failure:
    fail(CHECK, failure[0])
if not lines or lines[-1] != "BENCH PASS":
    fail(CHECK, "the bench ended without BENCH PASS")
if not summary:
    fail(CHECK, "the bench gave no count of clock switches")
if not frames or len(clocks) != 2:
    fail(CHECK, "the bench gave no count of frames or no high and low times")

# With delays the clock must rise after clk_pll, or the delays were not taken.
if arguments.sdf:
    for line in clocks:
        rise = re.search(r"at most (-?[0-9.]+) ns after clk_pll", line)
        if not rise or float(rise.group(1)) <= 0.0:
            fail(CHECK, "no delay from clk_pll at the %s, so %s was not annotated" % (line.split(":")[0], arguments.sdf))
print("PASS %s: %s" % (CHECK, summary[0]))
