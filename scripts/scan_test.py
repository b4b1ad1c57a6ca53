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
parser.add_argument("--map", help="mapping list of a spare cell ECO")
arguments = parser.parse_args()
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
netlists = [arguments.top] + ([arguments.slice] if arguments.slice else [])
need_files(CHECK, netlists + [bench] + arguments.models + ([arguments.map] if arguments.map else []))

# SCAN FLOPS IN THE NETLISTS
# Spare flops stay off the chains, except those that an ECO's mapping list
# turns into registers of the top.
scan = scan_cells(arguments.models)
if not scan:
    fail(CHECK, "no cell model has a scan input")
top_cells = instances(arguments.top, skip="spare_")
slices = top_cells.count("corr_slice")
top_flops = sum(cell in scan for cell in top_cells)
map_faults = 0
map_first_stages = []
if arguments.map:
    used = {}
    with open(arguments.map) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not all(fields[:3]):
                fail(CHECK, "line %d of %s cannot be read: %s" % (number, arguments.map, line.strip()))
            if fields[0].startswith("spare_"):
                used.setdefault(fields[0], []).append((fields[1], fields[3] if len(fields) > 3 else ""))
    with open(arguments.top) as handle:
        spare_cells = dict((name, cell) for cell, name in
                           re.findall(r"^\s*(\w+)\s+(spare_\w+)\s*\(", handle.read(), re.M))
    for name in used:
        pins = dict(used[name])
        register = pins.get("Q") or next((logic for pin, logic in used[name] if logic), "")
        cell = spare_cells.get(name)
        if cell is None:
            print("FAIL the map names %s, which %s lacks" % (name, os.path.basename(arguments.top)))
            map_faults += 1
        elif cell in scan:
            top_flops += 1
            meta = register.endswith(".meta")
            if meta:
                map_first_stages.append("dut." + name)
            print("INFO %s (%s) is %s, a scan flop of the top%s"
                  % (name, cell, register or "an unnamed register", " and a synchronizer first stage" if meta else ""))
        elif "CLK" in pins or "GATE" in pins or re.match(r"sg13g2_(df|dlh|dll)", cell):
            print("FAIL %s is a %s, no scan cell, and the map makes it %s" % (name, cell, register or "a register"))
            map_faults += 1

if slices and not arguments.slice:
    fail(CHECK, "the top holds %d slices and no slice netlist is given" % slices)
slice_flops = sum(cell in scan for cell in instances(arguments.slice, skip="spare_")) if slices else 0
expected = top_flops + slices * slice_flops
with open(arguments.top) as handle:
    width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", handle.read())
if not width or not expected:
    fail(CHECK, "the %s netlists hold no scan chain" % arguments.stage)
chains = int(width.group(1)) + 1
print("INFO %s: %d scan flops in the top and %d in each of %d slices, %d chains"
      % (arguments.stage, top_flops, slice_flops, slices, chains))

# SYNCHRONIZER FIRST STAGES
# The shift constraints drop the hold check on the data pins of first stages
# that shift on scan_clk, since in shift such a flop loads its scan input.
# The bench asserts, at every shift edge, that each scan flop among them has
# its scan enable high. A first stage that is no scan flop must belong to the
# clock mux, whose clocks stop in test mode.
def first_stages(netlist, prefix):
    with open(netlist) as handle:
        found = re.findall(r"^\s*(\w+)\s+(\\\S*meta\S*|\w*meta\w*)\s*\(", handle.read(), re.M)
    checked = []
    for cell, name in found:
        if cell not in scan and not re.match(r"sg13g2_(df|dl)", cell):
            continue
        if cell in scan:
            checked.append(prefix + name + (" " if name.startswith("\\") else ""))
        elif not name.lstrip("\\").startswith("u_clock_mux/"):
            fail(CHECK, "first stage %s in %s is no scan flop" % (name, os.path.basename(netlist)))
        else:
            print("INFO first stage %s on the clock mux's own clock, outside the chains" % name)
    return checked

# A spare keeps its name when the map makes it a first stage, so such flops
# come from the map's register names (ending in .meta) instead.
stage_pins = first_stages(arguments.top, "dut.")
stage_pins += [path for path in map_first_stages if path not in stage_pins]
if slices:
    with open(arguments.top) as handle:
        slice_names = re.findall(r"^\s*corr_slice\s+(\S+)\s*\(", handle.read(), re.M)
    for slice_name in slice_names:
        stage_pins += first_stages(arguments.slice, "dut.%s." % slice_name)
os.makedirs(arguments.folder, exist_ok=True)
with open(os.path.join(arguments.folder, "first_stages.svh"), "w") as handle:
    handle.write("// Written by scripts/scan_test.py: scan enables of the synchronizer first stages.\n")
    handle.write("localparam int FIRST_STAGES = %d;\n" % len(stage_pins))
    handle.write("always @(posedge scan_clk) begin\n")
    for index, path in enumerate(stage_pins):
        handle.write("  if (%s.SCE !== 1'b1) first_stage_fault(%d);\n" % (path, index))
    handle.write("end\n")
with open(os.path.join(arguments.folder, "first_stages.txt"), "w") as handle:
    handle.write("\n".join(stage_pins) + "\n")
print("INFO %d synchronizer first stages are watched for their scan enable" % len(stage_pins))

# SHIFT
# Twice the balanced length bounds the search; a longer chain is reported as
# matching at no delay.
cycles = 2 * expected // chains + WINDOW + 64
log = run(CHECK, arguments.models + netlists[::-1] + ["+incdir+" + arguments.folder, bench], arguments.folder,
          ["+cycles=%d" % cycles], timeout=3600)
if "SCAN DONE" not in log:
    fail(CHECK, "the bench stopped before its verdict")
lengths = {}
faults = map_faults
with open(os.path.join(arguments.folder, "first_stages.txt")) as handle:
    stage_names = handle.read().split("\n")
for index in sorted(set(int(found) for found in re.findall(r"^SCAN FIRST STAGE (\d+)", log, re.M))):
    print("FAIL first stage %s loads its data input in shift" % stage_names[index].strip())
    faults += 1
if not faults and stage_pins:
    print("PASS all %d synchronizer first stages load their scan input in shift" % len(stage_pins))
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
