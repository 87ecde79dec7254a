#!/usr/bin/env python3
"""Static drop of each rail over both levels, from their sign-off runs"""

import argparse
import datetime
import json
import os
import re
import sys

# Rails of the top, and the tile rail that adds to each. Tiles 0 to 3 sit on
# VDD and tiles 4 to 7 on VDD_SW, so the tile's VDD drop counts for both.
RAILS = {"VDD": "VDD", "VDD_SW": "VDD", "VSS": "VSS"}


def run_time(folder):
    stamps = []
    for name in (".signoff", "report.json"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            stamps.append(datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M"))
    return " to ".join(stamps)


def read_report(folder):
    """Drop in percent of each net, and the report's input hashes"""
    with open(os.path.join(folder, "report.json")) as file:
        report = json.load(file)
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        name = item["name"]
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?) %", item["text"])
        if not match:
            raise ValueError(f"{name}: no percentage in '{item['text']}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    return drops, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", nargs="?", default="build/signoff/eumelanin_pfe")
    parser.add_argument("tile", nargs="?", default="build/signoff/pfe_tile")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()

    reports = {}
    for level, folder in (("top", args.top), ("tile", args.tile)):
        try:
            reports[level] = read_report(folder)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL {level} run {folder}: unreadable report ({type(error).__name__}: {error})")
            return 1
        print(f"{level} run: {folder}, {run_time(folder)}")

    # Both runs must have judged the same tile layout
    top_inputs = reports["top"][1]
    tile_inputs = reports["tile"][1]
    shared = [path for path in top_inputs if path in tile_inputs and path.startswith("build/")]
    differing = [path for path in shared if top_inputs[path] != tile_inputs[path]]
    if not shared:
        print("FAIL the two runs name no layout file in common")
        return 1
    if differing:
        print(f"FAIL the two runs judged different tile layouts: {', '.join(differing)}")
        return 1
    print(f"same tile layout in both runs: {', '.join(shared)}")

    top_drops = reports["top"][0]
    tile_drops = reports["tile"][0]
    faults = []
    worst = (0.0, "")
    print(f"{'rail':8} {'top %':>8} {'tile %':>8} {'sum %':>8} {'x' + format(args.scale, 'g'):>8}")
    for rail, tile_rail in RAILS.items():
        if rail not in top_drops or tile_rail not in tile_drops:
            faults.append(f"no figure for {rail if rail not in top_drops else 'tile ' + tile_rail}")
            continue
        total = top_drops[rail] + tile_drops[tile_rail]
        scaled = total * args.scale
        print(f"{rail:8} {top_drops[rail]:8.3f} {tile_drops[tile_rail]:8.3f} {total:8.3f} {scaled:8.3f}")
        worst = max(worst, (scaled, rail))
        if scaled > args.limit:
            faults.append(f"{rail} {scaled:.2f}% over {args.limit:g}%")

    line = f"static drop over both levels at {args.scale:g} times the workload's power"
    if faults:
        print(f"FAIL {line}: {', '.join(faults)}")
        return 1
    print(f"pass {line}: worst {worst[0]:.2f}% on {worst[1]}, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
