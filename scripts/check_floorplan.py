#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

REPEATER = re.compile(r"^(BUF|INV|HB)")
failures = []


def check(name, ok, figure):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}", flush=True)
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (\{[^{}]*\}|[^\s{}]+)", text)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot parse '{text}'")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"{path} holds no block")
    return db, block


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def macro_slot(inst):
    path = inst.getName().replace("\\", "")
    match = re.search(r"bank[^0-9/]*([0-9]+)", path)
    if not match:
        raise SystemExit(f"macro {path} names no bank")
    numbers = re.findall(r"[0-9]+", path.replace(match.group(0), ""))
    if len(numbers) != 1:
        raise SystemExit(f"macro {path} names no single macro index")
    return int(match.group(1)), int(numbers[0])


def regions(block):
    core = block.getCoreArea()
    columns = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        bank, _ = macro_slot(inst)
        box = inst.getBBox()
        halo = inst.getTransformedHalo()
        edges = [box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax()]
        if bank in columns:
            old = columns[bank]
            edges = [min(old[0], edges[0]), min(old[1], edges[1]), max(old[2], edges[2]), max(old[3], edges[3])]
        columns[bank] = edges
    if sorted(columns) != [0, 1]:
        raise SystemExit(f"expected macro banks 0 and 1, found {sorted(columns)}")
    top = min(max(columns[0][3], columns[1][3]), core.yMax())
    return {
        "bank 0 column": (core.xMin(), core.yMin(), columns[0][2], top),
        "lane channel": (columns[0][2], core.yMin(), columns[1][0], top),
        "bank 1 column": (columns[1][0], core.yMin(), core.xMax(), top),
        "north strip": (core.xMin(), top, core.xMax(), core.yMax()),
    }


def region_of(spans, x, y):
    for name, (x0, y0, x1, y1) in spans.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(name):
            net = input_net(inst)
        else:
            return None
    return None


def data_source(flop):
    net = flop.findITerm("D").getNet()
    for _ in range(4):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.findITerm("SI") is not None:
            return ("flop", inst)
        if not REPEATER.match(inst.getMaster().getName()):
            return None
        net = input_net(inst)
    return None


def loads(net):
    """Pins and ports that a net reaches through repeaters."""
    pins, ports, other = [], [], []
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                stack.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
            elif inst.findITerm("SI") is not None:
                pins.append((inst, iterm.getMTerm().getName()))
            else:
                other.append(inst)
    return pins, ports, other


