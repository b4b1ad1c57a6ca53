#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import fail, need_files, design_files, run

CHECK = "reset_check"

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True, help="rtl, or a layout stage")
parser.add_argument("--netlists", nargs="*", default=[], help="slice and top netlists of a layout stage")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_check_tb.sv")

design = design_files(CHECK, arguments.stage, arguments.netlists)
need_files(CHECK, design + arguments.models + [bench])

# SIMULATION
log = run(CHECK, arguments.models + design + [bench], arguments.folder, [], timeout=1800)
checked = re.search(r"^RESET CHECKED (\d+) samples from (\S+) to (\S+) ns", log, re.M)
access = re.search(r"^RESET ACCESS (.*)$", log, re.M)
if not checked or not int(checked.group(1)):
    fail(CHECK, "the bench stopped before its checks")
if not access:
    fail(CHECK, "the bench's register access got no answer")
unknown = re.findall(r"^RESET UNKNOWN (\S+) = (\S+) at (\S+) ns", log, re.M)
for name, value, time in unknown:
    print("FAIL %s is %s at %s ns, after reset" % (name, value, time))
if unknown:
    print("reset_check: %d control outputs unknown after reset at stage %s" % (len(unknown), arguments.stage))
    sys.exit(1)
print("INFO %s" % access.group(1))
print("PASS every control output known from %s to %s ns, %s samples" % (checked.group(2), checked.group(3), checked.group(1)))
print("reset_check: no control output is unknown after reset at stage %s" % arguments.stage)
