#!/usr/bin/env python3
"""The used mark fix mapped by hand rules onto release 2.0's routed database, as the change table of a change in
metal."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "checks"))
from layout import Design, cell_sizes  # noqa: E402
from spare_check import NAME, centre, pin_directions, read_nets  # noqa: E402

HELD = re.compile(r"^u_tcache\.u_tags\.held_mark\[(\d+)\]\$")
SCAN_INPUT = "SI"
PRESENT = re.compile(r"^u_tcache\.u_tags\.look_present\[(\d+)\]\$")
WANT = re.compile(r"^u_tcache\.u_tags\.look_want\[(\d+)\]\$")
DEMAND = re.compile(r"^u_tcache\.demand_valid\$")
AHEAD = re.compile(r"^u_tcache\.ahead_valid\$")

# an OR of two nets on each spare kind that can give one, every input taken
OR_FORMS = {
    "or2": {"A": "present", "B": "want"},
    "ao21": {"A1": "present", "A2": "present", "B": "want"},
    "ao22": {"A1": "present", "A2": "present", "B1": "want", "B2": "want"},
    "oa22": {"A1": "present", "A2": "want", "B1": "present", "B2": "want"},
}
# the nearest spare is taken, counting the doubled forms this much farther (um), so that an OR2 is taken first
# where it lies about as near
KIND_PENALTY = {"or2": 0.0, "ao21": 3.0, "ao22": 4.0, "oa22": 4.0}


def or_groups(master, pins):
    """The OR groups of an OR-AND gate, by the letter of their pins (OA332: A1-A3, B1-B3, C1-C2)."""
    if not master.startswith("OA"):
        raise SystemExit(f"eco map: a held mark drives {master}, which is no OR-AND gate")
    groups = {}
    for pin in pins:
        groups.setdefault(pin[0], []).append(pin)
    return groups


def by_name(components, pattern):
    found = {}
    for name in components:
        match = pattern.match(name)
        if match:
            found[int(match.group(1)) if match.groups() else name] = name
    return found


def one(components, pattern, what):
    names = [name for name in components if pattern.match(name)]
    if len(names) != 1:
        raise SystemExit(f"eco map: {len(names)} cells for {what}")
    return names[0]


class Netlist:
    def __init__(self, path):
        self.design = Design(path)
        self.nets, self.pins = read_nets(path)
        self.directions = pin_directions()
        self.sizes = cell_sizes()
        self.by_inst = {}
        for (inst, pin), net in self.pins.items():
            self.by_inst.setdefault(inst, {})[pin] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def place(self, inst):
        return centre(self.design.components[inst], self.sizes)

    def net(self, inst, pin):
        net = self.pins.get((inst, pin))
        if net is None:
            raise SystemExit(f"eco map: {inst}/{pin} is on no net")
        return net

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net]
                   if inst != "PIN" and self.directions[self.master(inst)].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            raise SystemExit(f"eco map: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net]
                if inst != "PIN" and self.directions[self.master(inst)].get(pin) == "INPUT"]

    def inputs(self, inst):
        return {pin: net for pin, net in self.by_inst.get(inst, {}).items()
                if self.directions[self.master(inst)].get(pin) == "INPUT"}

    def sequential(self, inst):
        return re.match(r"(SDF|DFF|ICG)", self.master(inst)) is not None

    def outputs(self, inst):
        return [net for pin, net in self.by_inst.get(inst, {}).items()
                if self.directions[self.master(inst)].get(pin) == "OUTPUT"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def repeated(design, net):
    """A net and the nets that buffers repeat it on."""
    copies = [net]
    for copy in copies:
        for inst, _ in design.loads(copy):
            if design.master(inst).startswith("BUFx"):
                copies.extend(design.outputs(inst))
    return copies


def nearest_copy(design, net, at):
    """Of a net and the nets that buffers repeat it on, the one with a pin nearest to a place: a new load there
    then hangs on a short branch, or on a buffer's drive where the register's own output is far."""
    copies = repeated(design, net)

    def reach(candidate):
        pins = [design.driver(candidate)] + design.loads(candidate)
        return min(distance(design.place(inst), at) for inst, _ in pins)

    return min(copies, key=lambda candidate: (reach(candidate), candidate))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release 2.0's final DEF")
    parser.add_argument("--out", required=True, help="the change table (TSV)")
    args = parser.parse_args()

    design = Netlist(args.start)
    components = design.design.components
    held = by_name(components, HELD)
    present = by_name(components, PRESENT)
    want = by_name(components, WANT)
    if sorted(held) != list(range(64)) or sorted(present) != list(range(64)) or sorted(want) != list(range(16)):
        raise SystemExit("eco map: the held mark, look present and look want registers are not 64, 64 and 16")

    rows = []

    def move(inst, pin, new, note):
        old = design.net(inst, pin) if (inst, pin) in design.pins else "-"
        rows.append((inst, design.master(inst), pin, old, new, note))

    # each select term of a held mark takes the look present register of its way and the look want register of
    # its set, on free inputs of its OR group, else through an OR of both inverted outputs
    spares = {}
    for name in components:
        match = NAME.match(name)
        if match and match.group(2) in OR_FORMS:
            spares[name] = match.group(2)
    taken = set()
    for index in range(64):
        flop = held[index]
        present_inverted = design.net(present[index], "QN")
        want_inverted = design.net(want[index // 4], "QN")
        terms = [(inst, pin) for inst, pin in design.loads(design.net(flop, "QN")) if pin != SCAN_INPUT]
        gates = {inst for inst, _ in terms}
        if len(gates) != 1:
            raise SystemExit(f"eco map: held_mark[{index}] reaches {len(gates)} select gates")
        gate = gates.pop()
        present_copies = repeated(design, present_inverted)
        want_copies = repeated(design, want_inverted)
        present_inverted = nearest_copy(design, present_inverted, design.place(gate))
        want_inverted = nearest_copy(design, want_inverted, design.place(gate))
        inputs = design.inputs(gate)
        groups = or_groups(design.master(gate), inputs)
        group = groups[terms[0][1][0]]
        if any(pin not in group for _, pin in terms):
            raise SystemExit(f"eco map: held_mark[{index}] is in two OR groups of {gate}")
        note = f"held_mark[{index}] select term"
        if len(terms) == 2:
            move(gate, terms[0][1], present_inverted, note)
            move(gate, terms[1][1], want_inverted, note)
            continue
        # a select input that the group holds twice stays, since its net is the victim choice's late one and would
        # be routed again; such a term takes an OR like any other
        pin = terms[0][1]
        existing = [inst for copy in want_copies for inst, _ in design.loads(copy)
                    if design.master(inst).startswith("OR2x")
                    and any(net in want_copies for net in design.inputs(inst).values())
                    and any(net in present_copies for net in design.inputs(inst).values())]
        if existing:
            move(gate, pin, design.outputs(existing[0])[0], note + ", an OR that the used marks have")
            continue

        # a spare OR, the nearest to the term's gate
        at = design.place(gate)
        free = [name for name in spares if name not in taken]
        if not free:
            raise SystemExit(f"eco map: no spare left for held_mark[{index}]")
        choice = min(free, key=lambda name: (distance(design.place(name), at) + KIND_PENALTY[spares[name]], name))
        taken.add(choice)
        kind = spares[choice]
        output = f"eco_used_mark_hit_{index}"
        for spare_pin, role in OR_FORMS[kind].items():
            move(choice, spare_pin, present_inverted if role == "present" else want_inverted, note + f", spare {kind}")
        rows.append((choice, design.master(choice), "Y", "-", output, note + f", spare {kind}"))
        move(gate, pin, output, note)

    # the held-way term of the victim choice reads the lookahead enable through an inverter; fed from the
    # demand register's inverted output instead, it gives demand, so the term holds for lookahead or prefetch
    demand = one(components, DEMAND, "demand_valid")
    ahead = one(components, AHEAD, "ahead_valid")
    demand_inverted = design.net(demand, "QN")
    ahead_inverted = design.net(ahead, "QN")
    terms = set()
    for index in range(64):
        frontier = [inst for inst, _ in design.loads(design.net(held[index], "QN")) if not design.sequential(inst)]
        for _ in range(3):
            following = []
            for cell in frontier:
                for net in design.outputs(cell):
                    for load, _ in design.loads(net):
                        if design.master(load).startswith("OA21x"):
                            terms.add(load)
                        elif not design.sequential(load):
                            following.append(load)
            frontier = following

    # the enable is ahead and not demand: an AND of the demand register's inverted output and of an inverter of
    # the ahead register's, which reaches the terms through one more inverter
    def is_enable(net):
        gate, _ = design.driver(net)
        if not design.master(gate).startswith("AND2x"):
            return False
        upstream = set()
        for source_net in design.inputs(gate).values():
            source, _ = design.driver(source_net)
            upstream.add(design.net(source, "A") if design.master(source).startswith("INVx") else source_net)
        return upstream == {demand_inverted, ahead_inverted}

    inverters = set()
    for term in terms:
        for net in design.inputs(term).values():
            source, _ = design.driver(net)
            if design.master(source).startswith("INVx") and is_enable(design.net(source, "A")):
                inverters.add(source)
    if len(inverters) != 1:
        raise SystemExit(f"eco map: {len(inverters)} inverters of the lookahead enable feed the held-way terms")
    inverter = inverters.pop()
    loads = {inst for inst, _ in design.loads(design.net(inverter, "Y"))}
    if not loads <= terms:
        raise SystemExit(f"eco map: {inverter} drives more than the held-way terms")
    # a buffer's copy of the demand register's output is taken where there is one, since the register's own
    # output starts the set select of the victim choice and a long new branch there would slow it
    copies = repeated(design, demand_inverted)[1:]
    source = copies[0] if copies else demand_inverted
    move(inverter, "A", source, "held-way term: not demand for the lookahead enable")

    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco_map.py from release 2.0's final DEF; "
                     "instance, master, pin, net before, net after, purpose\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    spares_used = sorted({row[0] for row in rows if row[0].startswith("spare_")})
    print(f"eco map: {len(rows)} pin moves, {len(spares_used)} spares ({', '.join(spares_used)}), "
          f"inverter {inverter}")


if __name__ == "__main__":
    main()
