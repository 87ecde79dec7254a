#!/usr/bin/env python3
"""Spare cells of a layout held to their group mix, tie-offs, places, capacity bars and rails"""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

from cell_counts import kind_of

SPARE = re.compile(r"spare_g(\d\d)_([a-z]+)(\d+)$")
TIE_NET = re.compile(r"spare_g(\d\d)_tie_lo$")
ROLES = {
    "flop": r"SDF|DFF", "nand": r"NAND", "nor": r"NOR", "aoi": r"AOI", "oai": r"OAI", "xor": r"XOR|XNOR",
    "inv": r"INV", "buf": r"BUF", "icg": r"ICG", "tie": r"TIELO",
}
FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^(NAND2|NOR2|AOI|OAI|XOR|XNOR)")
PASSING = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
ROTATED = ("E", "W", "FE", "FW")
SHOWN = 8


class Unreadable(Exception):
    pass


# Kit and macro views

def read_lefs(paths):
    """master -> {"size": (w, h), "class": word, "pins": {pin: (direction, use)}}"""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = ("INPUT", "SIGNAL")
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = (words[1], macro["pins"][pin][1])
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin] = (macro["pins"][pin][0], words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and macros.get(words[1]) is macro:
                macro = pin = None
    return macros


# Layout

class Layout:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not (design and units and die):
            raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA")
        self.design = design.group(1)
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.read_rows(text)
        self.components = {}
        for words in self.statements(text, "COMPONENTS"):
            self.components[words[1]] = self.placement(words)
        self.ports = {}
        for words in self.statements(text, "PINS"):
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            self.ports[words[1]] = direction
        self.nets = {}
        for words in self.statements(text, "NETS", connections_only=True):
            self.nets[words[1]] = self.connections(words[2:])
        self.special = {}
        for words in self.statements(text, "SPECIALNETS", connections_only=True):
            self.special[words[1]] = self.connections(words[2:])
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of.setdefault(pin, []).append(net)

    def read_rows(self, text):
        rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        if not rows:
            raise Unreadable(f"{self.path}: no ROW statements")
        rows = [tuple(int(value) for value in row) for row in rows]
        self.site = rows[0][4]
        ys = sorted({row[1] for row in rows})
        pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0)
        self.core = (min(row[0] for row in rows) / self.units, ys[0] / self.units,
                     max(row[0] + row[2] * row[4] for row in rows) / self.units, (ys[-1] + pitch) / self.units)

    def statements(self, text, section, connections_only=False):
        start = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
        if not start:
            if section in ("COMPONENTS", "NETS"):
                raise Unreadable(f"{self.path}: no {section} section")
            return []
        end = text.find(f"\nEND {section}", start.end())
        if end < 0:
            raise Unreadable(f"{self.path}: {section} section not closed")
        found = []
        for statement in text[start.end():end].split(";"):
            if connections_only:
                cut = statement.find(" + ")
                statement = statement if cut < 0 else statement[:cut]
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                found.append(words)
        if len(found) != int(start.group(1)):
            raise Unreadable(f"{self.path}: {len(found)} {section} read, {start.group(1)} declared")
        return found

    def placement(self, words):
        master = words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = int(words[at + 2]) / self.units, int(words[at + 3]) / self.units
                return {"master": master, "x": x, "y": y, "orient": words[at + 5], "status": status}
        return {"master": master, "x": None, "y": None, "orient": None, "status": "UNPLACED"}

    @staticmethod
    def connections(words):
        pins = []
        position = 0
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            if close - position >= 3:
                pins.append((words[position + 1], words[position + 2]))
            position = close + 1
        return pins


def box(component, lefs):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def centre(component, lefs):
    x0, y0, x1, y1 = box(component, lefs)
    return (x0 + x1) / 2, (y0 + y1) / 2


# Group mix and regions

def read_table(path, columns):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        raise Unreadable(f"{path}: header is not {','.join(columns)}")
    return rows


