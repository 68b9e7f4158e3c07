#!/usr/bin/env python3
# Layout picture with the fix's cells and wires

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare"))
from wires import wire_boxes  # noqa: E402

WIDTH = 640


def main():
    build = os.environ.get("BUILD", "build/metal")
    reports = f"{build}/reports"
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(f"{build}/final/cre_top.odb")
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = WIDTH / die.dx()

    # Save the die exactly, without the supply nets
    os.environ["QT_QPA_PLATFORM"] = "offscreen"
    area = " ".join(f"{value / unit}" for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    design.evalTclString(f"save_image -width {WIDTH} -area {{{area}}} -display_option {{Nets/Power false}} "
                         f"-display_option {{Nets/Ground false}} {reports}/metal_layout.png")

    # Convert a box to a rectangle in pixels, at least two pixels wide
    def pixels(x0, y0, x1, y1):
        left = int((x0 - die.xMin()) * scale)
        right = max(left + 2, int((x1 - die.xMin()) * scale))
        top = int((die.yMax() - y1) * scale)
        bottom = max(top + 2, int((die.yMax() - y0) * scale))
        return f"rectangle {left},{top} {right},{bottom}"

    # Read the spares and nets of the fix from its plan
    cells = []
    nets = set()
    with open(f"{build}/plan/plan.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                cells.append(fields[1])
            elif fields[0] == "gate":
                cells.append(fields[2])
            elif fields[0] == "connect":
                nets.add(fields[3])
    if not cells or not nets:
        raise SystemExit("picture: FAIL, the plan names no spare or net")

    # Write the wire segments above M1 and a box round each spare, for the overlay
    segments = set()
    for name in sorted(nets):
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"picture: FAIL, no net {name}")
        if net.getWire() is None:
            continue
        for layer, x0, y0, x1, y1 in wire_boxes(odb, net.getWire()):
            if layer.getType() == "ROUTING" and layer.getName() != "M1":
                segments.add(pixels(x0, y0, x1, y1))
    with open(f"{reports}/metal_wires.draw", "w") as file:
        file.write(" ".join(sorted(segments)))
    boxes = []
    for name in cells:
        box = block.findInst(name).getBBox()
        boxes.append(pixels(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300))
    with open(f"{reports}/metal_cells.draw", "w") as file:
        file.write(" ".join(boxes))
    print(f"picture: {len(segments)} wire rectangles of {len(nets)} nets and {len(cells)} spare boxes written to {reports}")


if __name__ == "__main__":
    try:
        import odb
        import openroad
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-threads", "2", "-python", "-exit",
                               os.path.abspath(__file__), *sys.argv[1:]])
    main()
