#!/usr/bin/env python3
# Threshold flavour share

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def finish(ok, message):
    print(f"check_vt: {'PASS' if ok else 'FAIL'}, {message}", flush=True)
    sys.exit(0 if ok else 1)


def default_database():
    build = os.environ.get("BUILD", "build/cre")
    final = f"{build}/final/cre_top.odb"
    return final if os.path.exists(final) else f"{build}/db/3_place.odb"


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour and hold SLVT to its limit.")
    parser.add_argument("database", nargs="?", default=default_database())
    args = parser.parse_args()

    # Read the database
    if not os.path.exists(args.database):
        finish(False, f"missing database {args.database}")
    print(f"check_vt: reading {args.database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        finish(False, f"{args.database} holds no block")

    # Count instances by master, leaving out macros, taps, fill and decap
    counted = collections.Counter()
    left_out = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            left_out[master.getName()] += 1
        else:
            counted[master.getName()] += 1
    if not counted:
        finish(False, "no standard cells in the database")

    # Sort the masters by flavour suffix
    shares = collections.Counter()
    unknown = []
    for name, count in counted.items():
        match = re.fullmatch(r".+_ASAP7_75t_([A-Z]+)", name)
        flavour = FLAVOURS.get(match.group(1)) if match else None
        if flavour is None:
            unknown.append(name)
        else:
            shares[flavour] += count
    total = sum(counted.values())
    print(f"  counted {total} standard cells of {len(counted)} masters (logic, flops, clock gates, buffers and ties)")
    print(f"  left out {sum(left_out.values())} instances: "
          + ", ".join(f"{name} {count}" for name, count in sorted(left_out.items())))
    if unknown:
        finish(False, f"no threshold flavour in {len(unknown)} masters: {' '.join(sorted(unknown)[:8])}")

    # Report the shares
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:4s} {shares[flavour]:7d} cells  {100.0 * shares[flavour] / total:6.2f}%")
    slvt = 100.0 * shares["SLVT"] / total
    slvt_masters = sorted(((count, name) for name, count in counted.items() if name.endswith("_SL")), reverse=True)
    if slvt_masters:
        print("  most used SLVT masters: " + ", ".join(f"{name} {count}" for count, name in slvt_masters[:6]))
    finish(slvt <= SLVT_LIMIT_PCT, f"SLVT {slvt:.2f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")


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
