#!/usr/bin/env python3
"""Lowest placed-cell count that a level's final netlist allows under the fanout limit."""
import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict


def fail(message):
    print("FAIL cell_floor: " + message)
    sys.exit(1)


# LIBERTY
# Pin directions and output functions of every cell that the netlist uses.
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth and position < len(text):
                next_brace = re.compile(r"[{}]").search(text, position)
                if not next_brace:
                    fail("%s: cell %s does not close" % (path, name))
                depth += 1 if next_brace.group() == "{" else -1
                position = next_brace.end()
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head.split("timing", 1)[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      re.sub(r"[\s()]", "", function.group(1)) if function else "")
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                pins[bus.group(1)] = (direction.group(1) if direction else "", "")
            cells.setdefault(name, pins)
    return cells


# NETLIST
def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = []
    assigns = []
    ports = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("endmodule", "wire", "module"):
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", " ".join(words[1:])).replace(",", " ").split():
                ports[name] = words[0]
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*", statement)
            if not match:
                fail("unparsed assignment: %s" % statement.strip()[:120])
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            fail("unparsed statement: %s" % " ".join(words)[:120])
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        connections = []
        rest = body
        for pin in re.finditer(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)\s*(,|$)", body):
            nets = pin.group(2).strip().strip("{}")
            for net in [piece.strip().lstrip("\\") for piece in nets.split(",")] if nets else []:
                if net:
                    connections.append((pin.group(1), net))
            rest = rest.replace(pin.group(0), "", 1)
        if rest.strip():
            fail("unparsed connections of %s: %s" % (name, rest.strip()[:120]))
        instances.append((master, name, connections))
    return instances, assigns, ports


def read_def_components(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS section" % path)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail("%s lists %d components and declares %s" % (path, len(components), section.group(1)))
    return [(name.replace("\\", ""), master) for name, master in components]


def placed_cells_goal(path, seen=()):
    if path in seen:
        fail("%s includes itself" % path)
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "placed_cells"]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        try:
            goals.append(placed_cells_goal(include, seen + (path,)))
        except LookupError:
            pass
    if len(goals) != 1:
        if not goals and seen:
            raise LookupError(path)
        fail("%s and its includes give %d placed_cells goals" % (path, len(goals)))
    return goals[0]


