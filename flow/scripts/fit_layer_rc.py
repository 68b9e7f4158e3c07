#!/usr/bin/env python3
# Layer RC fit for the routing stage

import argparse
import os
import pathlib
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"fit_layer_rc: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the sheet resistance of each layer's minimum-width wire from the extraction rules
def rule_resistance(rules):
    found = {}
    lines = rules.read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line)
        if not match:
            continue
        fields = lines[index + 2].split()
        if len(fields) != 4:
            fail(f"unexpected RESOVER entry '{lines[index + 2]}' in {rules}")
        found[f"M{match.group(1)}"] = float(fields[3])
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        fail(f"no RESOVER table for {', '.join(missing)} in {rules}")
    return found


# Sum each signal net's routed length by layer from the DEF
def routed_lengths(def_path):
    lengths = {}
    in_nets = False
    net = None
    text = []
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\d+\s+)?\(\s*(\d+)\s+(\d+)(?:\s+\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)")
    dbu = None
    with open(def_path) as stream:
        for line in stream:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                text = [stripped]
            elif net is not None:
                text.append(stripped)
            if net is not None and stripped.endswith(";"):
                layers = {}
                for match in segment.finditer(" ".join(text)):
                    layer, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    layers[layer] = layers.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
                if layers:
                    lengths[net] = layers
                net = None
    if dbu is None:
        fail(f"no UNITS DISTANCE in {def_path}")
    return {net: {layer: value / dbu for layer, value in layers.items()} for net, layers in lengths.items()}


# Read each net's total wire capacitance, in fF, from the SPEF
def net_capacitance(spef_path):
    names = {}
    totals = {}
    unit = None
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*") and re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                totals[names.get(key, key)] = float(total)
    if unit is None:
        fail(f"no *C_UNIT in {spef_path}")
    return {name: total * unit for name, total in totals.items()}


def main():
    parser = argparse.ArgumentParser(description="Fit the routing stage's layer RC to this design's extraction")
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("spef", help="SPEF extracted from the same layout")
    parser.add_argument("--rules", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/rcx_patterns.rules"))
    parser.add_argument("--out", default="flow/scripts/layer_rc.tcl")
    parser.add_argument("--source", required=True, help="the run that the DEF and SPEF come from, for the header")
    args = parser.parse_args()

    for path in (args.def_path, args.spef, args.rules):
        if not pathlib.Path(path).exists():
            fail(f"missing {path}")
    print(f"fit_layer_rc: reading {args.rules}", flush=True)
    resistance = rule_resistance(pathlib.Path(args.rules))
    print(f"fit_layer_rc: reading {args.def_path}", flush=True)
    lengths = routed_lengths(args.def_path)
    print(f"fit_layer_rc: reading {args.spef}", flush=True)
    capacitance = net_capacitance(args.spef)

    # Fit capacitance per um of each layer over the nets routed on M2 to M7 alone
    rows = []
    targets = []
    for raw, layers in lengths.items():
        name = raw.replace("\\", "")
        if name not in capacitance or set(layers) - set(LAYERS) or sum(layers.values()) < 5.0:
            continue
        rows.append([layers.get(layer, 0.0) for layer in LAYERS])
        targets.append(capacitance[name])
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets to fit")
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    fit, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    error = matrix @ fit - vector
    spread = numpy.sqrt(numpy.mean(error ** 2)) / numpy.mean(vector)
    if any(value <= 0 for value in fit):
        fail(f"non-positive capacitance in the fit: {fit}")
    print(f"fit_layer_rc: {len(rows)} nets, relative RMS error {spread:.3f}", flush=True)

    lines = [
        "# Layer RC for the routing stage",
        f"# Generated by flow/scripts/fit_layer_rc.py from the final DEF and SS SPEF of {args.source}; do not edit.",
        f"# Resistance is the extraction rules' minimum-width figure. Capacitance is a least-squares fit of",
        f"# {len(rows)} routed nets' extracted capacitance to their length on each layer (RMS error {spread:.1%}).",
    ]
    for layer, value in zip(LAYERS, fit):
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5E} -capacitance {value:.5E}")
        print(f"fit_layer_rc: {layer} {resistance[layer] * 1000:.1f} ohm/um {value:.4f} fF/um", flush=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"fit_layer_rc: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
