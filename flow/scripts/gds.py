#!/usr/bin/env python3
"""GDS stream-out"""

import os
import sys

import klayout.db as kdb

TOP = "cre_top"
BLACK_BOXES = {"fakeregfile_128x64"}


def fail(message):
    print(f"gds: error: {message}", flush=True)
    sys.exit(1)


def main():
    build = os.environ.get("BUILD", "build/cre")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    def_file = os.path.join(build, "final", f"{TOP}.def")
    gds_file = os.path.join(build, "final", f"{TOP}.gds")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
    )]
    cell_gds = [os.path.join(platform, "gds", name) for name in (
        "asap7sc7p5t_28_L_220121a.gds",
        "asap7sc7p5t_28_SL_220121a.gds",
    )]
    for path in [def_file, *lefs, *cell_gds]:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Take the layer map from the platform's technology, with the LEF paths made absolute.
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with no more than a warning.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    # Read the routed DEF
    print(f"gds: reading {def_file}", flush=True)
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        fail(f"{def_file} has no cell {TOP}")
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    print(f"gds: {top.child_instances()} instances of {len(masters)} masters, {len(vias)} via cells", flush=True)
    empty_vias = [cell.name for cell in vias if cell.is_empty()]
    if empty_vias:
        fail(f"{len(empty_vias)} via cells have no shapes, for example {empty_vias[0]}")

    # Drop the LEF views of the cells, so that the kit's layout takes their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the cell layout
    for path in cell_gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Keep the top and what it instantiates
    stream = kdb.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(TOP).copy_tree(top)

    # Check that every cell has layout, except the macros, which stay black boxes
    missing = []
    for cell in stream.each_cell():
        if cell.name == TOP:
            continue
        if cell.parent_cells() == 0:
            fail(f"cell {cell.name} is not instantiated")
        if cell.is_empty():
            if cell.name in BLACK_BOXES:
                print(f"gds: {cell.name} has no layout and stays a black box", flush=True)
            else:
                missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

    # Count the top's own shapes by layer
    for layer in stream.layer_indexes():
        count = stream.cell(TOP).shapes(layer).size()
        if count:
            print(f"gds: {stream.get_info(layer)} {count} shapes", flush=True)

    stream.write(gds_file)
    print(f"gds: wrote {gds_file}", flush=True)


if __name__ == "__main__":
    main()
