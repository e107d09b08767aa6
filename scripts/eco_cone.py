#!/usr/bin/env python3
"""The logic that a functional ECO brings into a layout: the fan-in cones of the registers, clock-gate enables, macro
inputs and outputs whose function differs between the layout's netlist and a resynthesized netlist, cut wherever a
net of the layout already carries the wanted function."""
import argparse
import fnmatch
import gzip
import hashlib
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
import netlist  # noqa: E402
import z3  # noqa: E402

PATTERNS = 8192
TRIES = 8
INVERTER = "INVx1_ASAP7_75t_L"


class LibraryError(Exception):
    pass


# liberty: pin directions and output functions; cells with state are cut points
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            sequential = re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) is not None \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", bus_body)
                width = re.search(r"\bbus_type\s*:\s*\"?(\w+)", bus_body)
                low, high = bus_range(text, width.group(1)) if width else (0, 0)
                for bit in range(low, high + 1):
                    pins[f"{bus.group(1)}[{bit}]"] = (direction.group(1) if direction else None, None)
            cells[match.group(1)] = {"sequential": sequential or any(
                d == "output" and f is None for d, f in pins.values()), "pins": pins}
    return cells


def group_body(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise LibraryError("unbalanced braces")


def bus_range(text, name):
    match = re.search(r"\btype\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{([^}]*)\}", text)
    if not match:
        raise LibraryError(f"bus type {name} not found")
    start = int(re.search(r"bit_from\s*:\s*(\d+)", match.group(1)).group(1))
    end = int(re.search(r"bit_to\s*:\s*(\d+)", match.group(1)).group(1))
    return min(start, end), max(start, end)


# boolean functions of liberty, evaluated on bit-parallel patterns
def compile_function(text, mask):
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            inner = primary()
            return lambda values: ~inner(values) & mask
        if item == "(":
            inner = disjunction()
            if take() != ")":
                raise LibraryError(f"unbalanced function {text!r}")
            result = inner
        elif item in ("0", "1"):
            constant = mask if item == "1" else 0
            result = lambda values: constant  # noqa: E731
        else:
            result = lambda values, name=item: values[name]  # noqa: E731
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: ~inner(values) & mask)(result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        if len(terms) == 1:
            return terms[0]

        def evaluate(values):
            result = mask
            for term in terms:
                result &= term(values)
            return result
        return evaluate

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        if len(terms) == 1:
            return terms[0]

        def evaluate(values):
            result = 0
            for term in terms:
                result ^= term(values)
            return result
        return evaluate

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        if len(terms) == 1:
            return terms[0]

        def evaluate(values):
            result = 0
            for term in terms:
                result |= term(values)
            return result
        return evaluate

    function = disjunction()
    if position != len(items):
        raise LibraryError(f"unparsed function {text!r}")
    return function


def compile_expression(text):
    """The same functions as z3 expressions of the input pins' expressions."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary(values):
        item = take()
        if item == "!":
            return z3.Not(primary(values))
        if item == "(":
            result = disjunction(values)
            take()
        elif item in ("0", "1"):
            result = z3.BoolVal(item == "1")
        else:
            result = values[item]
        while peek() == "'":
            take()
            result = z3.Not(result)
        return result

    def conjunction(values):
        terms = [primary(values)]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary(values))
        return terms[0] if len(terms) == 1 else z3.And(*terms)

    def exclusive(values):
        result = conjunction(values)
        while peek() == "^":
            take()
            result = z3.Xor(result, conjunction(values))
        return result

    def disjunction(values):
        terms = [exclusive(values)]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive(values))
        return terms[0] if len(terms) == 1 else z3.Or(*terms)

    def build(values):
        nonlocal position
        position = 0
        return disjunction(values)
    return build


class Design:
    """A flat netlist with every net's value on the random patterns."""

    def __init__(self, path, cells, top):
        self.module = netlist.read(path, top)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for instance in self.module.instances:
            if instance.cell not in cells and not instance.pins:
                continue
            instance.name = instance.name.lstrip("\\")
            if instance.cell not in cells:
                raise LibraryError(f"{path}: cell {instance.cell} of {instance.name} is in no library")
            self.instances[instance.name] = instance
            pins = cells[instance.cell]["pins"]
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    name = pin_bit(pin, index, len(bits), pins)
                    if name not in pins:
                        raise LibraryError(f"{path}: {instance.cell} has no pin {name}")
                    net = self.module.net(bit)
                    if pins[name][0] == "output":
                        self.driver[net] = (instance.name, name)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))
        for port, direction in self.module.ports.items():
            for bit in self.module.bits(port):
                net = self.module.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

    def pin_nets(self, instance):
        pins = self.cells[instance.cell]["pins"]
        result = {}
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                result[pin_bit(pin, index, len(bits), pins)] = self.module.net(bit)
        return result

    def simulate(self, leaf_values, mask):
        functions = {}
        self.value = {}
        for net, (name, pin) in self.driver.items():
            if name == "port" or self.cells[self.instances[name].cell]["sequential"]:
                self.value[net] = leaf_values(name, pin)
        for net in self.driver:
            self.evaluate(net, functions, mask)

    def expression(self, start, held):
        """The net as a z3 expression of register outputs, macro outputs and input ports."""
        if not hasattr(self, "expressions"):
            self.expressions = {}
            self.builders = {}
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.expressions:
                stack.pop()
                continue
            driver = self.driver.get(net)
            if driver is None:
                self.expressions[net] = z3.BoolVal(False)
                stack.pop()
                continue
            name, pin = driver
            if name == "port" and pin in held:
                self.expressions[net] = z3.BoolVal(held[pin] != 0)
                stack.pop()
                continue
            if name == "port" or self.cells[self.instances[name].cell]["sequential"]:
                self.expressions[net] = z3.Bool(f"{name}/{pin}")
                stack.pop()
                continue
            instance = self.instances[name]
            nets = self.pin_nets(instance)
            inputs = [p for p, (direction, _) in self.cells[instance.cell]["pins"].items()
                      if direction == "input" and p in nets]
            waiting = [nets[p] for p in inputs if nets[p] not in self.expressions]
            if waiting:
                stack.extend(waiting)
                continue
            key = (instance.cell, pin)
            if key not in self.builders:
                self.builders[key] = compile_expression(self.cells[instance.cell]["pins"][pin][1])
            values = {p: self.expressions[nets[p]] for p in inputs}
            for p, (direction, _) in self.cells[instance.cell]["pins"].items():
                values.setdefault(p, z3.BoolVal(False))
            self.expressions[net] = self.builders[key](values)
            stack.pop()
        return self.expressions[start]

    def evaluate(self, start, functions, mask):
        # depth first without recursion, since cones run thousands of gates deep
        stack = [start]
        opened = set()
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net not in self.driver:
                self.value[net] = 0
                stack.pop()
                continue
            name, pin = self.driver[net]
            instance = self.instances[name]
            nets = self.pin_nets(instance)
            waiting = [nets[p] for p, (direction, _) in self.cells[instance.cell]["pins"].items()
                       if direction == "input" and p in nets and nets[p] not in self.value]
            if waiting:
                if net in opened or any(w in opened for w in waiting):
                    raise LibraryError(f"combinational loop through {name}")
                opened.add(net)
                stack.extend(waiting)
                continue
            opened.discard(net)
            key = (instance.cell, pin)
            if key not in functions:
                text = self.cells[instance.cell]["pins"][pin][1]
                if text is None:
                    raise LibraryError(f"{instance.cell}/{pin} has no function")
                functions[key] = compile_function(text, mask)
            inputs = {p: self.value.get(n, 0) for p, n in nets.items()}
            for p, (direction, _) in self.cells[instance.cell]["pins"].items():
                inputs.setdefault(p, 0)
            self.value[net] = functions[key](inputs)
            stack.pop()


