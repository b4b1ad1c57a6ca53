#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHECK = "antenna_check"
LIMIT = 200.0
ALLOWED = 220.0

# Cumulative ratio that each Ant.b/d/e/f category of the deck judges
RATIO_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_RATIOS = ("m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
                "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio")


def fail(text):
    print("FAIL %s" % text)
    print("%s: no result, %s" % (CHECK, text))
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="top cell name")
parser.add_argument("--folder", required=True, help="build folder for the deck, report and log")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
parser.add_argument("--report", help="read this report and run no DRC")
parser.add_argument("--def", dest="def_files", action="append", default=[],
                    help="DEF of a level, to name the instances; may be given for each level")
parser.add_argument("--stands", help="RST file for the list-table of ratios that may stand")
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds):
    fail("%s is missing" % arguments.gds)
for def_file in arguments.def_files:
    if not os.path.isfile(def_file):
        fail("%s is missing" % def_file)
os.makedirs(arguments.folder, exist_ok=True)

# STRICT DECK
# The kit's deck takes any source or drain on the finished net as a diode, so
# a gate whose driver joins only on a higher metal is judged against the
# diode limit. The copy takes every gate as unprotected and counts a layer's
# area only while no diode is joined up to that layer. Each edit must match
# exactly once, to avoid running an unchanged deck after a kit update.
rule_decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(rule_decks, "antenna.drc")
deck = os.path.join(arguments.folder, "antenna_strict.drc")
report = arguments.report or os.path.join(arguments.folder, "antenna.lyrdb")

if not arguments.report:
    if not os.path.isfile(kit_deck):
        fail("%s is missing" % kit_deck)
    with open(kit_deck) as handle:
        text = handle.read()
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        (r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % rule_decks),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail("the kit's antenna deck has %d places for the edit /%s/, not 1" % (count, pattern))
    with open(deck, "w") as handle:
        handle.write(text)

    # DRC RUN
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(arguments.folder, "antenna.log")
    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % os.path.abspath(arguments.gds),
               "-rd", "topcell=%s" % arguments.top, "-rd", "report=%s" % os.path.abspath(report),
               "-rd", "threads=%d" % arguments.threads]
    print("INFO %s" % " ".join(command))
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail("klayout did not finish in %d s, see %s" % (arguments.timeout, log))
    print("INFO klayout took %.0f s" % (time.time() - start))
    if result.returncode != 0:
        fail("klayout exited with %d, see %s" % (result.returncode, log))

# REPORT
if not os.path.isfile(report):
    fail("no report %s" % report)
try:
    database = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail("report %s does not parse: %s" % (report, error))
if database.find("categories") is None or database.find("items") is None:
    fail("report %s has no categories or items" % report)
report_top = database.findtext("top-cell")
if report_top != arguments.top:
    fail("report %s is of cell %s, not %s" % (report, report_top, arguments.top))

limits = {}
for category in database.iter("category"):
    name = category.findtext("name")
    if name is None:
        continue
    match = re.search(r"[:=]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
    limits[name] = float(match.group(1)) if match else None

# A category that the deck never declared means it stopped early or has changed.
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.%s_%s" % (rule, step) for step in RATIO_NAMES
                                                            for rule in (("b", "e") if "Metal" in step else ("d", "f"))]
missing = [name for name in expected if name not in limits]
if missing:
    fail("report %s has no category %s" % (report, ", ".join(missing)))

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    fail("%s has no cell %s" % (arguments.gds, arguments.top))

# PLACEMENTS
# The report gives an item once for its cell and records only one example of
# the cell's placement, so every placement is taken from the GDS. A cell
# variant holds only for the placements the report records.
report_cells = {}
for cell in database.find("cells") or []:
    name = cell.findtext("name")
    variant = cell.findtext("variant") or ""
    references = [(reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans") or ""))
                  for reference in cell.iter("ref")]
    report_cells[name + (":" + variant if variant else "")] = (cell.findtext("layout-name") or name, variant, references)


def in_top(cell, depth=0):
    if cell == arguments.top:
        return [db.DCplxTrans()]
    if cell not in report_cells or depth > 20:
        fail("report cell %s is not known in %s" % (cell, arguments.top))
    layout_name, variant, references = report_cells[cell]
    if variant:
        if not references:
            fail("report cell %s has no placement in %s" % (cell, arguments.top))
        return [outer * trans for parent, trans in references for outer in in_top(parent, depth + 1)]
    if layout.cell(layout_name) is None:
        fail("report cell %s is not in %s" % (layout_name, arguments.gds))
    placements = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [layout.cell(layout_name).cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().name == layout_name:
            placements.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    if not placements:
        fail("report cell %s has no placement in %s" % (cell, arguments.top))
    return placements


items = []
placed_cells = {}
for number, item in enumerate(database.find("items")):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell")
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        shape = re.match(r"(polygon|box): (.*)$", text)
        ratio = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if shape:
            polygon = db.DPolygon.from_s(shape.group(2)) if shape.group(1) == "polygon" \
                else db.DPolygon(db.DBox.from_s(shape.group(2)))
        elif ratio and re.fullmatch(r"[-+]?[0-9.]+(e[-+]?[0-9]+)?", ratio.group(2), re.I):
            values[ratio.group(1)] = float(ratio.group(2))
        else:
            fail("item %d of %s has a value that is not understood: %s" % (number, category, text))
    if category not in limits or polygon is None or polygon.is_empty():
        fail("item %d has no known category or no shape" % number)
    if cell not in placed_cells:
        placed_cells[cell] = in_top(cell)
    for trans in placed_cells[cell]:
        items.append((category, values, trans * polygon))

# INSTANCES
# Each gate is named by the path of cell placements down to the smallest one
# that holds it, and each step by its DEF instance where that level's DEF is
# given.
boundary = layout.find_layer(189, 4)

components = {}
for def_file in arguments.def_files:
    with open(def_file) as handle:
        def_text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", def_text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", def_text, re.M | re.S)
    if not design or not units or not section:
        fail("%s has no design name, units or components" % def_file)
    scale = int(units.group(1))
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section.group(1)):
        components[(design.group(1), master, round(int(x) / scale, 3), round(int(y) / scale, 3))] = name


