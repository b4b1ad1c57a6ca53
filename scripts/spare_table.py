#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CHECK = "spare_table"
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


def read_spares(path):
    """Master and lower left corner in microns of every spare_* cell of a
    DEF, by group."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("%s cannot be read: %s" % (path, error))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail("%s has no units or no components" % path)
    scale = float(units.group(1))
    groups = defaultdict(list)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        name, master = words[1], words[2]
        found = SPARE.match(name)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not found or not place:
            fail("spare cell %s in %s has no group number or is not placed" % (name, path))
        groups[int(found.group(1))].append((master, int(place.group(1)) / scale, int(place.group(2)) / scale))
    if not groups:
        fail("%s holds no spare cells" % path)
    return groups


def kind(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

parts = []
for level, path in arguments.level:
    groups = read_spares(path)
    contents = {number: Counter(kind(master) for master, _, _ in cells) for number, cells in groups.items()}
    kinds = sorted(set().union(*contents.values()))
    common = contents[min(contents)]
    uneven = [number for number, content in contents.items() if content != common]
    total = Counter()
    for content in contents.values():
        total.update(content)
    parts.append(table("Spare cells of %s by kind, %d groups" % (level, len(groups)),
                       ["Kind", "In each group", "In all"],
                       [["``sg13g2_%s``" % name, str(common[name]) if not uneven else "varies", str(total[name])]
                        for name in kinds]))
    rows = []
    for number in sorted(groups):
        cells = groups[number]
        ties = sum(1 for master, _, _ in cells if "tie" in master)
        rows.append([str(number), str(len(cells) - ties), str(ties),
                     "%.2f" % min(x for _, x, _ in cells), "%.2f" % min(y for _, _, y in cells)])
    parts.append(table("Spare groups of %s, lower left corner" % level,
                       ["Group", "Cells", "Ties", "x (um)", "y (um)"], rows))
    print("INFO %s: %d groups, %d cells and %d ties from %s%s"
          % (level, len(groups), sum(int(row[1]) for row in rows), sum(int(row[2]) for row in rows), path,
             ", groups %s differ from group %d" % (uneven[:5], min(contents)) if uneven else ""))

with open(arguments.output, "w") as handle:
    handle.write("\n".join(parts))
print("%s: %s written" % (CHECK, arguments.output))
