#!/usr/bin/env python3
"""Next-state functions of two gate netlists compared register by register, by simulation on random words.

Each register's state, each input port and each macro output is a free variable; every other net is computed
from the cells' Liberty functions on 1,024 random patterns, with scan_en held at 0. Registers are matched by
name, with the synthesis suffix ($_DFF_P_ and the like) taken off. 'diff' lists the registers whose next state
differs between the two netlists, and the outputs that differ; 'find' lists the nets of one netlist that equal,
or are the complement of, an expression over registers and ports. A difference is certain; an agreement rests on
the patterns, and the equivalence check proves it."""
import argparse
import gzip
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_cells(paths):
    """Cell name to (pins: name -> (direction, function)), sequential: (kind, next_state, output names))."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, at = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, at)
                if not brace:
                    raise SystemExit(f"eco compare: {path}: cell {name} has no end")
                depth += 1 if brace.group() == "{" else -1
                at = brace.end()
            body = text[match.end():at]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", chunk, re.S)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                pins[bus.group(1)] = (direction.group(1) if direction else None, None)
            sequential = None
            ff = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff:
                state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]+)\"", ff.group(4))
                sequential = (ff.group(1), state.group(2) if state else None, ff.group(2), ff.group(3))
            cells[name] = (pins, sequential, "is_macro_cell" in body or "memory" in body)
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!*+^()&|']|1|0)")


def compile_function(text):
    """A Liberty function as a Python expression over a dictionary v of pin words. Precedence, high to low: !,
    ^, then AND (*, & or juxtaposition), then OR (+, |)."""
    tokens = []
    at = 0
    text = text.strip()
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            if text[at:].strip() == "":
                break
            raise SystemExit(f"eco compare: function '{text}' does not parse at {at}")
        tokens.append(match.group(1))
        at = match.end()
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK^{primary()})"
        if token == "(":
            inner = alternation()
            if take() != ")":
                raise SystemExit(f"eco compare: function '{text}' has an open bracket")
            result = f"({inner})"
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif token is not None and token not in "*+^)&|'":
            result = f"v[{token!r}]"
        else:
            raise SystemExit(f"eco compare: function '{text}' does not parse at '{token}'")
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in "+|)":
            if peek() in "*&":
                take()
            result = f"({result}&{exclusive()})"
        return result

    def alternation():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{conjunction()})"
        return result

    expression = alternation()
    if peek() is not None:
        raise SystemExit(f"eco compare: function '{text}' has more after {position[0]} tokens")
    return compile(expression, text, "eval")


def read_netlist(path):
    """Ports (name -> direction) and instances (name, cell, {pin: net}) of one flat module."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = []
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
        assigns.append((unescape(left), unescape(right.strip())))
    instances = []
    body = text.split(");", 1)[1]
    for match in re.finditer(r"\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", body, re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        matches = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections)
        if len(matches) != len(re.findall(r"\.\w+\s*\(", connections)):
            raise SystemExit(f"eco compare: {path}: the connections of {name} do not parse")
        for pin, net in matches:
            net = net.strip()
            if net.startswith("{"):
                # a bus pin joined to a concatenation, most significant bit first
                items = [item.strip() for item in net[1:-1].split(",")]
                for index, item in enumerate(items):
                    if item:
                        pins[f"{pin}[{len(items) - 1 - index}]"] = unescape(item)
            elif net:
                pins[pin] = unescape(net)
        instances.append((unescape(name.strip()), cell, pins))
    return ports, assigns, instances


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def constant(net):
    if re.fullmatch(r"1'b[01]", net):
        return MASK if net.endswith("1") else 0
    return None