# KINDS
# Cells that the layout inserts are named by the step that made them; the
# project's clock padding and trunk buffers are named core_clock_*.
INSERTED = re.compile(r"(clkbuf_.*|clkload\d+|hold\d+|(input|output)\d+|scan_(in|out)_\d+_buffer"
                      r"|slice_output_repeater\d+|eco_hold_\d+|core_clock_\w+"
                      r"|(rebuffer|split|clone|fanout|load_slew|max_cap|max_length|wire)\d+)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp|tap)|TAP|FILL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--config", help="sign-off configuration whose placed_cells goal, if bounded, the floor is held against")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances, assigns, ports = read_netlist(arguments.netlist)
    if not instances:
        fail("%s has no instances" % arguments.netlist)

    # One driver and the loads of every net.
    masters = {}
    driver = {}
    loads = defaultdict(list)
    for master, name, connections in instances:
        if master not in cells:
            fail("%s (%s) is in no Liberty file given" % (master, name))
        masters[name] = master
        for pin, net in connections:
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin not in cells[master] and base not in cells[master]:
                fail("%s has no pin %s (%s)" % (master, pin, name))
            direction = cells[master].get(pin, cells[master].get(base))[0]
            if direction == "output":
                if net in driver:
                    fail("net %s has two drivers, %s and %s" % (net, driver[net][0], name))
                driver[net] = (name, pin)
            elif direction in ("input", "inout"):
                loads[net].append((name, pin))
    for port, net in assigns:
        loads[net].append(("port " + port, ""))
    for port, direction in ports.items():
        if direction == "output" and port in driver:
            loads[port].append(("port " + port, ""))

    def one_input_repeater(name):
        master = masters[name]
        if not INSERTED.fullmatch(name):
            return False
        inputs = [pin for pin, (direction, _) in cells[master].items() if direction == "input"]
        outputs = [function for pin, (direction, function) in cells[master].items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and outputs[0] in (inputs[0], "!" + inputs[0])

    repeaters = {name for name in masters if one_input_repeater(name)}
    output_net = {}
    for net, (name, pin) in driver.items():
        output_net[name] = net

    def sinks(net, depth=0):
        if depth > 64:
            fail("repeaters on net %s loop" % net)
        count = 0
        for name, pin in loads[net]:
            if name in repeaters and name in output_net:
                count += sinks(output_net[name], depth + 1)
            elif name in repeaters:
                fail("repeater %s drives nothing" % name)
            else:
                count += 1
        return count

    # The floor: the logic and flops as they are, the least repeaters that
    # keep every net within the fanout limit, and ties shared to the limit.
    fanout = arguments.fanout
    kinds = defaultdict(int)
    spare = 0
    for name, master in masters.items():
        if name.startswith("spare_"):
            spare += 1
        elif name in repeaters:
            kinds["repeaters"] += 1
        elif master.startswith("sg13g2_tie"):
            kinds["ties"] += 1
        elif re.match(r"sg13g2_(sdf|df|dlh|dll)", master):
            kinds["flops"] += 1
        elif master.startswith("sg13g2_"):
            kinds["logic"] += 1
    if not kinds["flops"]:
        fail("%s has no flip-flops" % arguments.netlist)

    least_repeaters = 0
    wide_nets = 0
    tie_pins = {"sg13g2_tiehi": 0, "sg13g2_tielo": 0}
    for net, (name, pin) in driver.items():
        if name in repeaters or name.startswith("spare_"):
            continue
        count = sinks(net)
        if masters[name] in tie_pins:
            tie_pins[masters[name]] += count
        elif count > fanout:
            wide_nets += 1
            least_repeaters += math.ceil((count - fanout) / (fanout - 1))
    for port, direction in ports.items():
        if direction == "input":
            count = sinks(port)
            if count > fanout:
                wide_nets += 1
                least_repeaters += math.ceil((count - fanout) / (fanout - 1))
    least_ties = sum(math.ceil(pins / fanout) for pins in tie_pins.values())

    # Physical cells from the DEF; the netlist leaves out diodes.
    components = read_def_components(arguments.def_file)
    diodes = sum(1 for name, master in components if master.startswith("sg13g2_antennanp"))
    placed_in_def = sum(1 for name, master in components
                        if master.startswith("sg13g2_") and not PHYSICAL.match(master) and not name.startswith("spare_"))
    placed = sum(kinds.values())
    if placed != placed_in_def:
        fail("the netlist has %d placed standard cells and the DEF %d" % (placed, placed_in_def))

    floor = kinds["flops"] + kinds["logic"] + least_repeaters + least_ties + diodes + spare
    rows = [
        ("flip-flops", kinds["flops"], kinds["flops"]),
        ("logic, clock gates and clock mux cells", kinds["logic"], kinds["logic"]),
        ("buffers and inverters of the layout (tree, repair, hold, ports)", kinds["repeaters"], least_repeaters),
        ("tie cells", kinds["ties"], least_ties),
        ("antenna diodes", diodes, diodes),
        ("spare cells and their ties", spare, spare),
        ("total", placed + diodes + spare, floor),
    ]
    table = [".. list-table:: Placed cells of %s and their floor at a fanout of %d (make cell-floor)" % (arguments.level, fanout),
             "   :header-rows: 1", "", "   * - kind", "     - layout", "     - floor"]
    for kind, count, least in rows:
        table += ["   * - " + kind, "     - {:,}".format(count), "     - {:,}".format(least)]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(table) + "\n")

    print("INFO %s: %d nets over %d loads need at least %d repeaters; %d tied pins need %d ties"
          % (arguments.level, wide_nets, fanout, least_repeaters, sum(tie_pins.values()), least_ties))
    print("INFO %s: %d placed cells with %d spare cells and ties; floor %d" % (arguments.level, placed + diodes + spare, spare, floor))
    if arguments.config:
        goal = placed_cells_goal(arguments.config)
        if "max" in goal:
            print("INFO %s: goal at most %d placed cells, %d above the floor" % (arguments.level, goal["max"], goal["max"] - floor))
        else:
            print("INFO %s: the placed_cells goal is recorded without a bound" % arguments.level)
    print("cell_floor: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