def pin_bit(pin, index, count, pins):
    if count == 1 and pin in pins:
        return pin
    return f"{pin}[{count - 1 - index}]"


def endpoints(design):
    """Every input pin of a register, latch, clock gate or macro, and every output port, but clocks and scan."""
    result = {}
    for instance in design.instances.values():
        if not design.cells[instance.cell]["sequential"]:
            continue
        for pin, net in design.pin_nets(instance).items():
            direction = design.cells[instance.cell]["pins"][pin][0]
            if direction == "input" and pin not in ("CLK", "SE", "SI", "clk"):
                result[(instance.name, pin)] = net
    for port, direction in design.module.ports.items():
        if direction == "output":
            for bit in design.module.bits(port):
                result[("port", bit)] = design.module.net(bit)
    return result


def leaf_generator(seed):
    cache = {}

    def values(name, pin):
        key = f"{name}/{pin}"
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            generator = random.Random(digest)
            # a third of the patterns uniform, a third mostly ones, a third mostly zeros, so that wide ANDs and
            # ORs, such as tag compares, still take both values
            third = PATTERNS // 3
            value = generator.getrandbits(third)
            high = 0
            low = 0
            for bit in range(third):
                if generator.random() < 0.9:
                    high |= 1 << bit
                if generator.random() < 0.1:
                    low |= 1 << bit
            cache[key] = value | (high << third) | (low << (2 * third))
        return cache[key]
    return values


