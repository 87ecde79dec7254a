#!/usr/bin/env python3
"""Hold cells of the routed top, grouped by the path that each one sits on"""

import argparse
import collections
import re
import sys

import netlist

# Cells that pass a signal on unchanged, which the trace walks through
PASSING = re.compile(r"^(BUF|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder of the kit's cell models")
parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its pin directions")
parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold cells")
parser.add_argument("--list", help="file for one line per hold cell")
parser.add_argument("netlist", help="the top's routed netlist")
arguments = parser.parse_args()

top = netlist.read([arguments.netlist])["eumelanin_pfe"]
outputs = netlist.output_pins(arguments.models)


def lef_pins(path):
    """macro -> {pin: (direction, bit indices)} from a LEF file"""
    macros = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = macros.setdefault(words[1], {})
        elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
            found = re.match(r"(.*)\[(\d+)\]$", pin)
            base, index = (found.group(1), int(found.group(2))) if found else (pin, None)
            direction, indices = macro.get(base, (words[1], []))
            if index is not None:
                indices.append(index)
            macro[base] = (direction, indices)
            pin = None
    return macros


macros = {}
for path in arguments.macro_lef:
    macros.update(lef_pins(path))


def pin_bits(cell, pin, nets):
    """(pin bit name, net, is output) of one instance pin"""
    if cell in macros:
        direction, indices = macros[cell].get(pin, ("INPUT", []))
        names = [f"{pin}[{index}]" for index in sorted(indices, reverse=True)] if indices else [pin]
        return [(name, net, direction == "OUTPUT") for name, net in zip(names, nets)]
    return [(pin, net, pin in outputs.get(netlist.rvt_name(cell), ())) for net in nets]


# Drivers and loads of every net, as (kind, instance or port, pin, cell)
drivers = {}
loads = collections.defaultdict(list)
cells = {}
for port, (direction, width) in top.ports.items():
    for bit in ([port] if width == 1 else [f"{port}[{index}]" for index in range(width)]):
        if direction == "input":
            drivers[bit] = ("port", bit, "", "")
        else:
            loads[bit].append(("port", bit, "", ""))
for cell, name, pins in top.instances:
    cells[name] = (cell, pins)
    for pin, nets in pins.items():
        for bit, net, is_output in pin_bits(cell, pin, nets):
            if is_output:
                drivers[net] = ("cell", name, bit, cell)
            else:
                loads[net].append(("cell", name, bit, cell))


def kind(point):
    """What a trace stopped at: port, tile, sram, register or logic"""
    sort, name, pin, cell = point
    if sort == "port":
        return "port"
    if cell == "pfe_tile":
        return "tile"
    if cell in macros:
        return "sram"
    return "register" if REGISTER.match(cell) else "logic"


def backward(net):
    """The first driver behind a net that is no buffer or hold cell"""
    for _ in range(64):
        point = drivers.get(net)
        if point is None:
            return ("port", f"undriven {net}", "", "")
        if point[0] == "cell" and PASSING.match(point[3]):
            net = cells[point[1]][1]["A"][0]
            continue
        return point
    return ("port", f"loop at {net}", "", "")


def forward(net):
    """Every load ahead of a net, through buffers and hold cells"""
    ends = []
    front = [net]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for point in loads.get(net, []):
            if point[0] == "cell" and PASSING.match(point[3]):
                front.extend(cells[point[1]][1]["Y"])
            else:
                ends.append(point)
    return ends


def label(point):
    sort, name, pin, cell = point
    return name if sort == "port" else f"{name}/{pin}"


def group(start, ends):
    """Path group of a hold cell from its start point and end points"""
    start_name = start[1]
    if kind(start) == "port":
        if start_name.startswith("key_"):
            return "key inputs"
        if re.match(r"(scan_in|scan_en|test_mode)", start_name):
            return "scan and test inputs"
        if start_name.startswith("bist_"):
            return "memory test (BIST)"
    touched = [start] + ends
    if any(point[0] == "cell" and point[1].startswith("u_bist.") for point in touched):
        return "memory test (BIST)"
    if kind(start) == "tile" and ends and all(kind(end) == "tile" for end in ends):
        return "tile to tile"
    if kind(start) == "register" and ends and all(kind(end) == "register" and end[2] == "SI" for end in ends):
        return "other: scan shift"
    if kind(start) == "tile":
        return "other: from a tile"
    if any(kind(end) == "port" for end in ends):
        return "other: to an output"
    if ends and all(kind(end) == "register" for end in ends):
        return "other: into registers"
    return "other: inside the logic"


rows = []
for cell, name, pins in top.instances:
    if not name.startswith(arguments.prefix):
        continue
    start = backward(pins["A"][0])
    ends = forward(pins["Y"][0])
    rows.append((name, cell, group(start, ends), start, ends))

if not rows:
    print(f"no cells named {arguments.prefix}* in {arguments.netlist}")
    sys.exit(1)

# Summary by group, with the kinds of start and end points in each
print(f"{len(rows)} hold cells of {len(top.instances)} top cells in {arguments.netlist}")
by_group = collections.defaultdict(list)
for row in rows:
    by_group[row[2]].append(row)
order = ["key inputs", "scan and test inputs", "memory test (BIST)", "tile to tile", "other: scan shift",
         "other: from a tile", "other: to an output", "other: into registers", "other: inside the logic"]
for name in order:
    members = by_group.get(name, [])
    paths = collections.Counter(
        f"{kind(start)} to {'/'.join(sorted({kind(end) for end in ends})) or 'nothing'}"
        for _, _, _, start, ends in members)
    sizes = collections.Counter(cell for _, cell, _, _, _ in members)
    print(f"{name:26} {len(members):6}  {dict(paths.most_common())}  {dict(sorted(sizes.items()))}")

# Other hold cells that look like buffers: HB cells not named by the repair
stray = [name for cell, name, pins in top.instances if cell.startswith("HB") and not name.startswith(arguments.prefix)]
print(f"HB cells not named {arguments.prefix}*: {len(stray)}")

if arguments.list:
    with open(arguments.list, "w") as file:
        for name, cell, group_name, start, ends in rows:
            shown = ", ".join(sorted({label(end) for end in ends})[:4])
            file.write(f"{name}\t{cell}\t{group_name}\t{label(start)}\t{len(ends)}\t{shown}\n")
