#!/usr/bin/env python3
"""Registers whose fan-in cone differs between two synthesized netlists.

A cone is taken back from a register's data pins (every input but the
clock) through combinational cells to its sources: registers, clock gates,
ports and macro outputs. Two netlists' registers are matched by name, and a
register is listed when its set of sources differs, so gate names and the
shape of the logic do not matter.

    eco_cones.py --models KIT_MODELS --lef MACRO.lef ... BASE.v NEW.v
"""

import argparse
import re
import sys
from collections import defaultdict

import netlist

STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK", "clk"}


def macro_outputs(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def register_name(instance):
    return instance.split("$")[0]


def cones(module, kit_outputs, macros):
    drivers = {}
    for cell, name, pins in module.instances:
        if cell in macros:
            outs = macros[cell]
        else:
            outs = kit_outputs.get(netlist.rvt_name(cell))
            if outs is None:
                raise SystemExit(f"no model or LEF for {cell} ({name})")
        for pin, bits in pins.items():
            if pin in outs:
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, name, pin, len(bits) - 1 - index)
    for port, (direction, width) in module.ports.items():
        if direction == "input":
            for bit in ([port] if width == 1 else [f"{port}[{index}]" for index in range(width)]):
                drivers[bit] = ("port", bit, None, 0)
    by_name = {name: (cell, pins) for cell, name, pins in module.instances}
    memo = {}

    def sources(net, trail=()):
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            found = frozenset([f"constant {net}"]) if re.match(r"\d+'", net) else frozenset([f"undriven {net}"])
        elif driver[0] == "port":
            found = frozenset([f"port {driver[1]}"])
        else:
            cell, name, pin, bit = driver
            if cell in macros:
                found = frozenset([f"{name}/{pin}[{bit}]"])
            elif STATE.match(netlist.rvt_name(cell)):
                found = frozenset([f"register {register_name(name)}"])
            elif net in trail:
                found = frozenset()
            else:
                found = frozenset()
                for input_pin, bits in by_name[name][1].items():
                    if input_pin in kit_outputs.get(netlist.rvt_name(cell), ()):
                        continue
                    for input_bit in bits:
                        found |= sources(input_bit, trail + (net,))
        memo[net] = found
        return found

    result = {}
    for cell, name, pins in module.instances:
        if not STATE.match(netlist.rvt_name(cell)):
            continue
        outs = kit_outputs[netlist.rvt_name(cell)]
        found = frozenset()
        for pin, bits in pins.items():
            if pin in outs or pin in CLOCK_PINS:
                continue
            for bit in bits:
                found |= sources(bit)
        result[register_name(name)] = found
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", default="eumelanin_pfe")
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    kit_outputs = netlist.output_pins(args.models)
    macros = macro_outputs(args.lef)
    base = cones(netlist.read([args.base])[args.top], kit_outputs, macros)
    new = cones(netlist.read([args.new])[args.top], kit_outputs, macros)

    gone = sorted(set(base) - set(new))
    added = sorted(set(new) - set(base))
    changed = sorted(name for name in set(base) & set(new) if base[name] != new[name])
    print(f"registers: {len(base)} in the base, {len(new)} in the new netlist")
    print(f"only in the base ({len(gone)}): {' '.join(gone)}")
    print(f"only in the new netlist ({len(added)}):")
    for name in added:
        print(f"  {name}: {len(new[name])} sources")
    print(f"cones changed ({len(changed)}):")
    for name in changed:
        lost = sorted(base[name] - new[name])
        gained = sorted(new[name] - base[name])
        print(f"  {name}: lost {' '.join(lost) or 'none'}; gained {' '.join(gained) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
