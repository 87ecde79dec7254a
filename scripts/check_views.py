#!/usr/bin/env python3
"""Hold a block's hand-off views (LEF abstract, Liberty) to its netlist, and its LEF, DEF and GDS to its outline."""

import argparse
import math
import re
import sys
from pathlib import Path

SHOWN = 10
UNREADABLE = (OSError, ValueError, IndexError, KeyError)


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


# Outline geometry. LEF shapes stay in microns and DEF shapes are turned into
# microns. A box is (left, bottom, right, top).

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
VIA_RULE_KEYS = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}
MARGIN = 1e-6


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def union(boxes):
    return bounds([corner for box in boxes for corner in ((box[0], box[1]), (box[2], box[3]))])


def placed(box, x, y, orientation="N"):
    a, b, c, d = ORIENTATIONS[orientation]
    return bounds([(a * px + b * py + x, c * px + d * py + y) for px in (box[0], box[2]) for py in (box[1], box[3])])


def repeated(box, columns, rows, step_x, step_y):
    far_x = (columns - 1) * step_x
    far_y = (rows - 1) * step_y
    return box[0] + min(0, far_x), box[1] + min(0, far_y), box[2] + max(0, far_x), box[3] + max(0, far_y)


def segment(start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    length = math.hypot(x2 - x1, y2 - y1)
    along_x, along_y = ((x2 - x1) / length, (y2 - y1) / length) if length else (1.0, 0.0)
    side_x, side_y = -along_y * width / 2, along_x * width / 2
    ends = [(x1 - along_x * start_extension, y1 - along_y * start_extension),
            (x2 + along_x * end_extension, y2 + along_y * end_extension)]
    return bounds([(x + sign * side_x, y + sign * side_y) for x, y in ends for sign in (1, -1)])


def generated_via(rule, scale):
    def numbers(key, default):
        return [float(value) / scale for value in rule[key]] if key in rule else default

    cut_x, cut_y = numbers("CUTSIZE", None)
    space_x, space_y = numbers("CUTSPACING", [0.0, 0.0])
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", [0.0] * 4)
    origin_x, origin_y = numbers("ORIGIN", [0.0, 0.0])
    offsets = numbers("OFFSET", [0.0] * 4)
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = rule["LAYERS"]

    def box(enclosure_x, enclosure_y, offset_x, offset_y):
        x = origin_x + offset_x
        y = origin_y + offset_y
        return x - half_x - enclosure_x, y - half_y - enclosure_y, x + half_x + enclosure_x, y + half_y + enclosure_y

    return [(bottom, box(bottom_x, bottom_y, offsets[0], offsets[1])), (cut, box(0, 0, 0, 0)),
            (top, box(top_x, top_y, offsets[2], offsets[3]))]


class Outside:
    def __init__(self, outline, nm_per_unit):
        self.outline = outline
        self.nm_per_unit = nm_per_unit
        self.count = 0
        self.groups = {}

    def distance(self, box):
        left, bottom, right, top = self.outline
        return max(left - box[0], bottom - box[1], box[2] - right, box[3] - top)

    def add(self, kind, layer, box, name=None):
        self.count += 1
        distance = self.distance(box)
        if distance <= MARGIN:
            return
        group = self.groups.setdefault((kind, layer), [0, 0.0, set()])
        group[0] += 1
        group[1] = max(group[1], distance)
        if name:
            group[2].add(name)

    def faults(self):
        faults = []
        for (kind, layer), (count, distance, names) in sorted(self.groups.items(), key=lambda item: -item[1][1]):
            shapes = "1 shape" if count == 1 else f"{count} shapes"
            fault = f"{kind} {layer}".strip() + f": {shapes} up to {round(distance * self.nm_per_unit, 1):g} nm out"
            faults.append(fault + (f" ({words(names)})" if names else ""))
        return faults


def outline_result(checks, subject, outside, outline, what="shapes", extra=()):
    size = f"{outline[2] - outline[0]:g} x {outline[3] - outline[1]:g} um"
    faults = list(extra)
    if outside.groups:
        count = len(outside.groups) if what == "layers" else sum(group[0] for group in outside.groups.values())
        faults.append(f"{count} of {outside.count} {what} outside {size}: " + "; ".join(outside.faults()))
    checks.result(not faults, subject, "; ".join(faults) if faults else f"{outside.count} {what} within {size}")


# LEF geometry

class Lef:
    """Units, cut layers, vias and macro shapes of a LEF file, in microns"""

    def __init__(self, path, vias=None):
        text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.path = path
        self.units = 1000.0
        self.cut_layers = set()
        self.vias = dict(vias or {})
        self.macros = {}
        self.read()

    def statement_end(self, index):
        try:
            return self.tokens.index(";", index)
        except ValueError:
            raise ValueError(f"{self.path}: statement {' '.join(self.tokens[index:index + 4])} without ';'") from None

    def block_end(self, index, name):
        while index < len(self.tokens) - 1:
            if self.tokens[index] == "END" and self.tokens[index + 1] == name:
                return index + 2
            index += 1
        raise ValueError(f"{self.path}: no END {name}")

    def read(self):
        tokens = self.tokens
        index = 0
        while index < len(tokens):
            keyword = tokens[index]
            name = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "UNITS":
                end = self.block_end(index, "UNITS")
                body = tokens[index:end]
                for position, token in enumerate(body[:-2]):
                    if token == "DATABASE" and body[position + 1] == "MICRONS":
                        self.units = float(body[position + 2])
                index = end
            elif keyword == "LAYER":
                end = self.block_end(index + 2, name)
                body = tokens[index + 2:end]
                if any(token == "TYPE" and body[position + 1] == "CUT" and (position == 0 or body[position - 1] == ";")
                       for position, token in enumerate(body[:-1])):
                    self.cut_layers.add(name)
                index = end
            elif keyword == "VIA":
                start = index + 2
                if start < len(tokens) and tokens[start].upper() in ("DEFAULT", "GENERATED"):
                    start += 1
                shapes, index, rule = self.geometry(start, name)
                self.vias[name] = generated_via(rule, 1.0) if "VIARULE" in rule else shapes
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
                index = self.block_end(index + 2, name)
            elif keyword in ("PROPERTYDEFINITIONS", "SPACING"):
                index = self.block_end(index + 1, keyword)
            elif keyword == "BEGINEXT":
                index = tokens.index("ENDEXT", index) + 1
            elif keyword == "MACRO":
                index = self.macro(index + 2, name)
            elif keyword == "END":
                index += 2
            else:
                index = self.statement_end(index) + 1

    def macro(self, index, name):
        tokens = self.tokens
        macro = self.macros[name] = {"size": None, "origin": (0.0, 0.0), "shapes": []}
        while index < len(tokens):
            keyword = tokens[index]
            if keyword == "END" and tokens[index + 1] == name:
                return index + 2
            if keyword == "PIN":
                pin = tokens[index + 1]
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == pin):
                    if tokens[index] == "PORT":
                        shapes, index, _ = self.geometry(index + 1)
                        macro["shapes"] += [("pin", layer, box, pin) for layer, box in shapes]
                    else:
                        index = self.statement_end(index) + 1
                index += 2
            elif keyword == "OBS":
                shapes, index, _ = self.geometry(index + 1)
                macro["shapes"] += [("OBS", layer, box, None) for layer, box in shapes]
            elif keyword == "DENSITY":
                index = tokens.index("END", index) + 1
            else:
                end = self.statement_end(index)
                if keyword == "SIZE":
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
                index = end + 1
        raise ValueError(f"{self.path}: no END {name}")

    def geometry(self, index, name=None):
        """Shapes up to the END of a PORT, OBS or VIA, and any VIARULE parameters"""
        shapes = []
        rule = {}
        layer = None
        width = 0.0
        while index < len(self.tokens):
            if self.tokens[index] == "END":
                if name is None:
                    return shapes, index + 1, rule
                if self.tokens[index + 1] == name:
                    return shapes, index + 2, rule
            end = self.statement_end(index)
            statement = [token for token in self.tokens[index:end] if token not in ("(", ")")]
            index = end + 1
            keyword, values = statement[0], statement[1:]
            if keyword == "LAYER":
                layer = values[0]
            elif keyword == "WIDTH":
                width = float(values[0])
            elif keyword in VIA_RULE_KEYS:
                rule[keyword] = values
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                shapes += self.shapes(keyword, values, layer, width)
        raise ValueError(f"{self.path}: geometry without END")

    def shapes(self, keyword, values, layer, width):
        if values[:1] == ["MASK"]:
            values = values[2:]
        if values[:1] == ["ITERATE"]:
            values = values[1:]
        columns = rows = 1
        step_x = step_y = 0.0
        if "DO" in values:
            position = values.index("DO")
            columns, rows = int(values[position + 1]), int(values[position + 3])
            step_x, step_y = float(values[position + 5]), float(values[position + 6])
            values = values[:position]
        if keyword == "VIA":
            x, y, via = float(values[0]), float(values[1]), values[2]
            if via not in self.vias:
                raise ValueError(f"{self.path}: via {via} is not defined")
            found = [(via_layer, placed(box, x, y)) for via_layer, box in self.vias[via]]
        else:
            numbers = [float(value) for value in values]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if keyword == "PATH":
                boxes = [segment(start, end, width, width / 2, width / 2) for start, end in zip(points, points[1:])]
                box = union(boxes) if boxes else segment(points[0], points[0], width, width / 2, width / 2)
            else:
                box = bounds(points)
            found = [(layer, box)]
        return [(found_layer, repeated(box, columns, rows, step_x, step_y)) for found_layer, box in found]


