"""Flat structural Verilog as written by synthesis and the layout flow: ports, instances and their connections."""
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  """, re.X)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENTS.sub(" ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unparsed text {skipped.strip()[:40]!r}")
        position = match.end()
        result.append(match.group(0))
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")
    return result


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        low, high = self.widths.get(name, (None, None))
        if low is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{i}]" for i in range(high, low - step, -step)]

    def net(self, bit):
        # nets joined by assign statements share one name
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        a, b = self.net(left), self.net(right)
        if a != b:
            self.parent[a] = b


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("unexpected end of file")
        item = self.items[self.at]
        if expected is not None and item != expected:
            raise NetlistError(f"expected {expected!r}, found {item!r} (token {self.at})")
        self.at += 1
        return item

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            item = self.take()
            depth += item == opening
            depth -= item == closing
            if depth == 0:
                return

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return low, high

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item[0].isdigit() or item[0] == "'":
            if "'" not in item:
                return ["const"]
            size, value = item.split("'")
            width = int(size) if size else 32
            return [f"const:{value}"] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if high >= low else -1
                return [f"{item}[{i}]" for i in range(high, low - step, -step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.skip_balanced("(", ")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in DECLARATIONS:
                width = self.range_() if self.peek() == "[" else (None, None)
                while True:
                    name = self.take()
                    module.widths[name] = width
                    if item in ("input", "output", "inout"):
                        module.ports[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                    for a, b in zip(left, right):
                        module.assigns.append((a, b))
                    if self.take() == ";":
                        break
            else:
                instance = Instance(item, None)
                if self.peek() == "#":
                    self.take("#")
                    self.skip_balanced("(", ")")
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read(path, top=None):
    """The named module (or the last one) of a netlist file, with assigned nets joined."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        module = list(modules.values())[-1]
    elif top in modules:
        module = modules[top]
    else:
        raise NetlistError(f"{path}: no module {top}")
    for left, right in module.assigns:
        module.join(left, right)
    return module


def def_components(path):
    """(name, cell) of every component of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise NetlistError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        raise NetlistError(f"{path}: COMPONENTS says {match.group(1)}, found {len(components)}")
    return components
