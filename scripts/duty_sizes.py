#!/usr/bin/env python3
"""Table of duty_sizes.tcl's slow and fast results, best first."""
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="folder with slow.tsv and fast.tsv")
arguments = parser.parse_args()

HEADER = ["inverter", "merge", "test_mux", "mux_high", "mux_low", "slice_pin_high", "slice_pin_low", "shortest"]


def fail(text):
    print("FAIL duty_sizes: %s" % text)
    sys.exit(1)


tables = {}
for corner in ("slow", "fast"):
    name = os.path.join(arguments.folder, corner + ".tsv")
    if not os.path.exists(name):
        fail("%s is missing" % name)
    with open(name) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail("%s has no header" % name)
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            rows[tuple(fields[:3])] = [float(value) for value in fields[3:]]
        except ValueError:
            fail("%s: unparsed line: %s" % (name, line))
        if len(fields) != len(HEADER):
            fail("%s: unparsed line: %s" % (name, line))
    tables[corner] = rows
if not tables["slow"] or set(tables["slow"]) != set(tables["fast"]):
    fail("the slow and fast tables hold different sizes")

ranked = sorted(tables["slow"], key=lambda sizes: -min(tables["slow"][sizes][-1], tables["fast"][sizes][-1]))
print("%-36s %-30s %-30s" % ("inverters, merge, test mux", "slow: mux high/low, pin high/low", "fast"))
for sizes in ranked:
    slow = tables["slow"][sizes]
    fast = tables["fast"][sizes]
    print("%-36s %s   %s" % (", ".join(name.replace("sg13g2_", "") for name in sizes),
                            " ".join("%.4f" % value for value in slow[:4]), " ".join("%.4f" % value for value in fast[:4])))
best = ranked[0]
print("duty_sizes: shortest phase %.4f ns (slow), %.4f ns (fast) with %s" % (
    tables["slow"][best][-1], tables["fast"][best][-1], ", ".join(best)))
