#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHECK = "def_compare"

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="the released DEF")
parser.add_argument("--after", required=True, help="the DEF after the ECO")
parser.add_argument("--nets", required=True, help="the nets that the ECO may reroute, one a line")
parser.add_argument("--table", help="reStructuredText table of the changed layers")
arguments = parser.parse_args()


def fail(message):
    print("FAIL %s: %s" % (CHECK, message))
    sys.exit(1)


def read(path):
    with open(path) as handle:
        text = handle.read()
    parts = {}
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES"):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (section, section), text, re.M | re.S)
        if not found:
            fail("%s has no %s section" % (path, section))
        parts[section] = found.group(1)
    head = re.search(r"^DIEAREA.*?$", text, re.M)
    parts["DIEAREA"] = head.group(0) if head else ""
    parts["ROWS"] = "\n".join(re.findall(r"^ROW .*$", text, re.M))
    parts["TRACKS"] = "\n".join(re.findall(r"^TRACKS .*$", text, re.M))
    nets = {}
    for entry in re.findall(r"^    - .*?;\n", parts["NETS"], re.M | re.S):
        nets[entry.split()[1]] = entry
    return parts, nets


def layers(entry):
    used = collections.Counter()
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
        used[layer] += 1
    for via in re.findall(r"\)\s+(\S*[Vv]ia\S*)", entry):
        used[via] += 1
    return used


def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))


with open(arguments.nets) as handle:
    listed = set(line.strip() for line in handle if line.strip())
before, before_nets = read(arguments.before)
after, after_nets = read(arguments.after)

# EVERYTHING BUT THE LISTED NETS
faults = 0
for section in ("DIEAREA", "ROWS", "TRACKS", "COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
    if before[section] == after[section]:
        print("PASS %s unchanged" % section.lower())
    else:
        print("FAIL %s changed" % section.lower())
        faults += 1
new_nets = sorted(set(after_nets) - set(before_nets))
gone = sorted(set(before_nets) - set(after_nets))
# A supply net's explicit pins are listed among the regular nets only in a
# DEF written from the flow's database; read back from a DEF, they are held
# by the special net's wildcard pins, which the SPECIALNETS section compares.
for name in gone:
    if re.search(r"\+ USE (POWER|GROUND)", before_nets[name]) and re.search(r"^    - %s \(" % re.escape(name), before["SPECIALNETS"], re.M):
        print("INFO supply net %s: its pins are the special net's" % name)
        continue
    print("FAIL net %s is gone" % name)
    faults += 1
for name in new_nets:
    if name not in listed:
        print("FAIL net %s is new and not listed" % name)
        faults += 1
changed = [name for name in before_nets if name in after_nets and before_nets[name] != after_nets[name]]
unlisted = [name for name in changed if name not in listed]
for name in unlisted:
    print("FAIL net %s changed and is not listed" % name)
    faults += 1
untouched = [name for name in listed if name in before_nets and name not in changed]
print("INFO %d nets before, %d after, %d new, %d changed, %d listed nets unchanged"
      % (len(before_nets), len(after_nets), len(new_nets), len(changed), len(untouched)))
if not unlisted:
    print("PASS every net outside the list is unchanged, wiring included (%d nets)"
          % (len(before_nets) - len(changed)))

# LAYERS OF THE CHANGED NETS
old_use = collections.Counter()
new_use = collections.Counter()
for name in changed + new_nets:
    if name in before_nets:
        old_use += layers(before_nets[name])
    new_use += layers(after_nets[name])
rows = sorted(set(old_use) | set(new_use))
for layer in rows:
    print("INFO %-14s %6d shapes before, %6d after" % (layer, old_use[layer], new_use[layer]))
if arguments.table:
    with open(arguments.table, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n   * - layer or via\n     - wires and vias before\n     - after\n")
        for layer in rows:
            handle.write("   * - ``%s``\n     - %d\n     - %d\n" % (layer, old_use[layer], new_use[layer]))
if faults:
    print("%s: %d faults" % (CHECK, faults))
    sys.exit(1)
print("%s: only the %d listed nets differ" % (CHECK, len(changed) + len(new_nets)))
