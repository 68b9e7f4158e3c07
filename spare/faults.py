#!/usr/bin/env python3
# Planted spare cell faults

import os
import re
import sys

BUILD = os.environ.get("BUILD", "build/spare")
DATABASE = f"{BUILD}/final/cre_top.odb"
SPARE_FLOP = re.compile(r"spare_g(\d\d)_sdfh")


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, DATABASE)
    return db, db.getChip().getBlock()


def spare_flop(block):
    # Take the first spare flop by name whose clock pin is still tied
    flops = sorted((inst for inst in block.getInsts() if SPARE_FLOP.match(inst.getName())), key=lambda inst: inst.getName())
    for inst in flops:
        net = inst.findITerm("CLK").getNet()
        if net is not None and net.getName() == f"spare_g{SPARE_FLOP.match(inst.getName()).group(1)}_lo":
            return inst
    raise SystemExit(f"faults: no tied spare flop in {DATABASE}")


def spare_floating(db, block):
    # Cut the D input of a spare flop from its tie net
    flop = spare_flop(block)
    pin = flop.findITerm("D")
    net = pin.getNet()
    if net is None:
        raise SystemExit(f"faults: {flop.getName()}/D is already floating")
    pin.disconnect()
    print(f"faults: {flop.getName()}/D cut from {net.getName()} and left floating")


def spare_on_tree(db, block):
    # Move the clock pin of a spare flop onto the nearest leaf net that clocks other flops
    flop = spare_flop(block)
    x, y = flop.getLocation()
    leaves = []
    for net in block.getNets():
        driver = net.getFirstOutput()
        if driver is None or not re.match(r"(BUF|INV|CKINV|HB)", driver.getInst().getMaster().getName()):
            continue
        clock_pins = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "CLK"
                      and not iterm.getInst().getMaster().getName().startswith("ICG")]
        if clock_pins:
            leaf_x, leaf_y = driver.getInst().getLocation()
            leaves.append((abs(leaf_x - x) + abs(leaf_y - y), net.getName(), net))
    if not leaves:
        raise SystemExit(f"faults: no clock leaf net in {DATABASE}")
    distance, name, leaf = min(leaves)
    pin = flop.findITerm("CLK")
    tie = pin.getNet().getName()
    pin.disconnect()
    pin.connect(leaf)
    print(f"faults: {flop.getName()}/CLK moved from {tie} to clock leaf {name}, "
          f"{distance / block.getDbUnitsPerMicron():.1f} um from its driver")


def main():
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    faults = {"spare_floating": spare_floating, "spare_on_tree": spare_on_tree}
    if kind not in faults:
        raise SystemExit(f"faults: unknown fault '{kind}', one of {' '.join(faults)}")
    if not os.path.exists(DATABASE):
        raise SystemExit(f"faults: missing database {DATABASE}")
    db, block = load()
    faults[kind](db, block)
    odb.write_db(db, DATABASE)
    print(f"faults: written {DATABASE}")


if __name__ == "__main__":
    if len(sys.argv) > 1:
        try:
            import odb
        except ImportError:
            # Rerun inside OpenROAD, whose Python has the database module
            os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
    main()
