#!/usr/bin/env python3
"""Rise and fall delay of each arc on the clock path from a port to a pin,
from the delay file that the mode switch bench annotates."""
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


rows = []
source = arguments.port
for instance, cell, entry, output in path:
    rows.append(("wire to %s/%s" % (instance, entry),) + interconnect(source, sdf_pin(instance, entry)))
    rows.append(("%s (%s) %s to %s" % (instance, cell, entry, output),) + iopath(instance, entry, output))
    source = sdf_pin(instance, output)

print("%-58s %8s %8s %9s" % ("arc", "rise", "fall", "fall-rise"))
for name, rise, fall in rows:
    print("%-58s %8.4f %8.4f %+9.4f" % (name, rise, fall, fall - rise))
rise = sum(row[1] for row in rows)
fall = sum(row[2] for row in rows)
print("%-58s %8.4f %8.4f %+9.4f" % ("total", rise, fall, fall - rise))
print("%s: %s to %s output, rise %.4f ns, fall %.4f ns, the high phase %.4f ns longer than the low phase"
      % (CHECK, arguments.port, arguments.end, rise, fall, 2 * (fall - rise)))
