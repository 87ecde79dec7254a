# Reader for the flat gate-level Verilog that the layout writes

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[(){},.:\[\]]|\d+")


def tokens(text):
    return TOKEN.findall(text)


def clean(name):
    """An escaped identifier without its leading backslash"""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, width)
        self.instances = []    # (cell, name, {pin: [net bits, MSB first]})


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        text = re.sub(r"^(\s*)(endmodule|endprimitive|endspecify|endtable|specify|table)\b", r"\1;\2;", text, flags=re.M)
        module = None
        skipping = False
        for statement in text.split(";"):
            words = tokens(statement)
            if not words:
                continue
            if words[0] in ("specify", "table"):
                skipping = True
            elif words[0] in ("endspecify", "endtable"):
                skipping = False
            elif words[0] in ("endmodule", "endprimitive", "primitive"):
                module = None
            elif words[0] == "module":
                module = Module(clean(words[1]))
                modules[module.name] = module
            if skipping or module is None or words[0] in ("module", "endspecify", "endtable"):
                continue
            if words[0] in ("input", "output", "inout"):
                width = 1
                names = words[1:]
                if names and names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.ports[clean(name)] = (words[0], width)
                continue
            if words[0] in ("wire", "supply0", "supply1", "assign"):
                continue
            if len(words) > 2 and words[2] == "(":
                module.instances.append((words[0], clean(words[1]), connections(words[3:])))
    return modules


def connections(words):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        depth = 0
        bits = []
        position += 2
        while position < len(words):
            word = words[position]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
            elif word not in ("{", "}", ","):
                bits.append(clean(word))
            position += 1
        pins[pin] = bits
        position += 1
    return pins


def output_pins(model_dir):
    """Output pin names of every kit cell model, keyed by the RVT cell name."""
    models = read(sorted(glob.glob(os.path.join(model_dir, "*.v"))))
    return {name: {pin for pin, (direction, width) in module.ports.items() if direction == "output"}
            for name, module in models.items()}


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def flavour(cell):
    found = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
    return found.group(1) if found else None
