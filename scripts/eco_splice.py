#!/usr/bin/env python3
import argparse
import re
import sys

CHECK = "eco_splice"

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF with the new connections and the listed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the router's session")
parser.add_argument("--nets", required=True, help="the listed nets, one a line")
parser.add_argument("--drc", required=True, help="the detailed router's violations in its session")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print("FAIL %s: %s" % (CHECK, message))
    sys.exit(1)


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not found:
        fail("%s has no NETS section" % path)
    entries = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", found.group(1), re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    vias = re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", text, re.M | re.S)
    return text, found, entries, order, vias.group(0) if vias else ""


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# LISTED NETS
# Each listed net takes its wiring from the router's session. Its pins must
# be those of the patched DEF, and it must carry wiring there and none before.
with open(arguments.nets) as handle:
    listed = [line.strip() for line in handle if line.strip()]
patched_text, patched_nets, patched, order, patched_vias = sections(arguments.patched)
_, _, routed, _, routed_vias = sections(arguments.routed)
if patched_vias != routed_vias:
    fail("the router's session defined vias that the patched DEF lacks")
faults = 0
for name in listed:
    key = name
    if key not in patched or key not in routed:
        print("FAIL %s: net %s is missing from a DEF" % (CHECK, name))
        faults += 1
        continue
    if "+ ROUTED" in patched[key]:
        print("FAIL %s: net %s is still routed in the patched DEF" % (CHECK, name))
        faults += 1
    if pins(patched[key]) != pins(routed[key]):
        print("FAIL %s: net %s has other pins in the router's session" % (CHECK, name))
        faults += 1
    if len(pins(routed[key])) > 1 and "+ ROUTED" not in routed[key]:
        print("FAIL %s: net %s was left unrouted" % (CHECK, name))
        faults += 1
    patched[key] = routed[key]

# ROUTER'S VIOLATIONS
# In the router's session the other nets are special wiring, in which a
# patch that was odd in both directions grew by one grid step; violations
# on those nets alone are that session's own and are counted, not judged.
with open(arguments.drc) as handle:
    report = handle.read()
violations = report.split("violation type:")[1:]
own = 0
for violation in violations:
    nets = [net.replace("\\", "") for net in re.findall(r"net:(\S+)", violation)]
    escaped = [net for net in re.findall(r"net:(\S+)", violation)]
    if any(net in listed for net in nets + escaped):
        print("FAIL %s: %s on a listed net: %s" % (CHECK, violation.split("\n")[0].strip(), " ".join(nets)))
        faults += 1
    else:
        own += 1
print("INFO %d violations in the router's session lie on held nets alone" % own)
if faults:
    fail("%d faults" % faults)

body = "".join(patched[name] for name in order)
spliced = patched_text[:patched_nets.start(1)] + body + patched_text[patched_nets.end(1):]
with open(arguments.output, "w") as handle:
    handle.write(spliced)
print("%s: wiring of %d listed nets spliced into %s" % (CHECK, len(listed), arguments.output))