def group_mix(path, level):
    mix = defaultdict(Counter)
    for row in read_table(path, ("level", "group", "cell", "count")):
        if row["level"] == level:
            if row["group"] not in ("every", "result"):
                raise Unreadable(f"{path}: group {row['group']} is neither every nor result")
            mix[row["group"]][row["cell"]] += int(row["count"])
    if not mix["every"]:
        raise Unreadable(f"{path}: no rows for {level}")
    return mix


def region_counts(path, level):
    counts = {}
    for row in read_table(path, ("level", "region", "groups")):
        if row["level"] == level:
            if not row["groups"].strip().isdigit():
                raise Unreadable(f"{path}: {level} {row['region']} has no group count")
            counts[row["region"]] = int(row["groups"])
    if not counts:
        raise Unreadable(f"{path}: no rows for {level}")
    return counts


def grid_region(x, y, core, cells):
    x0, y0, x1, y1 = core
    column = min(max(int((x - x0) / ((x1 - x0) / cells)), 0), cells - 1)
    row = min(max(int((y - y0) / ((y1 - y0) / cells)), 0), cells - 1)
    return f"r{row}c{column}"


def floorplan_region(x, y, tiles, die):
    """Strip or channel of the top that holds a point, from the placed tiles"""
    left = min(tile[0] for tile in tiles)
    bottom = min(tile[1] for tile in tiles)
    right = max(tile[2] for tile in tiles)
    top = max(tile[3] for tile in tiles)
    if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
        return "outside the die"
    if y < bottom:
        return "bottom_strip"
    if y > top:
        return "top_strip"
    if x < left:
        return "left_strip"
    if x > right:
        return "right_strip"
    if any(tile[0] <= x <= tile[2] and tile[1] <= y <= tile[3] for tile in tiles):
        return "inside a tile"
    lower_top = max(tile[3] for tile in tiles if tile[1] == bottom)
    upper_bottom = min((tile[1] for tile in tiles if tile[1] > bottom), default=top)
    if lower_top <= y <= upper_bottom:
        return "central_channel"
    return "vertical_channel"


# Result registers: behind each result port through buffers and inverters

def result_registers(layout, lefs, ports):
    driver = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = layout.components[instance]["master"]
            if lefs[master]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                driver[net] = (instance, master)
    registers = set()
    faults = []
    for net, pins in layout.nets.items():
        port = next((pin for instance, pin in pins if instance == "PIN"), None)
        if port is None or re.sub(r"\[\d+\]$", "", port) not in ports:
            continue
        for _ in range(32):
            if net not in driver:
                faults.append(f"{port}: no driver behind net {net}")
                break
            instance, master = driver[net]
            if REGISTER.match(master):
                registers.add(instance)
                break
            inputs = [pin for pin, (direction, use) in lefs[master]["pins"].items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            if not PASSING.match(master) or len(inputs) != 1:
                faults.append(f"{port}: reaches {instance} ({master}), no buffer, inverter or register")
                break
            nets = layout.net_of.get((instance, inputs[0]), [])
            if not nets:
                faults.append(f"{port}: {instance} {inputs[0]} on no net")
                break
            net = nets[0]
    return sorted(registers), faults


def bar(items, sources, radius, need, what, short_items=None):
    """Worst item of a capacity bar: (passed, line). Items under the bar go
    into short_items when a list is given."""
    if not items:
        return False, f"no cells to hold to the bar of {need} spare {what} within {radius:g} um"
    short = 0
    worst = None
    for name, (x, y) in items:
        distances = sorted(math.hypot(x - sx, y - sy) for sx, sy in sources)
        within = sum(1 for distance in distances if distance <= radius)
        reach = distances[need - 1] if need <= len(distances) else math.inf
        short += within < need
        if within < need and short_items is not None:
            short_items.append((name, x, y))
        if worst is None or (within, -reach) < (worst[1], -worst[2]):
            worst = (name, within, reach, x, y)
    name, within, reach, x, y = worst
    reach_text = "none" if reach == math.inf else f"{reach:.1f} um"
    line = (f"{len(items) - short} of {len(items)} with at least {need} spare {what} within {radius:g} um; "
            f"worst {name} at ({x:.2f}, {y:.2f}): {within} within, the {ordinal(need)} nearest at {reach_text}")
    return short == 0, line


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


# Bad inputs for the check's own test

def spoil(path, kind, out):
    text = open(path).read()
    names = sorted(set(re.findall(r"^ *- (spare_g\d\d_[a-z]+\d+) ", text, re.M)))
    flops = [name for name in names if SPARE.match(name).group(2) == "flop"]
    if not names or not flops:
        raise Unreadable(f"{path}: no spare flops to spoil")
    if kind == "group":
        group = SPARE.match(names[0]).group(1)
        text, removed = re.subn(rf"^ *- spare_g{group}_[a-z]+\d+ [^;]*;\n", "", text, flags=re.M)
        text = adjust(text, "COMPONENTS", -removed)
        text, removed = re.subn(rf"^ *- spare_g{group}_tie_lo [^;]*;\n", "", text, flags=re.M)
        text = adjust(text, "NETS", -removed)
        text = re.sub(rf" \( spare_g{group}_\S+ \S+ \)", "", text)
        print(f"group {group} deleted")
    elif kind == "floating":
        name = flops[0]
        group = SPARE.match(name).group(1)
        net = re.search(rf"^ *- spare_g{group}_tie_lo [^;]*;", text, re.M)
        if not net or f"( {name} CLK )" not in net.group(0):
            raise Unreadable(f"{path}: {name} CLK is not on its tie net")
        spoiled = net.group(0).replace(f" ( {name} CLK )", "", 1)
        text = text[:net.start()] + spoiled + text[net.end():]
        print(f"{name} CLK left floating")
    else:
        name = flops[0]
        site = int(re.search(r"^ *ROW [^;]* STEP (\d+)", text, re.M).group(1))
        pattern = re.compile(rf"^( *- {name} \S+ [^;]*?(?:PLACED|FIXED) \( )(-?\d+)", re.M)
        if not pattern.search(text):
            raise Unreadable(f"{path}: {name} is not placed")
        text = pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + site), text, count=1)
        print(f"{name} moved by one site ({site} DEF units)")
    with open(out, "w") as file:
        file.write(text)


