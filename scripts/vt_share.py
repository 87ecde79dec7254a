#!/usr/bin/env python3
"""SLVT share of the standard cells in each level's own netlist"""

import argparse
import sys

import netlist

LIMIT = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="MODULE=NETLIST")
arguments = parser.parse_args()

faults = 0
for entry in arguments.netlists:
    name, path = entry.split("=", 1)
    module = netlist.read([path])[name]
    counts = {"R": 0, "L": 0, "SL": 0}
    # Macros and partitions have no flavour, and taps, fillers and decaps
    # have no signal pins, so neither is counted
    for cell, instance, pins in module.instances:
        flavour = netlist.flavour(cell)
        if flavour and pins:
            counts[flavour] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    verdict = "pass" if total and share <= LIMIT else "FAIL"
    print(f"{verdict} {name}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, "
          f"SLVT {counts['SL']} ({share:.1f}%, limit {LIMIT:.0f}%)")
    faults += verdict == "FAIL"
sys.exit(1 if faults else 0)