def outline(cell):
    if boundary is not None and not cell.shapes(boundary).is_empty():
        return cell.dbbox_per_layer(boundary)
    return cell.dbbox()


def instance_of(polygon):
    best = None
    iterator = db.RecursiveInstanceIterator(layout, top, polygon.bbox().to_itype(layout.dbu), True)
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.child_cells() == 0:
            placed = iterator.dtrans() * iterator.inst_dtrans() * outline(cell)
            if placed.contains(polygon.bbox().p1) and placed.contains(polygon.bbox().p2) \
                    and (best is None or placed.area() < best[1].area()):
                best = (iterator.path() + [iterator.current_inst_element()], placed)
        iterator.next()
    if best is None:
        return "no cell", polygon.bbox().center()
    names = []
    parent = top
    for element in best[0]:
        cell = layout.cell(element.inst().cell_index)
        placed = db.CplxTrans(layout.dbu) * element.specific_cplx_trans() * db.VCplxTrans(1 / layout.dbu) * outline(cell)
        names.append(components.get((parent.name, cell.name, round(placed.left, 3), round(placed.bottom, 3)), "?"))
        parent = cell
    if set(names) == {"?"}:
        return parent.name, best[1].p1
    return "%s (%s)" % ("/".join(names), parent.name), best[1].p1


# GROUPS
# Items of one rule on the gates of one cell placement, with the same layer
# ratios, are one violation. Other nets can carry the same ratios (input
# buffers on equal port wiring), so the placement stays in the key.
groups = {}
places = {}
for category, values, polygon in items:
    if str(polygon) not in places:
        name, corner = instance_of(polygon)
        places[str(polygon)] = "%s at (%.2f, %.2f)" % (name, corner.x, corner.y)
    place = places[str(polygon)]
    step = re.match(r"Ant\.([bdef])_(\w+)$", category)
    if values and step:
        key = (step.group(1), place) + tuple(values.get(name) for name in LAYER_RATIOS)
    else:
        key = (category, place, str(polygon))
    group = groups.setdefault(key, {"categories": [], "ratio": None, "limit": None, "place": place})
    if category not in group["categories"]:
        group["categories"].append(category)
    if values:
        if not step or RATIO_NAMES.get(step.group(2)) not in values:
            fail("item of %s carries no ratio that the check knows" % category)
        ratio = values[RATIO_NAMES[step.group(2)]]
        if group["ratio"] is None or ratio > group["ratio"]:
            group["ratio"] = ratio
    if limits[category] is not None and (group["limit"] is None or limits[category] < group["limit"]):
        group["limit"] = limits[category]

failures = 0
standing = []
for group in sorted(groups.values(), key=lambda group: (-(group["ratio"] or float("inf")), group["place"])):
    rules = group["categories"][0]
    if len(group["categories"]) > 1:
        rules = "%s to %s" % (group["categories"][0], group["categories"][-1])
    ratio = "no ratio given" if group["ratio"] is None else "ratio %.1f" % group["ratio"]
    # The margin to 220 applies to the rules whose limit is 200, the Ant.b
    # metal ratios. A via or contact ratio, or a rule without a ratio, fails
    # as soon as the deck reports it.
    if group["ratio"] is not None and group["limit"] == LIMIT and group["ratio"] <= ALLOWED:
        print("INFO stands %s, %s, limit %g, on %s" % (ratio, rules, group["limit"], group["place"]))
        standing.append((rules, group["ratio"], group["place"]))
    else:
        limit = "limit %g" % group["limit"] if group["limit"] is not None else "no limit given"
        print("FAIL %s, %s, %s, on %s" % (ratio, rules, limit, group["place"]))
        failures += 1

if arguments.stands:
    with open(arguments.stands, "w") as handle:
        if standing:
            handle.write(".. list-table::\n   :header-rows: 1\n\n   * - Rules\n     - Ratio\n     - Cell\n")
            for rules, ratio, place in standing:
                handle.write("   * - %s\n     - %.1f\n     - %s\n" % (rules, ratio, place))
        else:
            handle.write("No antenna ratio lies between %g and %g.\n" % (LIMIT, ALLOWED))

if not failures:
    print("PASS no antenna ratio over %g in %s" % (ALLOWED, arguments.top))
print("%s: %d over %g, %d between %g and %g" % (CHECK, failures, ALLOWED, len(standing), LIMIT, ALLOWED))
sys.exit(1 if failures else 0)
