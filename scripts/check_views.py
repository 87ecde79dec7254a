#!/usr/bin/env python3
"""Hold a block's hand-off views (LEF abstract, Liberty) to its netlist."""

import argparse
import re
import sys
from pathlib import Path

SHOWN = 10


def words(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Netlist

DECLARATION = re.compile(r"\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic|signed))*\s*"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)", re.S)


def netlist_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                      text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    header, body = match.groups()
    ports = {}

    def declare(direction, msb, lsb, name):
        name = name.strip().lstrip("\\").strip()
        if not name:
            return
        if msb is None:
            ports[name] = direction
        else:
            for bit in bits(name, int(msb), int(lsb)):
                ports[bit] = direction

    # Declarations in the body, or else in an ANSI header, where a name
    # without its own direction takes the one before it
    for statement in body.split(";"):
        found = DECLARATION.fullmatch(statement)
        if found:
            direction, msb, lsb, names = found.groups()
            for name in names.split(","):
                declare(direction, msb, lsb, name)
    if not ports:
        direction = msb = lsb = None
        for item in header.split(","):
            found = DECLARATION.fullmatch(item)
            if found:
                direction, msb, lsb, name = found.groups()
            elif direction:
                name = item
            else:
                continue
            declare(direction, msb, lsb, name)
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports


# LEF

def lef_pins(path):
    macros = {}
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        tokens = line.replace(";", " ; ").split()
        if not tokens or tokens[0].startswith("#"):
            continue
        keyword = tokens[0]
        if keyword == "MACRO" and len(tokens) > 1:
            macro = tokens[1]
            macros[macro] = {}
        elif macro and keyword == "PIN" and len(tokens) > 1 and pin is None:
            pin = tokens[1]
            macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
        elif pin and keyword == "DIRECTION":
            macros[macro][pin]["direction"] = tokens[1].lower()
        elif pin and keyword == "USE":
            macros[macro][pin]["use"] = tokens[1].upper()
        elif keyword == "END" and len(tokens) > 1:
            if pin and tokens[1] == pin:
                pin = None
            elif macro and tokens[1] == macro:
                macro = None
    return macros


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\\n)
  | (?P<group>[A-Za-z_][\w.]*\s*\((?P<arguments>[^(){};]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;
  | (?P<complex>[A-Za-z_][\w.]*\s*\([^;{}]*\)\s*;)
  | (?P<string>"[^"]*")
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)


def liberty_cells(path):
    """Cells of a Liberty file: {name: {"pins": {name: {...}}, "pg_pins": {name: type}}}"""
    text = Path(path).read_text()
    stack = []
    cells = {}
    types = {}
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("group"):
            name = token.group("group").split("(")[0].strip()
            arguments = [part.strip().strip('"') for part in token.group("arguments").split(",")]
            stack.append((name, arguments[0]))
            if name == "cell" and len(stack) == 2:
                cells[arguments[0]] = {"pins": {}, "pg_pins": {}, "buses": {}}
            elif name == "type":
                types[arguments[0]] = {}
        elif token.group("close"):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces at line {text.count(chr(10), 0, token.start()) + 1}")
            stack.pop()
        elif token.group("attribute") and stack:
            attribute = token.group("attribute")
            value = token.group("value").strip().strip('"')
            group, name = stack[-1]
            if group == "type":
                types[name][attribute] = value
            cell = cells.get(stack[1][1]) if len(stack) >= 2 and stack[1][0] == "cell" else None
            if cell is None:
                continue
            if group == "pin" and len(stack) in (3, 4):
                bus = stack[2][1] if len(stack) == 4 and stack[2][0] == "bus" else None
                pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "bus": bus})
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "clock":
                    pin["clock"] = value == "true"
            elif group == "bus" and len(stack) == 3:
                bus = cell["buses"].setdefault(name, {"direction": None, "type": None})
                if attribute == "direction":
                    bus["direction"] = value
                elif attribute == "bus_type":
                    bus["type"] = value
            elif group == "pg_pin" and len(stack) == 3 and attribute == "pg_type":
                cell["pg_pins"][name] = value
        elif token.group("other"):
            raise ValueError(f"{path}: unexpected {token.group()!r} at line {text.count(chr(10), 0, token.start()) + 1}")
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open at the end")

    # A bus without its bits spelled out stands for all of them
    for cell in cells.values():
        for bus_name, bus in cell["buses"].items():
            if any(pin["bus"] == bus_name for pin in cell["pins"].values()):
                for pin in cell["pins"].values():
                    if pin["bus"] == bus_name and pin["direction"] is None:
                        pin["direction"] = bus["direction"]
                continue
            width = types.get(bus["type"] or "", {})
            if "bit_from" not in width or "bit_to" not in width:
                raise ValueError(f"{path}: bus {bus_name} has no bits and no type with bit_from and bit_to")
            for bit in bits(bus_name, int(width["bit_from"]), int(width["bit_to"])):
                cell["pins"][bit] = {"direction": bus["direction"], "clock": False, "bus": bus_name}
    return cells


# SDC and UPF

def sdc_clock_ports(paths):
    ports = set()
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            if not re.match(r"\s*create_clock\b", line):
                continue
            for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", line):
                ports.update(group.strip("{}").split())
    return ports


