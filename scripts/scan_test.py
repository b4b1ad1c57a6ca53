#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import fail, need_files, scan_cells, instances, run

CHECK = "scan_test"
WINDOW = 256

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--top", required=True, help="netlist of the top")
parser.add_argument("--slice", help="netlist of the slice")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
netlists = [arguments.top] + ([arguments.slice] if arguments.slice else [])
need_files(CHECK, netlists + [bench] + arguments.models)

# SCAN FLOPS IN THE NETLISTS
scan = scan_cells(arguments.models)
if not scan:
    fail(CHECK, "no cell model has a scan input")
top_cells = instances(arguments.top)
slices = top_cells.count("corr_slice")
top_flops = sum(cell in scan for cell in top_cells)
if slices and not arguments.slice:
    fail(CHECK, "the top holds %d slices and no slice netlist is given" % slices)
slice_flops = sum(cell in scan for cell in instances(arguments.slice)) if slices else 0
expected = top_flops + slices * slice_flops
with open(arguments.top) as handle:
    width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", handle.read())
if not width or not expected:
    fail(CHECK, "the %s netlists hold no scan chain" % arguments.stage)
chains = int(width.group(1)) + 1
print("INFO %s: %d scan flops in the top and %d in each of %d slices, %d chains"
      % (arguments.stage, top_flops, slice_flops, slices, chains))

# SHIFT
# Twice the balanced length bounds the search; a longer chain is reported as
# matching at no delay.
cycles = 2 * expected // chains + WINDOW + 64
log = run(CHECK, arguments.models + netlists[::-1] + [bench], arguments.folder,
          ["+cycles=%d" % cycles], timeout=3600)
if "SCAN DONE" not in log:
    fail(CHECK, "the bench stopped before its verdict")
lengths = {}
faults = 0
results = {int(chain): verdict for chain, verdict in re.findall(r"^SCAN CHAIN (\d+) (.*)$", log, re.M)}
for chain in range(chains):
    verdict = results.get(chain, "no result")
    found = re.match(r"LENGTH (\d+)$", verdict)
    if found:
        lengths[chain] = int(found.group(1))
        print("PASS chain %d shifts through %d flops" % (chain, lengths[chain]))
    else:
        print("FAIL chain %d: %s" % (chain, verdict))
        faults += 1
shifted = sum(lengths.values())
if shifted != expected:
    print("FAIL the chains shift through %d flops, the netlists hold %d" % (shifted, expected))
    faults += 1
if faults:
    print("scan_test: %d faults at stage %s" % (faults, arguments.stage))
    sys.exit(1)
print("scan_test: all %d chains shift through all %d scan flops at stage %s" % (chains, expected, arguments.stage))
