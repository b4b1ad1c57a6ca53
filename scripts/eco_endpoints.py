#!/usr/bin/env python3
"""Writes the hold ECO's list of a level and mode from a sign-off run: every
endpoint whose hold slack lies under --below (0 unless given) at the given
corners, by the report's port table and its hold paths. With --flat, the
list also takes from the flat tables of the boundary check every slice input
pin whose hold slack, flat across the slices, lies under --below, which a
hierarchical sign-off sees only through the slices' views. With
--flat-ports, it also takes every top port whose hold slack in the flat
timing check's logs (make flat-timing) lies under --below: that check times
the ports against the hand-off constraints, whose reference pins lie at the
mean clock arrival of the whole flat design. With --keep, the
entries of an earlier list stay as they are, with the slack measured before
that ECO, and a run of the ECO's own layout adds only the endpoints that are
new."""
import argparse
import os
import re
import sys

CHECK = "eco_endpoints"
parser = argparse.ArgumentParser()
parser.add_argument("--run", help="sign-off output folder of the level")
parser.add_argument("--flat", nargs="+", help="flat tables of the boundary check, MODE_flat.tsv")
parser.add_argument("--flat-ports", nargs="+", help="logs of the flat timing check, MODE.log")
parser.add_argument("--below", type=float, default=0.0, help="hold slack under which an endpoint is listed, ns")
parser.add_argument("--keep", help="earlier list whose entries stay")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", action="append", help="corners to read, fast_1p32V_m40C if none is given")
parser.add_argument("--output", required=True, help="list to write, eco/LEVEL_hold_MODE.txt")
parser.add_argument("--commit", default="", help="commit of the layout that the run judged")
parser.add_argument("--setup-mode", action="append", default=[],
                    help="mission mode whose setup slack at the slow corner an endpoint must keep, from the same run")
parser.add_argument("--setup-room", type=float, default=1.0, help="setup slack, ns, that a listed endpoint must have")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


corners = arguments.corner or ["fast_1p32V_m40C"]
endpoints = {}
if not arguments.run and not arguments.flat and not arguments.flat_ports:
    fail("none of --run, --flat and --flat-ports is given")
if arguments.flat:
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
# FLAT PORTS
# The flat check prints, for each corner and check that fails, the twenty
# worst endpoints of each path group in a table (two decimals) and the worst
# path of each group in full (three). A port's slack is the lowest read.
for path in arguments.flat_ports or []:
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    verdict = re.search(r"^flat_timing: .* in (\S+) at stage", text, re.M)
    if not verdict:
        fail("%s has no verdict of the flat timing check" % path)
    if arguments.mode != "all" and verdict.group(1) != arguments.mode:
        fail("%s is of mode %s, not %s" % (path, verdict.group(1), arguments.mode))
    ports = set()
    group = None
    for line in text.splitlines():
        header = re.match(r"^(min|max)_delay/(hold|setup) group \S+$", line)
        if header:
            group = header.group(2)
            continue
        if line.startswith(("Startpoint", "PASS", "FAIL", "INFO", "flat_timing")):
            group = None
        if group != "hold":
            continue
        row = re.match(r"^(\S+) \((input|output)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$", line)
        if row and float(row.group(5)) < arguments.below:
            slack = float(row.group(5))
            endpoints[row.group(1)] = min(slack, endpoints.get(row.group(1), slack))
            ports.add(row.group(1))
    for block in text.split("Startpoint:")[1:]:
        end = re.search(r"^Endpoint: (\S+) \((input|output) port", block, re.M)
        kind = re.search(r"^Path Type: (min|max)", block, re.M)
        if not end or not kind or kind.group(1) != "min":
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            fail("the path to %s in %s has no slack" % (end.group(1), path))
        value = float(slack.group(1))
        if value < arguments.below:
            endpoints[end.group(1)] = min(value, endpoints.get(end.group(1), value))
            ports.add(end.group(1))
    print("INFO %s: %d ports under %.3f ns of hold in %s" % (CHECK, len(ports), arguments.below, path))

for corner in (corners if arguments.run else []):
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
            if slack < arguments.below:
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
            # The report names a register endpoint by its instance; the
            # path's last pin before its arrival time is the pin that misses,
            # the data or the scan input.
            name = found.group(1)
            if not re.search(r"/[A-Z][A-Z0-9_]*$", name) and "/" in name:
                arrival = block.split("data arrival time")[0]
                pins = re.findall(r"[v^] (\S+) \(", arrival)
                if not pins or not pins[-1].startswith(name + "/"):
                    fail("the path to %s in %s ends at no pin of it" % (name, paths))
                name = pins[-1]
            endpoints[name] = min(value, endpoints.get(name, value))

# SETUP ROOM
# A delay cell in front of an endpoint also delays its mission paths, so an
# endpoint whose setup slack in a mission mode lies under the room is left
# out and named. Its hold must be mended another way.
setup = {}
for mode in arguments.setup_mode:
    if not arguments.run:
        fail("--setup-mode needs --run")
    table = os.path.join(arguments.run, "timing", mode, "slow_1p08V_125C", "sta.tsv")
    if not os.path.isfile(table):
        fail("%s is missing" % table)
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) < 6:
                fail("unreadable slack line in %s: %s" % (table, line.strip()))
            try:
                slack = float(fields[4])
            except ValueError:
                fail("unreadable slack in %s: %s" % (table, line.strip()))
            if fields[5] in endpoints and slack < setup.get(fields[5], (slack + 1, ""))[0]:
                setup[fields[5]] = (slack, mode)
left_out = {name: setup[name] for name in endpoints if name in setup and setup[name][0] < arguments.setup_room}
for name in sorted(left_out):
    print("INFO %s: %s left out, hold slack %.3f ns, setup slack %.3f ns in %s" % (CHECK, name, endpoints[name], *left_out[name]))
    del endpoints[name]

kept = {}
if arguments.keep:
    if not os.path.isfile(arguments.keep):
        fail("%s is missing" % arguments.keep)
    with open(arguments.keep) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            found = re.fullmatch(r"(\S+) # (-?[0-9.]+)", line.strip())
            if not found:
                fail("unreadable line in %s: %s" % (arguments.keep, line.strip()))
            kept[found.group(1)] = float(found.group(2))
    endpoints.update(kept)

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as handle:
    sources = []
    if arguments.run:
        sources.append("sign-off's hold report, mode %s, corners %s" % (arguments.mode, ", ".join(corners)))
    if arguments.flat_ports:
        sources.append("the flat timing check's ports under %.3f ns, mode %s" % (arguments.below, arguments.mode))
    if arguments.flat:
        sources.append("the boundary check's flat tables, slice inputs under %.3f ns, mode %s, corners slow, fast"
                       % (arguments.below, arguments.mode))
    if kept:
        sources.append("the %d entries of the list before" % len(kept))
    if arguments.setup_mode:
        sources.append("setup slack in %s of %.1f ns or more" % (" and ".join(arguments.setup_mode), arguments.setup_room))
    handle.write("# Written by scripts/eco_endpoints.py from %s, endpoints under %.3f ns%s.\n"
                 % (" and ".join(sources), arguments.below,
                    ", layout of commit %s" % arguments.commit if arguments.commit else ""))
    handle.write("# endpoint, with its hold slack in ns\n")
    for name, slack in sorted(endpoints.items(), key=lambda item: item[1]):
        handle.write("%s # %.4f\n" % (name, slack))
print("%s: %d endpoints short of hold in %s" % (CHECK, len(endpoints), arguments.mode))
