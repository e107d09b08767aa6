#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan input to its scan output, for the shift simulation."""
import argparse
import collections
import pathlib
import re
import sys

import netlist

BASE = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
AND2 = re.compile(r"^AND2x")


class Chains:
    def __init__(self, module, scan_enable):
        self.module = module
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            match = BASE.match(instance.cell)
            instance.base = match.group(1) if match else instance.cell
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.loads[module.net(bits[0])].append((instance, pin))
        self.enables = self.copies(module.net(scan_enable))

    def output(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise netlist.NetlistError(f"{instance.name} ({instance.cell}) has no {pin} net")
        return self.module.net(bits[0])

    def copies(self, net):
        # the scan enable and every buffered copy of it
        found = {net}
        pending = [net]
        while pending:
            for instance, pin in self.loads[pending.pop()]:
                if pin == "A" and BUFFER.match(instance.base):
                    copy = self.output(instance, "Y")
                    if copy not in found:
                        found.add(copy)
                        pending.append(copy)
        return found

    def next_stops(self, net, port_net):
        # from a net through buffers, inverters, lockup latches and the scan_out gate to the next SI pin or the port
        stops = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inverted, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == port_net:
                stops.append(("port", None, inverted, latches))
            for instance, pin in self.loads[net]:
                base = instance.base
                if pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    pending.append((self.output(instance, "Y"), inverted ^ bool(INVERTER.match(base)), latches))
                elif pin == "D" and LATCH.match(base):
                    pending.append((self.output(instance, "Q"), inverted, latches + 1))
                elif pin in ("A", "B") and AND2.match(base):
                    other = instance.pins.get("B" if pin == "A" else "A")
                    if other and len(other) == 1 and self.module.net(other[0]) in self.enables:
                        pending.append((self.output(instance, "Y"), inverted, latches))
                elif pin == "SI" and SCAN_FLOP.match(base):
                    stops.append(("flop", instance, inverted, latches))
        return stops

    def trace(self, scan_in, scan_out):
        port_net = self.module.net(scan_out)
        net = self.module.net(scan_in)
        flops = []
        inverted = 0
        latches = 0
        while True:
            stops = self.next_stops(net, port_net)
            if len(stops) != 1:
                where = flops[-1].name if flops else scan_in
                kinds = [stop[1].name if stop[1] else "port" for stop in stops]
                raise netlist.NetlistError(f"after {where}, {len(stops)} ways on: {kinds[:4]}")
            kind, flop, hop_inverted, hop_latches = stops[0]
            inverted ^= hop_inverted
            latches += hop_latches
            if kind == "port":
                return flops, inverted, latches
            if flop in flops:
                raise netlist.NetlistError(f"the chain from {scan_in} returns to {flop.name}")
            flops.append(flop)
            inverted ^= 1
            net = self.output(flop, "QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", default=None)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--expect", type=pathlib.Path, help="the flow's record of its chains, to compare")
    parser.add_argument("--out-dir", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        module = netlist.read(args.netlist, args.top)
        chains = Chains(module, args.scan_enable)
        traced = [chains.trace(f"{args.scan_in}[{i}]", f"{args.scan_out}[{i}]") for i in range(args.chains)]
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"scan-chains: FAIL, {error}")

    problems = []
    scan_flops = [i for i in module.instances if SCAN_FLOP.match(i.base)]
    # spare flops stay off the chains
    plain_flops = [i for i in module.instances if PLAIN_FLOP.match(i.base) and not i.name.startswith("spare_")]
    chained = sum(len(flops) for flops, _, _ in traced)
    if chained != len(scan_flops):
        problems.append(f"{len(scan_flops) - chained} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0].name}")
    if any(not flops for flops, _, _ in traced):
        problems.append("a chain holds no flop")

    rows = []
    for index, (flops, inverted, latches) in enumerate(traced):
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        rows.append((index, len(flops), latches, inverted, first, last))
        print(f"scan-chains: chain {index}: {len(flops)} flops, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}")

    if args.expect:
        try:
            expected = {}
            for line in args.expect.read_text().splitlines()[1:]:
                fields = line.split("\t")
                expected[int(fields[0])] = (int(fields[1]), int(fields[2]))
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"scan-chains: FAIL, {args.expect} can't be read: {error}")
        for index, length, latches, _, _, _ in rows:
            if expected.get(index) != (length, latches):
                problems.append(f"chain {index} has {length} flops and {latches} latches, "
                                f"{args.expect} gives {expected.get(index)}")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    with open(args.out_dir / "chains.tsv", "w") as table:
        table.write("chain\tflops\tlockups\tinverted\tfirst\tlast\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    lengths = ", ".join(str(row[1]) for row in rows)
    inversions = ", ".join(f"1'b{row[3]}" for row in rows)
    (args.out_dir / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")

    sizes = [row[1] for row in rows]
    print(f"scan-chains: {chained} flops in {args.chains} chains of {min(sizes)} to {max(sizes)}")
    if problems:
        for problem in problems:
            print(f"scan-chains: {problem}")
        print("scan-chains: FAIL")
        sys.exit(1)
    print("scan-chains: PASS")


if __name__ == "__main__":
    main()
