#!/usr/bin/env python3
"""Delay of each arc on the clock path from a port to a pin, for the port's
rising and for its falling edge, from the delay file that the mode switch
bench annotates. An inverting cell turns the edge, so the delay taken at each
arc is that of the edge that arrives there."""
import argparse
import re
import sys

CHECK = "duty_path"
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="top netlist of the layout stage")
parser.add_argument("--sdf", required=True)
parser.add_argument("--triple", choices=("min", "max"), required=True, help="the value the simulator takes")
parser.add_argument("--port", default="clk_pll")
parser.add_argument("--end", default="u_clock_mux/u_test_mux", help="instance whose output ends the path")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\/", "/").strip()


try:
    netlist = open(arguments.netlist).read()
    sdf = open(arguments.sdf).read()
except OSError as error:
    fail(str(error))

# DRIVERS OF EACH NET
outputs = ("X", "Y", "Q", "GCLK")
cells = {}
driver = {}
for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[plain(name)] = (cell, pins)
    for pin in outputs:
        if pin in pins:
            driver[pins[pin]] = (plain(name), pin)
if arguments.end not in cells:
    fail("%s is not in %s" % (arguments.end, arguments.netlist))

# WALK BACK TO THE PORT
# The clock enters each cell on the pin that a clock reaches: the gate's CLK,
# a buffer's A and the muxes' first data input.
clock_pins = ("CLK", "A", "A0")
path = []
instance = arguments.end
while True:
    cell, pins = cells[instance]
    entry = next((pin for pin in clock_pins if pin in pins), None)
    output = next((pin for pin in outputs if pin in pins), None)
    if entry is None or output is None:
        fail("no clock input or output on %s (%s)" % (instance, cell))
    path.append((instance, cell, entry, output))
    net = pins[entry]
    if net == arguments.port:
        break
    if net not in driver or len(path) > 20:
        fail("the path from %s does not reach port %s" % (arguments.end, arguments.port))
    instance = driver[net][0]
path.reverse()


# DELAYS
def pick(triple):
    values = triple.split(":")
    return float(values[0] if arguments.triple == "min" else values[-1])


def iopath(instance, entry, output):
    escaped = instance.replace("/", "\\/")
    block = re.search(r"\(INSTANCE %s\)(.*?)(?=\(CELL|\Z)" % re.escape(escaped), sdf, re.S)
    if not block:
        fail("%s has no delays in %s" % (instance, arguments.sdf))
    arc = re.search(r"\(IOPATH %s %s \(([^()]*)\) \(([^()]*)\)\)" % (entry, output), block.group(1))
    if not arc:
        fail("%s has no arc %s to %s" % (instance, entry, output))
    return pick(arc.group(1)), pick(arc.group(2))


def sdf_pin(instance, pin):
    return "%s/%s" % (instance.replace("/", "\\/"), pin)


def interconnect(source, sink):
    wire = re.search(r"\(INTERCONNECT %s %s \(([^()]*)\) \(([^()]*)\)\)" % (re.escape(source), re.escape(sink)), sdf)
    if not wire:
        fail("no wire from %s to %s in %s" % (source, sink, arguments.sdf))
    return pick(wire.group(1)), pick(wire.group(2))


# SENSE OF EACH CELL
# The kit's cells that a clock path may pass, by family; any other fails.
NONINVERTING = ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "lgcp", "slgcp", "or2", "and2", "mux2")
INVERTING = ("inv", "nand2", "nor2")


def inverts(cell):
    family = re.sub(r"^sg13g2_|_\d+$", "", cell)
    if family in NONINVERTING:
        return False
    if family in INVERTING:
        return True
    fail("the sense of %s is not known" % cell)


# Each row holds the delay of the arc for the port's rising edge and for its
# falling edge; at each point rising tells whether the port's rising edge
# arrives there as a rising one.
rows = []
source = arguments.port
rising = True
for instance, cell, entry, output in path:
    invert = inverts(cell)
    wire_rise, wire_fall = interconnect(source, sdf_pin(instance, entry))
    rows.append(("wire to %s/%s" % (instance, entry),) + ((wire_rise, wire_fall) if rising else (wire_fall, wire_rise)))
    arc_rise, arc_fall = iopath(instance, entry, output)
    rising = rising != invert
    rows.append(("%s (%s) %s to %s" % (instance, cell, entry, output),) + ((arc_rise, arc_fall) if rising else (arc_fall, arc_rise)))
    source = sdf_pin(instance, output)

print("%-58s %10s %10s %10s" % ("arc", "port rise", "port fall", "fall-rise"))
for name, rise, fall in rows:
    print("%-58s %10.4f %10.4f %+10.4f" % (name, rise, fall, fall - rise))
rise = sum(row[1] for row in rows)
fall = sum(row[2] for row in rows)
print("%-58s %10.4f %10.4f %+10.4f" % ("total", rise, fall, fall - rise))
# The output's high phase runs from the port's rising edge to its falling
# one, or the other way round when the path inverts.
longer = 2 * (fall - rise) if rising else 2 * (rise - fall)
print("%s: %s to %s output (%s), the port's rising edge after %.4f ns, its falling edge after %.4f ns, "
      "the high phase %.4f ns %s than the low phase"
      % (CHECK, arguments.port, arguments.end, "not inverted" if rising else "inverted", rise, fall, abs(longer),
         "longer" if longer >= 0 else "shorter"))
