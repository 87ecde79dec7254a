#!/usr/bin/env python3
"""Repair buffers of one level by the stage that inserted them, the reason and the net they sit on."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

from cell_counts import kind_of

# Reason by the repair's name for the cell
REASONS = [
    (re.compile(r"^(input|output)\d"), "port buffering"),
    (re.compile(r"^(load_slew|max_length|wire)"), "slew, load, fanout or length"),
    (re.compile(r"^(rebuffer|split)"), "timing (rebuffered)"),
    (re.compile(r"^remap"), "timing (logic rebuilt)"),
]


def reason_of(name):
    for pattern, reason in REASONS:
        if pattern.match(name):
            return reason
    return "other"


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """DEF statements of a section, without the closing semicolon"""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.find(f"\nEND {name}", start)
    return text[text.find("\n", start + 1):end]


def read_lefs(paths):
    """{macro: {'size': (w, h), 'pins': {pin: direction}, 'block': bool}}"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}, "block": False})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1:
                macro["block"] = macro["block"] or words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_components(text):
    """{name: (master, x, y, orientation)} in DEF units"""
    found = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        x, y, orientation = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (0, 0, "N")
        found[words[1]] = (words[2], x, y, orientation)
    return found


def route_length(route, boxes):
    """Routed length of a net, and the part of it that lies over one of boxes"""
    total = over = 0
    for element in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", route):
        element = re.sub(r"RECT \( [-\d ]+ \)", "", element)
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element):
            last = points[-1] if points else (0, 0)
            points.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
            for bx1, by1, bx2, by2 in boxes:
                if x1 == x2 and bx1 < x1 < bx2:
                    over += max(0, min(max(y1, y2), by2) - max(min(y1, y2), by1))
                elif y1 == y2 and by1 < y1 < by2:
                    over += max(0, min(max(x1, x2), bx2) - max(min(x1, x2), bx1))
    return total, over


class Design:
    def __init__(self, path, macros):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = int(units.group(1)) if units else 1000
        self.components = read_components(text)
        self.macros = macros
        self.blocks = {name: (master, x, y) for name, (master, x, y, _) in self.components.items()
                       if macros.get(master, {}).get("block")}
        tiles = []
        for name, (master, x, y) in self.blocks.items():
            width, height = macros[master]["size"]
            tiles.append((x, y, x + round(width * self.dbu), y + round(height * self.dbu)))
        ports = {}
        for statement in statements(section(text, "PINS")):
            found = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\S+)", statement, re.S)
            if found:
                ports[found.group(1)] = found.group(3)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.length = {}
        self.over_block = {}
        self.net_of = {}
        for statement in statements(section(text, "NETS")):
            if not statement.startswith("-"):
                continue
            head, _, route = statement.partition("+")
            net = head.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                point = (instance, pin)
                self.net_of[point] = net
                if instance == "PIN":
                    output = ports.get(pin) == "INPUT"
                else:
                    master = self.components[instance][0]
                    output = macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"
                if output:
                    self.driver[net] = point
                else:
                    self.loads[net].append(point)
            if "ROUTED" in route:
                total, over = route_length("+" + route, tiles)
                self.length[net] = total / self.dbu
                self.over_block[net] = over / self.dbu

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else "port"

    def passes(self, instance):
        """Buffers, inverters and hold cells outside the clock tree, which a trace walks through"""
        master = self.master(instance)
        return master.startswith(("BUF", "INV", "HB")) and kind_of(instance, master, set()) != "clock tree"

    def output_net(self, instance):
        master = self.master(instance)
        for pin, direction in self.macros.get(master, {}).get("pins", {}).items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def input_net(self, instance):
        return self.net_of.get((instance, "A"))

    def root(self, instance):
        """The first driver behind a buffer that is no buffer, inverter or hold cell"""
        if not self.passes(instance):
            net = self.output_net(instance)
            return (instance, "output"), net
        net = self.input_net(instance)
        for _ in range(256):
            point = self.driver.get(net)
            if point is None:
                return ("undriven", net), net
            if point[0] != "PIN" and self.passes(point[0]):
                net = self.input_net(point[0])
                continue
            return point, net
        return ("loop", net), net

    def tree(self, net, repair):
        """Repair buffers, depth, end points and nets ahead of a root net"""
        buffers, sinks, nets = [], [], []
        depth = 0
        front = [(net, 0)]
        seen = set()
        while front:
            net, level = front.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            nets.append(net)
            for point in self.loads.get(net, []):
                instance = point[0]
                if instance != "PIN" and self.passes(instance):
                    if instance in repair:
                        buffers.append(instance)
                        depth = max(depth, level + 1)
                    front.append((self.output_net(instance), level + 1 if instance in repair else level))
                else:
                    sinks.append(point)
        return buffers, depth, sinks, nets


