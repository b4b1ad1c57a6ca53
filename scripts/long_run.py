#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import fail, need_files, design_files, run

CHECK = "long_run"

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True, help="rtl, or a layout stage")
parser.add_argument("--netlists", nargs="*", default=[], help="slice and top netlists of a layout stage")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--case", required=True, help="case folder under tests/cases")
parser.add_argument("--period", default="8.5", help="clk_pll period in ns")
parser.add_argument("--folder", required=True)
parser.add_argument("--simulator-prefix", default="", help="start of the lines the simulator prints of its own")
arguments = parser.parse_args()
here = os.path.dirname(os.path.abspath(__file__))
root = os.path.normpath(os.path.join(here, ".."))
bench = os.path.join(here, "long_run_tb.sv")
case = os.path.join(root, "tests", "cases", arguments.case)
design = design_files(CHECK, arguments.stage, arguments.netlists)
need_files(CHECK, design + arguments.models + [bench, os.path.join(root, "tb", "cedrela_tb.sv")]
           + [os.path.join(case, name) for name in ("ops.hex", "samples.hex", "stream.hex", "expect.txt")])

# The bench reads its case relative to the project's root.
os.chdir(root)
log = run(CHECK, arguments.models + design + ["+incdir+" + os.path.join(root, "tb"), bench], arguments.folder,
          ["+case=%s" % arguments.case, "+period_ns=%s" % arguments.period], timeout=3600)
lines = [line for line in log.splitlines() if line.strip()]
for line in lines:
    if line.startswith("LONG RUN") or "frames matched" in line:
        print("INFO %s" % line)
failure = [line for line in lines if "BENCH FAIL" in line or "$error" in line or "Assertion" in line]
if failure:
    fail(CHECK, failure[0])
# The simulator may print its own summary after the bench's last line.
bench_lines = [line for line in lines if not (arguments.simulator_prefix and line.startswith(arguments.simulator_prefix))]
if not bench_lines or bench_lines[-1] != "BENCH PASS":
    fail(CHECK, "the bench ended without BENCH PASS")
if not any("sample FIFO bounded" in line for line in lines):
    fail(CHECK, "the bench gave no verdict on the sample FIFO")
print("PASS %s" % next(line for line in lines if "sample FIFO bounded" in line))
print("long_run: the sample FIFO stays bounded in case %s at stage %s" % (arguments.case, arguments.stage))