def check_start(settings, floorplan, slices_path):
    print(f"Start of global placement, from {floorplan} and {slices_path}", flush=True)
    _, block = load(floorplan)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    sites = {}
    if not os.path.exists(slices_path):
        raise SystemExit(f"missing slice record {slices_path}")
    with open(slices_path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit(f"{slices_path}: cannot parse '{line.strip()}'")
            sites[fields[0]] = (float(fields[4]), float(fields[5]))
    check("slice record", len(sites) > 0, f"{len(sites)} placed bits")
    spans = regions(block)
    demand = dict.fromkeys(spans, 0.0)
    total = 0.0
    patterns = settings["channel_cells"]
    for inst in block.getInsts():
        master = inst.getMaster()
        size = area(master, dbu)
        total += size
        name = inst.getName()
        if master.isBlock() or inst.isFixed():
            box = inst.getBBox()
            owner = region_of(spans, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        elif name in sites:
            x, y = sites[name]
            owner = region_of(spans, x * dbu + master.getWidth() // 2, y * dbu + master.getHeight() // 2)
        else:
            owner = "lane channel" if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) else "north strip"
        if owner:
            demand[owner] += size
    utilization = total / core_area
    target = float(settings["core_utilization"])
    check("utilization", abs(utilization - target) <= 0.01,
          f"{100 * utilization:.2f}% of {core_area:.1f} um2 (target {100 * target:.0f}% within 1 point)")
    tolerance = float(settings["region_tolerance"])
    for name, (x0, y0, x1, y1) in spans.items():
        region_area = (x1 - x0) * (y1 - y0) / dbu / dbu
        density = demand[name] / region_area
        check(f"start density, {name}", abs(density - utilization) <= tolerance,
              f"{100 * density:.2f}% of {region_area:.1f} um2, {100 * (density - utilization):+.2f} points")


def check_placed(settings, limits, placed):
    print(f"Placed database {placed}", flush=True)
    db, block = load(placed)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    grid = tech.getManufacturingGrid()
    spans = regions(block)
    print(f"  die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")

    # Placed density by region
    placed_area = dict.fromkeys(spans, 0.0)
    for inst in block.getInsts():
        box = inst.getBBox()
        owner = region_of(spans, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if owner:
            placed_area[owner] += area(inst.getMaster(), dbu)
    for name, (x0, y0, x1, y1) in spans.items():
        region_area = (x1 - x0) * (y1 - y0) / dbu / dbu
        print(f"  placed density, {name}: {100 * placed_area[name] / region_area:.2f}% of {region_area:.1f} um2")

    # Macros: orientation, flush columns, band pitch, grids and keep-outs
    rows = list(block.getRows())
    row_height = rows[0].getSite().getHeight()
    pitch = int(settings["macro_pitch_rows"]) * row_height
    side_min = round(float(settings["macro_halo_min"]) * dbu)
    top_min = round(float(settings["macro_top_halo_min"]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    slots = set()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in macros:
        bank, band = macro_slot(inst)
        slots.add((bank, band))
        box = inst.getBBox()
        label = f"macro bank {bank} band {band}"
        orient = inst.getOrient()
        want = "MY" if bank == 0 else "R0"
        check(f"{label} orientation", orient == want, f"{orient} (pins face {'east' if bank == 0 else 'west'} with {want})")
        edge = box.xMin() - core.xMin() if bank == 0 else core.xMax() - box.xMax()
        check(f"{label} flush", edge == 0, f"{edge / dbu:.3f} um from the {'west' if bank == 0 else 'east'} core edge")
        offset = box.yMin() - core.yMin() - band * pitch
        check(f"{label} band", offset == 0, f"y {box.yMin() / dbu:.3f} um, {offset / dbu:+.3f} um from band {band}")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0 and (box.yMin() - core.yMin()) % row_height == 0
        check(f"{label} grid", on_grid, f"origin ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um")
        check(f"{label} status", inst.isFixed(), inst.getPlacementStatus())
        halo = inst.getTransformedHalo()
        pin_side = halo.xMax() if bank == 0 else halo.xMin()
        check(f"{label} halo", pin_side >= side_min and halo.yMin() >= top_min and halo.yMax() >= top_min,
              f"{pin_side / dbu:.3f} um on the pin side, {halo.yMin() / dbu:.3f} and {halo.yMax() / dbu:.3f} um below and above")
        keep = (max(core.xMin(), box.xMin() - halo.xMin()), max(core.yMin(), box.yMin() - halo.yMin()),
                min(core.xMax(), box.xMax() + halo.xMax()), min(core.yMax(), box.yMax() + halo.yMax()))
        inside_rows = [row for row in rows if row.getBBox().xMin() < keep[2] and keep[0] < row.getBBox().xMax()
                       and row.getBBox().yMin() < keep[3] and keep[1] < row.getBBox().yMax()]
        inside_cells = [cell for cell in cells if cell.getBBox().xMin() < keep[2] and keep[0] < cell.getBBox().xMax()
                        and cell.getBBox().yMin() < keep[3] and keep[1] < cell.getBBox().yMax()]
        check(f"{label} keep-out", not inside_rows and not inside_cells,
              f"{len(inside_rows)} rows and {len(inside_cells)} cells inside the halo")
    check("macro set", len(slots) == len(macros) == 8, f"{len(macros)} macros in {len(slots)} bank and band slots")

    # Pins by edge, band and layer
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    def members(patterns):
        found = []
        for pattern in patterns:
            group = [name for name in ports if fnmatch.fnmatchcase(name, pattern) or name.startswith(pattern + "[")]
            if not group:
                raise SystemExit(f"no port matches {pattern}")
            found += group
        return found
    def pin_box(name):
        boxes = [box for bpin in ports[name].getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"port {name} has {len(boxes)} pin shapes")
        return boxes[0]
    def edge_of(box):
        if box.xMin() == die.xMin():
            return "west"
        if box.xMax() == die.xMax():
            return "east"
        if box.yMin() == die.yMin():
            return "south"
        if box.yMax() == die.yMax():
            return "north"
        return "inside"
    column_top = spans["bank 0 column"][3]
    expected = {}
    for side, key in (("west", "west_band_ports"), ("east", "east_band_ports")):
        for name in members(settings[key]):
            expected[name] = (side, int(re.search(r"\[(\d+)\]$", name).group(1)) // 32)
    for side, key in (("west", "west_north_ports"), ("east", "east_north_ports")):
        for name in members(settings[key]):
            expected[name] = (side, "north strip")
    for name in members(settings["north_ports"]):
        expected[name] = ("north", None)
    for name in members(settings["south_ports"]):
        expected[name] = ("south", None)
    expected[settings["corner_clock"]] = ("south", "corner")
    signal_ports = [name for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND")]
    missing = sorted(set(signal_ports) - set(expected))
    check("pin assignment", not missing, f"{len(signal_ports)} signal ports, unassigned: {' '.join(missing) or 'none'}")
    misplaced = []
    for name, (side, where) in sorted(expected.items()):
        box = pin_box(name)
        layer = box.getTechLayer().getName()
        edge = edge_of(box)
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        wrong = edge != side
        if isinstance(where, int):
            wrong |= not (core.yMin() + where * pitch <= y < core.yMin() + (where + 1) * pitch)
        elif where == "north strip":
            wrong |= y < column_top
        elif where == "corner":
            wrong |= not (spans["bank 0 column"][0] <= x < spans["bank 0 column"][2])
        if edge in ("west", "east") and y < column_top and layer != "M6":
            wrong = True
        if wrong:
            misplaced.append(f"{name} ({edge}, {layer}, {x / dbu:.2f} {y / dbu:.2f})")
    check("pin sides and bands", not misplaced,
          f"{len(expected)} pins checked, {len(misplaced)} misplaced {' '.join(misplaced[:8])}")

    # Routing and supply layers against the settings and the locked limits
    low, high = settings["signal_layers"].split("-")
    low_level = tech.findLayer(low).getRoutingLevel()
    high_level = tech.findLayer(high).getRoutingLevel()
    check("signal routing layers", (block.getMinRoutingLayer(), block.getMaxRoutingLayer()) == (low_level, high_level),
          f"database M{block.getMinRoutingLayer()} to M{block.getMaxRoutingLayer()}, settings {low} to {high}")
    check("limits top layer", limits["routing"]["top_layer"] == high,
          f"limits {limits['routing']['top_layer']}, settings {high}")
    supply_layer = settings["supply_pin_layer"]
    check("limits supply layer", limits["routing"]["top_supply_layer"] == supply_layer,
          f"limits {limits['routing']['top_supply_layer']}, settings {supply_layer}")
    off_layer = []
    for name in signal_ports:
        level = pin_box(name).getTechLayer().getRoutingLevel()
        if not low_level <= level <= high_level:
            off_layer.append(name)
    check("signal pin layers", not off_layer, f"{len(off_layer)} pins outside {low} to {high} {' '.join(off_layer[:8])}")
    for net_name in ("VDD", "VSS"):
        bterm = ports.get(net_name)
        layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}) if bterm else []
        check(f"{net_name} pin layers", layers == [supply_layer], f"{' '.join(layers) or 'no pins'}")
    # Via patches (DRCFILL) stand on the layers between; straps and rails must not
    grid_layers, patches = set(), 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"no {net_name} net")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if box.getWireShapeType() == "DRCFILL":
                    patches += 1
                else:
                    grid_layers.add(box.getTechLayer().getName())
    check("power grid layers", grid_layers == {"M1", "M2", "M5", "M8", "M9"},
          f"straps and rails on {' '.join(sorted(grid_layers))}, {patches} via patches")

    # Scan chains
    flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
    domain = {inst.getName(): clock_root(inst) for inst in flops}
    clocks = settings["scan_clocks"]
    count = int(settings["scan_chains"])
    unclocked = [name for name, root in domain.items() if root not in clocks]
    check("scan flop clocks", not unclocked, f"{len(flops)} scan flops, {len(unclocked)} not on a scan clock")
    chains = []
    for index in range(count):
        port = ports.get(f"scan_in[{index}]")
        chain, end, fault = [], None, None
        net = port.getNet() if port else None
        for _ in range(len(flops) + 1):
            if net is None:
                fault = "open"
                break
            pins, outs, _ = loads(net)
            scan_pins = [inst for inst, pin in pins if pin == "SI"]
            scan_outs = [name for name in outs if name.startswith("scan_out")]
            if len(scan_pins) + len(scan_outs) != 1:
                fault = f"{len(scan_pins)} scan inputs and {len(scan_outs)} scan outputs after {len(chain)} flops"
                break
            if scan_outs:
                end = scan_outs[0]
                break
            chain.append(scan_pins[0])
            net = scan_pins[0].findITerm("QN").getNet()
        ok = fault is None and end == f"scan_out[{index}]"
        roots = {domain[inst.getName()] for inst in chain}
        check(f"scan chain {index}", ok and roots == {clocks[index]},
              f"{len(chain)} flops on {' '.join(sorted(str(root) for root in roots)) or 'none'}, ends at {end or fault}")
        chains.append(chain)
    stitched = [inst.getName() for chain in chains for inst in chain]
    check("scan coverage", len(stitched) == len(set(stitched)) == len(flops),
          f"{len(set(stitched))} of {len(flops)} scan flops stitched, {len(stitched) - len(set(stitched))} repeated")
    for clock in sorted(set(clocks)):
        lengths = [len(chains[index]) for index in range(count) if clocks[index] == clock]
        check(f"scan balance, {clock}", max(lengths) - min(lengths) <= 2, " ".join(map(str, lengths)))

    # Synchronizers: a first stage is followed by its second stage and feeds nothing else
    position = {}
    for index, chain in enumerate(chains):
        for place, inst in enumerate(chain):
            position[inst.getName()] = (index, place)
    pairs, broken = 0, []
    for flop in flops:
        source = data_source(flop)
        if source is None:
            continue
        kind, origin = source
        if kind == "flop":
            if domain[origin.getName()] == domain[flop.getName()]:
                continue
        elif origin not in settings["async_ports"]:
            continue
        pins, outs, other = loads(flop.findITerm("QN").getNet())
        seconds = {inst.getName() for inst, pin in pins if pin == "D"}
        if len(seconds) != 1:
            continue
        second = seconds.pop()
        if domain[second] != domain[flop.getName()]:
            continue
        pairs += 1
        index, place = position.get(flop.getName(), (None, None))
        chain = chains[index] if index is not None else []
        follows = place is not None and place + 1 < len(chain) and chain[place + 1].getName() == second
        alone = not outs and not other and {inst.getName() for inst, _ in pins} == {second}
        if not (follows and alone):
            broken.append(flop.getName())
    check("synchronizer stages", pairs > 0 and not broken,
          f"{pairs} first stages, {len(broken)} not followed only by their second stage {' '.join(broken[:4])}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    build = os.environ.get("BUILD", "build/cre")
    parser.add_argument("--settings", default="flow/scripts/settings.tcl")
    parser.add_argument("--limits", default="signoff/cre.limits.toml")
    parser.add_argument("--floorplan", default=f"{build}/db/2_floorplan.odb")
    parser.add_argument("--placed", default=f"{build}/db/3_place.odb")
    parser.add_argument("--slices", default=f"{build}/slices.tsv")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    check_start(settings, args.floorplan, args.slices)
    check_placed(settings, limits, args.placed)
    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"check_floorplan: FAIL, {stop.code}", flush=True)
            sys.exit(1)
        raise
    except Exception as error:
        print(f"check_floorplan: FAIL, {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