# Net groups
def describe(point, design):
    instance, pin = point
    if instance == "PIN":
        return f"port {unescape(pin)}"
    return f"{unescape(instance)}/{pin} ({design.master(instance)})"


def module_of(name):
    found = re.match(r"(u_[a-z_]+)", unescape(name))
    return found.group(1) if found else None


# Top modules whose own nets form a group
TOP_MODULES = {
    "u_sideband": "sideband pipeline",
    "u_align": "match",
    "u_gather": "match",
    "u_ingress": "key inputs",
    "u_table": "SRAM and result",
    "u_bist": "SRAM and result",
    "u_core_reset": "resets",
    "u_pm_reset": "resets",
    "u_power": "power sequencer",
}


def top_group(root, sinks, design):
    """Net group of a top tree from its root driver and its end points"""
    instance, pin = root
    master = design.master(instance)
    end_masters = [design.master(end[0]) for end in sinks]
    tile_pins = [end[1] for end in sinks if design.master(end[0]) == "pfe_tile"]
    if master == "pfe_tile":
        if pin.startswith(("kout_data", "kout_valid")):
            return "key chain"
        if pin.startswith("kout_wr"):
            return "configuration"
        if pin.startswith("match"):
            return "match"
        if pin.startswith("scan_out"):
            return "scan"
        return "other"
    if "u_clamp" in instance:
        return "scan" if "g_scan" in instance else "match"
    if any("u_clamp" in end[0] for end in sinks):
        return "clamps"
    if any(name.startswith(("kin_data", "kin_valid")) for name in tile_pins):
        return "key chain"
    if any(name.startswith(("kin_wr", "tile_id")) for name in tile_pins):
        return "configuration"
    if "tile_rst" in tile_pins:
        return "resets"
    if any(name.startswith("scan") for name in tile_pins):
        return "scan"
    if "clk_core" in tile_pins:
        return "clock-related"
    if instance == "PIN":
        if pin.startswith("key_"):
            return "key inputs"
        if pin.startswith(("scan", "test_mode")):
            return "scan"
        if re.search(r"rst|reset", pin):
            return "resets"
    if master.startswith("fakeram") or any(name.startswith("fakeram") for name in end_masters):
        return "SRAM and result"
    if master.startswith("ICG") or any(name.startswith("ICG") for name in end_masters):
        return "clock-related"
    if sinks and all(end[1] == "SI" for end in sinks):
        return "scan"
    if module_of(instance) in TOP_MODULES:
        return TOP_MODULES[module_of(instance)]
    modules = collections.Counter(module_of(end[0]) for end in sinks if module_of(end[0]))
    if modules:
        return TOP_MODULES.get(modules.most_common(1)[0][0], "other")
    return "other"


# Tile registers by the pipeline stage that their names give
TILE_STAGES = [
    (re.compile(r"^g_key"), "key register (S0) to the comparators and kout"),
    (re.compile(r"^s1_"), "masked slices (S1) to the compares"),
    (re.compile(r"^s2_|^g_cmp"), "comparator results (S2) to the terms"),
    (re.compile(r"^s3_"), "product terms (S3) to the filters"),
    (re.compile(r"^(s4_|g_filter|g_term)"), "filters and terms"),
]