def adjust(text, section, change):
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + change} ;", text,
                  count=1, flags=re.M)


# Checks

def check(arguments):
    lefs = read_lefs(arguments.lef)
    layout = Layout(arguments.def_file)
    start = Layout(arguments.start) if arguments.start else None
    level = layout.design
    masters = {component["master"] for component in layout.components.values()}
    missing = sorted(master for master in masters if master not in lefs or lefs[master]["size"] is None)
    if missing:
        raise Unreadable(f"no LEF with a size for {', '.join(missing[:SHOWN])}")
    macros = {name for name, macro in lefs.items() if macro["class"] == "BLOCK"}
    mix = group_mix(arguments.groups, level)
    expected_regions = region_counts(arguments.regions, level)
    if mix["result"] and not arguments.result_ports:
        raise Unreadable(f"{arguments.groups} gives {level} a result group, but no --result-ports")
    print(f"spare check of {level} on {arguments.def_file}")

    spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    used = {}
    if arguments.used:
        used = {row["instance"]: row["use"] for row in read_table(arguments.used, ("instance", "use"))}
        print(f"spares in use by a metal change: {len(used)}, from {arguments.used}")
    unplaced = [name for name, component in layout.components.items()
                if component["x"] is None and kind_of(name, component["master"], macros) in ("logic", "spare")]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    results = []

    def report(number, title, faults, summary):
        verdict = "FAIL" if faults else "pass"
        print(f"{verdict} {number} {title}: {summary}")
        details = [fault for fault in faults if fault]
        for fault in details[:SHOWN]:
            print(f"    {fault}")
        if len(details) > SHOWN:
            print(f"    and {len(details) - SHOWN} more")
        results.append((number, title, not faults))

    # Groups, by name
    groups = defaultdict(dict)
    faults = []
    for name, component in sorted(spares.items()):
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name}: not a spare's name (spare_gNN_ROLEk)")
            continue
        group, role = match.group(1), match.group(2)
        if role not in ROLES or not re.match(ROLES[role], component["master"]):
            faults.append(f"{name}: a {component['master']} named as {role}")
        groups[group][name] = component
    positions = {}
    for group, cells in groups.items():
        points = [centre(cell, lefs) for cell in cells.values()]
        positions[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # Regions
    if arguments.grid:
        region_of = {group: grid_region(*position, layout.core, arguments.grid)
                     for group, position in positions.items()}
    else:
        tiles = [box(component, lefs) for component in layout.components.values()
                 if component["master"] == arguments.tiles]
        if not tiles:
            raise Unreadable(f"no {arguments.tiles} placed in {arguments.def_file}")
        region_of = {group: floorplan_region(*position, tiles, layout.die) for group, position in positions.items()}

    # Result registers, and the group that carries their extra flops
    registers, result_faults = [], []
    result_group = None
    if arguments.result_ports:
        registers, result_faults = result_registers(layout, lefs, arguments.result_ports.split(","))
        if not registers:
            raise Unreadable(f"no register drives {arguments.result_ports}")
        print(f"result registers: {len(registers)} behind {arguments.result_ports}")
    if mix["result"] and groups:
        result_group = max(groups, key=lambda group: sum(FLOP.match(cell["master"]) is not None
                                                          for cell in groups[group].values()))
        points = [centre(layout.components[name], lefs) for name in registers]
        farthest = max(math.dist(positions[result_group], point) for point in points)
        print(f"result group: g{result_group}, the one with the most flops, at ({positions[result_group][0]:.1f}, "
              f"{positions[result_group][1]:.1f}), {farthest:.1f} um from its farthest result register")

    # 1: counts by kind in every group, and groups by region
    found_regions = Counter(region_of.values())
    for group, cells in sorted(groups.items()):
        want = mix["every"] + (mix["result"] if group == result_group else Counter())
        have = Counter(cell["master"] for cell in cells.values())
        for master in sorted(set(want) | set(have)):
            if want[master] != have[master]:
                faults.append(f"g{group} ({region_of[group]}): {have[master]} {master}, {want[master]} listed")
    for region in sorted(set(expected_regions) | set(found_regions)):
        if expected_regions.get(region, 0) != found_regions.get(region, 0):
            where = [f"g{group}" for group in sorted(groups) if region_of[group] == region]
            faults.append(f"{region}: {plural(found_regions.get(region, 0), 'group')} ({' '.join(where) or 'none'}), "
                          f"{expected_regions.get(region, 0)} listed")
    by_region = ", ".join(f"{region} {found_regions.get(region, 0)}" for region in expected_regions)
    report(1, "counts", faults, f"{len(groups)} groups, {len(spares)} spare cells; groups by region: {by_region}")

    # 2: inputs on their group's tie net, one driver, outputs open
    faults = [] if groups else ["no spare groups"]
    for group, cells in sorted(groups.items()):
        tie_net = f"spare_g{group}_tie_lo"
        tie_cell = f"spare_g{group}_tie0"
        for name, cell in sorted(cells.items()):
            if name in used:
                continue
            for pin, (direction, use) in sorted(lefs[cell["master"]]["pins"].items()):
                if use in ("POWER", "GROUND"):
                    continue
                nets = layout.net_of.get((name, pin), [])
                if direction == "OUTPUT" and name == tie_cell:
                    if nets != [tie_net]:
                        faults.append(f"{name} {pin} on {' '.join(nets) or 'no net'}, not {tie_net}")
                elif direction == "OUTPUT":
                    if nets:
                        faults.append(f"{name} {pin} drives {' '.join(nets)}, not open")
                elif nets != [tie_net]:
                    faults.append(f"{name} {pin} on {' '.join(nets) or 'no net'}, not {tie_net}")
        if tie_cell not in cells:
            faults.append(f"g{group}: no tie cell {tie_cell}")
        if tie_net not in layout.nets:
            faults.append(f"g{group}: no net {tie_net}")
            continue
        drivers = []
        for instance, pin in layout.nets[tie_net]:
            if instance == "PIN":
                if layout.ports.get(pin) == "INPUT":
                    drivers.append(f"port {pin}")
                else:
                    faults.append(f"{tie_net} reaches port {pin}")
                continue
            direction = lefs[layout.components[instance]["master"]]["pins"].get(pin, ("INPUT", ""))[0]
            if direction in ("OUTPUT", "INOUT"):
                drivers.append(f"{instance} {pin}")
            elif instance not in cells:
                faults.append(f"{tie_net} loads {instance} {pin}, no spare of g{group}")
        if drivers != [f"{tie_cell} L"]:
            faults.append(f"{tie_net} driven by {', '.join(drivers) or 'nothing'}, not {tie_cell} L alone")
    for net in sorted(layout.nets):
        match = TIE_NET.match(net)
        if match and match.group(1) not in groups:
            faults.append(f"{net}: no group g{match.group(1)}")
    for name in sorted(used):
        if name not in spares:
            faults.append(f"{name}: listed as in use, but no such spare")
            continue
        pins = [pin for pin, (direction, use) in lefs[spares[name]["master"]]["pins"].items()
                if use not in ("POWER", "GROUND")]
        if all(layout.net_of.get((name, pin), []) in ([], [f"spare_g{SPARE.match(name).group(1)}_tie_lo"])
               for pin in pins):
            faults.append(f"{name}: listed as in use, but still tied off")
    in_use = f", {len(used)} in use by a metal change and left out" if used else ""
    report(2, "tie-offs", faults, f"{len(groups)} groups{in_use}, " + (plural(len(faults), "fault") if faults else
           "every other spare input on its own group's tie net, driven by its tie cell alone, and every output open"
           if used else
           "every spare input on its own group's tie net, driven by its tie cell alone, and every output open"))

    # 3: no spare changed since the spare stage
    if start:
        before = {name: component for name, component in start.components.items() if name.startswith("spare_")}
        faults = [] if before else [f"no spares in {arguments.start}"]
        faults += [f"{name} removed" for name in sorted(set(before) - set(spares))]
        faults += [f"{name} added" for name in sorted(set(spares) - set(before))]
        for name in sorted(set(before) & set(spares)):
            old, new = before[name], spares[name]
            if old["master"] != new["master"]:
                faults.append(f"{name} resized from {old['master']} to {new['master']}")
            if (old["x"], old["y"]) != (new["x"], new["y"]):
                faults.append(f"{name} moved from ({old['x']:.3f}, {old['y']:.3f}) to ({new['x']:.3f}, {new['y']:.3f})")
            if old["orient"] != new["orient"]:
                faults.append(f"{name} turned from {old['orient']} to {new['orient']}")
        report(3, "unchanged", faults, f"{len(before)} spares in {arguments.start}, " + (
            f"{len(faults)} changed" if faults else "none removed, added, resized, moved or turned"))
    else:
        print("skip 3 unchanged: no --start layout given")

    # 4: capacity bars
    logic = [(name, centre(component, lefs)) for name, component in layout.components.items()
             if kind_of(name, component["master"], macros) == "logic"]
    flops = [centre(cell, lefs) for cell in spares.values() if FLOP.match(cell["master"])]
    gates = [centre(cell, lefs) for cell in spares.values() if GATE.match(cell["master"])]
    free_flops = [centre(cell, lefs) for name, cell in spares.items() if FLOP.match(cell["master"]) and name not in used]
    free_gates = [centre(cell, lefs) for name, cell in spares.items() if GATE.match(cell["master"]) and name not in used]
    bars = [("capacity, flops", logic, flops, free_flops, arguments.radius, arguments.flops, "flops", [])]
    bars.append(("capacity, gates", logic, gates, free_gates, arguments.radius, arguments.gates, "gates", []))
    if arguments.result_ports:
        items = [(name, centre(layout.components[name], lefs)) for name in registers]
        bars.append(("capacity, result registers", items, flops, free_flops, arguments.result_radius,
                     arguments.result_flops, "flops", result_faults))
    for title, items, sources, free, radius, need, what, extra in bars:
        passed, line = bar(items, sources, radius, need, what)
        report(4, title, extra + ([] if passed else [""]), line)
        if not used:
            continue
        short = []
        bar(items, free, radius, need, what, short)
        print(f"     with the spares in use taken out: {plural(len(short), 'cell')} under the bar")
        for name, x, y in short[:SHOWN]:
            print(f"       {name} at ({x:.2f}, {y:.2f})")
        if len(short) > SHOWN:
            print(f"       and {len(short) - SHOWN} more")

    # 5: rails from the special nets
    faults = [] if spares else ["no spares"]
    wanted = {"POWER": arguments.power, "GROUND": arguments.ground}
    for name, cell in sorted(spares.items()):
        for pin, (direction, use) in sorted(lefs[cell["master"]]["pins"].items()):
            if use not in wanted:
                continue
            nets = sorted(net for net, pins in layout.special.items() if (name, pin) in pins or ("*", pin) in pins)
            if nets != [wanted[use]]:
                faults.append(f"{name} {pin} on {' '.join(nets) or 'no supply net'}, not {wanted[use]}")
    report(5, "rails", faults, f"{len(spares)} spares, {plural(len(faults), 'fault')}" if faults else
           f"every spare's supply pins on {arguments.power} and ground pins on {arguments.ground}")

    # Hand-off list
    if arguments.list:
        with open(arguments.list, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["instance", "cell", "group", "region", "x_um", "y_um", "orientation", "inputs"])
            for group, cells in sorted(groups.items()):
                for name, cell in sorted(cells.items()):
                    if name in used:
                        continue
                    inputs = [f"{pin}={' '.join(layout.net_of.get((name, pin), [])) or 'open'}"
                              for pin, (direction, use) in sorted(lefs[cell["master"]]["pins"].items())
                              if direction == "INPUT" and use not in ("POWER", "GROUND")]
                    writer.writerow([name, cell["master"], f"g{group}", region_of[group], f"{cell['x']:.3f}",
                                     f"{cell['y']:.3f}", cell["orient"], " ".join(inputs)])
        print(f"hand-off list of {len(spares) - len(used)} spares in {arguments.list}" +
              (f", less the {len(used)} in use" if used else ""))

    failed = [f"{number} {title}" for number, title, passed in results if not passed]
    if failed:
        print(f"FAIL spare check of {level}: {'; '.join(failed)}")
        return 1
    numbers = sorted({number for number, title, passed in results})
    print(f"PASS spare check of {level}: items {', '.join(map(str, numbers))} passed" +
          ("" if arguments.start else ", item 3 not run"))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the kit's cells or of a macro")
    parser.add_argument("--groups", help="group mix, level,group,cell,count")
    parser.add_argument("--regions", help="groups by region, level,region,groups")
    parser.add_argument("--grid", type=int, help="regions are an N x N grid of the core")
    parser.add_argument("--tiles", help="regions are the strips and channels around the placed macros of this master")
    parser.add_argument("--start", help="layout written by the spare stage")
    parser.add_argument("--radius", type=float)
    parser.add_argument("--flops", type=int)
    parser.add_argument("--gates", type=int)
    parser.add_argument("--result-ports", help="output ports whose registers get a bar of their own, comma-separated")
    parser.add_argument("--result-radius", type=float)
    parser.add_argument("--result-flops", type=int)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--list", help="hand-off list of the spares (CSV)")
    parser.add_argument("--used", help="spares that a metal change took into use (CSV: instance,use)")
    parser.add_argument("--spoil", choices=("group", "floating", "moved"),
                        help="write a bad copy of DEF to --out instead of checking it")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        if arguments.spoil:
            if not arguments.out:
                parser.error("--spoil needs --out")
            spoil(arguments.def_file, arguments.spoil, arguments.out)
            return 0
        needed = ["groups", "regions", "radius", "flops", "gates"]
        if arguments.result_ports:
            needed += ["result_radius", "result_flops"]
        absent = [name for name in needed if getattr(arguments, name) is None]
        if absent or not arguments.lef or bool(arguments.grid) == bool(arguments.tiles):
            parser.error("needs --lef, --groups, --regions, --radius, --flops, --gates, one of --grid and --tiles, "
                         "and --result-radius and --result-flops with --result-ports")
        return check(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL spare check: cannot read: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