def odb_name(name):
    # brackets in an instance name, escaped in Verilog, stay escaped in the database
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the layout that the ECO starts from")
    parser.add_argument("resynthesized", help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="append", default=[], metavar="PATTERN",
                        help="registers and cells whose endpoints are proved, not only simulated")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a constant, such as the scan enable")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    mask = (1 << PATTERNS) - 1
    random_leaves = leaf_generator(arguments.seed)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = mask if value == "1" else 0

    def leaves(name, pin):
        if name == "port" and pin in held:
            return held[pin]
        return random_leaves(name, pin)
    layout = Design(arguments.layout, cells, arguments.top)
    changed = Design(arguments.resynthesized, cells, arguments.top)
    layout.simulate(leaves, mask)
    changed.simulate(leaves, mask)

    # registers, blocks and ports of the two netlists pair by name
    layout_ends = endpoints(layout)
    changed_ends = endpoints(changed)
    missing = sorted(set(changed_ends) - set(layout_ends))
    if missing:
        print(f"FAIL  {len(missing)} endpoints of the resynthesized netlist are not in the layout, the first "
              f"{missing[0][0]}/{missing[0][1]}: a new register needs its place in a scan chain first")
        return 1
    def equal(new_net, layout_net, inverted=False):
        solver = z3.Solver()
        solver.set("timeout", 30000)
        other = layout.expression(layout_net, held)
        solver.add(z3.Xor(changed.expression(new_net, held), z3.Not(other) if inverted else other))
        return solver.check() == z3.unsat

    # an endpoint changes where the patterns tell it apart; those of the changed RTL that they do not tell apart
    # are proved equal or taken as changed
    differing = []
    proved = 0
    for end, net in sorted(changed_ends.items()):
        if changed.value[net] != layout.value[layout_ends[end]]:
            differing.append(end)
        elif any(fnmatch.fnmatchcase(end[0], pattern) for pattern in arguments.check):
            if equal(net, layout_ends[end]):
                proved += 1
            else:
                differing.append(end)

    # nets of the layout by value; a net that nothing drives, a port's own net and a clock net are no source
    by_value = {}
    for net, value in layout.value.items():
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        if layout.cells[layout.instances[driver[0]].cell]["sequential"] and driver[1] in ("GCLK",):
            continue
        by_value.setdefault(value, []).append(net)

    def rank(candidate):
        cell = layout.instances[layout.driver[candidate][0]].cell
        return (cell.startswith(("BUF", "HB")), cell.startswith("INV"), candidate)

    # a driven net of the layout that is proved to carry the function, a logic gate's output rather than a
    # buffer's, or else its complement
    def source(net):
        candidates = sorted(by_value.get(changed.value[net], []), key=rank)
        for candidate in candidates[:TRIES]:
            if equal(net, candidate):
                return candidate
        return None

    def complement(net):
        candidates = sorted(by_value.get(~changed.value[net] & mask, []), key=rank)
        for candidate in candidates[:TRIES]:
            if equal(net, candidate, inverted=True):
                return candidate
        return None

    new_cells = {}
    new_nets = {}
    inverters = {}
    reused = {}
    cone = set()
    order = []

    def bring(net):
        if net in new_nets or net in reused:
            return
        found = source(net)
        if found is not None:
            reused[net] = found
            return
        name, pin = changed.driver.get(net, (None, None))
        if name is None or name == "port" or changed.cells[changed.instances[name].cell]["sequential"]:
            raise LibraryError(f"no net of the layout carries {name}/{pin}, a cut point of the new cones")
        instance = changed.instances[name]
        inverse = complement(net) if not instance.cell.startswith("INV") else None
        if inverse is not None:
            new_nets[net] = f"{arguments.prefix}net_{len(new_nets) + 1}"
            inverters[net] = inverse
            return
        new_nets[net] = f"{arguments.prefix}net_{len(new_nets) + 1}"
        if name in new_cells:
            return
        nets = changed.pin_nets(instance)
        for p, (direction, _) in changed.cells[instance.cell]["pins"].items():
            if direction == "input" and p in nets:
                bring(nets[p])
        if name not in new_cells:
            new_cells[name] = f"{arguments.prefix}cell_{len(new_cells) + 1}"
            order.append(instance)

    def whole_cone(net):
        stack = [net]
        while stack:
            item = stack.pop()
            name, pin = changed.driver.get(item, (None, None))
            if name is None or name == "port" or changed.cells[changed.instances[name].cell]["sequential"]:
                continue
            if name in cone:
                continue
            cone.add(name)
            stack.extend(n for p, n in changed.pin_nets(changed.instances[name]).items()
                         if changed.cells[changed.instances[name].cell]["pins"][p][0] == "input")

    sys.setrecursionlimit(100000)
    for end in differing:
        bring(changed_ends[end])
        whole_cone(changed_ends[end])

    def reference(net):
        if net in new_nets:
            return ["new", new_nets[net]]
        name, pin = layout.driver[reused[net]]
        return ["pin", odb_name(name), pin]

    lines = ["# written by scripts/eco_cone.py from the layout's netlist and the resynthesized one"]
    lines.append("set eco_cells {")
    for instance in order:
        nets = changed.pin_nets(instance)
        connections = []
        for p, n in sorted(nets.items()):
            direction = changed.cells[instance.cell]["pins"][p][0]
            if direction == "output":
                connections.append(f"{p} {{new {new_nets[n]}}}" if n in new_nets else f"{p} {{}}")
            else:
                connections.append(f"{p} {{{' '.join('{' + x + '}' for x in reference(n))}}}")
        lines.append(f"  {{{new_cells[instance.name]} {instance.cell} {{{' '.join(connections)}}}}}")
    for net, inverse in inverters.items():
        name, pin = layout.driver[inverse]
        lines.append(f"  {{{arguments.prefix}cell_{len(new_cells) + 1} {INVERTER} {{A {{{{pin}} {{{odb_name(name)}}} "
                     f"{{{pin}}}}} Y {{new {new_nets[net]}}}}}}}")
        new_cells[net] = f"{arguments.prefix}cell_{len(new_cells) + 1}"
    lines.append("}")
    lines.append("set eco_endpoints {")
    for name, pin in differing:
        if name == "port":
            raise LibraryError(f"output port {pin} changes function: the ECO script does not rewire ports")
        target = " ".join("{" + x + "}" for x in reference(changed_ends[(name, pin)]))
        lines.append(f"  {{{{{odb_name(name)}}} {pin} {{{target}}}}}")
    lines.append("}")
    pathlib.Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    registers = sorted({name for name, _ in differing})
    cone_nets = {n for name in cone for p, n in changed.pin_nets(changed.instances[name]).items()}
    report = [
        f"endpoints whose function changed: {len(differing)} pins of {len(registers)} cells",
        f"their fan-in cones in the resynthesized netlist: {len(cone)} cells, {len(cone_nets)} nets",
        f"cells to add: {len(new_cells)}, with {len(new_nets)} new nets; nets of the layout reused as sources: "
        f"{len(set(reused.values()))}",
        f"endpoints proved unchanged: {proved}; patterns: {PATTERNS}, seed {arguments.seed}",
        "",
        "changed endpoints:",
    ]
    report += [f"  {odb_name(name)}/{pin}" for name, pin in differing]
    report += ["", "cells to add by kind:"]
    kinds = {}
    for instance in order:
        kinds[instance.cell] = kinds.get(instance.cell, 0) + 1
    if inverters:
        kinds[INVERTER] = kinds.get(INVERTER, 0) + len(inverters)
    report += [f"  {cell} {count}" for cell, count in sorted(kinds.items())]
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