def tile_group(root, sinks, design):
    """Net group of a tree inside the tile"""
    instance, pin = root
    ports = [end[1] for end in sinks if end[0] == "PIN"]
    if instance == "PIN":
        if pin.startswith(("kin_data", "kin_valid")):
            return "key inputs"
        if pin.startswith(("kin_wr", "tile_id")):
            return "configuration inputs"
        if pin.startswith(("scan", "test_mode")):
            return "scan"
        if pin == "tile_rst":
            return "resets"
        return "other ports"
    name = unescape(instance)
    if name.startswith("g_key"):
        return TILE_STAGES[0][1]
    if any(port.startswith("kout_wr") for port in ports) or name.startswith("kout_wr"):
        return "configuration outputs"
    if any(port.startswith("match") for port in ports):
        return "match"
    if any(port.startswith("scan_out") for port in ports):
        return "scan"
    if sinks and all(end[1] == "SI" for end in sinks):
        return "scan"
    if any(design.master(end[0]).startswith("ICG") for end in sinks):
        return "clock gate enables"
    for pattern, group in TILE_STAGES:
        if pattern.match(name):
            return group
    return "other logic"


def read_logs(log_dir, stages):
    """Repair lines of each stage's log"""
    lines = {}
    pattern = re.compile(r"^\[(?:INFO|WARNING) (?:RSZ-\d+\] (?:Found|Inserted|Removed|Resized) |GPL-\d+\] .*repair)")
    for stage in stages:
        path = os.path.join(log_dir, f"{stage}.log")
        if not os.path.exists(path):
            continue
        lines[stage] = [line.rstrip() for line in open(path) if pattern.match(line)]
        lines[stage] += [line.rstrip() for line in open(path) if line.startswith("test nets:")]
    return lines


