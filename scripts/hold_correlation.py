#!/usr/bin/env python3
"""Hold slack of the same endpoints on the flow's extraction and on sign-off's:
how far sign-off reads hold below the flow, which sets the flow's margin."""
import argparse
import os
import sys

CHECK = "hold_correlation"
parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="endpoint_slacks.tcl table on the flow's parasitics")
parser.add_argument("--signoff", required=True, help="the same on sign-off's parasitics")
parser.add_argument("--below", type=float, default=0.3, help="sample: endpoints under this flow slack, ns")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "endpoint\tslack":
        fail("%s has no header" % path)
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail("%s line %d cannot be read: %s" % (path, number, line))
    if not table:
        fail("%s holds no endpoint" % path)
    return table


flow = read(arguments.flow)
signoff = read(arguments.signoff)
sample = sorted(pin for pin in flow if flow[pin] < arguments.below and pin in signoff)
if len(sample) < 20:
    fail("only %d endpoints under %.2f ns in both tables" % (len(sample), arguments.below))
shifts = sorted(signoff[pin] - flow[pin] for pin in sample)
worst = min(sample, key=lambda pin: signoff[pin] - flow[pin])
mean = sum(shifts) / len(shifts)
print("INFO %d endpoints under %.2f ns of flow hold slack" % (len(sample), arguments.below))
print("INFO sign-off minus flow: mean %+.3f ns, 1st percentile %+.3f ns, least %+.3f ns at %s (flow %.3f, sign-off %.3f)"
      % (mean, shifts[len(shifts) // 100], shifts[0], worst, flow[worst], signoff[worst]))
print("INFO least sign-off hold slack in the sample %.3f ns, least flow hold slack %.3f ns"
      % (min(signoff[pin] for pin in sample), min(flow[pin] for pin in sample)))
print("%s: sign-off reads hold up to %.3f ns below the flow" % (CHECK, max(0.0, -shifts[0])))
