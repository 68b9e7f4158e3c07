#!/usr/bin/env python3
# Spare mapping of the START_LATE fix

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from cones import Netlist, compile_function, read_functions, start_pattern  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SPARE = re.compile(r"^spare_g(\d\d)_([a-z0-9]+)_(\d+)$")
FIRST_STAGE = re.compile(r"(sync|_reset)/stage1\$")
REPEATER = re.compile(r"^(BUF|INV|HB)")
LEAF_LOADS = 32


def fail(message):
    print(f"map: FAIL, {message}", flush=True)
    sys.exit(1)


# Gates of the fix, in the order of the specification's table
# Each input is a term that the final netlist must hold as a net, another gate's output, the new
# flop's QN, or the group's tie-high net. Spare types name the kinds of cell that can serve.
GATES = [
    ("w12", "nor2", {"A": "term:not_w1", "B": "term:not_w2"}),
    ("not_w7_low", "nand2", {"A": "gate:w12", "B": "term:w0"}),
    ("not_write_upper", "nand2", {"A": "term:upper_zero", "B": "term:valid_write"}),
    ("not_read_upper", "nand2", {"A": "term:read_upper", "B": "tie"}),
    ("status_write", "nor2", {"A": "gate:not_w7_low", "B": "gate:not_write_upper"}),
    ("status_read", "nor2", {"A": "gate:not_w7_low", "B": "gate:not_read_upper"}),
    ("keep", "aoi22", {"A1": "gate:status_write", "A2": "term:hwdata2", "B1": "flop:QN", "B2": "tie"}),
    ("not_running", "nand2", {"A": "term:snapshot_valid", "B": "term:snapshot_running"}),
    ("not_start_write", "nand2", {"A": "term:word1", "B": "term:valid_write"}),
    ("set", "nor2", {"A": "gate:not_start_write", "B": "gate:not_running"}),
    ("hold_or_set_n", "nor2", {"A": "gate:set", "B": "gate:keep"}),
    ("next", "nor2", {"A": "term:fabric_reset", "B": "gate:hold_or_set_n"}),
    ("q", "inv", {"A": "flop:QN"}),
    ("read_bit", "ao22", {"A1": "term:old_read_bit", "A2": "tie", "B1": "gate:status_read", "B2": "gate:q"}),
]
SPARE_TYPES = {"nand2": ("nand2x1", "nand2x2"), "nor2": ("nor2x1", "nor2x2"), "aoi22": ("aoi22x1",),
               "ao22": ("ao22x1",), "inv": ("invx1",)}


