#!/usr/bin/env python3
"""Holds the slice boundary slacks of the flat design against those through
the slices' timing views, pin by pin, in each mode, corner and check."""
import argparse
import collections
import os
import sys

CHECK = "boundary_compare"

parser = argparse.ArgumentParser()
parser.add_argument("--flat", nargs="+", required=True, help="tables of boundary_timing.tcl, slices flat")
parser.add_argument("--hier", nargs="+", required=True, help="the same, slices as timing views")
parser.add_argument("--margin", type=float, required=True, help="largest difference allowed, ns")
parser.add_argument("--window", type=float, required=True,
                    help="pins whose slack lies under this in either view are judged, ns; the rest are listed")
parser.add_argument("--table", help="reStructuredText summary to write")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


def read(paths):
    slacks = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != ["mode", "corner", "pin", "direction", "check", "slack"]:
            fail("%s has no header" % path)
        if len(lines) < 2:
            fail("%s holds no slack" % path)
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail("%s line %d cannot be read: %s" % (path, number, line))
            try:
                slack = float(fields[5])
            except ValueError:
                fail("%s line %d has no slack: %s" % (path, number, line))
            slacks[tuple(fields[:5])] = slack
    return slacks


flat = read(arguments.flat)
hier = read(arguments.hier)
faults = 0
only_flat = sorted(set(flat) - set(hier))
only_hier = sorted(set(hier) - set(flat))
for key in only_flat[:5]:
    print("FAIL %s %s %s %s %s: timed flat, not through the view" % key)
for key in only_hier[:5]:
    print("FAIL %s %s %s %s %s: timed through the view, not flat" % key)
faults += len(only_flat) + len(only_hier)

groups = collections.defaultdict(list)
for key in sorted(set(flat) & set(hier)):
    mode, corner, pin, direction, check = key
    groups[(mode, corner, check)].append((flat[key] - hier[key], pin, direction, flat[key], hier[key]))

rows = []
for (mode, corner, check), items in sorted(groups.items()):
    judged = [item for item in items if min(item[3], item[4]) < arguments.window]
    listed = [item for item in items if min(item[3], item[4]) >= arguments.window]
    flat_worst = min(item[3] for item in items)
    hier_worst = min(item[4] for item in items)
    if listed:
        far = max(listed, key=lambda item: abs(item[0]))
        print("INFO %s %s %s: %d pins with %.1f ns or more in both views, largest difference %+.3f ns at %s (flat %.3f, view %.3f)"
              % (mode, corner, check, len(listed), arguments.window, far[0], far[1], far[3], far[4]))
    if not judged:
        print("PASS %s %s %s: no pin under %.1f ns, worst flat %.3f, view %.3f"
              % (mode, corner, check, arguments.window, flat_worst, hier_worst))
        rows.append((mode, corner, check, 0, 0.0, flat_worst, hier_worst))
        continue
    largest = max(judged, key=lambda item: abs(item[0]))
    over = [item for item in judged if abs(item[0]) > arguments.margin]
    line = ("%s %s %s: %d pins under %.1f ns, largest difference %+.3f ns at %s (flat %.3f, view %.3f), worst flat %.3f, view %.3f"
            % (mode, corner, check, len(judged), arguments.window, largest[0], largest[1], largest[3], largest[4],
               flat_worst, hier_worst))
    if over:
        print("FAIL %s, %d pins over %.3f ns" % (line, len(over), arguments.margin))
        faults += 1
    else:
        print("PASS %s" % line)
    rows.append((mode, corner, check, len(judged), largest[0], flat_worst, hier_worst))

if arguments.table:
    with open(arguments.table, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["mode", "corner", "check", "pins judged", "largest difference (ns)", "worst flat (ns)", "worst view (ns)"]
        handle.write("".join(("   * - " if index == 0 else "     - ") + text + "\n" for index, text in enumerate(header)))
        for row in rows:
            cells = [row[0], row[1], row[2], str(row[3]), "%+.3f" % row[4], "%+.3f" % row[5], "%+.3f" % row[6]]
            handle.write("".join(("   * - " if index == 0 else "     - ") + text + "\n" for index, text in enumerate(cells)))

if faults:
    print("%s: flat and view slacks differ by more than %.3f ns in %d places" % (CHECK, arguments.margin, faults))
    sys.exit(1)
print("%s: flat and view slacks agree within %.3f ns at every slice pin under %.1f ns" % (CHECK, arguments.margin, arguments.window))
