#!/usr/bin/env python3
# Unloaded cells

import argparse
import collections
import os
import re
import sys

PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
SPARE = re.compile(r"spare_g(\d\d)_")
TIE = re.compile(r"TIE(HI|LO)")


def finish(ok, message):
    print(f"check_loads: {'PASS' if ok else 'FAIL'}, {message}", flush=True)
    sys.exit(0 if ok else 1)


def default_database():
    build = os.environ.get("BUILD", "build/cre")
    return f"{build}/final/cre_top.odb"


def is_loaded(net):
    if net is None:
        return False
    if net.getBTerms():
        return True
    return any(iterm.isInputSignal() for iterm in net.getITerms())


def spare_group(inst):
    match = SPARE.match(inst.getName())
    return match.group(1) if match else None


def is_tie(inst):
    return bool(TIE.match(inst.getMaster().getName())) and inst.getName().startswith(f"spare_g{spare_group(inst)}_tie")


def tie_group(net):
    # Find the group of the spare tie cell that alone drives the net
    if net is None or net.getBTerms():
        return None
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or spare_group(drivers[0]) is None or not is_tie(drivers[0]):
        return None
    return spare_group(drivers[0])


def feeds_own_spares(inst, outputs):
    # Accept a tie cell that drives only inputs of its own group's spares
    group = spare_group(inst)
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if net.getBTerms():
            return False
        for load in net.getITerms():
            if load.getInst() == inst:
                continue
            if not load.isInputSignal() or spare_group(load.getInst()) != group:
                return False
    return True


def spare_faults(inst):
    # List why a spare with open outputs is rejected
    group = spare_group(inst)
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if not inputs:
        return ["drives nothing, has no input and is not a tie cell"]
    faults = []
    for iterm in inputs:
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None:
            faults.append(f"input {pin} floating")
        elif tie_group(net) != group:
            faults.append(f"input {pin} on {net.getName()}, not a tie net of group g{group}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Fail on any standard cell whose outputs drive nothing, tied spare cells aside.")
    parser.add_argument("database", nargs="?", default=default_database())
    args = parser.parse_args()

    # Read the database
    if not os.path.exists(args.database):
        finish(False, f"missing database {args.database}")
    print(f"check_loads: reading {args.database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        finish(False, f"{args.database} holds no block")

    # Look at every output of every logic cell
    checked = 0
    unloaded = []
    accepted = collections.Counter()
    rejected = []
    in_use = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not outputs:
            continue
        checked += 1
        loaded = any(is_loaded(iterm.getNet()) for iterm in outputs)

        # Sort out tied spares, leaving the ones a fix has taken into use to the load test
        if spare_group(inst) is not None:
            if is_tie(inst) and feeds_own_spares(inst, outputs):
                accepted[master.getName()] += 1
                continue
            if not loaded:
                faults = spare_faults(inst)
                if faults:
                    rejected.append((inst.getName(), master.getName(), faults))
                else:
                    accepted[master.getName()] += 1
                continue
            in_use += 1

        if not loaded:
            unloaded.append((inst.getName(), master.getName()))
    if not checked:
        finish(False, "no cell with an output in the database")

    # Report spares by cell type
    spares = sum(accepted.values())
    print(f"  checked {checked} cells with outputs")
    print(f"  spare and tie cells accepted: {spares}")
    for master, count in sorted(accepted.items()):
        print(f"    {master:24} {count:4}")
    if in_use:
        print(f"  spare cells in use, checked as logic: {in_use}")
    for name, master, faults in rejected:
        print(f"  rejected spare: {name} ({master}), {'; '.join(faults)}")

    # Report the unloaded cells by unit
    units = collections.Counter(name.split("/")[0] for name, _ in unloaded)
    for name, master in unloaded[:20]:
        print(f"  unloaded: {name} ({master})")
    if units:
        print("  by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    message = f"{len(unloaded) + len(rejected)} of {checked} cells drive nothing, {spares} spare and tie cells accepted"
    if rejected:
        message += f", {len(rejected)} rejected"
    finish(not unloaded and not rejected, message)


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # Rerun inside OpenROAD, whose Python has the database module
        try:
            os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            finish(False, f"cannot start openroad: {error}")
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        finish(False, f"{type(error).__name__}: {error}")
