#!/usr/bin/env python3
# Unloaded cells

import argparse
import collections
import os
import sys

PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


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


def main():
    parser = argparse.ArgumentParser(description="Fail on any standard cell whose outputs drive nothing.")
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
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not outputs:
            continue
        checked += 1
        if not any(is_loaded(iterm.getNet()) for iterm in outputs):
            unloaded.append((inst.getName(), master.getName()))
    if not checked:
        finish(False, "no cell with an output in the database")

    # Report the unloaded cells by unit
    units = collections.Counter(name.split("/")[0] for name, _ in unloaded)
    print(f"  checked {checked} cells with outputs")
    for name, master in unloaded[:20]:
        print(f"  unloaded: {name} ({master})")
    if units:
        print("  by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    finish(not unloaded, f"{len(unloaded)} of {checked} cells drive nothing")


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
