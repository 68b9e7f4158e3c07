#!/usr/bin/env python3
# Spare cell placement

import argparse
import collections
import os
import sys

SEQUENTIAL_INPUTS = {"SDFHx1", "ICGx4"}


def fail(message):
    print(f"place: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Apply the spare plan to the start database")
    parser.add_argument("database")
    parser.add_argument("plan")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the start database and the plan
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    with open(args.plan) as file:
        entries = [line.rstrip("\n").split("\t") for line in file if not line.startswith(("#", "action\t"))]
    if not entries:
        fail(f"{args.plan} is empty")
    power = block.findNet("VDD")
    ground = block.findNet("VSS")
    if power is None or ground is None:
        fail("the database has no VDD or VSS net")

    # Remove the fill that the spares displace
    removed = 0
    for action, group, name, master, x, y, orient in entries:
        if action != "remove":
            continue
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getType() != "CORE_SPACER":
            fail(f"{name} is not a filler of the start database")
        if tuple(inst.getLocation()) != (int(x), int(y)):
            fail(f"{name} is not at ({x}, {y})")
        odb.dbInst_destroy(inst)
        removed += 1

    # Create the spares, tie cells and new fill on their planned sites
    ties = {}
    created = collections.Counter()
    for action, group, name, master_name, x, y, orient in entries:
        if action not in ("cell", "fill"):
            continue
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        if block.findInst(name) is not None:
            fail(f"{name} already exists")
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("FIRM" if action == "cell" else "PLACED")
        for iterm in inst.getITerms():
            signal = iterm.getMTerm().getSigType()
            if signal == "POWER":
                iterm.connect(power)
            elif signal == "GROUND":
                iterm.connect(ground)
        created[action] += 1
        if master_name.startswith("TIE"):
            net = odb.dbNet_create(block, f"spare_{group}_{'hi' if master_name.startswith('TIEHI') else 'lo'}")
            next(i for i in inst.getITerms() if i.isOutputSignal()).connect(net)
            ties[(group, net.getName()[-2:])] = net

    # Tie every input: flops and clock gates low, gates high
    tied = 0
    for action, group, name, master_name, x, y, orient in entries:
        if action != "cell" or master_name.startswith("TIE"):
            continue
        inst = block.findInst(name)
        level = "lo" if master_name.split("_")[0] in SEQUENTIAL_INPUTS else "hi"
        if (group, level) not in ties:
            fail(f"group {group} has no tie-{level} cell")
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.connect(ties[(group, level)])
                tied += 1

    # Write the placed database
    print(f"place: {removed} fillers removed, {created['cell']} spare and tie cells and {created['fill']} fillers "
          f"placed, {tied} inputs tied on {len(ties)} tie nets", flush=True)
    odb.write_db(db, args.output)
    print(f"place: PASS, written to {args.output}", flush=True)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
