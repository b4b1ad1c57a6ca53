#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

CHECK = "power_breakdown"
# Sums of the groups must meet sign-off's figures to within this, in mW.
TOLERANCE_MW = 0.001
LIST_HEADER = "instance\tmaster\ttype\tstatus\tclock\tclocks\tgates"
POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
problems = []


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


def problem(text):
    problems.append(text)


def stop_on_problems():
    if problems:
        for text in problems[:20]:
            print("FAIL %s: %s" % (CHECK, text))
        if len(problems) > 20:
            print("FAIL %s: %d more problems" % (CHECK, len(problems) - 20))
        sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as stream:
        return stream.read()


# MASTERS
def is_physical(master, master_type):
    return (master_type in ("CORE_SPACER", "CORE_WELLTAP") or master_type.startswith("ENDCAP")
            or re.match(r"sg13g2_(fill|decap)", master) is not None)


def is_sequential(master):
    return re.match(r"sg13g2_(sdf|df|dlh|dll)", master) is not None


def is_tie(master):
    return master.startswith("sg13g2_tie")


# ORIGINS
# Every cell that the layout adds is named by the step that made it. The
# resizer's names share one counter, which the database keeps from step to
# step, so a new name never repeats an old one.
NAMED = (
    (r"clkbuf_.*|clkload\d+", "clock tree builder"),
    (r"hold\d+", "hold repair"),
    (r"(input|output)\d+", "port buffers"),
    (r"scan_(in|out)_\d+_buffer", "scan port buffers"),
    (r"slice_output_repeater\d+", "slice output repeaters"),
    (r"slice_antenna_\d+", "slice antenna diodes"),
    (r"ANTENNA_\d+", "antenna repair"),
    (r"eco_hold_\d+", "hold ECO"),
    (r"eco_antenna_\d+", "antenna ECO"),
    (r"remap\d+", "logic rebuilt by repair"),
)
REPAIR_NAME = re.compile(r"(rebuffer|split|clone|fanout|load_slew|max_cap|max_length|wire)(\d+)")
COUNTER_NAME = re.compile(r"(?:rebuffer|split|clone|fanout|load_slew|max_cap|max_length|wire|input|output|hold|remap"
                          r"|slice_output_repeater)(\d+)")
DESIGN_CAUSES = {"fanout": "fanout", "load_slew": "slew", "max_cap": "load", "max_length": "wire length",
                 "wire": "wire length"}
REPAIR_ORIGINS = ("repair_design", "repair_timing", "timing-driven placement", "port buffers", "scan port buffers",
                  "slice output repeaters")
CAUSES = ("fanout", "slew", "load", "wire length", "timing", "placement", "ports", "scan ports", "slice outputs",
          "unknown")

