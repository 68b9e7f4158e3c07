#!/usr/bin/env python3
# Mask change list

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

METAL = re.compile(r"^[MV]([1-9][0-9]*)$")
TILE_UM = 20.0
THREADS = 4


class LayerMapError(Exception):
    pass


def fail(message):
    print(f"masks: FAIL, {message}", flush=True)
    sys.exit(1)


def platform_folder():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise LayerMapError("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    return os.path.join(flow, "platforms", "asap7")


def read_layer_map():
    # Name every layer/datatype from the platform's KLayout files
    folder = os.path.join(platform_folder(), "KLayout")
    properties = os.path.join(folder, "asap7.lyp")
    technology = os.path.join(folder, "asap7.lyt")
    names = {}
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerMapError(f"cannot read {properties}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        if source is None:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        raise LayerMapError(f"{properties} names no layer")

    # Add the reader's map of the technology file for layers that the properties omit
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerMapError(f"cannot read {technology}: {error}")
    mapped = 0
    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
            mapped += 1
    if not mapped:
        raise LayerMapError(f"{technology} has no layer map entry")
    return names, [properties, technology]


def classify(name):
    # Metal and via from M1 and V1 up, with their pins, labels and blockages
    if name is None:
        return "base"
    stem = re.split(r"[\s.]+", name.strip())[0]
    return "metal" if METAL.match(stem) else "base"


def read_gds(path, top_name):
    print(f"masks: reading {path}", flush=True)
    start = time.time()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    print(f"masks: {path}: {layout.cells()} cells, {len(layers)} layers, dbu {layout.dbu} um, {time.time() - start:.1f} s", flush=True)
    return layout, top, layers


def flat_shapes(layout, top, index):
    if index is None:
        return kdb.Region(), kdb.Texts()
    return kdb.Region(top.begin_shapes_rec(index)), kdb.Texts(top.begin_shapes_rec(index))


def tiled_xor(first, second, dbu):
    # Merge the result, because each tile cuts the polygons that cross its edges
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", first)
    processor.input("b", second)
    result = kdb.Region()
    processor.output("x", result)
    processor.queue("_output(x, a ^ b)")
    processor.execute("masks xor")
    return result.merged()


def text_changes(first, second):
    # Count labels by string and position, since a region drops text
    def labels(texts):
        return collections.Counter((text.string, text.x, text.y) for text in texts.each())

    old, new = labels(first), labels(second)
    return sum(((old - new) + (new - old)).values())


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two releases.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="cre_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    for path in (args.old, args.new):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    try:
        names, sources = read_layer_map()
    except LayerMapError as error:
        fail(f"unreadable layer map, {error}")
    print(f"masks: {len(names)} layer names from {', '.join(sources)}", flush=True)

    # Read both layouts
    old_layout, old_top, old_layers = read_gds(args.old, args.top)
    new_layout, new_top, new_layers = read_gds(args.new, args.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ, {old_layout.dbu} um against {new_layout.dbu} um")
    dbu = old_layout.dbu

    # Classify every layer that occurs in either file
    keys = sorted(set(old_layers) | set(new_layers))
    unknown = [key for key in keys if key not in names]
    classes = {key: classify(names.get(key)) for key in keys}
    print("masks: classification, metal from M1 and V1 up with their pins, labels and blockages, base for every other layer",
          flush=True)
    for kind in ("base", "metal"):
        listed = [f"{k[0]}/{k[1]} {names.get(k, 'unknown')}" for k in keys if classes[k] == kind]
        print(f"masks:   {kind}: {', '.join(listed) or 'none'}", flush=True)
    for key in unknown:
        print(f"masks: layer {key[0]}/{key[1]} is not in the layer map, counted as a base layer", flush=True)

    # XOR each layer
    rows = []
    for number, key in enumerate(keys, 1):
        layer_start = time.time()
        old_region, old_texts = flat_shapes(old_layout, old_top, old_layers.get(key))
        new_region, new_texts = flat_shapes(new_layout, new_top, new_layers.get(key))
        old_count = old_region.count() + old_texts.count()
        new_count = new_region.count() + new_texts.count()
        difference = tiled_xor(old_region, new_region, dbu)
        area = difference.area() * dbu * dbu
        polygons = difference.count()
        texts = text_changes(old_texts, new_texts)
        differs = polygons > 0 or texts > 0
        label = names.get(key, "unknown")
        rows.append((key, label, classes[key], old_count, new_count, area, polygons, texts, differs))
        print(f"masks: [{number}/{len(keys)}] {key[0]}/{key[1]} {label} ({classes[key]}): {old_count} and {new_count} shapes, "
              f"XOR {area:.4f} um2 in {polygons} polygons, {texts} text changes, {time.time() - layer_start:.1f} s", flush=True)

    # Sort the differences
    def listing(selected):
        return ", ".join(f"{r[0][0]}/{r[0][1]} {r[1]}" for r in selected) or "none"
    changed = [r for r in rows if r[8]]
    base_changed = [r for r in changed if r[2] == "base"]
    metal_changed = [r for r in changed if r[2] == "metal"]
    first_metal = [r for r in changed if re.split(r"[\s.]+", r[1])[0] == "M1"]
    m1_line = f"M1 differs: {'yes, ' + listing(first_metal) if first_metal else 'no'}"
    if base_changed:
        verdict = f"masks: FAIL, base layers differ: {listing(base_changed)}"
    else:
        verdict = f"masks: PASS, {len(changed)} layers differ: {listing(changed)}"

    # Write the report
    lines = ["Mask change list", "",
             f"old: {args.old}", f"new: {args.new}", f"top cell: {args.top}, dbu {dbu} um",
             f"layer map: {', '.join(sources)}", "",
             f"{'layer':<8} {'name':<18} {'class':<6} {'old shapes':>11} {'new shapes':>11} "
             f"{'XOR um2':>12} {'XOR polygons':>13} {'text changes':>13}"]
    for key, label, kind, old_count, new_count, area, polygons, texts, _ in rows:
        lines.append(f"{f'{key[0]}/{key[1]}':<8} {label:<18} {kind:<6} {old_count:>11} {new_count:>11} "
                     f"{area:>12.4f} {polygons:>13} {texts:>13}")
    lines += ["",
              f"Base layers that differ: {listing(base_changed)}",
              f"Metal layers that differ: {listing(metal_changed)}",
              m1_line,
              f"Layers not in the layer map, counted as base: {', '.join(f'{k[0]}/{k[1]}' for k in unknown) or 'none'}",
              "", verdict[len('masks: '):]]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"masks: {m1_line}", flush=True)
    print(f"masks: report in {args.out}, {time.time() - start:.1f} s in all", flush=True)
    print(verdict, flush=True)
    sys.exit(1 if base_changed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
