#!/usr/bin/env python3
# Netlist connectivity dump

import argparse
import json
import os
import sys


def fail(message):
    print(f"netlist: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the cells, pins and nets of a netlist or database as JSON.")
    parser.add_argument("source", help="a Verilog netlist or an .odb database")
    parser.add_argument("out")
    parser.add_argument("--top", default="cre_top")
    args = parser.parse_args()
    if not os.path.exists(args.source):
        fail(f"missing {args.source}")

    # Read the database, or link the netlist against the kit's LEF
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if args.source.endswith(".odb"):
        design.readDb(args.source)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"):
            design.evalTclString(f"read_lef {os.path.join(platform, lef)}")
        design.evalTclString("suppress_message ORD 2011")
        design.evalTclString(f"read_verilog {os.path.abspath(args.source)}")
        design.evalTclString(f"link_design {args.top}")
    block = design.getBlock()
    if block is None:
        fail(f"{args.source} gave no block")

    # Dump every cell but fill, with its pin nets and directions, and every port
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = [mterm.getIoType(), net.getName() if net else None]
        box = inst.getBBox()
        centre = [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2] if inst.isPlaced() else None
        cells[inst.getName()] = {"master": master.getName(), "block": bool(master.isBlock()),
                                 "sequential": bool(master.isSequential()), "type": master.getType(),
                                 "pins": pins, "centre": centre, "status": inst.getPlacementStatus()}
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        centre = None
        if bterm.getBPins():
            box = bterm.getBBox()
            centre = [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2]
        ports[bterm.getName()] = [bterm.getIoType(), net.getName() if net else None, centre]
    with open(args.out, "w") as file:
        json.dump({"source": args.source, "cells": cells, "ports": ports}, file, indent=0, sort_keys=True)
    print(f"netlist: {len(cells)} cells, {len(ports)} ports of {args.source} written to {args.out}", flush=True)


if __name__ == "__main__":
    try:
        import openroad
    except ImportError:
        # Rerun inside OpenROAD, whose Python has the database module
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