class Design:
    def __init__(self, path, cells, seeds, held, change=None):
        self.ports, assigns, self.instances = read_netlist(path)
        if change:
            apply_change(self.instances, change)
        self.cells = cells
        self.values = {}
        self.registers = {}  # register key -> (instance, D net)
        drivers = {}
        self.loads = {}
        for name, cell, pins in self.instances:
            if cell not in cells:
                if pins:
                    raise SystemExit(f"eco compare: {path}: {name} is a {cell}, which no Liberty file given has")
                continue
            lib_pins, sequential, macro = cells[cell]
            for pin, net in pins.items():
                direction = lib_pins.get(pin, lib_pins.get(pin.split("[")[0], (None,)))[0]
                if direction == "output":
                    drivers.setdefault(net, []).append((name, cell, pins, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.drivers = drivers
        for port, direction in self.ports.items():
            if direction == "input":
                self.values[port] = held.get(port, seeds(port))
        for name, cell, pins in self.instances:
            if cell not in cells:
                continue
            lib_pins, sequential, macro = cells[cell]
            if sequential or macro or not any(d == "output" and f for d, f in lib_pins.values() if d):
                state = seeds(key(name))
                for pin, net in pins.items():
                    direction, function = lib_pins.get(pin, lib_pins.get(pin.split("[")[0], (None, None)))
                    if direction != "output":
                        continue
                    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function or ""))
                    if sequential and function and names <= {sequential[2], sequential[3]}:
                        self.values[net] = eval(compile_function(function), {"MASK": MASK},
                                                {"v": {sequential[2]: state, sequential[3]: MASK ^ state}})
                    else:
                        self.values[net] = seeds(f"{name}/{pin}")
                if sequential and sequential[0] == "ff":
                    self.registers[key(name)] = (name, cell, pins, sequential)
        self.assigns = assigns
        self.compiled = {}
        self.busy = set()

    def net(self, net):
        value = constant(net)
        if value is not None:
            return value
        if net in self.values:
            return self.values[net]
        if net in self.busy:
            raise SystemExit(f"eco compare: combinational loop through {net}")
        self.busy.add(net)
        for left, right in self.assigns:
            if left == net:
                self.values[net] = self.net(right)
                self.busy.discard(net)
                return self.values[net]
        drivers = self.drivers.get(net)
        if not drivers:
            # an undriven net reads 0, as in the sign-off command's comparison
            self.values[net] = 0
            self.busy.discard(net)
            return 0
        name, cell, pins, pin = drivers[0]
        lib_pins, sequential, macro = self.cells[cell]
        function = lib_pins[pin][1]
        if function is None:
            raise SystemExit(f"eco compare: {name}/{pin} ({cell}) has no function")
        words = {}
        for name_in in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
            if name_in in pins:
                words[name_in] = self.net(pins[name_in])
            elif name_in in lib_pins:
                words[name_in] = 0
            elif name_in in ("VDD", "VPWR"):
                words[name_in] = MASK
            elif name_in in ("VSS", "VGND"):
                words[name_in] = 0
        code = self.compiled.setdefault(function, compile_function(function))
        self.values[net] = eval(code, {"MASK": MASK}, {"v": words}) & MASK
        self.busy.discard(net)
        return self.values[net]

    def next_state(self, register):
        name, cell, pins, sequential = self.registers[register]
        lib_pins = self.cells[cell][0]
        words = {}
        for pin_name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", sequential[1]):
            words[pin_name] = self.net(pins[pin_name]) if pin_name in pins else 0
        return eval(compile_function(sequential[1]), {"MASK": MASK}, {"v": words}) & MASK


def apply_change(instances, path):
    """Each row of a change table (instance, master, pin, net before, net after, purpose) moves one pin, and the
    pin must be on its net before."""
    by_name = {name: (cell, pins) for name, cell, pins in instances}
    moves = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"eco compare: {path}:{number} does not have six fields")
            name, master, pin, before, after, _ = fields
            if name not in by_name or by_name[name][0] != master:
                raise SystemExit(f"eco compare: {path}:{number}: no {master} {name} in the netlist")
            pins = by_name[name][1]
            if pins.get(pin, "-") != before:
                raise SystemExit(f"eco compare: {path}:{number}: {name}/{pin} is on {pins.get(pin, '-')}, not {before}")
            if after == "-":
                pins.pop(pin, None)
            else:
                pins[pin] = after
            moves += 1
    print(f"eco compare: {moves} pin moves from {path}")


def key(name):
    return SUFFIX.sub("", name)


def seeded(seed):
    table = {}

    def seeds(name):
        if name not in table:
            table[name] = random.Random(f"{seed}:{name}").getrandbits(WIDTH)
        return table[name]
    return seeds