# Log messages of each origin, with the number that each reports; the
# router's own messages come from --messages.
LOG_MESSAGES = {
    "synthesis": (),
    "tie cells": ((r"\[INFO RSZ-0042\] Inserted (\d+) tie", "RSZ-0042 inserted"),),
    "repair_timing": ((r"\[INFO RSZ-0040\] Inserted (\d+) buffers", "RSZ-0040 inserted"),
                      (r"\[INFO RSZ-0059\] Removed (\d+) buffers", "RSZ-0059 removed")),
    "repair_design": ((r"\[INFO RSZ-0038\] Inserted (\d+) buffers", "RSZ-0038 inserted"),),
    "timing-driven placement": ((r"\[INFO GPL-0107\] Timing-driven: repair_design delta area: (\S+ um\^2 \(\S+\))",
                                 "GPL-0107 delta area"),
                                (r"\[INFO RSZ-0026\] Removed (\d+) buffers", "RSZ-0026 removed")),
    "port buffers": ((r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers", "RSZ-0027/0028 inserted"),),
    "scan port buffers": (),
    "slice output repeaters": ((r"^slice output repeaters: (\d+)", "inserted"),),
    "clock tree builder": ((r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers", "CTS-0018 created"),),
    "clock cells of the project's scripts": ((r"^eco_clock_mux: (\d+) inverters added", "inverters added"),),
    "hold repair": ((r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", "RSZ-0032 inserted"),),
    "logic rebuilt by repair": (),
    "antenna repair": ((r"\[INFO GRT-0015\] Inserted (\d+) diodes", "GRT-0015 inserted"),),
    "slice antenna diodes": ((r"^slice antenna diodes: (\d+)", "inserted"),),
    "hold ECO": ((r"^eco_hold: (\d+) delay cells", "inserted"),),
    "antenna ECO": ((r"^eco_antenna: (\d+) diodes", "inserted"),),
    "unknown": (),
}


# INPUTS
def read_messages(path):
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 3 or fields[0] not in LOG_MESSAGES:
                raise ValueError
            re.compile(fields[1])
        except (ValueError, re.error):
            fail("%s:%d cannot be read: %s" % (path, number, line[:80]))
        LOG_MESSAGES[fields[0]] += ((fields[1], fields[2]),)


def read_list(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != LIST_HEADER:
        fail("%s has no header" % path)
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[4] not in ("0", "1"):
            problem("%s:%d cannot be read: %s" % (path, number, line[:80]))
            continue
        cells[fields[0]] = (fields[1], fields[2], fields[3], fields[4] == "1", fields[5],
                            [] if fields[6] == "-" else fields[6].split(","))
    if not cells and not problems:
        fail("%s lists no instance" % path)
    return cells


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        fail("%s has no DESIGN or COMPONENTS section" % path)
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER|UNPLACED))?", statement)
        if not match:
            problem("unreadable component in %s: %s" % (path, statement[:80]))
            continue
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), match.group(3) or "UNPLACED")
    if len(components) != int(section.group(1)):
        problem("%s declares %s components and holds %d" % (path, section.group(1), len(components)))
    return design.group(1), components


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != POWER_HEADER:
        fail("%s has no header" % path)
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            problem("%s:%d is not a row of six fields: %s" % (path, number, line[:80]))
            continue
        # The timer keeps single precision, a few parts in 1e8.
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            problem("%s:%d: internal, switching and leakage do not add up to the total" % (path, number))
        if fields[0] in table:
            problem("%s:%d repeats %s" % (path, number, fields[0]))
        table[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not table and not problems:
        fail("%s holds no instance" % path)
    return table


def read_report(path, level):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail("%s cannot be read: %s" % (path, error))
    if report.get("top") != level:
        fail("%s signs off %s, not %s" % (path, report.get("top"), level))
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("%s has no figure %s" % (path, ", ".join(missing)))
    items = report.get("checks", {}).get("power", {}).get("items", [])
    run = [item.get("text", "") for item in items if item.get("name") == "total"]
    where = re.search(r" on the run (.*)$", run[0]) if run else None
    if not where:
        fail("%s has no power total in its power check" % path)
    return report, where.group(1)


# STEPS
def counter(name):
    match = COUNTER_NAME.fullmatch(name)
    return int(match.group(1)) if match else None


def log_commands(log):
    """Buffer insertions of repair_design and repair_timing in the log's order."""
    commands = []
    for match in re.finditer(r"\[INFO (RSZ-0038|RSZ-0040)\] Inserted (\d+) buffers", log):
        commands.append(("repair_design" if match.group(1) == "RSZ-0038" else "repair_timing", int(match.group(2))))
    return commands


def origin_of(step, name, master, clock):
    if is_tie(master):
        return "tie cells"
    if step["index"] == 0:
        return "synthesis"
    for pattern, label in NAMED:
        if re.fullmatch(pattern, name):
            return label
    repair = REPAIR_NAME.fullmatch(name)
    if repair:
        commands = step["commands"]
        if not commands:
            return "timing-driven placement" if "Timing-driven: repair_design" in step["log"] else "unknown"
        if len({command for command, _ in commands}) == 1:
            return commands[0][0]
        # Both repairs name their buffers alike in one step; the counter
        # runs on from the earlier steps through each repair in log order.
        limit = step["counter_before"]
        for command, count in commands:
            limit += count
            if int(repair.group(2)) <= limit:
                return command
        return "unknown"
    if clock:
        return "clock cells of the project's scripts"
    return "unknown"


def cause_of(origin, name):
    if origin == "repair_design":
        return DESIGN_CAUSES.get(REPAIR_NAME.fullmatch(name).group(1), "unknown")
    return {"repair_timing": "timing", "timing-driven placement": "placement", "port buffers": "ports",
            "scan port buffers": "scan ports", "slice output repeaters": "slice outputs"}.get(origin, "unknown")


# KINDS
KINDS = (
    ("clock_tree", "Clock tree buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("clock_mux", "Clock mux and test muxes"),
    ("flop", "Flip-flops and latches"),
    ("logic", "Combinational logic"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers and delay cells"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna diodes"),
    ("unknown", "Unknown"),
)
MACRO_KINDS = (("sram", "SRAMs"), ("slice", "Slices"), ("physical", "Fill, decap and tap cells"),
               ("spare", "Spare cells"))
ASIDE = {"sram": "SRAMs", "slice": "slices", "physical": "fill, decap and tap cells", "spare": "spare cells"}


def kind_of(name, master, master_type, clock, origin):
    if master == "corr_slice":
        return "slice"
    if master.startswith("RM_IHPSG13_"):
        return "sram"
    if master_type.startswith("BLOCK"):
        problem("%s is a block of unknown kind (%s)" % (name, master))
        return "unknown"
    if is_physical(master, master_type):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if is_tie(master):
        return "tie"
    if "lgcp" in master:
        return "clock_gate"
    if clock:
        return "clock_mux" if "/" in name else "clock_tree"
    if is_sequential(master):
        return "flop"
    # A repair buffer that hold repair later sized to a delay cell stays a
    # repair buffer of its first cause.
    if origin in REPAIR_ORIGINS:
        return "repair"
    if origin in ("hold repair", "hold ECO") or master.startswith("sg13g2_dlygate"):
        return "hold"
    if origin in ("synthesis", "logic rebuilt by repair"):
        return "logic"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "repair"
    return "unknown"


# TABLES
def list_table(stream, title, header, rows, widths=None):
    stream.write(".. list-table:: %s\n   :header-rows: 1\n" % title)
    if widths:
        stream.write("   :widths: %s\n" % " ".join(str(width) for width in widths))
    stream.write("\n")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            stream.write("%s%s\n" % ("   * - " if column == 0 else "     - ", cell))
    stream.write("\n")


def mw(value):
    return "%.3f" % (value if abs(value) >= 5e-4 else 0.0)


def share(value, total):
    return "%.1f %%" % (100.0 * value / total) if total else "-"


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--run", required=True, help="sign-off run folder: power/instances.tsv and report.json")
parser.add_argument("--slice-report", help="report.json of the slice's sign-off, for a level with slices")
parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that sign-off read")
parser.add_argument("--step", nargs=3, action="append", required=True, metavar=("NAME", "LIST", "LOG"),
                    help="a database of the flow in order, its cell_causes.tcl list and its log (or none)")
parser.add_argument("--messages", help="more log messages: origin, pattern and label, tab-separated")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

if arguments.messages:
    read_messages(arguments.messages)
run_name = os.path.basename(os.path.normpath(arguments.run))
report, run_text = read_report(os.path.join(arguments.run, "report.json"), arguments.level)
figures = report["figures"]
power = read_power(os.path.join(arguments.run, "power", "instances.tsv"))
design, components = read_def(arguments.def_path)
if design != arguments.level:
    fail("%s holds %s, not %s" % (arguments.def_path, design, arguments.level))
steps = []
for index, (step_name, list_path, log_path) in enumerate(arguments.step):
    log = "" if log_path == "none" else read_text(log_path)
    steps.append({"index": index, "name": step_name, "cells": read_list(list_path), "log": log,
                  "commands": log_commands(log)})
final = steps[-1]["cells"]

# LAYOUT AGAINST THE LAST DATABASE AND THE POWER TABLE
for name, (master, status) in components.items():
    if name in final:
        if final[name][0] != master:
            problem("%s is %s in the DEF and %s in %s" % (name, master, final[name][0], steps[-1]["name"]))
    elif not re.match(r"sg13g2_(fill|decap)", master):
        problem("%s (%s) of the DEF is not in the list of %s" % (name, master, steps[-1]["name"]))
    if status == "UNPLACED":
        problem("%s is not placed in %s" % (name, arguments.def_path))
for name in final:
    if name not in components:
        problem("%s of %s is not in the DEF" % (name, steps[-1]["name"]))
unpowered = sorted(name for name in components if name not in power)
unplaced = sorted(name for name in power if name not in components)
for names, where, against in ((unpowered, "the DEF", "the power table"), (unplaced, "the power table", "the DEF")):
    if len(names) == 1:
        problem("1 instance in %s is missing from %s: %s" % (where, against, names[0]))
    elif names:
        problem("%d instances in %s are missing from %s: %s" % (len(names), where, against, ", ".join(names[:3])))
for name in components:
    if name in power and power[name][0] != components[name][0]:
        problem("%s is %s in the power table and %s in the DEF" % (name, power[name][0], components[name][0]))
stop_on_problems()

# FIRST STEP OF EVERY CELL
# A cell dates from the step where its last unbroken run of databases
# begins. A name that leaves and comes back is a new cell of the later step.
first_step = {}
origins = {}
previous = set()
seen = set()
highest = 0
returned = []
for step in steps:
    step["counter_before"] = highest
    step["new"] = {}
    for name, (master, _, _, clock, _, _) in step["cells"].items():
        if name not in previous:
            if name in seen:
                returned.append((step["name"], name))
            first_step[name] = step["index"]
            origins[name] = origin_of(step, name, master, clock)
            step["new"][name] = origins[name]
        number = counter(name)
        if number is not None:
            highest = max(highest, number)
    step["gone"] = {name: origins[name] for name in previous if name not in step["cells"]}
    previous = set(step["cells"])
    seen |= previous
late_numbers = [(step["name"], name) for step in steps for name in step["new"]
                if counter(name) is not None and counter(name) <= step["counter_before"] and step["index"] > 0]

# GROUPS
groups = {}
cells = {}
synthesized = {}
for name, (master, _) in components.items():
    master_type, clock = (final[name][1], final[name][3]) if name in final else ("CORE_SPACER", False)
    origin = origins.get(name, "synthesis")
    kind = kind_of(name, master, master_type, clock, origin)
    group = ("repair", cause_of(origin, name)) if kind == "repair" else (kind, "")
    entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for column, value in enumerate(power[name][1:], 1):
        entry[column] += value
    cells.setdefault(kind, []).append(name)
    if name in final and first_step[name] == 0:
        synthesized[kind] = synthesized.get(kind, 0) + 1
stop_on_problems()

slices = groups.get(("slice", ""), [0])[0]
slice_figures = None
if slices:
    if not arguments.slice_report:
        fail("%s holds %d slices and no --slice-report is given" % (arguments.level, slices))
    slice_report, _ = read_report(arguments.slice_report, "corr_slice")
    slice_figures = slice_report["figures"]
    with open(arguments.slice_report, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    read_reports = {path: value for path, value in report.get("inputs", {}).items() if path.endswith("report.json")}
    if read_reports and digest not in read_reports.values():
        fail("the sign-off of %s read %s, not %s" % (arguments.level, ", ".join(read_reports), arguments.slice_report))
    entry = groups[("slice", "")]
    entry[1:] = [slices * slice_figures[name] for name in ("internal_power_mw", "switching_power_mw",
                                                            "leakage_power_mw", "power_mw")]


def total_of(*kinds):
    return sum(entry[4] for (kind, _), entry in groups.items() if kind in kinds)


def column_of(column, *kinds):
    return sum(entry[column] for (kind, _), entry in groups.items() if kind in kinds)


own = [kind for kind, _ in KINDS] + ["sram", "physical", "spare"]
level_total = sum(entry[4] for entry in groups.values())
table_total = sum(row[4] for row in power.values())
if abs(total_of(*own) - table_total) > TOLERANCE_MW:
    problem("the groups of the level's own cells come to %.4f mW, the power table to %.4f mW"
            % (total_of(*own), table_total))
comparisons = (
    ("power_mw", "every group", level_total),
    ("clock_power_mw", "clock tree, clock gates, clock mux", total_of("clock_tree", "clock_gate", "clock_mux")),
    ("sequential_power_mw", "flip-flops and latches", total_of("flop")),
    ("combinational_power_mw", "logic, repair, hold, tie, diodes, fill",
     total_of("logic", "repair", "hold", "tie", "antenna", "physical", "spare", "unknown")),
    ("macro_power_mw", "SRAMs and slices", total_of("sram", "slice")),
    ("internal_power_mw", "own cells, internal", column_of(1, *own)),
    ("switching_power_mw", "own cells, switching", column_of(2, *own)),
    ("leakage_power_mw", "own cells, leakage", column_of(3, *own)),
)
for figure, _, value in comparisons:
    if abs(figures[figure] - value) > TOLERANCE_MW:
        problem("%s of %s is %.4f mW, the groups give %.4f mW" % (figure, run_name, figures[figure], value))

# POWER TABLE
os.makedirs(arguments.out, exist_ok=True)
titles = dict(KINDS + MACRO_KINDS)
rows = []
for kind, title in KINDS + MACRO_KINDS:
    keys = [(kind, cause) for cause in CAUSES] if kind == "repair" else [(kind, "")]
    for key in keys:
        if key not in groups:
            continue
        count, internal, switching, leakage, total = groups[key]
        label = "%s (%s)" % (title, key[1]) if key[1] else title
        rows.append([label, "{:,}".format(count), mw(internal), mw(switching), mw(leakage), mw(total),
                     share(total, level_total)])
rows.append(["Total", "{:,}".format(sum(entry[0] for entry in groups.values()))]
            + [mw(sum(entry[column] for entry in groups.values())) for column in (1, 2, 3, 4)] + ["100.0 %"])
with open(os.path.join(arguments.out, "power.rst"), "w") as stream:
    list_table(stream, "Power of %s (%s) by group, sign-off run %s on %s" % (arguments.level, arguments.stage, run_name,
                                                                         run_text),
               ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"], rows)
    if slices:
        stream.write("Each slice counts with the %.3f mW of the slice's own sign-off (``%s``).\n\n"
                     % (slice_figures["power_mw"], arguments.slice_report))
    list_table(stream, "Groups of %s against the figures of sign-off run %s" % (arguments.level, run_name),
               ["Figure", "Groups", "Sign-off (mW)", "Groups (mW)", "Gap (mW)"],
               [["``%s``" % figure, text, mw(figures[figure]), mw(value), "%+.4f" % (value - figures[figure])]
                for figure, text, value in comparisons])

# FLOPS AND CLOCK NETWORK BY CLOCK
# A clock gate ahead of the clock mux's merge selects a clock rather than
# gating the cells behind it, so only a gate on the same clocks counts.
def clock_key(name):
    clocks, gates = final[name][4:]
    gated = any(gate in final and final[gate][4] == clocks for gate in gates)
    return clocks.replace(",", ", "), "yes" if gated else "no"


network = {}
for kind in ("flop", "clock_tree", "clock_gate", "clock_mux"):
    for name in cells.get(kind, []):
        entry = network.setdefault(clock_key(name), [0, 0.0, 0, 0.0])
        column = 0 if kind == "flop" else 2
        entry[column] += 1
        entry[column + 1] += power[name][4]
units = {}
for name in cells.get("flop", []):
    key = (name.split("/")[0] if "/" in name else "top level",) + clock_key(name)
    entry = units.setdefault(key, [0, 0.0])
    entry[0] += 1
    entry[1] += power[name][4]
with open(os.path.join(arguments.out, "clocks.rst"), "w") as stream:
    list_table(stream, "Flip-flops and clock network of %s (%s) by clock, sign-off run %s" % (arguments.level,
                                                                                           arguments.stage, run_name),
               ["Clocks", "Behind a clock gate", "Flops", "Flop power (mW)", "Per flop (uW)", "Clock cells",
                "Clock cell power (mW)"],
               [list(key) + ["{:,}".format(entry[0]), mw(entry[1]), "%.2f" % (1e3 * entry[1] / entry[0]) if entry[0]
                             else "-", "{:,}".format(entry[2]), mw(entry[3])]
                for key, entry in sorted(network.items(), key=lambda item: -(item[1][1] + item[1][3]))])
    ranked = sorted(units.items(), key=lambda item: -item[1][1])
    rows = [list(key) + ["{:,}".format(count), mw(total), "%.2f" % (1e3 * total / count)]
            for key, (count, total) in ranked[:12]]
    if len(ranked) > 12:
        count = sum(entry[0] for _, entry in ranked[12:])
        total = sum(entry[1] for _, entry in ranked[12:])
        others = "%d other units" % (len(ranked) - 12) if len(ranked) > 13 else "1 other unit"
        rows.append([others, "", "", "{:,}".format(count), mw(total), "%.2f" % (1e3 * total / count)])
    list_table(stream, "Flip-flops of %s (%s) by unit, sign-off run %s" % (arguments.level, arguments.stage, run_name),
               ["Unit", "Clocks", "Behind a clock gate", "Flops", "Power (mW)", "Per flop (uW)"], rows)
    stream.write("Clocks are the clock ports whose paths reach the cells. A clock gate counts only where it gates\n"
                 "the same clocks, not where it selects one for the clock mux.\n\n")

# CELLS BY KIND
standard = [kind for kind, _ in KINDS]
rows = []
for kind, title in KINDS:
    count = len(cells.get(kind, []))
    if count:
        rows.append([title, "{:,}".format(count), "{:,}".format(synthesized.get(kind, 0)),
                     "{:,}".format(count - synthesized.get(kind, 0))])
placed = sum(len(cells.get(kind, [])) for kind in standard)
rows.append(["Total", "{:,}".format(placed), "{:,}".format(sum(synthesized.get(kind, 0) for kind in standard)),
             "{:,}".format(placed - sum(synthesized.get(kind, 0) for kind in standard))])
with open(os.path.join(arguments.out, "cells.rst"), "w") as stream:
    list_table(stream, "Placed standard cells of %s (%s) by kind" % (arguments.level, arguments.stage),
               ["Kind", "Cells", "From synthesis", "Added by the layout"], rows)
    aside = ["%s %s" % ("{:,}".format(len(cells[kind])), ASIDE[kind]) for kind, _ in MACRO_KINDS if kind in cells]
    stream.write("Not counted above: %s.\n\n" % ", ".join(aside))

# REPAIR BUFFERS BY CAUSE AND BY STEP
repair_total = sum(groups[("repair", cause)][0] for cause in CAUSES if ("repair", cause) in groups)
by_cause = {}
for name in cells.get("repair", []):
    cause = cause_of(origins[name], name)
    by_cause.setdefault(cause, {}).setdefault(steps[first_step[name]]["name"], []).append(name)
rows = []
for cause in CAUSES:
    if cause not in by_cause:
        continue
    count, _, _, _, total = groups[("repair", cause)]
    prefixes = sorted({re.sub(r"\d+", "N", name) for names in by_cause[cause].values() for name in names})
    in_steps = sorted(by_cause[cause].items(), key=lambda item: [step["name"] for step in steps].index(item[0]))
    rows.append([cause, ", ".join("%s (%s)" % (step, "{:,}".format(len(names))) for step, names in in_steps),
                 ", ".join("``%s``" % prefix for prefix in prefixes[:4]), "{:,}".format(count), mw(total),
                 share(total, level_total)])
rows.append(["Total", "", "", "{:,}".format(repair_total), mw(total_of("repair")),
             share(total_of("repair"), level_total)])
with open(os.path.join(arguments.out, "repair.rst"), "w") as stream:
    list_table(stream, "Repair buffers of %s (%s) by cause, power from sign-off run %s" % (arguments.level,
                                                                                         arguments.stage, run_name),
               ["Cause", "First placed in", "Names", "Cells", "Power (mW)", "Share"], rows)

rows = []
for step in steps:
    labels = [label for label in LOG_MESSAGES if label in step["new"].values() or label in step["gone"].values()]
    for label in labels:
        new = [name for name, origin in step["new"].items() if origin == label]
        gone = [name for name, origin in step["gone"].items() if origin == label]
        kept = [name for name in new if name in final and first_step[name] == step["index"]]
        if label == "repair_design" and new:
            counts = {}
            for name in new:
                counts[cause_of(label, name)] = counts.get(cause_of(label, name), 0) + 1
            shown = "repair_design (%s)" % ", ".join("%s %d" % item for item in sorted(counts.items()))
        else:
            shown = label
        logged = []
        for pattern, text in LOG_MESSAGES.get(label, ()):
            found = re.findall(pattern, step["log"], re.M)
            if found:
                numbers = [int(value) for value in found if value.isdigit()]
                logged.append("%s %s" % (text, "{:,}".format(sum(numbers)) if len(numbers) == len(found)
                                         else ", ".join(found)))
        rows.append([step["name"], shown, "{:,}".format(len(new)), "{:,}".format(len(gone)), "{:,}".format(len(kept)),
                     "; ".join(logged) or "-"])
with open(os.path.join(arguments.out, "steps.rst"), "w") as stream:
    list_table(stream, "Cells that each step of %s (%s) added and removed, against its log" % (arguments.level,
                                                                                            arguments.stage),
               ["Step", "Added by", "New", "Removed", "Placed at the end", "Log"], rows)

# SUMMARY
largest = sorted(((entry[4], key) for key, entry in groups.items()), reverse=True)[:3]
print("INFO %s: %.3f mW on %s by sign-off run %s, largest %s" % (
    arguments.level, level_total, run_text, run_name,
    ", ".join("%s %.3f mW" % ("%s (%s)" % (titles[key[0]], key[1]) if key[1] else titles[key[0]], value)
              for value, key in largest)))
print("INFO %s placed standard cells, %s repair buffers (%s)" % (
    "{:,}".format(placed), "{:,}".format(repair_total),
    ", ".join("%s %s" % (cause, "{:,}".format(sum(len(names) for names in by_cause[cause].values())))
              for cause in CAUSES if cause in by_cause)))
print("INFO %d cells left a database and came back, counted from their return; %d new names below the counter"
      % (len(returned), len(late_numbers)))
for step_name, name in (returned + late_numbers)[:10]:
    print("INFO %s: %s" % (step_name, name))
delayed = [name for name in cells.get("repair", []) if components[name][0].startswith("sg13g2_dlygate")]
if delayed:
    print("INFO %d repair buffers are delay cells now, such as %s" % (len(delayed), delayed[0]))
if "unknown" in cells or "unknown" in by_cause:
    print("INFO %d cells of unknown kind, %d repair buffers of unknown cause"
          % (len(cells.get("unknown", [])), sum(len(names) for names in by_cause.get("unknown", {}).values())))
stop_on_problems()
print("%s: every placed cell and every row of the power table is in one group, and the groups meet sign-off's "
      "figures within %.3f mW" % (CHECK, TOLERANCE_MW))
