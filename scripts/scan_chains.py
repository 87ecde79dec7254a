#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in"""

import argparse
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--models", required=True, help="folder of the kit's cell models")
parser.add_argument("--plusargs", required=True)
parser.add_argument("--used", help="spares that a metal change took into use (CSV: instance,use); their flops "
                    "count as the design's own, and may stay off the chains only where the use says so")
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

modules = netlist.read(arguments.netlists)
outputs = netlist.output_pins(arguments.models)


def port_bits(module, port):
    """Net names of a port's bits, MSB first, as the netlist writes them"""
    direction, width = module.ports[port]
    return [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width - 1, -1, -1)]


drivers_of = {}


def drivers(module):
    """net -> (instance, output pin or port bit) for every driven net"""
    if module.name in drivers_of:
        return drivers_of[module.name]
    found = {}
    for cell, name, pins in module.instances:
        if cell in modules:
            inner = modules[cell]
            for pin, bits in pins.items():
                if inner.ports.get(pin, ("",))[0] == "output":
                    for bit, net in zip(port_bits(inner, pin), bits):
                        found[net] = (cell, name, pins, bit)
            continue
        for pin in outputs.get(netlist.rvt_name(cell), ()):
            for net in pins.get(pin, []):
                found[net] = (cell, name, pins, pin)
    drivers_of[module.name] = found
    return found


def trace(module, net, flops, want=None):
    """(scan_in port bit, flop count) reached from net, or None"""
    count = 0
    table = drivers(module)
    while True:
        if module.ports.get(net.split("[")[0], ("",))[0] == "input":
            if net.startswith("scan_in"):
                return net, count
            return None
        if net not in table:
            return None
        cell, name, pins, pin = table[net]
        if cell in modules:
            inner = modules[cell]
            reached = trace(inner, pin, None)
            if reached is None:
                return None
            start, inner_count = reached
            count += inner_count
            port, bit = start.rstrip("]").split("[")
            bits = pins[port]
            net = bits[len(bits) - 1 - int(bit)]
            continue
        if cell.startswith("SDFH"):
            count += 1
            if flops is not None:
                flops.append(name)
            net = pins["SI"][0]
            continue
        inputs = [pin_name for pin_name in pins if pin_name not in outputs.get(netlist.rvt_name(cell), ())]
        if len(inputs) == 1:
            net = pins[inputs[0]][0]
            continue
        # A gate on the chain (a test_mode or scan_en gate at a scan output,
        # or an isolation clamp): the chain goes through the input that leads
        # back to its own scan input. A clamp's enable leads back to another
        # one, through the isolation register on a top chain.
        branches = []
        for pin_name in sorted(inputs):
            branch = []
            reached = trace(module, pins[pin_name][0], branch, want)
            if reached:
                branches.append((reached[0] != want, reached, branch))
        if not branches:
            return None
        _, reached, branch = min(branches, key=lambda entry: entry[0])
        if flops is not None:
            flops.extend(branch)
        return reached[0], count + reached[1]


# A chain must start at the scan_in of its own number, and every scan flop
# of the level must be on exactly one chain. The lengths go to the shift
# testbench as plusargs (+length_k=N).
top = modules[arguments.top]
chains = port_bits(top, "scan_out")
faults = 0
on_chain = []
lines = []
for out in reversed(chains):
    index = out.rstrip("]").split("[")[1] if "[" in out else "0"
    flops = []
    reached = trace(top, out, flops, f"scan_in[{index}]")
    if reached is None:
        print(f"chain {index}: broken, {out} leads back to no scan input")
        faults += 1
        continue
    start, length = reached
    if start != f"scan_in[{index}]":
        print(f"chain {index}: starts at {start}, not scan_in[{index}]")
        faults += 1
    # The trace meets the chain's last flop first. A synchronizer's first
    # stage there would put a metastable value straight on the scan output.
    if flops and "first_stage" in flops[0]:
        print(f"chain {index}: ends on the synchronizer stage {flops[0]}")
        faults += 1
    on_chain.extend(flops)
    print(f"chain {index}: {length} flops from {start}")
    lines.append(f"+length_{index}={length}")

# Spare flops stay off the chains until a metal change takes one into use:
# their clock and scan pins are tied low until then
used = {}
if arguments.used:
    import csv
    with open(arguments.used, newline="") as file:
        used = {row["instance"]: row["use"] for row in csv.DictReader(file)}
own_flops = [name for cell, name, pins in top.instances
             if cell.startswith("SDFH") and (not name.startswith("spare_") or name in used)]
missed = sorted(set(own_flops) - set(on_chain))
allowed = [name for name in missed if "off the scan chains" in used.get(name, "")]
missed = [name for name in missed if name not in allowed]
twice = len(on_chain) - len(set(on_chain))
print(f"{arguments.top}: {len(own_flops)} scan flops of its own, {len(missed)} on no chain, {twice} on two chains")
if used:
    print(f"{arguments.top}: {len(allowed)} flops of a metal change off the chains, as listed: {' '.join(allowed)}")
for name in missed[:10]:
    print(f"  on no chain: {name}")
faults += len(missed) + twice

with open(arguments.plusargs, "w") as file:
    file.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
