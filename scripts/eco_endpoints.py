#!/usr/bin/env python3
"""Writes the hold ECO's list of a level and mode from a sign-off run: every
endpoint whose hold slack is negative at the given corners, by the report's
port table and its hold paths. With --flat, the list is taken instead from
the flat tables of the boundary check: every slice input pin whose hold
slack, flat across the slices, lies under --below, which a hierarchical
sign-off sees only through the slices' views."""
import argparse
import os
import re
import sys

CHECK = "eco_endpoints"
parser = argparse.ArgumentParser()
parser.add_argument("--run", help="sign-off output folder of the level")
parser.add_argument("--flat", nargs="+", help="flat tables of the boundary check, MODE_flat.tsv")
parser.add_argument("--below", type=float, default=0.0, help="with --flat: hold slack under which a pin is listed, ns")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", action="append", help="corners to read, fast_1p32V_m40C if none is given")
parser.add_argument("--output", required=True, help="list to write, eco/LEVEL_hold_MODE.txt")
parser.add_argument("--commit", default="", help="commit of the layout that the run judged")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


corners = arguments.corner or ["fast_1p32V_m40C"]
endpoints = {}
if arguments.flat:
    corners = ["slow", "fast"]
    for path in arguments.flat:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != ["mode", "corner", "pin", "direction", "check", "slack"]:
            fail("%s has no header" % path)
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                fail("unreadable line in %s: %s" % (path, line))
            if (arguments.mode != "all" and fields[0] != arguments.mode) or fields[3] != "input" or fields[4] != "hold":
                continue
            slack = float(fields[5])
            if slack < arguments.below:
                endpoints[fields[2]] = min(slack, endpoints.get(fields[2], slack))
elif not arguments.run:
    fail("neither --run nor --flat is given")
for corner in ([] if arguments.flat else corners):
    folder = os.path.join(arguments.run, "timing", arguments.mode, corner)
    table = os.path.join(folder, "sta.tsv")
    paths = os.path.join(folder, "hold.rpt")
    for path in (table, paths):
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                fail("unreadable slack line in %s: %s" % (table, line.strip()))
            try:
                slack = float(fields[4])
            except ValueError:
                fail("unreadable slack in %s: %s" % (table, line.strip()))
            if slack < 0:
                endpoints[fields[5]] = min(slack, endpoints.get(fields[5], slack))

    with open(paths) as handle:
        report = handle.read()
    for block in report.split("Startpoint:")[1:]:
        found = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found or not slack:
            fail("a path in %s has no endpoint or slack" % paths)
        if slack.group(2) == "VIOLATED":
            value = float(slack.group(1))
            # The report names a register endpoint by its instance, the port
            # table a port; a register is listed by its data pin.
            name = found.group(1)
            if not re.search(r"/[A-Z][A-Z0-9_]*$", name) and "/" in name:
                name += "/D"
            endpoints[name] = min(value, endpoints.get(name, value))

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as handle:
    source = "the boundary check's flat tables, slice inputs under %.3f ns" % arguments.below if arguments.flat \
        else "sign-off's hold report"
    handle.write("# Written by scripts/eco_endpoints.py from %s, mode %s, corners %s%s.\n"
                 % (source, arguments.mode, ", ".join(corners), ", layout of commit %s" % arguments.commit if arguments.commit else ""))
    handle.write("# endpoint, with its hold slack in ns\n")
    for name, slack in sorted(endpoints.items(), key=lambda item: item[1]):
        handle.write("%s # %.4f\n" % (name, slack))
print("%s: %d endpoints short of hold in %s at %s" % (CHECK, len(endpoints), arguments.mode, ", ".join(corners)))
