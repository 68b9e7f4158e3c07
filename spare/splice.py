#!/usr/bin/env python3
# Tie net wires into the placed database

import argparse
import os
import sys


def fail(message):
    print(f"splice: FAIL, {message}", flush=True)
    sys.exit(1)


def copy_via(block, via):
    # A generated via of the scratch database, rebuilt box by box
    copy = block.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(block, via.getName())
    tech = block.getDb().getTech()
    for box in via.getBoxes():
        odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def copy_wire(source, target_net):
    # Decode the routed wire and encode the same paths on the target net
    block = target_net.getBlock()
    tech = block.getDb().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    last = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == decoder.JUNCTION:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == decoder.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == decoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
        elif opcode == decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, ext)
        elif opcode == decoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == decoder.VIA:
            last = encoder.addVia(copy_via(block, decoder.getVia()))
        elif opcode == decoder.RECT:
            # The decoder returns a patch's corners only through pointers, so read them from the wire
            index = decoder.getJunctionId()
            last = encoder.addRect(*(source.getData(index + k) for k in range(4)))
        elif opcode in (decoder.ITERM, decoder.BTERM):
            continue
        else:
            fail(f"net {target_net.getName()}: wire opcode {opcode} is not handled")
        if opcode in (decoder.POINT, decoder.POINT_EXT, decoder.TECH_VIA, decoder.VIA, decoder.RECT):
            junctions[decoder.getJunctionId()] = last
    encoder.end()


def main():
    parser = argparse.ArgumentParser(description="Copy the routed tie nets of the scratch database into the placed one")
    parser.add_argument("placed")
    parser.add_argument("scratch")
    parser.add_argument("output")
    parser.add_argument("--start", required=True)
    args = parser.parse_args()

    # Read both databases
    placed = odb.dbDatabase.create()
    odb.read_db(placed, args.placed)
    block = placed.getChip().getBlock()
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, args.scratch)
    scratch_block = scratch.getChip().getBlock()

    # Copy each tie net's wire
    copied = 0
    for net in scratch_block.getNets():
        if not net.getName().startswith("spare_"):
            continue
        target = block.findNet(net.getName())
        if target is None:
            fail(f"tie net {net.getName()} is not in the placed database")
        if net.getWire() is None:
            fail(f"tie net {net.getName()} has no wire in the scratch database")
        if target.getWire() is not None:
            fail(f"tie net {net.getName()} is already routed in the placed database")
        copy_wire(net.getWire(), target)
        if target.getWire().getLength() != net.getWire().getLength():
            fail(f"tie net {net.getName()}: copied length {target.getWire().getLength()} against {net.getWire().getLength()}")
        copied += 1
    spares = [net for net in block.getNets() if net.getName().startswith("spare_")]
    if copied != len(spares):
        fail(f"{copied} tie nets copied of {len(spares)}")
    print(f"splice: {copied} tie nets copied", flush=True)

    # Compare every start net's wire with the start database
    start = odb.dbDatabase.create()
    odb.read_db(start, args.start)
    changed = []
    compared = 0
    for net in start.getChip().getBlock().getNets():
        if net.isSpecial():
            continue
        other = block.findNet(net.getName())
        wire, copy = net.getWire(), other.getWire() if other else None
        if other is None or (wire is None) != (copy is None):
            changed.append(net.getName())
        elif wire is not None and (wire.getLength(), wire.length(), wire.count()) != \
                (copy.getLength(), copy.length(), copy.count()):
            changed.append(net.getName())
        compared += 1
    print(f"splice: {compared} start nets compared, {len(changed)} changed", flush=True)
    if changed:
        fail(f"start nets changed: {', '.join(changed[:10])}")
    odb.write_db(placed, args.output)
    print(f"splice: PASS, written to {args.output}", flush=True)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