def upf_supplies(path):
    text = Path(path).read_text().replace("\\\n", " ")
    ports = re.findall(r"create_supply_port\s+(\S+)", text)
    net_of_port = {}
    for net, names in re.findall(r"connect_supply_net\s+(\S+)\s+-ports\s+(\{[^}]*\}|\S+)", text):
        for port in names.strip("{}").split():
            net_of_port[port] = net
    grounds = set(re.findall(r"-primary_ground_net\s+(\S+)", text))
    powers = set(re.findall(r"-primary_power_net\s+(\S+)", text))
    supplies = {}
    for port in ports:
        net = net_of_port.get(port, port)
        if net in grounds:
            supplies[port] = "ground"
        elif net in powers:
            supplies[port] = "power"
        else:
            raise ValueError(f"{path}: supply port {port} is no domain's primary power or ground")
    if not supplies:
        raise ValueError(f"{path}: no supply ports")
    return supplies


# Checks

class Checks:
    def __init__(self, top):
        self.top = top
        self.failed = 0
        self.count = 0

    def result(self, passed, subject, detail):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'pass' if passed else 'FAIL'} {subject}: {detail}")

    def same_ports(self, subject, ports, found):
        missing = set(ports) - set(found)
        extra = set(found) - set(ports)
        turned = {name for name in set(ports) & set(found) if found[name] != ports[name]}
        faults = []
        if missing:
            faults.append(f"{len(missing)} ports missing ({words(missing)})")
        if extra:
            faults.append(f"{len(extra)} pins not in the netlist ({words(extra)})")
        if turned:
            faults.append(f"{len(turned)} directions differ ("
                          + words(f"{name} {found[name]} for {ports[name]}" for name in turned) + ")")
        self.result(not faults, subject, "; ".join(faults) if faults else f"{len(ports)} port bits, directions agree")

    def supplies(self, subject, supplies, found):
        faults = []
        missing = set(supplies) - set(found)
        extra = set(found) - set(supplies)
        wrong = {name for name in set(supplies) & set(found) if found[name] != supplies[name]}
        if missing:
            faults.append(f"supplies missing ({words(missing)})")
        if extra:
            faults.append(f"unknown supplies ({words(extra)})")
        if wrong:
            faults.append("wrong kind (" + words(f"{name} {found[name]} for {supplies[name]}" for name in wrong) + ")")
        self.result(not faults, subject, "; ".join(faults) if faults else
                    ", ".join(f"{name} {kind}" for name, kind in sorted(found.items())))


def check_lef(checks, path, ports, supplies):
    macros = lef_pins(path)
    if checks.top not in macros:
        checks.result(False, f"{path} macro", f"no MACRO {checks.top} (found {words(macros) or 'none'})")
        return
    checks.result(True, f"{path} macro", checks.top)
    pins = macros[checks.top]
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["use"].lower() for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    checks.same_ports(f"{path} signal pins", ports, signal)
    checks.supplies(f"{path} supply pins", supplies, supply)


def check_liberty(checks, path, ports, clocks, supplies):
    cells = liberty_cells(path)
    if checks.top not in cells:
        checks.result(False, f"{path} cell", f"no cell {checks.top} (found {words(cells) or 'none'})")
        return
    checks.result(True, f"{path} cell", checks.top)
    cell = cells[checks.top]
    found = {name: pin["direction"] for name, pin in cell["pins"].items()}
    checks.same_ports(f"{path} pins", ports, found)
    clock_pins = {name for name, pin in cell["pins"].items() if pin["clock"]}
    faults = []
    if clock_pins != clocks:
        if clocks - clock_pins:
            faults.append(f"clock ports not marked as clocks ({words(clocks - clock_pins)})")
        if clock_pins - clocks:
            faults.append(f"clock pins that no SDC clocks ({words(clock_pins - clocks)})")
    not_inputs = {name for name in clock_pins if ports.get(name) != "input"}
    if not_inputs:
        faults.append(f"clock pins that are no netlist inputs ({words(not_inputs)})")
    checks.result(not faults, f"{path} clock pins", "; ".join(faults) if faults else words(clock_pins))
    kinds = {"primary_power": "power", "primary_ground": "ground", "backup_power": "power",
             "backup_ground": "ground"}
    pg_pins = {name: kinds.get(kind, kind) for name, kind in cell["pg_pins"].items()}
    checks.supplies(f"{path} supply pins", supplies, pg_pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module, macro and cell name")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], help="SDC files whose create_clock ports are the clocks")
    parser.add_argument("--upf", help="UPF whose supply ports are the block's supplies")
    parser.add_argument("--power", action="append", default=[], help="power supply, without a UPF")
    parser.add_argument("--ground", action="append", default=[], help="ground supply, without a UPF")
    arguments = parser.parse_args()

    checks = Checks(arguments.top)
    try:
        ports = netlist_ports(arguments.netlist, arguments.top)
        if arguments.upf:
            supplies = upf_supplies(arguments.upf)
        else:
            supplies = {name: "power" for name in arguments.power}
            supplies.update({name: "ground" for name in arguments.ground})
        if not supplies:
            raise ValueError("no supplies given (--upf, or --power and --ground)")
        clocks = sdc_clock_ports(arguments.sdc)
        if arguments.lib and not clocks:
            raise ValueError("the SDC files create no clock on a port")
        if not arguments.lef and not arguments.lib:
            raise ValueError("no views to check (--lef, --lib)")
    except (OSError, ValueError) as error:
        checks.result(False, "inputs", str(error))
    else:
        checks.result(True, f"{arguments.netlist} ports", f"{len(ports)} port bits of {arguments.top}")
        for path in arguments.lef + arguments.lib:
            try:
                if path in arguments.lef:
                    check_lef(checks, path, ports, supplies)
                else:
                    check_liberty(checks, path, ports, clocks, supplies)
            except (OSError, ValueError) as error:
                checks.result(False, path, str(error).removeprefix(f"{path}: "))

    print(f"views of {arguments.top}: {checks.count} checks, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
