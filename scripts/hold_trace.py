"""Trace every hold-repair buffer of a placed or routed DEF to the endpoints that it delays.

python3 scripts/hold_trace.py DEF [--max-total N] [--max-sram N] [--max-scan N] [--per-endpoint FILE]

A hold buffer counts under the kind of the endpoints that its path reaches, through buffers, inverters and logic
gates: an SRAM input, a scan input (SI), another flop input or an output port. A buffer whose path reaches
endpoints of several kinds counts as mixed. With the --max options the script fails when a count is over its
bound.
"""
import argparse
import collections
import re
import sys

HOLD = re.compile(r"^hold\d+$")
PASSING = re.compile(r"^(BUFx|INVx|HB\dxp)")
SEQUENTIAL = re.compile(r"^(SDFH|DFF|DLL|DHL|ICG|SDFL|TAP|FILLER|DECAP)")
OUTPUTS = ("Y", "CON", "SN")
SRAM = re.compile(r"^u_(bank\d|rcache\d)\.u_macro$")


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if components is None or nets is None:
        raise SystemExit(f"hold_trace: no COMPONENTS or NETS section in {path}")
    masters = {}
    for item in components.group(2).split(";"):
        fields = item.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1].replace("\\", "")] = fields[2]
    if len(masters) != int(components.group(1)):
        raise SystemExit(f"hold_trace: read {len(masters)} components, the DEF declares {components.group(1)}")
    connections = []
    for item in nets.group(2).split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        # the routing of a net follows its connections; only the connections are read
        head = re.split(r"\n\s*\+ ", item, maxsplit=1)[0]
        pins = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        connections.append(pins)
    if len(connections) != int(nets.group(1)):
        raise SystemExit(f"hold_trace: read {len(connections)} nets, the DEF declares {nets.group(1)}")
    return masters, connections


def endpoint_kind(inst, pin, masters):
    if inst == "PIN":
        return "output port"
    if SRAM.match(inst):
        return "SRAM input"
    master = masters.get(inst, "")
    if pin == "SI":
        return "scan input"
    if master.startswith(("SDFH", "DFF", "DLL", "DHL")):
        return "other flop input"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-sram", type=int)
    parser.add_argument("--max-scan", type=int)
    parser.add_argument("--per-endpoint")
    args = parser.parse_args()

    masters, connections = read_def(args.design)
    holds = {name for name in masters if HOLD.match(name)}

    # the sinks of each buffer's or inverter's output, and each pin's hold buffer driver; a chain may pass
    # through buffers of the netlist or of other repairs on its way to the endpoint
    passing = {name for name, master in masters.items() if PASSING.match(master)}
    logic = {name for name, master in masters.items()
             if name not in passing and not SEQUENTIAL.match(master) and not SRAM.match(name)}
    sinks = {}
    driver_of = {}
    for pins in connections:
        drivers = [(inst, pin) for inst, pin in pins if (inst in passing and pin == "Y") or (inst in logic and pin in OUTPUTS)]
        if len(drivers) > 1:
            raise SystemExit(f"hold_trace: a net has {len(drivers)} drivers: {drivers}")
        if drivers:
            loads = [(inst, pin) for inst, pin in pins if (inst, pin) != drivers[0]]
            sinks.setdefault(drivers[0][0], []).extend(loads)
            if drivers[0][0] in passing:
                for load in loads:
                    driver_of[load] = drivers[0][0]
    missing = holds - set(sinks)
    if missing:
        raise SystemExit(f"hold_trace: {len(missing)} hold buffers drive no net, e.g. {sorted(missing)[:3]}")

    # endpoints reached from each buffer, through further hold buffers
    reached = {}

    def endpoints(buffer, depth=0):
        if buffer in reached:
            return reached[buffer]
        if depth > 200:
            raise SystemExit(f"hold_trace: the chain through {buffer} does not end")
        found = set()
        for inst, pin in sinks.get(buffer, []):
            if (inst in passing and pin == "A") or inst in logic:
                found |= endpoints(inst, depth + 1)
            else:
                found.add((inst, pin))
        reached[buffer] = found
        return found

    sys.setrecursionlimit(5000)
    counts = collections.Counter()
    by_sram = collections.Counter()
    for buffer in sorted(holds):
        kinds = {endpoint_kind(inst, pin, masters) for inst, pin in endpoints(buffer)}
        if not kinds:
            raise SystemExit(f"hold_trace: {buffer} reaches no endpoint")
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        counts[kind] += 1
        if kind == "SRAM input":
            macros = {inst for inst, _ in endpoints(buffer)}
            by_sram[macros.pop().split(".")[0] if len(macros) == 1 else "several"] += 1

    # hold buffers on the way back from each endpoint to the first cell that is not a buffer
    def chain_length(load):
        chain = 0
        node = load
        while node in driver_of:
            chain += driver_of[node] in holds
            node = (driver_of[node], "A")
        return chain

    depth = collections.Counter()
    endpoint_list = set()
    for buffer in holds:
        endpoint_list |= endpoints(buffer)
    for load in endpoint_list:
        depth[(endpoint_kind(*load, masters), chain_length(load))] += 1

    print(f"hold buffers\t{len(holds)}")
    for kind in ["SRAM input", "scan input", "other flop input", "output port", "other logic", "mixed"]:
        print(f"{kind}\t{counts.get(kind, 0)}")
    for name in sorted(by_sram):
        print(f"  {name}\t{by_sram[name]}")
    print("endpoints by kind and chain length")
    for (kind, chain), number in sorted(depth.items()):
        print(f"  {kind}\t{chain}\t{number}")
    if args.per_endpoint:
        with open(args.per_endpoint, "w") as out:
            out.write("endpoint\tpin\tkind\tbuffers\n")
            for inst, pin in sorted(endpoint_list):
                out.write(f"{inst}\t{pin}\t{endpoint_kind(inst, pin, masters)}\t{chain_length((inst, pin))}\n")

    failed = []
    for label, bound, value in [("hold buffers", args.max_total, len(holds)),
                                ("on SRAM inputs", args.max_sram, counts.get("SRAM input", 0)),
                                ("on scan inputs", args.max_scan, counts.get("scan input", 0))]:
        if bound is not None and value > bound:
            failed.append(f"{label}: {value} over {bound}")
    if failed:
        print("hold trace: FAIL, " + "; ".join(failed))
        raise SystemExit(1)
    print("hold trace: pass")


main()
