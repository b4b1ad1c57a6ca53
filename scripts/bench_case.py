#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import fail, need_files, design_files, run

CHECK = "bench_case"

parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True, help="case folder under tests/cases")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--period", default="8.5", help="clk_pll period in ns")
parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
parser.add_argument("--folder", required=True)
parser.add_argument("--simulator-prefix", nargs="*", default=[], help="starts of the lines the simulator prints of its own")
arguments = parser.parse_args()
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
bench = os.path.join(root, "tb", "cedrela_tb.sv")
case = os.path.join(root, "tests", "cases", arguments.case)
design = design_files(CHECK, "rtl", [])
need_files(CHECK, design + arguments.models + [bench]
           + [os.path.join(case, name) for name in ("ops.hex", "samples.hex", "stream.hex", "expect.txt")])

# The bench reads its case relative to the project's root.
os.chdir(root)
log = run(CHECK, arguments.models + design + ["+incdir+" + os.path.join(root, "tb"), bench], arguments.folder,
          ["+case=%s" % arguments.case, "+period_ns=%s" % arguments.period], timeout=arguments.timeout)
prefixes = tuple(prefix for prefix in arguments.simulator_prefix if prefix)
lines = [line for line in log.splitlines() if line.strip() and not (prefixes and line.startswith(prefixes))]
failure = [line for line in lines if "BENCH FAIL" in line or "$error" in line or "Assertion" in line]
if failure:
    fail(CHECK, failure[0])
if not lines or lines[-1] != "BENCH PASS":
    fail(CHECK, "the bench ended without BENCH PASS")
print("PASS %s: case %s" % (CHECK, arguments.case))
