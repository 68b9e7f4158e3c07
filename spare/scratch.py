#!/usr/bin/env python3
# Scratch database for the tie nets

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import wire_boxes  # noqa: E402


def fail(message):
    print(f"scratch: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Turn every routed start net into obstructions, leaving the tie nets to route")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--blocks", help="blockages where an earlier round's tie wires left markers")
    args = parser.parse_args()

    # Read the placed database
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # Hold every start wire as special wiring of its own net
    # The router then keeps its full rules against the start wires, as it does against the
    # supply straps, and neither reroutes nor rips them up. The nets leave their pins, because
    # the router crashes when it writes access points for pins of special nets. A wire with a non-default rule is
    # widened by the rule's extra spacing, so that the tie nets keep the spacing that the rule
    # asks of its neighbours.
    held = 0
    boxes = 0
    spare_nets = 0
    tech = db.getTech()
    for net in list(block.getNets()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName().startswith("spare_"):
            spare_nets += 1
            continue
        extra = {}
        rule = net.getNonDefaultRule()
        if rule is not None:
            for layer in tech.getLayers():
                layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
                if layer_rule is not None:
                    extra[layer.getName()] = max(0, layer_rule.getSpacing() - layer.getSpacing())
        wire = net.getWire()
        shapes = wire_boxes(odb, wire) if wire is not None else []
        if wire is not None:
            odb.dbWire_destroy(wire)
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        net.clearGuides()
        net.clearTracks()
        net.setSpecial()
        if shapes:
            special = odb.dbSWire_create(net, "FIXED")
            for layer, x0, y0, x1, y1 in shapes:
                grow = extra.get(layer.getName(), 0)
                odb.dbSBox_create(special, layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow, "NONE")
                boxes += 1
        held += 1
    print(f"scratch: {held} start nets held as {boxes} boxes of special wiring, {spare_nets} tie nets left to route", flush=True)
    if not spare_nets:
        fail("no spare net to route")

    # Keep the tie wires off the spots where an earlier round left markers
    blocked = 0
    if args.blocks and os.path.exists(args.blocks):
        with open(args.blocks) as file:
            for line in file:
                layer, *box = line.split()
                odb.dbObstruction_create(block, tech.findLayer(layer), *(int(v) for v in box))
                blocked += 1
    print(f"scratch: {blocked} blockages from earlier rounds", flush=True)
    odb.write_db(db, args.output)
    print(f"scratch: PASS, written to {args.output}", flush=True)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