def lef_tech(paths):
    vias = {}
    cut_layers = set()
    for path in paths:
        lef = Lef(path, vias)
        vias = lef.vias
        cut_layers |= lef.cut_layers
    return vias, cut_layers


# DEF geometry

def def_section(text, name, path):
    start = re.search(r"^\s*" + name + r"\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = re.compile(r"^\s*END\s+" + name + r"\b", re.M).search(text, start.end())
    if not end:
        raise ValueError(f"{path}: no END {name}")
    return re.findall(r";|\(|\)|[^\s;()]+", text[start.end():end.start()])


def def_vias(tokens, units):
    vias = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            index += 1
            continue
        name = tokens[index + 1]
        end = tokens.index(";", index)
        body = " ".join(tokens[index + 2:end])
        body = re.sub(r"\+\s*MASK\s+\S+", " ", body)
        rule = {}
        shapes = []
        for part in body.split("+")[1:]:
            keyword, *values = part.replace("(", " ").replace(")", " ").split()
            if keyword in ("RECT", "POLYGON"):
                numbers = [float(value) / units for value in values[1:]]
                shapes.append((values[0], bounds(list(zip(numbers[0::2], numbers[1::2])))))
            elif keyword in VIA_RULE_KEYS:
                rule[keyword] = values
        vias[name] = generated_via(rule, units) if "VIARULE" in rule else shapes
        index = end + 1
    return vias


def def_special_shapes(tokens, units, vias, cut_layers, outside, path):
    """Wires, rectangles, polygons and vias of SPECIALNETS, in microns, held to the outline"""
    net = layer = None
    width = 0.0
    mode = None
    last = None
    points = []
    orientation = "N"
    via_name = None

    def finish():
        if mode in ("polygon", "rect") and points:
            outside.add(mode, layer, bounds(points), net)
        points.clear()

    def via_shapes(name):
        if name not in vias:
            raise ValueError(f"{path}: via {name} of net {net} is not defined")
        return vias[name]

    def place(name, x, y, orientation, columns=1, rows=1, step_x=0.0, step_y=0.0):
        for via_layer, box in via_shapes(name):
            outside.add("via", via_layer, repeated(placed(box, x, y, orientation), columns, rows, step_x, step_y), net)

    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "-" and mode is None:
            finish()
            net = tokens[index + 1]
            mode = "connections"
            index += 2
        elif token == ";":
            finish()
            mode = None
            index += 1
        elif token == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("COVER", "FIXED", "ROUTED", "SHIELD"):
                finish()
                if keyword == "SHIELD":
                    index += 1
                layer, width = tokens[index], float(tokens[index + 1]) / units
                index += 2
                mode, last = "wire", None
            elif keyword in ("SHAPE", "MASK"):
                index += 1
            elif keyword == "STYLE":
                raise ValueError(f"{path}: net {net} uses wire style {tokens[index]}, which this check does not read")
            elif keyword in ("POLYGON", "RECT"):
                finish()
                layer = tokens[index]
                index += 1
                mode = keyword.lower()
            elif keyword == "VIA":
                finish()
                via_name = tokens[index]
                index += 1
                orientation = "N"
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                mode = "vias"
            else:
                finish()
                mode = "attribute"
        elif mode in ("connections", "attribute"):
            index += 1
        elif token == "NEW":
            finish()
            layer, width = tokens[index + 1], float(tokens[index + 2]) / units
            index += 3
            mode, last = "wire", None
        elif token == "MASK":
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            previous = last[0] if mode == "wire" and last else (points[-1] if points else None)
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 and values[2] != "*" else 0.0
            if mode == "wire":
                if last:
                    outside.add("wire", layer, segment(last[0], (x, y), width, last[1], extension), net)
                last = ((x, y), extension)
            elif mode in ("polygon", "rect"):
                points.append((x, y))
            elif mode == "vias":
                place(via_name, x, y, orientation)
            else:
                raise ValueError(f"{path}: point ( {' '.join(values)} ) outside a wire in net {net}")
        elif mode == "wire" and last:
            name = token
            index += 1
            orientation = "N"
            if index < count and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            array = (1, 1, 0.0, 0.0)
            if index < count and tokens[index] == "DO":
                array = (int(tokens[index + 1]), int(tokens[index + 3]),
                         float(tokens[index + 5]) / units, float(tokens[index + 6]) / units)
                index += 7
            place(name, *last[0], orientation, *array)

            # The wire goes on in the via's other metal
            metals = list(dict.fromkeys(via_layer for via_layer, _ in via_shapes(name) if via_layer not in cut_layers))
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
        else:
            raise ValueError(f"{path}: unexpected {token!r} in SPECIALNETS, net {net}")


def def_outline(text, path):
    found = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no DIEAREA")
    numbers = [int(value) for value in re.findall(r"-?\d+", found.group(1))]
    points = list(zip(numbers[0::2], numbers[1::2]))
    box = bounds(points)
    if len(points) > 2 and any(x not in (box[0], box[2]) or y not in (box[1], box[3]) for x, y in points):
        raise ValueError(f"{path}: the DIEAREA is no rectangle, which this check does not handle")
    return box


# GDS

def gds_layer_names(path):
    return {f"{layer}/{datatype}": name for name, layer, datatype in
            re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", Path(path).read_text())}


def check_gds(checks, path, outline, names):
    try:
        import klayout.db as db
    except ImportError:
        raise ValueError("no klayout module in this Python; run the check with $PYTHON_EXE") from None
    Path(path).open("rb").close()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path}: {error}") from None
    cell = layout.cell(checks.top)
    if cell is None:
        raise ValueError(f"{path}: no cell {checks.top}")
    if outline is None:
        raise ValueError(f"{path}: no outline to hold it to (--def or --lef)")

    # A walk over the whole top takes minutes, so each layer's extent is
    # taken first, and only a layer that sticks out is walked, at its rim
    box = db.Box(*(round(value / layout.dbu) for value in outline))
    outside = Outside((box.left, box.bottom, box.right, box.top), layout.dbu * 1000)
    for index in layout.layer_indexes():
        extent = cell.bbox(index)
        if extent.empty():
            continue
        outside.count += 1
        distance = outside.distance((extent.left, extent.bottom, extent.right, extent.top))
        if distance <= 0:
            continue
        count = 0
        rim = db.Region(extent.enlarged(1, 1)) - db.Region(box)
        shapes = db.RecursiveShapeIterator(layout, cell, index, rim, False)
        while not shapes.at_end():
            found = shapes.shape().bbox().transformed(shapes.trans())
            if outside.distance((found.left, found.bottom, found.right, found.top)) > 0:
                count += 1
            shapes.next()
        layer = layout.get_info(index).to_s()
        outside.groups[(names.get(layer, ""), layer)] = [count, distance, set()]
    outline_result(checks, f"{path} outline", outside, outline, "layers")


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


def check_lef(checks, path, ports, supplies, tech_vias):
    macros = lef_pins(path)
    if checks.top not in macros:
        checks.result(False, f"{path} macro", f"no MACRO {checks.top} (found {words(macros) or 'none'})")
        return None
    checks.result(True, f"{path} macro", checks.top)
    pins = macros[checks.top]
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["use"].lower() for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    checks.same_ports(f"{path} signal pins", ports, signal)
    checks.supplies(f"{path} supply pins", supplies, supply)

    macro = Lef(path, tech_vias).macros[checks.top]
    if macro["size"] is None:
        raise ValueError(f"{path}: MACRO {checks.top} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        raise ValueError(f"{path}: ORIGIN {macro['origin'][0]:g} {macro['origin'][1]:g}, where 0 0 is expected")
    outline = (0.0, 0.0, *macro["size"])
    outside = Outside(outline, 1000)
    for kind, layer, box, pin in macro["shapes"]:
        outside.add(kind, layer, box, pin)
    outline_result(checks, f"{path} outline", outside, outline)
    return outline


def check_def(checks, path, tech_vias, cut_layers, lef_outline):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != checks.top:
        raise ValueError(f"{path}: design {design.group(1) if design else 'unnamed'}, not {checks.top}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))
    outline = tuple(value / units for value in def_outline(text, path))
    vias = dict(tech_vias)
    vias.update(def_vias(def_section(text, "VIAS", path) or [], units))
    tokens = def_section(text, "SPECIALNETS", path)
    if tokens is None:
        raise ValueError(f"{path}: no SPECIALNETS")
    outside = Outside(outline, 1000)
    def_special_shapes(tokens, units, vias, cut_layers, outside, path)
    extra = []
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    if lef_outline and (abs(width - lef_outline[2]) > MARGIN or abs(height - lef_outline[3]) > MARGIN):
        extra.append(f"die area {width:g} x {height:g} um, "
                     f"but the LEF's SIZE is {lef_outline[2]:g} x {lef_outline[3]:g} um")
    outline_result(checks, f"{path} outline", outside, outline, "special shapes", extra)
    return outline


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
    parser.add_argument("--def", dest="def_file", help="final DEF, whose special wires are held to its DIEAREA")
    parser.add_argument("--gds", help="GDS, whose top cell is held to the DEF's DIEAREA or else the LEF's SIZE")
    parser.add_argument("--tech-lef", action="append", default=[], help="LEF with the vias that the DEF may leave out")
    parser.add_argument("--lyt", help="KLayout technology file whose layer map names the GDS layers")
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
        if not (arguments.lef or arguments.lib or arguments.def_file or arguments.gds):
            raise ValueError("no views to check (--lef, --lib, --def, --gds)")
        tech_vias, cut_layers = lef_tech(arguments.tech_lef)
        layer_names = gds_layer_names(arguments.lyt) if arguments.lyt else {}
    except UNREADABLE as error:
        checks.result(False, "inputs", str(error))
    else:
        checks.result(True, f"{arguments.netlist} ports", f"{len(ports)} port bits of {arguments.top}")
        lef_outline = die_area = None
        for path in arguments.lef + arguments.lib:
            try:
                if path in arguments.lef:
                    lef_outline = check_lef(checks, path, ports, supplies, tech_vias) or lef_outline
                else:
                    check_liberty(checks, path, ports, clocks, supplies)
            except UNREADABLE as error:
                checks.result(False, path, str(error).removeprefix(f"{path}: "))
        if arguments.def_file:
            try:
                die_area = check_def(checks, arguments.def_file, tech_vias, cut_layers, lef_outline)
            except UNREADABLE as error:
                path = arguments.def_file
                checks.result(False, f"{path} outline", str(error).removeprefix(f"{path}: "))
        if arguments.gds:
            try:
                check_gds(checks, arguments.gds, die_area or lef_outline, layer_names)
            except UNREADABLE as error:
                path = arguments.gds
                checks.result(False, f"{path} outline", str(error).removeprefix(f"{path}: "))

    print(f"views of {arguments.top}: {checks.count} checks, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
