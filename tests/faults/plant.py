#!/usr/bin/env python3
# Planted faults in the final database and netlist

import os
import re
import sys

BUILD = os.environ.get("BUILD", "build/cre")
DATABASE = f"{BUILD}/final/cre_top.odb"
NETLIST = f"{BUILD}/final/cre_top.v"
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, DATABASE)
    return db, db.getChip().getBlock()


def master(db, name):
    for library in db.getLibs():
        found = library.findMaster(name)
        if found:
            return found
    raise SystemExit(f"plant: no master {name}")


def unloaded(db, block):
    # Add an inverter on a clock-free net that drives a net of its own with no load
    source = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITerms() and not net.isSpecial())
    inverter = odb.dbInst_create(block, master(db, "INVx1_ASAP7_75t_L"), "fault_unloaded_inverter")
    output = odb.dbNet_create(block, "fault_unloaded_net")
    inverter.findITerm("A").connect(source)
    inverter.findITerm("Y").connect(output)
    x, y = source.getITerms()[0].getInst().getLocation()
    inverter.setLocation(x, y)
    inverter.setPlacementStatus("PLACED")
    print(f"plant: fault_unloaded_inverter reads {source.getName()} and drives nothing")


def slice_moved(db, block):
    # Move the first listed slice register 3 um east
    with open(f"{BUILD}/slices.tsv") as file:
        rows = [line.split("\t") for line in file if line.strip() and not line.startswith(("#", "instance"))]
    inst = block.findInst(rows[0][0])
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 3 * block.getDbUnitsPerMicron(), y)
    print(f"plant: {inst.getName()} moved 3 um east")


def slvt(db, block):
    # Swap LVT cells to their SLVT twins until 30% of the cells are SLVT
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL]
    goal = int(0.30 * len(cells)) + 1
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if swapped >= goal or not name.endswith("_ASAP7_75t_L"):
            continue
        if inst.swapMaster(master(db, name[:-1] + "SL")):
            swapped += 1
    print(f"plant: {swapped} of {len(cells)} cells swapped to SLVT")


def weak_tap(db, block):
    # Swap one H-tree tap inverter for the weakest inverter
    inst = block.findInst("clk_tap_6_0_buffer")
    if inst is None or not inst.swapMaster(master(db, "INVx1_ASAP7_75t_L")):
        raise SystemExit("plant: cannot weaken clk_tap_6_0_buffer")
    print("plant: clk_tap_6_0_buffer is now INVx1_ASAP7_75t_L")


def slow_tap(db, block):
    # Swap the tap inverter of tap 3, which drives its twig inverters, for a small inverter
    inst = block.findInst("clk_tap_3_0_buffer")
    if inst is None or not inst.swapMaster(master(db, "INVx2_ASAP7_75t_L")):
        raise SystemExit("plant: cannot weaken clk_tap_3_0_buffer")
    print("plant: clk_tap_3_0_buffer is now INVx2_ASAP7_75t_L")


def scan_cut():
    # Tie the scan input of the first scan flop in the netlist low
    with open(NETLIST) as file:
        text = file.read()
    match = re.search(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
    pin = re.search(r"\.SI\([^)]*\)", match.group(2))
    start = match.start(2) + pin.start()
    text = text[:start] + ".SI(1'b0)" + text[match.start(2) + pin.end():]
    with open(NETLIST, "w") as file:
        file.write(text)
    print(f"plant: scan input of {match.group(1)} tied low in {NETLIST}")


def tx_valid_reset():
    # Tie the reset input of the gate that feeds the tx_valid register to its inactive level
    with open(NETLIST) as file:
        text = file.read()
    cells = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S))
    drivers = {}
    for cell in cells:
        for pin in re.finditer(r"\.(Y|QN)\(([^()]*)\)", cell.group(3)):
            drivers[pin.group(2).strip()] = cell
    flop = next((cell for cell in cells if cell.group(2).startswith("\\u_retire/tx_valid_q")), None)
    if flop is None:
        raise SystemExit(f"plant: no tx_valid register in {NETLIST}")
    data = re.search(r"\.D\(([^()]*)\)", flop.group(3)).group(1).strip()
    gate = drivers.get(data)
    if gate is None:
        raise SystemExit(f"plant: nothing drives the D input of {flop.group(2)}")

    # Find the input that the core reset reaches through buffers only
    for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", gate.group(3)):
        net = pin.group(2).strip()
        while net in drivers and drivers[net].group(1).startswith("BUF"):
            net = re.search(r"\.A\(([^()]*)\)", drivers[net].group(3)).group(1).strip()
        if net == "core_reset":
            break
    else:
        raise SystemExit(f"plant: core_reset does not reach {gate.group(2)}")

    # Write the netlist with that input tied low
    start = gate.start(3) + pin.start()
    text = text[:start] + f".{pin.group(1)}(1'b0)" + text[gate.start(3) + pin.end():]
    with open(NETLIST, "w") as file:
        file.write(text)
    print(f"plant: reset input {pin.group(1)} of {gate.group(2)} ({gate.group(1)}), which drives D of "
          f"{flop.group(2)}, tied low in {NETLIST}")


def main():
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    faults = {"unloaded": unloaded, "slice": slice_moved, "slvt": slvt, "weak_tap": weak_tap, "slow_tap": slow_tap}
    netlist_faults = {"scan_cut": scan_cut, "tx_valid_reset": tx_valid_reset}
    if kind in netlist_faults:
        netlist_faults[kind]()
        return
    if kind not in faults:
        raise SystemExit(f"plant: unknown fault '{kind}', one of {' '.join(netlist_faults)} {' '.join(faults)}")
    db, block = load()
    faults[kind](db, block)
    odb.write_db(db, DATABASE)
    print(f"plant: written {DATABASE}")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] not in ("scan_cut", "tx_valid_reset"):
        try:
            import odb
        except ImportError:
            # Rerun inside OpenROAD, whose Python has the database module
            os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
    main()
