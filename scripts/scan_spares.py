#!/usr/bin/env python3
# Spare scan flops set aside for the chain trace

import argparse
import os
import re
import sys


def finish(ok, message):
    print(f"scan_spares: {'PASS' if ok else 'FAIL'}, {message}", flush=True)
    sys.exit(0 if ok else 1)


def tie_group(net):
    # Group of the spare tie cell that drives a net, or None
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            found = re.match(r"^spare_(g\d+)_tie(hi|lo)$", iterm.getInst().getName())
            if found and iterm.getInst().getMaster().getName().startswith("TIE"):
                return found.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a database without its tied spare scan flops")
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the database
    if not os.path.exists(args.database):
        finish(False, f"missing database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # Take out each spare scan flop whose inputs are all on its group's tie nets and whose output drives nothing
    # Such a flop is on no chain by design, and the own unloaded-cell check judges its ties.
    removed = 0
    for inst in list(block.getInsts()):
        found = re.match(r"^spare_(g\d+)_", inst.getName())
        if not found or inst.findITerm("SI") is None:
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        tied = all(tie_group(iterm.getNet()) == found.group(1) for iterm in inputs)
        idle = all(iterm.getNet() is None or not any(other.isInputSignal() for other in iterm.getNet().getITerms())
                   for iterm in outputs)
        if not (tied and idle):
            print(f"  kept: {inst.getName()} is not a tied and idle spare", flush=True)
            continue
        odb.dbInst_destroy(inst)
        removed += 1
    odb.write_db(db, args.output)
    finish(True, f"{removed} tied spare scan flops set aside, copy in {args.output}")


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
