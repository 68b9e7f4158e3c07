#!/usr/bin/env python3
# DRC window coverage

"""Lists the 10 um windows that each sign-off DRC draw checked, and their union.

usage: $PYTHON_EXE scripts/drc_windows.py [--need FILE] DRAW_FOLDER... > runs/drc_windows.txt

Each DRAW_FOLDER is the --out folder of a `signoff run --only drc --seed N` run. The window of
each cut is found from the cut's own shapes, which reach at most 0.6 um past its edges.
"""

import glob
import json
import os
import sys

import klayout.db as db

COLUMNS, LINES = 10, 17


def edge(low, high, pitch):
    """Take the window index from whichever cut edge lies nearer a grid line."""
    first = low / pitch
    last = high / pitch - 1
    if abs(first - round(first)) <= abs(last + 1 - round(last + 1)):
        return round(first)
    return round(last)


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    right = top_edge = 1e9
    left = bottom = -1e9
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            right = min(right, box.right)
            left = max(left, box.left)
            top_edge = min(top_edge, box.top)
            bottom = max(bottom, box.bottom)
            shapes.next()
    column = edge(right + 0.6, left - 0.6, width / COLUMNS)
    line = edge(top_edge + 0.6, bottom - 0.6, height / LINES)
    return column, line


def main():
    width, height = 96.66, 161.46
    covered = {}
    folders = sys.argv[1:]
    needed = None
    if folders[:1] == ["--need"]:
        with open(folders[1]) as file:
            needed = [tuple(int(v) for v in line.split()[0].split(",")) for line in file
                      if line.strip() and not line.startswith("#")]
        if not needed:
            sys.exit(f"drc_windows: FAIL, {folders[1]} lists no window")
        folders = folders[2:]
    if not folders:
        sys.exit("drc_windows: FAIL, no draw folder given")
    print(f"DRC windows of the {width} x {height} um die, {COLUMNS} columns by {LINES} lines")
    for folder in folders:
        report = json.load(open(os.path.join(folder, "report.json")))
        drc = report["checks"].get("drc")
        if drc is None:
            sys.exit(f"drc_windows: FAIL, {folder} has no drc check")
        figures = drc["figures"]
        cuts = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        windows = [window_of(cut, width, height) for cut in cuts]
        if len(set(windows)) != len(windows):
            sys.exit(f"drc_windows: FAIL, {folder}: two cuts read as one window")
        for window in windows:
            covered.setdefault(window, []).append(os.path.basename(folder.rstrip("/")))
        print(f"{os.path.basename(folder.rstrip('/'))}: {drc['status']}, {len(windows)} windows, "
              f"{figures['drc_violations']['value']} violations, "
              f"{figures['drc_stock_markers']['value']} stock markers")
    print(f"union: {len(covered)} of {COLUMNS * LINES} windows")
    print("map, north at the top (number of draws that checked each window):")
    for line in reversed(range(LINES)):
        print("  " + " ".join(f"{len(covered.get((column, line), [])):2d}" for column in range(COLUMNS)))
    missing = [(c, l) for l in range(LINES) for c in range(COLUMNS) if (c, l) not in covered]
    print("not checked: " + (" ".join(f"{c},{l}" for c, l in missing) or "none"))
    if needed is not None:
        left = [window for window in needed if window not in covered]
        print(f"needed: {len(needed) - len(left)} of {len(needed)} listed windows checked")
        print("needed and not checked: " + (" ".join(f"{c},{l}" for c, l in left) or "none"))


if __name__ == "__main__":
    main()