def main():
    parser = argparse.ArgumentParser(description="Map the START_LATE fix onto spare cells of the north strip")
    parser.add_argument("final", help="netlist dump of release 1.2's final database (eco/netlist.py)")
    parser.add_argument("groups", help="spare/groups.tsv")
    parser.add_argument("--plan", required=True, help="connection list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", default=[
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM",
                     f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")
        for group in ("AO", "INVBUF", "OA", "SIMPLE") for vt in ("LVT", "SLVT")])
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    lines = []

    def say(text):
        print(f"map: {text}", flush=True)
        lines.append(text)

    # Read the netlist and the cell functions
    netlist = Netlist(args.final)
    functions = {}
    for cell, pins in read_functions(args.liberty).items():
        try:
            functions[cell] = {pin: compile_function(text) for pin, text in pins.items()}
        except (ValueError, IndexError):
            fail(f"cannot parse the Liberty function of {cell}")
    if not functions:
        fail("no Liberty functions read")
    cells = netlist.cells
    say(f"{len(cells)} cells and {len(functions)} cell functions read")

    # Read the north strip's groups
    north = set()
    with open(args.groups) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[3] == "north strip":
                north.add(fields[0])
    if not north:
        fail(f"no north strip group in {args.groups}")

    def centre(name):
        position = cells[name]["centre"]
        if position is None:
            fail(f"{name} is not placed")
        return position

    def port_centre(name):
        position = netlist.ports[name][2]
        if position is None:
            fail(f"port {name} has no pin")
        return position

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1]) / 1000

    # Find a register of the RTL by its name
    def register(pattern):
        found = [name for name in cells
                 if netlist.kind(name) == "flop" and re.fullmatch(pattern, name.replace("\\", ""))]
        if len(found) != 1:
            fail(f"register {pattern} matches {len(found)} cells")
        return found[0]

    def output_net(name, pin="QN"):
        net = cells[name]["pins"].get(pin, [None, None])[1]
        if net is None:
            fail(f"{name}/{pin} is not connected")
        return net

    # Values of the start points over random patterns, as the cone comparison draws them
    def start(name, pin="QN"):
        return start_pattern(f"{name} {pin}", PATTERNS)

    word = [register(rf"u_ahb_regs/access_word\[{bit}\]\$.*") for bit in range(6)]
    valid = register(r"u_ahb_regs/access_valid\$.*")
    write = register(r"u_ahb_regs/access_write\$.*")
    snapshot_valid = register(r"u_cdc/snapshot_valid\$.*")
    snapshot_running = register(r"u_cdc/snapshot_running\$.*")
    reset = register(r"u_fabric_reset/reset\$.*")
    w = [~start(name) & MASK for name in word]
    upper_zero = ~(w[5] | w[4] | w[3]) & MASK
    low_one = w[0] & ~w[1] & ~w[2] & MASK
    av = ~start(valid) & MASK
    aw = ~start(write) & MASK
    hwdata = start_pattern("None ahb_hwdata[2]", PATTERNS)
    targets = {
        "not_w1": ~w[1] & MASK,
        "not_w2": ~w[2] & MASK,
        "w0": w[0],
        "upper_zero": upper_zero,
        "valid_write": av & aw,
        "read_upper": upper_zero & av & ~aw & MASK,
        "word1": upper_zero & low_one,
        "snapshot_valid": ~start(snapshot_valid) & MASK,
        "snapshot_running": ~start(snapshot_running) & MASK,
        "hwdata2": hwdata,
        "fabric_reset": ~start(reset) & MASK,
    }

    # Simulate every net of the register port, the crossing and the ports, and index them by value
    by_value = {}
    for net in sorted(netlist.driver):
        cell = netlist.driver[net][0]
        if cell is not None and not (cell.startswith("u_ahb_regs/") or cell.startswith("u_cdc/")
                                     or cell.startswith("u_fabric_reset/") or not cell.startswith("u_")):
            continue
        if cell is not None and cells[cell]["master"].startswith("TIE"):
            continue
        if cell is not None and cell.startswith("spare_"):
            continue
        by_value.setdefault(netlist.value(net, functions, PATTERNS), []).append(net)
    say(f"{sum(len(nets) for nets in by_value.values())} nets simulated over {PATTERNS} patterns")

    # The spare flop takes the free north-strip SDFHx1 nearest the address registers
    anchors = [centre(name) for name in word + [valid, write]]
    home = [sum(point[0] for point in anchors) / len(anchors), sum(point[1] for point in anchors) / len(anchors)]
    free = {}
    for name in cells:
        match = SPARE.match(name)
        if match and f"g{match.group(1)}" in north:
            free.setdefault(match.group(2), []).append(name)
    flops = sorted(free.get("sdfhx1", []), key=lambda name: (distance(centre(name), home), name))
    if not flops:
        fail("no spare SDFHx1 in the north strip")
    flop = flops[0]
    free["sdfhx1"].remove(flop)
    flop_at = centre(flop)
    say(f"flop {flop} at ({flop_at[0] / 1000:.2f}, {flop_at[1] / 1000:.2f}) um, "
        f"{distance(flop_at, home):.2f} um from the address registers")

    # Resolve each term to the net of that function nearest the flop
    def pin_places(net):
        places = [centre(name) for name, _ in netlist.loads.get(net, []) if name is not None]
        source = netlist.driver.get(net)
        if source and source[0] is not None:
            places.append(centre(source[0]))
        elif source:
            places.append(port_centre(source[1]))
        return places

    def nearest_place(net, point):
        return min(pin_places(net), key=lambda place: distance(place, point))

    def nearest_pin(net, point):
        return distance(nearest_place(net, point), point)

    terms = {}
    for term, value in targets.items():
        nets = by_value.get(value, [])
        if not nets:
            fail(f"no net of the final netlist computes {term}")
        terms[term] = min(nets, key=lambda net: (nearest_pin(net, flop_at), net))
        say(f"term {term}: {terms[term]} ({len(nets)} candidates, {nearest_pin(terms[term], flop_at):.2f} um "
            "from the flop)")

    # The old read bit is the net that the output buffer of ahb_hrdata[2] takes
    port_net = netlist.ports["ahb_hrdata[2]"][1]
    buffer_cell, buffer_pin = netlist.driver[port_net]
    if buffer_cell is None or not cells[buffer_cell]["master"].startswith("BUF"):
        fail("ahb_hrdata[2] has no output buffer")
    buffer_input = cells[buffer_cell]["pins"]["A"][1]
    terms["old_read_bit"] = buffer_input
    say(f"term old_read_bit: {buffer_input}, cut at {buffer_cell}/A")
    if netlist.value(buffer_input, functions, PATTERNS) & targets["read_upper"] & w[0] & w[1] & w[2]:
        fail("the old read data of bit 2 is not 0 for STATUS")

    # Take each gate from the free spare of its kind nearest the mean of its inputs and its sink,
    # which is the output buffer for the read bit and the flop for every other gate
    gates = {}
    plan = []
    for name, kind, pins in GATES:
        points = []
        for pin, source in pins.items():
            what, _, label = source.partition(":")
            if what == "term":
                points.append(nearest_place(terms[label], flop_at))
            elif what == "gate":
                points.append(centre(gates[label]))
            elif what == "flop":
                points.append(flop_at)
        points.append(centre(buffer_cell) if name == "read_bit" else flop_at)
        target = [sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)]
        options = [spare for kind_name in SPARE_TYPES[kind] for spare in free.get(kind_name, [])]
        if not options:
            fail(f"no free spare {kind} in the north strip for {name}")
        spare = min(options, key=lambda spare: (distance(centre(spare), target), spare))
        free[SPARE.match(spare).group(2)].remove(spare)
        gates[name] = spare
        say(f"gate {name}: {spare} ({cells[spare]['master']}), {distance(centre(spare), target):.2f} um from "
            "its inputs' mean")

    # Connections of the gates
    def gate_net(name):
        return f"metal_{name}"

    flop_qn = gate_net("start_late_n")
    for name, kind, pins in GATES:
        spare = gates[name]
        for pin, source in pins.items():
            what, _, label = source.partition(":")
            if what == "tie":
                continue
            net = terms[label] if what == "term" else gate_net(label) if what == "gate" else flop_qn
            plan.append(("connect", spare, pin, net))
        output = [pin for pin, (direction, _) in cells[spare]["pins"].items() if direction == "OUTPUT"]
        if len(output) != 1:
            fail(f"{spare} has {len(output)} outputs")
        if name == "read_bit":
            plan.append(("connect", spare, output[0], gate_net("read_bit")))
            plan.append(("connect", buffer_cell, "A", gate_net("read_bit")))
        elif name == "next":
            plan.append(("connect", spare, output[0], gate_net("next")))
        else:
            plan.append(("connect", spare, output[0], gate_net(name)))
    plan.append(("connect", flop, "D", gate_net("next")))
    plan.append(("connect", flop, "QN", flop_qn))

    # Clock from the leaf of the address registers
    clock = cells[valid]["pins"]["CLK"][1]
    plan.append(("connect", flop, "CLK", clock))
    say(f"clock {clock}, {len(netlist.loads[clock])} sinks before the fix")

    # Scan enable from the nearest leaf with room
    leaves = {}
    for name, cell in cells.items():
        if name.startswith("spare_"):
            continue
        if netlist.kind(name) in ("flop", "gate") and "SE" in cell["pins"]:
            net = cell["pins"]["SE"][1]
            leaves.setdefault(net, 0)
    options = [net for net in leaves if net and len(netlist.loads[net]) < LEAF_LOADS]
    if not options:
        fail("no scan enable leaf with room")
    enable = min(options, key=lambda net: (nearest_pin(net, flop_at), net))
    plan.append(("connect", flop, "SE", enable))
    say(f"scan enable {enable}, {len(netlist.loads[enable])} loads before the fix, "
        f"{nearest_pin(enable, flop_at):.2f} um away")

    # Trace chain 7 and take the hop that the flop lengthens least
    net = netlist.ports["scan_in[7]"][1]
    chain = []
    hops = []
    source_at = port_centre("scan_in[7]")
    previous = None
    while True:
        loads = [(name, pin) for name, pin in netlist.loads.get(net, []) if name is not None]
        scan = [(name, pin) for name, pin in loads if pin == "SI"]
        if scan:
            name = scan[0][0]
            hops.append((previous, net, name, source_at))
            chain.append(name)
            previous = name
            net = output_net(name)
            source_at = centre(name)
            continue
        repeaters = [name for name, pin in loads if REPEATER.match(cells[name]["master"])]
        if repeaters:
            name = repeaters[0]
            net = cells[name]["pins"]["Y"][1]
            source_at = centre(name)
            continue
        break
    if len(chain) < 2:
        fail("chain 7 could not be traced from scan_in[7]")
    say(f"chain 7 traced: {len(chain)} flops")

    def hop_cost(hop):
        before, _, after, last = hop
        return distance(last, flop_at) + distance(flop_at, centre(after)) - distance(last, centre(after))

    # Prefer a hop into a flop on the new flop's own clock leaf, so that the new hops see no skew
    options = [hop for hop in hops if hop[0] is not None and not FIRST_STAGE.search(hop[0].replace("\\", ""))
               and netlist.kind(hop[0]) == "flop"]
    same_leaf = [hop for hop in options if cells[hop[2]]["pins"]["CLK"][1] == clock
                 and cells[hop[0]]["pins"]["CLK"][1] == clock]
    hop = min(same_leaf or options, key=lambda hop: (hop_cost(hop), hop[2]))
    before, hop_net, after, _ = hop
    plan.append(("connect", flop, "SI", hop_net))
    plan.append(("connect", after, "SI", flop_qn))
    say(f"scan: chain 7 between {before} and {after}, net {hop_net}, {hop_cost(hop):.2f} um added")

    # Write the plan
    with open(args.plan, "w") as file:
        file.write("# Generated by metal/map.py from the netlist dump of release 1.2's final database\n")
        file.write(f"flop\t{flop}\n")
        for name, spare in gates.items():
            file.write(f"gate\t{name}\t{spare}\n")
        for entry in plan:
            file.write("\t".join(entry) + "\n")
    with open(args.report, "w") as file:
        file.write("# Generated by metal/map.py\n")
        file.write("\n".join(lines) + "\n")
    say(f"plan written to {args.plan}: {len(gates)} gates and one flop")


if __name__ == "__main__":
    main()
