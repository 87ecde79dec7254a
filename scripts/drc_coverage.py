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


def tech_rules(lef_path):
    lef = open(lef_path).read()
    widths = {name: float(width) for name, width in re.findall(
        r"^LAYER (\S+)\s.*?^\s*WIDTH ([\d.]+) ;.*?^END \1", lef, re.S | re.M)}
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.S | re.M):
        boxes = [tuple(float(v) for v in box) for box in re.findall(
            r"RECT (\S+) (\S+) (\S+) (\S+) ;", body)]
        if boxes:
            vias[name] = boxes
    return widths, vias


def def_vias(text, units):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        rects = re.findall(r"RECT \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        if rects:
            vias[name] = [tuple(int(v) / units for v in rect) for rect in rects]
            continue
        cut = re.search(r"CUTSIZE (\d+) (\d+)", body)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", body)
        enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
        cut_x, cut_y = (int(v) for v in cut.groups())
        space_x, space_y = (int(v) for v in spacing.groups()) if spacing else (0, 0)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        enclose = [int(v) for v in enclosure.groups()] if enclosure else [0, 0, 0, 0]
        grow_x, grow_y = max(enclose[0], enclose[2]), max(enclose[1], enclose[3])
        vias[name] = [tuple(v / units for v in (-half_x - grow_x, -half_y - grow_y,
                                                 half_x + grow_x, half_y + grow_y))]
    return vias


def net_boxes(def_path, tech_lef, nets):
    """Boxes in um of the routing of the named nets, each with its layer."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias = tech_rules(tech_lef)
    vias.update(def_vias(text, units))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?)^\s*;", section.group(1) if section else "", re.S | re.M):
        rules[name] = {layer: int(width) / units
                       for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}

    nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    boxes = {}
    for statement in re.split(r";\s*\n", nets_text):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        net_widths = dict(widths, **rules.get(rule.group(1), {})) if rule else widths
        found = boxes.setdefault(net, [])
        for path in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)(?=\bNEW\b|\+|$)",
                               statement, re.S):
            tokens = path.replace("(", " ( ").replace(")", " ) ").split()
            layer, index, point = tokens[0], 1, None
            width = net_widths.get(layer, 0.0)
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = point[0] if values[0] == "*" else int(values[0]) / units
                    y = point[1] if values[1] == "*" else int(values[1]) / units
                    if point is not None:
                        half = width / 2
                        found.append((layer, (min(point[0], x) - half, min(point[1], y) - half,
                                              max(point[0], x) + half, max(point[1], y) + half)))
                    point, index = (x, y), end + 1
                elif token == "RECT":
                    dx0, dy0, dx1, dy1 = (int(v) / units for v in tokens[index + 2:index + 6])
                    found.append((layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)))
                    index += 7
                elif token == "TAPER":
                    width, index = widths.get(layer, 0.0), index + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "VIRTUAL":
                    end = tokens.index(")", index)
                    point, index = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units), end + 1
                elif token in vias:
                    via = vias[token]
                    found.append((token, (point[0] + min(b[0] for b in via), point[1] + min(b[1] for b in via),
                                          point[0] + max(b[2] for b in via), point[1] + max(b[3] for b in via))))
                    index += 1
                elif token in ("N", "R90", "R180", "R270", "FN", "FS", "FE", "FW"):
                    # A turned via is taken as a square that holds it in every orientation.
                    if token != "N":
                        name, (vx0, vy0, vx1, vy1) = found[-1]
                        reach = max(abs(vx0 - point[0]), abs(vy0 - point[1]), abs(vx1 - point[0]), abs(vy1 - point[1]))
                        found[-1] = (name, (point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach))
                    index += 1
                else:
                    sys.exit(f"drc_coverage: {net}: cannot read '{token}' in its routing")
    missing = sorted(set(nets) - set(boxes))
    if missing:
        sys.exit(f"drc_coverage: nets not in {def_path}: {' '.join(missing)}")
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
    parser.add_argument("--nets", help="file of net names; list the windows that their wires touch")
    parser.add_argument("--tech-lef", help="technology LEF, for wire widths and vias (with --nets)")
    args = parser.parse_args()
    if args.nets and not args.tech_lef:
        parser.error("--nets needs --tech-lef")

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

    # windows of the named nets' wires
    if args.nets:
        nets = [line.split()[0] for line in open(args.nets) if line.strip()]
        touched = {}
        for net, boxes in net_boxes(args.def_path, args.tech_lef, set(nets)).items():
            for layer, (bx0, by0, bx1, by1) in boxes:
                first_column, last_column = int(bx0 // (width / columns)), int(bx1 // (width / columns))
                first_row, last_row = int(by0 // (height / rows)), int(by1 // (height / rows))
                for column in range(max(0, first_column), min(columns - 1, last_column) + 1):
                    for row in range(max(0, first_row), min(rows - 1, last_row) + 1):
                        wx0, wy0 = column * width / columns, row * height / rows
                        if bx0 < wx0 + width / columns and bx1 > wx0 and by0 < wy0 + height / rows and by1 > wy0:
                            entry = touched.setdefault((column, row), (set(), set()))
                            entry[0].add(net)
                            entry[1].add(layer)
        checked = [window for window in touched if window in union]
        print(f"wires of {len(nets)} nets: {len(touched)} windows, {len(checked)} checked")
        for column, row in sorted(touched, key=lambda window: (-window[1], window[0])):
            names, layers = touched[(column, row)]
            by = [label for label, windows in covered.items() if (column, row) in windows]
            print(f"  window {column},{row} x {column * width / columns:.2f}-{(column + 1) * width / columns:.2f} "
                  f"y {row * height / rows:.2f}-{(row + 1) * height / rows:.2f}: {len(names)} nets, "
                  f"{' '.join(sorted(layers))}; " + (f"checked by {' '.join(by)}" if by else "not checked"))


if __name__ == "__main__":
    main()
