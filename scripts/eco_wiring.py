#!/usr/bin/env python3
"""Compare an ECO's final DEF with its start: which nets were routed again,
on which layers, and whether anything else moved.

Fails when a component, pin, special net, blockage or region differs, when
any wire or via changes on a held layer (M6 and above by default), or when a
net that the edit list did not touch gained or lost a connection.

    eco_wiring.py START.def FINAL.def --touched eco_nets.txt --report OUT.txt
"""

import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS")
ELEMENT = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+")


def read_def(path):
    """Statements of each section, and the header lines."""
    sections = {name: [] for name in SECTIONS}
    header = []
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                word = stripped.split(" ", 1)[0]
                if word in SECTIONS and not stripped.startswith("END"):
                    current = word
                    continue
                if stripped and not stripped.startswith(("END DESIGN", "#")):
                    header.append(stripped)
                continue
            if stripped == "END " + current:
                current = None
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                sections[current].append(" ".join(text))
                text = []
    if current is not None:
        raise SystemExit(f"{path}: section {current} does not end")
    return header, sections


def via_layers(sections):
    """Layers of the design's own vias, by name."""
    layers = {}
    for statement in sections["VIAS"]:
        name = statement.split()[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            layers[name] = set(match.groups())
    return layers


def element_layers(element, own_vias):
    """Layers that one routing element draws on."""
    tokens = element.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in own_vias:
            layers |= own_vias[token]
            continue
        match = re.fullmatch(r"VIA(\d)(\d)\w*", token)
        if match:
            lower, upper = match.groups()
            layers |= {f"M{lower}", f"V{lower}", f"M{upper}"}
    return layers


def parse_nets(statements):
    """Each net's connections and its multiset of routing elements."""
    nets = {}
    for statement in statements:
        body = statement.rstrip(";").strip()
        if not body.startswith("- "):
            raise SystemExit(f"unparsed net statement: {body[:80]}")
        name = body.split()[1]
        head, _, rest = body.partition(" + ")
        connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        routing = ""
        for part in (" + " + rest).split(" + "):
            if part.startswith(("ROUTED", "FIXED", "COVER")):
                routing = part
        elements = collections.Counter(" ".join(piece.split()) for piece in ELEMENT.split(routing) if piece.strip())
        nets[name] = (connections, elements, body)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True, help="nets that the edit list touched, one a line")
    parser.add_argument("--held", default="M6,V6,M7,V7,M8,V8,M9,V9,Pad",
                        help="layers whose wires and vias must not change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_header, start = read_def(args.start)
    final_header, final = read_def(args.final)
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    held = set(args.held.split(","))
    own_vias = via_layers(start)
    own_vias.update(via_layers(final))

    failures = []
    lines = []

    # Everything but the signal nets
    if start_header != final_header:
        failures.append("the header (die, rows, tracks or units) differs")
    for section in ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                    "GROUPS"):
        before = collections.Counter(start[section])
        after = collections.Counter(final[section])
        if before != after:
            removed = sum((before - after).values())
            added = sum((after - before).values())
            example = next(iter((after - before) or (before - after)))[:120]
            failures.append(f"{section}: {removed} statements removed and {added} added, e.g. {example}")
        lines.append(f"{section}: {len(final[section])} statements, "
                     f"{'unchanged' if before == after else 'CHANGED'}")

    # Signal nets
    start_nets = parse_nets(start["NETS"])
    final_nets = parse_nets(final["NETS"])
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    reconnected = []
    rerouted = []
    moved = []
    layer_changes = collections.Counter()
    held_changes = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, (frozenset(), collections.Counter(), ""))
        after = final_nets.get(name, (frozenset(), collections.Counter(), ""))
        if before[0] != after[0]:
            reconnected.append(name)
            if name not in touched:
                failures.append(f"net {name} changed its connections but the edit list did not touch it")
        if before[1] == after[1]:
            continue
        changed = (before[1] - after[1]) + (after[1] - before[1])
        layers = set()
        for element in changed:
            layers |= element_layers(element, own_vias)
        for layer in layers:
            layer_changes[layer] += 1
        if layers & held:
            held_changes.append(f"{name} ({' '.join(sorted(layers & held))})")
        (rerouted if name in touched else moved).append((name, sorted(layers)))

    if held_changes:
        failures.append(f"wires or vias changed on held layers: {', '.join(held_changes[:10])}"
                        + (f" and {len(held_changes) - 10} more" if len(held_changes) > 10 else ""))

    lines.append(f"nets: {len(start_nets)} before, {len(final_nets)} after; {len(new_nets)} new, "
                 f"{len(gone_nets)} removed, {len(reconnected)} with changed connections")
    lines.append(f"touched by the edit list: {len(touched)}; routed again: {len(rerouted)}; "
                 f"moved by the router, untouched: {len(moved)}")
    lines.append("layers changed (nets): " + ", ".join(f"{layer} {count}" for layer, count in
                                                       sorted(layer_changes.items(), key=lambda item: (item[0][1:], item[0]))))
    lines.append("held layers: " + ",".join(sorted(held)))
    for name, layers in rerouted:
        lines.append(f"  routed again  {name}  {' '.join(layers)}")
    for name, layers in moved:
        lines.append(f"  moved         {name}  {' '.join(layers)}")
    for name in new_nets:
        lines.append(f"  new           {name}")
    for name in gone_nets:
        lines.append(f"  removed       {name}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("eco wiring: " + ("FAIL" if failures else "pass"))

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
