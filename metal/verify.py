#!/usr/bin/env python3
# Frozen wires and cells of the fix

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from wires import wire_boxes  # noqa: E402


def fail(message):
    print(f"verify: FAIL, {message}", flush=True)
    sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def encoding(wire):
    # Opcodes and data of a wire, which also carry each segment's rule and taper
    # length() counts the entries; count() counts only the shapes and would leave some out.
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())] if wire else []


def main():
    parser = argparse.ArgumentParser(description="Check that the fix changed only its own nets and no cell")
    parser.add_argument("start", help="release 1.2's final database")
    parser.add_argument("routed", help="the fix's routed database")
    parser.add_argument("nets", help="list of the changed nets from metal/patch.py")
    parser.add_argument("--out", required=True, help="routed database with every other wire as in the start")
    args = parser.parse_args()
    changed = set()
    with open(args.nets) as file:
        changed = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    if not changed:
        fail(f"no changed net listed in {args.nets}")
    _, start = read(args.start)
    routed_db, routed = read(args.routed)

    # Compare every cell: master, place, orientation and status
    before = {inst.getName(): inst for inst in start.getInsts()}
    after = {inst.getName(): inst for inst in routed.getInsts()}
    if set(before) != set(after):
        fail(f"cells added {sorted(set(after) - set(before))[:5]} or removed {sorted(set(before) - set(after))[:5]}")
    for name, inst in before.items():
        other = after[name]
        if (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()) != \
                (other.getMaster().getName(), other.getLocation(), other.getOrient(), other.getPlacementStatus()):
            fail(f"cell {name} changed its master, place, orientation or status")
    print(f"verify: {len(before)} cells with the same master, place and orientation", flush=True)

    # Compare every wire of every net that the fix leaves alone
    kept = 0
    restored = 0
    for net in start.getNets():
        name = net.getName()
        if name in changed or net.isSpecial():
            continue
        other = routed.findNet(name)
        if other is None:
            fail(f"net {name} is gone")
        old = sorted((box[0].getName(), *box[1:]) for box in wire_boxes(odb, net.getWire())) if net.getWire() else []
        new = sorted((box[0].getName(), *box[1:]) for box in wire_boxes(odb, other.getWire())) if other.getWire() else []
        if old != new:
            fail(f"net {name} was rerouted, but the fix does not change it")

        # Put back the start's encoding of a wire whose shapes are the same
        # The router writes back some wires that it read near the changed nets, the clock trunks among
        # them, with the same shapes but without the taper marks of their non-default rule.
        if encoding(net.getWire()) != encoding(other.getWire()):
            odb.dbWire_destroy(other.getWire())
            odb.dbWire_create(other).append(net.getWire(), False)
            if encoding(net.getWire()) != encoding(other.getWire()):
                fail(f"the wire of net {name} cannot be put back as it was")
            restored += 1
        kept += 1
    for net in start.getNets():
        if net.isSpecial():
            other = routed.findNet(net.getName())
            old = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer())
            new = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for wire in other.getSWires() for box in wire.getWires() if box.getTechLayer())
            if old != new:
                fail(f"supply net {net.getName()} changed")
    print(f"verify: {kept} nets that the fix leaves alone have the same wires, {restored} of them written back "
          "with the start's encoding", flush=True)

    # Every changed net is routed
    for name in sorted(changed):
        net = routed.findNet(name)
        if net is None or net.getWire() is None:
            fail(f"changed net {name} has no wire")
    odb.write_db(routed_db, args.out)
    print(f"verify: PASS, {len(changed)} changed nets routed, every other wire and every cell as in the start, "
          f"written to {args.out}", flush=True)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