def main():
    global WIDTH, MASK
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held for every pattern")
    parser.add_argument("--width", type=int, default=1024, help="random patterns, 1,024 unless given")
    sub = parser.add_subparsers(dest="mode", required=True)
    diff = sub.add_parser("diff")
    diff.add_argument("first")
    diff.add_argument("second")
    diff.add_argument("--only", default="", help="regular expression over register names")
    diff.add_argument("--change", help="change table applied to the first netlist")
    find = sub.add_parser("find")
    find.add_argument("netlist")
    find.add_argument("--expression", action="append", required=True,
                      help="NAME=EXPR in Python over r('register') and p('port')")
    cone = sub.add_parser("cone")
    cone.add_argument("netlist")
    cone.add_argument("net")
    cone.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    WIDTH = args.width
    MASK = (1 << WIDTH) - 1
    cells = liberty_cells(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    seeds = seeded(1)

    if args.mode == "diff":
        first = Design(args.first, cells, seeds, held, args.change)
        second = Design(args.second, cells, seeds, held)
        only = re.compile(args.only)
        names = sorted(set(first.registers) | set(second.registers))
        differ = 0
        spares = 0
        for name in names:
            if not only.search(name):
                continue
            if name.startswith("spare_") and name not in second.registers:
                spares += 1  # a spare flop of the layout, which synthesis never had
                continue
            if name not in first.registers or name not in second.registers:
                print(f"only in {'second' if name in second.registers else 'first'}: {name}")
                differ += 1
                continue
            a, b = first.next_state(name), second.next_state(name)
            if a != b:
                print(f"differs: {name} in {bin(a ^ b).count('1')} of {WIDTH} patterns")
                differ += 1
        outputs = sorted(port for port, direction in first.ports.items() if direction == "output")
        for port in outputs:
            if not only.search(port) or port.startswith("scan_out"):
                continue
            if first.net(port) != second.net(port):
                print(f"differs: output {port}")
                differ += 1
        compared = sum(1 for name in names if only.search(name)) - spares
        print(f"eco compare: {compared} registers, {spares} spare flops of the first left out, "
              f"{differ} differences")
        return 1 if differ else 0

    design = Design(args.netlist, cells, seeds, held)
    if args.mode == "cone":
        # the gates that drive a net, level by level, down to registers, ports and the depth given
        names = {}
        for register, (inst, cell, pins, sequential) in design.registers.items():
            for pin, net in pins.items():
                if cells[cell][0].get(pin, (None,))[0] == "output":
                    names[net] = f"{register}/{pin}"

        def show(net, level, seen):
            pad = "  " * level
            loads = len(design.loads.get(net, []))
            if net in names or net in design.ports or constant(net) is not None:
                print(f"{pad}{net} = {names.get(net, 'port' if net in design.ports else 'constant')}")
                return
            drivers = design.drivers.get(net)
            if not drivers:
                print(f"{pad}{net}: undriven")
                return
            inst, cell, pins, pin = drivers[0]
            print(f"{pad}{net} ({loads} loads) <- {inst} {cell}/{pin} {cells[cell][0][pin][1]}")
            if level >= args.depth or net in seen:
                return
            seen.add(net)
            for name, (direction, _) in cells[cell][0].items():
                if direction == "input" and name in pins:
                    print(f"{pad}  {name}:")
                    show(pins[name], level + 2, seen)
        show(args.net, 0, set())
        for inst, pin in design.loads.get(args.net, []):
            print(f"load: {inst}/{pin}")
        return 0

    def r(name):
        if name not in design.registers:
            raise SystemExit(f"eco compare: no register {name}")
        inst, cell, pins, sequential = design.registers[name]
        # the state variable is the flop's first internal node; the register holds what its D pin had
        state = seeds(name)
        data = eval(compile_function(sequential[1]), {"MASK": MASK}, {"v": {"D": MASK}}) & MASK
        return state if data == MASK else MASK ^ state

    def p(name):
        return design.net(name)

    targets = {}
    for item in args.expression:
        name, expression = item.split("=", 1)
        targets[name] = eval(expression, {"r": r, "p": p, "MASK": MASK}) & MASK
    nets = set()
    for _, cell, pins in design.instances:
        nets.update(pins.values())
    for net in sorted(nets):
        if constant(net) is not None:
            continue
        value = design.net(net)
        for name, target in targets.items():
            if value == target:
                print(f"{name}: {net}")
            elif value == MASK ^ target:
                print(f"{name}: !{net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
