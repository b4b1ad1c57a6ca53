#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

CHECK = "worst_paths"
SIDES = (("setup", "setup.rpt"), ("hold", "hold.rpt"))
WORST = 3


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


# SIGN-OFF CONFIGURATION
def modes_of(config):
    try:
        with open(config, "rb") as stream:
            modes = [mode["name"] for mode in tomllib.load(stream).get("mode", [])]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail("cannot read the modes of %s: %s" % (config, error))
    if not modes:
        fail("%s names no mode" % config)
    return modes


# PLACEMENT
def def_statements(path, section):
    """Statements of a DEF section, each joined onto one line."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.M | re.S)
    if not match:
        fail("%s has no %s section" % (path, section))
    return [" ".join(statement.split()) for statement in match.group(1).split(";") if statement.strip()]


def placements(path):
    """Origins of the components and pins of a DEF, in um, by unescaped name."""
    with open(path) as stream:
        header = stream.read(20000)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)", header, re.M)
    if not units or not design:
        fail("%s has no DESIGN or UNITS line" % path)
    scale = float(units.group(1))
    where = {}
    for section in ("COMPONENTS", "PINS"):
        for statement in def_statements(path, section):
            name = re.match(r"- (\S+)", statement)
            point = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if not name:
                fail("unreadable %s statement in %s: %s" % (section, path, statement[:80]))
            if point:
                where[name.group(1).replace("\\", "")] = (int(point.group(1)) / scale, int(point.group(2)) / scale)
    return design.group(1), where


def locate(name, where):
    if name in where:
        return where[name]
    if "/" in name and name.rsplit("/", 1)[0] in where:
        return where[name.rsplit("/", 1)[0]]
    fail("%s is not placed in the DEF" % name)


# REPORTS
def paths_of(report):
    """(slack, startpoint, endpoint, check) of every path in a report."""
    try:
        with open(report) as stream:
            lines = stream.read().splitlines()
    except OSError:
        fail("%s is missing" % report)
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        place = "%s:%d" % (report, number)
        point = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$", line)
        if line.startswith(("Startpoint:", "Endpoint:")) and not point:
            fail("unreadable line %s: %s" % (place, line.strip()))
        if point and point.group(1) == "Startpoint":
            if current:
                fail("path before %s has no slack" % place)
            current = {"start": point.group(2), "line": number}
        elif point:
            if not current or "end" in current:
                fail("endpoint without a startpoint at %s" % place)
            current["end"] = point.group(2)
            current["end_text"] = point.group(3) or ""
            following = lines[number] if number < len(lines) else ""
            if not point.group(3) and re.match(r"^\s+\((.*)\)\s*$", following):
                current["end_text"] = following.strip()[1:-1]
        elif "slack" in line:
            slack = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$", line)
            if not slack:
                fail("unreadable slack line %s: %s" % (place, line.strip()))
            if not current or "end" not in current:
                fail("slack without a path at %s" % place)
            check = re.match(r"(recovery|removal) check", current["end_text"])
            paths.append((float(slack.group(1)), current["start"], current["end"], check.group(1) if check else None))
            current = None
    if current:
        fail("path at %s:%d has no slack, the report is cut short" % (report, current["line"]))
    if not paths:
        fail("%s holds no path" % report)
    return paths


# TABLE
parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("CONFIG", "OUT", "DEF"),
                    help="a level's sign-off configuration, the output folder of its sign-off run and its final DEF")
arguments = parser.parse_args()

for config, out, def_path in arguments.level:
    for path in (config, def_path):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    timing = os.path.join(out, "timing")
    if not os.path.isdir(timing):
        fail("%s is missing" % timing)
    level, where = placements(def_path)

    # The run keeps the layout it timed, and a cell that stands elsewhere in
    # the DEF given means that the DEF is not the one the run timed.
    timed = os.path.join(out, "layout", "final.def")
    timed_where = placements(timed)[1] if os.path.isfile(timed) else None
    if timed_where is None:
        print("INFO %s keeps no layout, so the DEF is not compared with the one timed" % out)
    rows = []
    corners = None
    for mode in modes_of(config):
        folder = os.path.join(timing, mode)
        if not os.path.isdir(folder):
            fail("%s is missing" % folder)
        found = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
        if not found:
            fail("%s holds no corner" % folder)
        if corners is None:
            corners = found
        elif found != corners:
            fail("mode %s has corners %s, mode %s has %s" % (modes_of(config)[0], " ".join(corners), mode, " ".join(found)))
        for corner in corners:
            for side, report in SIDES:
                paths = sorted(paths_of(os.path.join(folder, corner, report)))[:WORST]
                for slack, start, end, check in paths:
                    for name in (start, end) if timed_where is not None else ():
                        if locate(name, where) != locate(name, timed_where):
                            fail("%s stands at %.1f, %.1f in %s but at %.1f, %.1f in the layout timed"
                                 % ((name,) + locate(name, where) + (def_path,) + locate(name, timed_where)))
                    rows.append((mode, corner, side + (" (%s)" % check if check else ""), "%.3f" % slack, start, end,
                                 "%.1f, %.1f" % locate(start, where), "%.1f, %.1f" % locate(end, where)))

    print(".. list-table:: Worst paths of %s at sign-off" % level)
    print("   :header-rows: 1")
    print()
    header = ("Mode", "Corner", "Check", "Slack (ns)", "Startpoint", "Endpoint", "Start x, y (um)", "End x, y (um)")
    for row in [header] + [row[:4] + ("``%s``" % row[4], "``%s``" % row[5]) + row[6:] for row in rows]:
        print("\n".join(("   * - " if column == 0 else "     - ") + cell for column, cell in enumerate(row)))
    print()
    worst = min(rows, key=lambda row: float(row[3]))
    print("INFO %s: %d modes, corners %s, worst slack %s ns (%s, %s, %s)"
          % (level, len(modes_of(config)), " ".join(corners), worst[3], worst[0], worst[1], worst[2]))

print("worst_paths: the three worst setup and hold paths of every mode and corner are listed")
