#!/usr/bin/env python3
import argparse
import collections
import os
import sys

CHECK = "clock_table_rst"
HEADER = ["stage", "mode", "corner", "clock", "pin", "group", "sinks", "earliest", "latest", "skew"]
MODES = ["f1", "f2", "shift"]
CLOCKS = ["clk_pll", "clk_fab", "clk_smp", "scan_clk", "clk_core"]
KINDS = {"flops": "flops", "srams": "SRAM clock pins", "clock_mux": "clock mux flops",
         "stopped": "stopped, no sink", "absent": "not defined"}
PARTITIONS = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3", "all"]
PARASITICS = {"own": "the layout tool's extraction of each level at that stage",
              "signoff": "the sign-off extraction of each level, by corner"}

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="tables of clock_table.tcl, one a mode and corner")
parser.add_argument("--parasitics", required=True, choices=sorted(PARASITICS), help="extraction the tables were timed with")
parser.add_argument("--output", required=True, help="reStructuredText to write")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


# READ THE TABLES
rows = {}
stages = set()
for path in arguments.tables:
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail("%s has no header" % path)
    if len(lines) < 2:
        fail("%s holds no clock" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail("%s line %d cannot be read: %s" % (path, number, line))
        row = dict(zip(HEADER, fields))
        try:
            row["sinks"] = int(row["sinks"])
            if row["group"] in ("stopped", "absent"):
                if row["sinks"] or any(row[name] != "-" for name in ("earliest", "latest", "skew")):
                    fail("%s line %d gives arrivals to a clock without sinks" % (path, number))
            else:
                if row["sinks"] < 1:
                    fail("%s line %d has no sinks" % (path, number))
                for name in ("earliest", "latest", "skew"):
                    row[name] = float(row[name])
        except ValueError:
            fail("%s line %d has no number: %s" % (path, number, line))
        key = (row["mode"], row["corner"], row["clock"], row["group"])
        if key in rows:
            fail("%s %s %s %s is given twice" % key)
        rows[key] = row
        stages.add(row["stage"])

if len(stages) != 1:
    fail("the tables come from stages %s" % ", ".join(sorted(stages)))
stage = stages.pop()
corners = sorted({key[1] for key in rows}, key=lambda corner: (corner != "slow", corner))
for mode in MODES:
    for corner in corners:
        if not any(key[:2] == (mode, corner) for key in rows):
            fail("no table of %s at the %s corner" % (mode, corner))
core_clocks = {"f1": "clk_core", "f2": "clk_core", "shift": "scan_clk"}
for mode, clock in core_clocks.items():
    for corner in corners:
        for partition in PARTITIONS:
            if (mode, corner, clock, partition) not in rows:
                fail("no %s skew in %s of %s at the %s corner" % (clock, partition, mode, corner))
for corner in corners:
    if ("f2", corner, "clk_core/clk_fab", "crossings") not in rows:
        fail("no f2 crossing agreement at the %s corner" % corner)


def list_table(handle, header, lines, widths=None):
    handle.write(".. list-table::\n   :header-rows: 1\n")
    if widths:
        handle.write("   :widths: %s\n" % " ".join(str(width) for width in widths))
    handle.write("\n")
    for cells in [header] + lines:
        handle.write("".join(("   * - " if index == 0 else "     - ") + text + "\n"
                             for index, text in enumerate(cells)))
    handle.write("\n")


def number(value):
    return "%.3f" % value if isinstance(value, float) else "--"


# INSERTION
# Rows that agree in every corner are shared by the modes that give them.
insertion = collections.OrderedDict()
for clock in CLOCKS + sorted({key[2] for key in rows} - set(CLOCKS) - {"clk_core/clk_fab"}):
    for kind in KINDS:
        for mode in MODES:
            found = [rows.get((mode, corner, clock, kind)) for corner in corners]
            if not any(found):
                continue
            pin = next(row["pin"] for row in found if row)
            sinks = next(row["sinks"] for row in found if row)
            cells = []
            for row in found:
                cells += [number(row["earliest"]), number(row["latest"])] if row else ["--", "--"]
            key = (clock, pin, kind, sinks, tuple(cells))
            insertion.setdefault(key, []).append(mode)

insertion_lines = []
for (clock, pin, kind, sinks, cells), modes in insertion.items():
    name = "``%s``" % clock if pin in (clock, "-") else "``%s`` from ``%s``" % (clock, pin)
    insertion_lines.append([name, ", ".join(modes), KINDS[kind], str(sinks) if sinks else "--"] + list(cells))

with open(arguments.output, "w") as handle:
    handle.write("Stage %s, timed flat with %s.\n"
                 "Times are late arrivals in ns from the block's clock pin, with the constraints'\n"
                 "on-chip variation derates.\n\n" % (stage, PARASITICS[arguments.parasitics]))

    handle.write("Insertion from the clock pin to the earliest and the latest sink:\n\n")
    header = ["Clock", "Modes", "Sinks", "Count"]
    for corner in corners:
        header += ["%s earliest" % corner, "%s latest" % corner]
    list_table(handle, header, insertion_lines)

    handle.write("Skew of the clock that drives the core logic (``clk_core``, and ``scan_clk`` in shift), "
                 "by partition:\n\n")
    header = ["Partition"] + ["%s %s" % (mode, corner) for mode in MODES for corner in corners]
    lines = []
    for partition in PARTITIONS:
        lines.append(["across all" if partition == "all" else partition]
                     + [number(rows[(mode, corner, core_clocks[mode], partition)]["skew"])
                        for mode in MODES for corner in corners])
    list_table(handle, header, lines)

    handle.write("F2 agreement of ``clk_core`` and ``clk_fab`` at crossing flops, the largest difference over "
                 "every register pair:\n\n")
    lines = []
    for corner in corners:
        row = rows[("f2", corner, "clk_core/clk_fab", "crossings")]
        lines.append([corner, str(row["sinks"]), number(row["earliest"]), number(row["latest"]),
                      number(row["skew"])])
    list_table(handle, ["Corner", "Register pairs", "Earlier arrival", "Later arrival", "Difference"], lines)

print("%s: %d rows of %d tables, stage %s, written to %s" % (CHECK, len(rows), len(arguments.tables), stage,
                                                              arguments.output))
