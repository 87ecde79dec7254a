#!/usr/bin/env python3
"""DRC windows covered by sign-off runs, and what the rest of the die holds.

Each run's drc folder keeps one GDS a window, its shapes clipped to the
window. A window is found from the bounding box of the via layers there,
since a via lies wholly within the window that holds it.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb

VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


def die_and_macros(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    return (x0, y0, x1, y1), units


def macro_boxes(lef_paths, def_path, units):
    sizes = {}
    for path in lef_paths:
        lef = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", lef, re.S):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            boxes.append((name, master, (x, y, x + width, y + height)))
    return boxes


def window_of(path, columns, rows, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += kdb.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        raise ValueError(f"{path}: no via in the window")
    box = box.to_dtype(layout.dbu)
    column = min(columns - 1, int(box.center().x / (width / columns)))
    row = min(rows - 1, int(box.center().y / (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro of the level")
    parser.add_argument("--label", action="append", default=[], help="NAME=RUN_FOLDER")
    args = parser.parse_args()

    (x0, y0, x1, y1), units = die_and_macros(args.def_path)
    width, height = x1 - x0, y1 - y0
    columns, rows = math.ceil(width / 10 - 1e-9), math.ceil(height / 10 - 1e-9)
    macros = macro_boxes(args.lef, args.def_path, units)
    covered = {}
    for item in args.label:
        label, folder = item.split("=", 1)
        files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not files:
            sys.exit(f"drc_coverage: {folder}: no window GDS")
        windows = set()
        for path in files:
            try:
                windows.add(window_of(path, columns, rows, width, height))
            except (OSError, RuntimeError, ValueError) as error:
                sys.exit(f"drc_coverage: {error}")
        if len(windows) != len(files):
            sys.exit(f"drc_coverage: {folder}: {len(files)} window files, {len(windows)} windows")
        covered[label] = windows
        print(f"{label}: {len(windows)} windows")

    union = set().union(*covered.values())
    total = columns * rows
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%), "
          f"{columns} x {rows} of {width / columns:.2f} x {height / rows:.2f} um")

    kinds = {}
    for column in range(columns):
        for row in range(rows):
            if (column, row) in union:
                continue
            wx0, wy0 = column * width / columns, row * height / rows
            wx1, wy1 = wx0 + width / columns, wy0 + height / rows
            inside = [(name, master) for name, master, (mx0, my0, mx1, my1) in macros
                      if mx0 < wx1 and mx1 > wx0 and my0 < wy1 and my1 > wy0]
            masters = sorted({master for _, master in inside})
            whole = [name for name, master, (mx0, my0, mx1, my1) in macros
                     if mx0 <= wx0 and mx1 >= wx1 and my0 <= wy0 and my1 >= wy1]
            if whole:
                kind = f"inside {masters[0]}"
            elif inside:
                kind = "edge of " + " and ".join(masters)
            else:
                kind = "standard cells only"
            kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"unchecked, {kind}: {count}")

    print("map (rows from the top; # checked, . not)")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in union else "." for column in range(columns)))


if __name__ == "__main__":
    main()
