#!/usr/bin/env python3
import argparse
import re
import sys

CHECK = "pack_margin"
parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="simulation log with the probe's lines")
arguments = parser.parse_args()


def fail(text):
    print("FAIL %s: %s" % (CHECK, text))
    sys.exit(1)


# PROBE LINES
events = []
with open(arguments.log) as handle:
    for line in handle:
        if not line.startswith("PROBE"):
            continue
        match = re.fullmatch(r"PROBE (epoch_start|pack_start) (\d+) bank ([01]) mode ([01])\s*", line) \
            or re.fullmatch(r"PROBE (pack_end) (\d+)\s*", line)
        if not match:
            fail("unparsed probe line: %s" % line.strip())
        events.append(match.groups())
if not any(event[0] == "pack_start" for event in events):
    fail("no packing pass in %s" % arguments.log)

# PASSES
# A pass on a bank must end before the first round of the next epoch in
# that bank. The epoch that runs during the pass is the last one opened
# before it starts.
passes = []
running_mode = None
for index, event in enumerate(events):
    if event[0] == "epoch_start":
        running_mode = int(event[3])
        continue
    if event[0] != "pack_start":
        continue
    start, bank, mode = int(event[1]), int(event[2]), int(event[3])
    end = next((int(later[1]) for later in events[index + 1:] if later[0] == "pack_end"), None)
    if end is None:
        fail("the pass that starts at cycle %d never ends" % start)
    deadline = next((int(later[1]) for later in events[index + 1:] if later[0] == "epoch_start" and int(later[2]) == bank), None)
    passes.append((start, end, deadline, mode, running_mode))

status = 0
for start, end, deadline, mode, running_mode in passes:
    during = "F2" if running_mode == 1 else "F1"
    packed = "F2" if mode == 1 else "F1"
    if deadline is None:
        print("INFO %s: %s bank packed in %s from cycle %d in %d cycles, no later epoch in its bank" % (CHECK, packed, during, start, end - start))
        continue
    print("INFO %s: %s bank packed in %s from cycle %d in %d cycles, %d available" % (CHECK, packed, during, start, end - start, deadline - start))
    if end > deadline:
        print("FAIL %s: the pass from cycle %d ends at %d, after the first round of the next epoch in its bank at %d" % (CHECK, start, end, deadline))
        status = 1
drained = [(end - start, deadline - start) for start, end, deadline, mode, running_mode in passes if deadline and mode == 0 and running_mode == 1]
if not drained:
    fail("no F1 bank is packed during an F2 epoch")
worst = max(drained)
print("%s: worst F1 bank packed during an F2 epoch, %d of %d core cycles" % (CHECK, worst[0], worst[1]))
sys.exit(status)