def table(out, title, header, rows):
    out.append(f".. list-table:: {title}")
    out.append("   :header-rows: 1\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = f"{cell:,}" if isinstance(cell, int) else str(cell)
            out.append(f"   {'*' if index == 0 else ' '} - {text}")
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order, last the final")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--logs", required=True, help="the level's log folder")
    parser.add_argument("--slew", help="slew of every net on the global routes (repair_buffers_slew.tcl)")
    parser.add_argument("--slew-stages", default="4_2_cts_repair,5_1_global_route",
                        help="the checkpoint that the slew table reads, and the stage whose repair follows it")
    parser.add_argument("--list", help="file for one line per repair buffer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    stages = [item.split("=", 1) for item in arguments.stage]
    for name, path in stages:
        if not os.path.exists(path):
            sys.exit(f"repair_buffers: {name}: no {path}")

    # Instance lists of every checkpoint
    names = {}
    for name, path in stages[:-1]:
        names[name] = set(read_components(open(path).read()))
    final_name, final_path = stages[-1]
    design = Design(final_path, macros)
    names[final_name] = set(design.components)

    def repair_named(instance, master):
        return kind_of(instance, master, set()) == "repair"

    repair = {instance for instance, (master, *_rest) in design.components.items() if repair_named(instance, master)}
    if not repair:
        sys.exit(f"repair_buffers: no repair buffer in {final_path}")
    placed = sum(1 for instance, (master, *_rest) in design.components.items()
                 if kind_of(instance, master, {m for m in macros if macros[m]["block"]})
                 not in ("taps and end caps", "fill", "decap fill", "macros"))

    # First checkpoint that holds each buffer
    order = [name for name, _ in stages]
    first_stage = {}
    for instance in repair:
        first_stage[instance] = next((name for name in order if instance in names[name]), final_name)
    inserted = collections.Counter()
    removed = collections.Counter()
    previous = set()
    for name in order:
        current = {instance for instance in names[name] if reason_of(instance) != "other"}
        inserted[name] = len(current - previous) if previous or name != order[0] else len(current)
        removed[name] = len(previous - current)
        previous = current

    # Trees
    trees = {}
    tree_of = {}
    for instance in sorted(repair):
        if instance in tree_of:
            continue
        root, root_net = design.root(instance)
        key = (root, root_net)
        if key not in trees:
            buffers, depth, sinks, nets = design.tree(root_net, repair)
            length = sum(design.length.get(net, 0.0) for net in nets)
            over = sum(design.over_block.get(net, 0.0) for net in nets)
            group_of = top_group if arguments.level != "pfe_tile" else tile_group
            group = group_of(root, sinks, design)
            trees[key] = dict(root=root, net=root_net, buffers=buffers, depth=depth, sinks=sinks, length=length,
                              over=over, group=group)
            for buffer in buffers:
                tree_of[buffer] = key
        tree_of.setdefault(instance, key)

    # Each buffer counts once, in the last tree that reached it
    for tree in trees.values():
        tree["buffers"] = []
    for instance, key in tree_of.items():
        trees[key]["buffers"].append(instance)
    trees = {key: tree for key, tree in trees.items() if tree["buffers"]}

    def at_block(tree):
        return any(design.master(end[0]) in design.macros and design.macros[design.master(end[0])]["block"]
                   for end in tree["sinks"]) or tree["root"][0] in design.blocks or tree["over"] > 0

    out = []
    title = f"Repair buffers of {arguments.level}"
    out += [title, "=" * len(title), ""]
    out.append(f"Generated by scripts/repair_buffers.py from {final_path} and the checkpoints before it.")
    out.append(f"{len(repair):,} repair buffers (as scripts/cell_counts.py counts them) of {placed:,} placed cells, "
               f"in {len(trees):,} trees.")
    out.append("")

    # By stage and reason
    reasons = [reason for _, reason in REASONS]
    rows = []
    for name in order:
        counts = collections.Counter(reason_of(instance) for instance in repair if first_stage[instance] == name)
        rows.append([name] + [counts[reason] for reason in reasons] + [sum(counts.values()), inserted[name],
                                                                      removed[name]])
    totals = [sum(row[index] for row in rows) for index in range(1, len(reasons) + 2)]
    rows.append(["all"] + totals + ["", ""])
    table(out, "Repair buffers of the final layout by the first checkpoint that holds them, and by reason",
          ["Checkpoint"] + reasons + ["In the final layout", "Repair names new here", "Repair names gone here"],
          rows)

    # Slew and length repair split by what the tree touches
    slew = [instance for instance in repair if reason_of(instance) == "slew, load, fanout or length"]
    at_blocks = collections.Counter(first_stage[instance] for instance in slew if at_block(trees[tree_of[instance]]))
    elsewhere = collections.Counter(first_stage[instance] for instance in slew
                                    if not at_block(trees[tree_of[instance]]))
    rows = [[name, at_blocks[name], elsewhere[name]] for name in order if at_blocks[name] or elsewhere[name]]
    table(out, "Slew, load, fanout and length buffers: trees that touch a block pin or run over a block, and others",
          ["Checkpoint", "At a block", "Elsewhere"], rows)

    # Repair lines of the logs
    logs = read_logs(arguments.logs, order)
    out.append("Repair lines of the stage logs:")
    out.append("")
    for name in order:
        if logs.get(name):
            out.append(f"``{name}``::")
            out.append("")
            out += [f"    {line}" for line in logs[name]]
            out.append("")

    # By net group
    groups = collections.defaultdict(list)
    for tree in trees.values():
        groups[tree["group"]].append(tree)
    rows = []
    for group, members in sorted(groups.items(), key=lambda item: -sum(len(t["buffers"]) for t in item[1])):
        count = sum(len(tree["buffers"]) for tree in members)
        worst = max(members, key=lambda tree: (len(tree["buffers"]), tree["depth"], len(tree["sinks"])))
        stages_here = collections.Counter(first_stage[b] for tree in members for b in tree["buffers"])
        main_stages = ", ".join(f"{name} {value:,}" for name, value in stages_here.most_common(3))
        blocks = sum(len(tree["buffers"]) for tree in members if at_block(tree))
        rows.append([group, count, len(members), blocks, main_stages, describe(worst["root"], design),
                     f"{len(worst['buffers'])} buffers, depth {worst['depth']}, {len(worst['sinks'])} sinks, "
                     f"{worst['length']:.1f} um routed ({worst['over']:.1f} um over a block)"])
    table(out, "Repair buffers by net group, with the largest tree of each",
          ["Group", "Buffers", "Trees", "Buffers at a block", "Checkpoints (most buffers)", "Largest tree's driver",
           "Largest tree"], rows)

    # Group by reason
    rows = []
    for group, members in sorted(groups.items(), key=lambda item: -sum(len(t["buffers"]) for t in item[1])):
        counts = collections.Counter(reason_of(b) for tree in members for b in tree["buffers"])
        rows.append([group] + [counts[reason] for reason in reasons])
    table(out, "Repair buffers by net group and reason", ["Group"] + reasons, rows)

    # Tree sizes
    sizes = collections.Counter(min(len(tree["buffers"]), 5) for tree in trees.values())
    rows = [[f"{size}" if size < 5 else "5 or more", sizes[size]] for size in sorted(sizes)]
    table(out, "Trees by their number of repair buffers", ["Buffers", "Trees"], rows)

    # Slew before the repair on the global routes, from the checkpoint before it
    if arguments.slew:
        before_stage, repaired_stage = arguments.slew_stages.split(",")
        with open(arguments.slew) as file:
            measured = {row["driver"]: row for row in csv.DictReader(file, delimiter="\t")}
        older = {unescape(instance) for instance in names[before_stage]}
        repaired = {}
        for instance in repair:
            if first_stage[instance] != repaired_stage:
                continue
            point = design.driver.get(design.input_net(instance))
            for _ in range(256):
                if point is None or point[0] == "PIN" or unescape(point[0]) in older:
                    break
                point = design.driver.get(design.input_net(point[0]))
            if point is None:
                continue
            if point[0] == "PIN":
                driver = unescape(point[1])
            else:
                driver = f"{unescape(point[0])}/{point[1]}"
            if driver in measured:
                repaired[driver] = trees[tree_of[instance]]["group"]
        rows = []
        for group in sorted(set(repaired.values()), key=lambda name: -list(repaired.values()).count(name)):
            members = [measured[driver] for driver, name in repaired.items() if name == group]
            untimed = sum(1 for row in members if not row["slew"])
            members = [row for row in members if row["slew"]]
            if not members:
                rows.append([group, untimed, "", "", "", "", "", "", "", untimed])
                continue
            slews = sorted(float(row["slew"]) for row in members)
            blocks = sum(1 for row in members if int(row["block_loads"]))
            rows.append([group, len(members), blocks, f"{slews[0]:.0f}", f"{statistics.median(slews):.0f}",
                         f"{slews[-1]:.0f}", f"{min(float(row['limit']) for row in members):.0f}",
                         f"{statistics.median(float(row['hpwl']) for row in members):.0f}",
                         f"{max(float(row['hpwl']) for row in members):.0f}", untimed])
        table(out, f"Nets that {repaired_stage} buffered, as they stood before its repair "
                   f"({before_stage} on the global routes; ps and um)",
              ["Group", "Nets", "With a block load", "Least slew", "Median slew", "Worst slew",
               "Tightest limit", "Median pin span", "Largest pin span", "Untimed (case analysis)"], rows)
        left = [row for driver, row in measured.items()
                if driver not in repaired and int(row["block_loads"]) and row["slew"]]
        if left:
            slews = sorted(float(row["slew"]) for row in left)
            out.append(f"Nets with a block load that {repaired_stage} left unbuffered: {len(left):,}, slew "
                       f"{slews[0]:.0f} to {slews[-1]:.0f} ps (median {statistics.median(slews):.0f} ps).")
            out.append("")

    with open(arguments.out, "w") as file:
        file.write("\n".join(out) + "\n")
    if arguments.list:
        with open(arguments.list, "w") as file:
            for instance in sorted(repair):
                tree = trees[tree_of[instance]]
                file.write(f"{unescape(instance)}\t{design.master(instance)}\t{first_stage[instance]}\t"
                           f"{reason_of(instance)}\t{tree['group']}\t{describe(tree['root'], design)}\t"
                           f"{len(tree['sinks'])}\n")
    print(f"{arguments.out}: {out[4]}")


if __name__ == "__main__":
    main()
