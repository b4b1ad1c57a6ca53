#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db

CHECK = "gds_layers"

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="the released GDS")
parser.add_argument("--after", required=True, help="the GDS after the ECO")
parser.add_argument("--top", required=True)
parser.add_argument("--allow", nargs="*", default=[], help="layer/datatype pairs that may change, such as 8/0")
parser.add_argument("--names", help="layer names of the kit's map file, for the report")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        fail("%s has no cell %s" % (path, arguments.top))
    return layout, top


# A cell's shapes by layer, and its placements by the layers of what they
# place. The standard cells, SRAMs and slices are library or block cells
# whose own contents are compared once, by name.
def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


def placements(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
               instance.na, instance.nb)] += 1
    return found


def layers_of(layout, name):
    cell = layout.cell(name)
    used = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


names = {}
if arguments.names:
    with open(arguments.names) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#"):
                for number in fields[2].split(","):
                    names.setdefault((int(number), int(fields[3])), fields[0])

before, before_top = load(arguments.before)
after, after_top = load(arguments.after)
changed = set()

# SHAPES OF THE TOP CELL
old_shapes = shapes_by_layer(before, before_top)
new_shapes = shapes_by_layer(after, after_top)
for layer in sorted(set(old_shapes) | set(new_shapes)):
    old = old_shapes.get(layer, db.Region())
    new = new_shapes.get(layer, db.Region())
    if not (old ^ new).is_empty():
        changed.add(layer)

# PLACEMENTS IN THE TOP CELL
old_places = placements(before, before_top)
new_places = placements(after, after_top)
moved = (old_places - new_places) + (new_places - old_places)
cells = sorted(set(key[0] for key in moved))
for name in cells:
    layout = after if after.cell(name) is not None else before
    changed |= layers_of(layout, name)
kinds = collections.Counter(key[0].split("_")[0] for key in moved)

# CELLS OF BOTH FILES
for cell in before.each_cell():
    other = after.cell(cell.name)
    if cell.name == arguments.top or other is None:
        continue
    for index in before.layer_indexes():
        info = before.get_info(index)
        other_index = after.find_layer(info.layer, info.datatype)
        mine = db.Region(cell.shapes(index))
        theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            fail("cell %s differs on layer %d/%d" % (cell.name, info.layer, info.datatype))

allowed = set(tuple(int(part) for part in pair.split("/")) for pair in arguments.allow)
faults = 0
for layer in sorted(changed):
    label = names.get(layer, "")
    if layer in allowed:
        print("INFO layer %d/%d %s changed" % (layer[0], layer[1], label))
    else:
        print("FAIL layer %d/%d %s changed and may not" % (layer[0], layer[1], label))
        faults += 1
print("INFO %d placements differ, of %d cells: %s" % (sum(moved.values()), len(cells),
      ", ".join("%s %d" % (kind, count) for kind, count in sorted(kinds.items()))))
for layer in sorted(set(old_shapes) | set(new_shapes) | set(layers_of(before, arguments.top))):
    if layer not in changed:
        print("PASS layer %d/%d %s unchanged" % (layer[0], layer[1], names.get(layer, "")))
if faults:
    print("%s: %d layers changed that may not" % (CHECK, faults))
    sys.exit(1)
print("%s: %d layers changed, all of them allowed" % (CHECK, len(changed)))
