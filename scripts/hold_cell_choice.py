#!/usr/bin/env python3
"""Delay per area and per power of the kit's hold cells and small buffers

Reads the kit's Liberty of one corner (gzip or plain), and for each cell
named on the command line gives its area, leakage, the mean of its rise and
fall delay and of its rise and fall internal energy at one input slew and
one load (bilinear in the tables), and the delay per unit area and per unit
of leakage and energy. Leakage is given in nW (the library's pW / 1000),
energy in the library's own unit of internal power. A report for the hold repair's choice of cells; it
judges nothing.
"""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """The text of the braced group that opens at or after start"""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(text, name):
    """(index_1, index_2, rows) of the first table called name in text"""
    found = re.search(r"\b" + name + r"\s*\(", text)
    if not found:
        raise ValueError(f"no {name} table")
    body = block(text, found.end())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
    return index_1, index_2, rows


def interpolate(axis, value):
    for low in range(len(axis) - 1):
        if axis[low] <= value <= axis[low + 1] or low == len(axis) - 2:
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])
    return 0, 0.0


def lookup(tables, slew, load):
    index_1, index_2, rows = tables
    row, row_part = interpolate(index_1, slew)
    column, column_part = interpolate(index_2, load)
    top = rows[row][column] * (1 - column_part) + rows[row][column + 1] * column_part
    bottom = rows[row + 1][column] * (1 - column_part) + rows[row + 1][column + 1] * column_part
    return top * (1 - row_part) + bottom * row_part


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--slew", type=float, default=10.0, help="input slew, in the library's time unit")
parser.add_argument("--load", type=float, default=0.72, help="load, in the library's capacitance unit")
parser.add_argument("liberty", help="the kit's Liberty file of one corner")
parser.add_argument("cells", nargs="+")
arguments = parser.parse_args()

text = read(arguments.liberty)
print(f"{arguments.liberty}: input slew {arguments.slew}, load {arguments.load}")
print(f"{'cell':24} {'area um2':>9} {'leak nW':>8} {'delay ps':>9} {'energy':>10} "
      f"{'ps/um2':>8} {'ps/nW':>7} {'ps/energy':>10}")
failed = False
for cell in arguments.cells:
    found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not found:
        print(f"{cell}: not in this library")
        failed = True
        continue
    body = block(text, found.end())
    area = float(re.search(r"\barea\s*:\s*([0-9.eE-]+)", body).group(1))
    # The state-independent leakage group, summed over the supply pins
    leakage = 0.0
    for group in re.finditer(r"\bleakage_power\s*\(\s*\)", body):
        entry = block(body, group.end())
        if "when" not in entry:
            leakage += float(re.search(r"\bvalue\s*:\s*([0-9.eE-]+)", entry).group(1))
    leakage /= 1000.0
    pin = re.search(r"\bpin\s*\(\s*\"?Y\"?\s*\)", body)
    output = block(body, pin.end())
    delay = sum(lookup(table(output, kind), arguments.slew, arguments.load) for kind in ("cell_rise", "cell_fall")) / 2
    energy = sum(lookup(table(output, kind), arguments.slew, arguments.load) for kind in ("rise_power", "fall_power")) / 2
    print(f"{cell:24} {area:9.4f} {leakage:8.3f} {delay:9.2f} {energy:10.4f} "
          f"{delay / area:8.1f} {delay / leakage if leakage else float('inf'):7.2f} {delay / energy if energy else float('inf'):10.1f}")
sys.exit(1 if failed else 0)
