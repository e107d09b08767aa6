#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF by kind and cluster, their reach to the registers, and the targets of the
specification's spare plan."""
import argparse
import collections
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "checks"))
from layout import CELL_LEFS, PLATFORM, Design, cell_sizes  # noqa: E402

KINDS = [
    ("ao21", "AO21x1_ASAP7_75t_L"), ("ao22", "AO22x1_ASAP7_75t_L"), ("oa21", "OA21x2_ASAP7_75t_L"),
    ("oa22", "OA22x2_ASAP7_75t_L"), ("nand2", "NAND2x1_ASAP7_75t_L"), ("nor2", "NOR2x1_ASAP7_75t_L"),
    ("and2", "AND2x2_ASAP7_75t_L"), ("or2", "OR2x2_ASAP7_75t_L"), ("xor2", "XOR2x1_ASAP7_75t_L"),
    ("inv", "INVx1_ASAP7_75t_L"), ("buf", "BUFx2_ASAP7_75t_L"), ("flop", "DFFHQNx1_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"),
]
MASTERS = dict(KINDS)
TIES = {"tiehi", "tielo"}
LOGIC = [kind for kind, _ in KINDS if kind not in TIES]
AND_OR = {"ao21", "ao22"}
NAME = re.compile(r"^spare_(\w+?)_(" + "|".join(kind for kind, _ in KINDS) + r")(?:_\d+)?$")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK = "core_clk"
# the clock tree script puts this buffer between the clock pin and the tree's root
TREE_FEED = "core_clock_register_feed"
WALK_MARKS = r"^u_tcache\.u_tags\.walk_mark\["
GROUPS = [
    ("tile cache tags", r"^u_tcache\.u_tags\.(valid|pending|used|age|hit_last|look_present|look_want|look_start|"
     r"walk_bank|mark_write|found_(valid|set|way)|write_(valid|set|way)|fill_touch(_set|_way)?)(\[|\$)"),
    ("fill unit", r"^u_tcache\.u_fill\.(state|(accept|prepare|return|done)_ptr|entry_(plane|slot)|done_(valid|slot)|"
     r"tile_(fold|plane)|multiply_step|send_(valid|burst|fold|half|sum_ready)|address_(valid|half)|outstanding|beat|"
     r"buffer_(valid|tile)|ready|ev_rd_err)(\[|\$)"),
    ("prefetcher", r"^u_tcache\.u_prefetch\.(state|plane|corner|col_count|row_count|walk_(col|row|tc|tr))(\[|\$)"),
    ("sequencer", r"^u_seq\.(la_(state|bx|by|plane)|settle|frame_start|core_busy|ev_done|pf_(valid|plane)|"
     r"block_rows_done|diff_column_q|finish_y|next_(full|taken|plane|last)|issue_(active|done|last|plane|s0)|"
     r"c[1-3]_(valid|plane|first)|g_(valid|plane|first|s0))(\[|\$)"),
    ("writer", r"^u_writer\.(active|aw_(credit|lead|done|j|bx|by|plane)|count|(read|write)_ptr|(in|out)_beat|"
     r"outstanding|awvalid_q|wvalid_q|wr_full|dst_axi_wlast|ev_wr_err|g_pack\.(fill|in_bx|in_s0|in_plane))(\[|\$)"),
    ("register port", r"^u_regs\.(ack|busy_out|busy_prev|cmd_(ack_core|orient_bit|orient_reset|req|start|start_bit)|"
     r"core_in_reset|core_reset_seen|ctrl_wait|ev_(ack|data|pending|req)|irq|irq_en|reset_hold|status|"
     r"u_[a-z_]+_sync\.[a-z_]+)(\[|\$)"),
]


def pin_directions():
    directions = collections.defaultdict(dict)
    for name in CELL_LEFS:
        with open(os.path.join(PLATFORM, name)) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return directions


def read_nets(path):
    """Each instance pin's net, and each net's pins, from the DEF's NETS section."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    pins = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", text[start:end], re.M):
        net = match.group(1).replace("\\", "")
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        nets[net] = members
        for member in members:
            pins[member] = net
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets, pins


def centre(component, sizes):
    master, _, location, _ = component
    width, height = sizes[master]
    return location[0] + width / 2, location[1] + height / 2


class Buckets:
    """Points in square buckets, for the points within a reach."""

    def __init__(self, points, size):
        self.size = size
        self.cells = collections.defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // size), int(point[1] // size))].append(point)

    def near(self, x, y, reach):
        column, row = int(x // self.size), int(y // self.size)
        span = int(math.ceil(reach / self.size))
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for point in self.cells.get((i, j), ()):
                    if math.hypot(point[0] - x, point[1] - y) <= reach:
                        yield point


def remove_cluster(path, cluster, out):
    """Write a copy of the DEF without one cluster's cells, their tie nets and their pins on other nets."""
    with open(path) as handle:
        text = handle.read()
    prefix = f"spare_{cluster}_"

    def section(name, keep):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            sys.exit(f"spare check: FAIL, no {name} in {path}")
        items = [item for item in re.split(r"(?<=;)\n", match.group(2)) if item.strip()]
        kept = [item for item in map(keep, items) if item is not None]
        body = "\n".join(kept) + "\n"
        return match.start(), match.end(), f"{name} {len(kept)} ;\n{body}END {name}", len(items) - len(kept)

    def component(item):
        return None if item.strip().startswith(f"- {prefix}") else item

    def net(item):
        if item.strip().startswith(f"- {prefix}"):
            return None
        return re.sub(rf"\( {prefix}\S+ \S+ \) ?", "", item)

    start, end, components, removed = section("COMPONENTS", component)
    if removed == 0:
        sys.exit(f"spare check: FAIL, no cluster {cluster} in {path}")
    text = text[:start] + components + text[end:]
    start, end, nets, _ = section("NETS", net)
    text = text[:start] + nets + text[end:]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"spare check: wrote {out} without the {removed} cells of cluster {cluster}")


DAMAGES = {
    "master": "spare_grid_0_0_ao21_0 becomes AO21x2_ASAP7_75t_SL",
    "status": "spare_grid_0_0_nand2_0 is placed, not fixed",
    "tie": "spare_grid_0_0_ao22_0's A1 moves to the low tie net of grid_0_1",
    "clock": "spare_grid_0_0_flop_0's CLK is disconnected",
    "gated": "spare_grid_0_0_flop_0's CLK moves to the first net that a clock gate drives",
}


def damage(path, case, out):
    """Write a copy of the DEF with one spare cell broken as DAMAGES says."""
    with open(path) as handle:
        text = handle.read()
    nets = text.find("\nNETS ")
    if nets < 0:
        sys.exit(f"spare check: FAIL, no NETS in {path}")

    def replace(old, new, start=0):
        at = text.find(old, start)
        if at < 0:
            sys.exit(f"spare check: FAIL, no '{old}' in {path}")
        return text[:at] + new + text[at + len(old):]

    def join(net, pin):
        header = re.compile(rf"^\s*- {re.escape(net)}\b", re.M).search(text, nets)
        if header is None:
            sys.exit(f"spare check: FAIL, no net {net} in {path}")
        return text[:header.end()] + f" {pin}" + text[header.end():]

    if case == "master":
        text = replace("- spare_grid_0_0_ao21_0 AO21x1_ASAP7_75t_L ", "- spare_grid_0_0_ao21_0 AO21x2_ASAP7_75t_SL ")
    elif case == "status":
        match = re.search(r"- spare_grid_0_0_nand2_0 \S+ \+ (FIXED)", text)
        if match is None:
            sys.exit(f"spare check: FAIL, spare_grid_0_0_nand2_0 is not fixed in {path}")
        text = text[:match.start(1)] + "PLACED" + text[match.end(1):]
    elif case == "tie":
        text = replace(" ( spare_grid_0_0_ao22_0 A1 )", "", nets)
        text = join("spare_grid_0_1_low", "( spare_grid_0_0_ao22_0 A1 )")
    elif case in ("clock", "gated"):
        text = replace(" ( spare_grid_0_0_flop_0 CLK )", "", nets)
        if case == "gated":
            gate = text.find(" GCLK )", nets)
            if gate < 0:
                sys.exit(f"spare check: FAIL, no clock gate in {path}")
            header = text.rfind("\n    - ", nets, gate)
            text = join(text[header:].split()[1], "( spare_grid_0_0_flop_0 CLK )")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"spare check: wrote {out}, where {DAMAGES[case]}")


def clock_fault(net, nets, pins, components, directions, tree):
    """Why a flop's clock net is not a branch of the core clock's tree free of clock gates, or None."""
    if net is None:
        return "has no clock net"
    if net == CLOCK:
        return f"is on {CLOCK} itself, off the tree" if tree else None
    seen = set()
    while net != CLOCK:
        if net in seen:
            return f"is on a loop through {net}"
        seen.add(net)
        drivers = [inst for inst, pin in nets.get(net, ())
                   if inst in components and directions[components[inst][0]].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return f"is behind {net}, which has {len(drivers)} drivers"
        master = components[drivers[0]][0]
        if not ((drivers[0].startswith("clkbuf") or drivers[0] == TREE_FEED) and master.startswith("BUFx")):
            return f"is behind {net}, driven by {drivers[0]} ({master}), which is no clock tree buffer"
        net = pins.get((drivers[0], "A"))
        if net is None:
            return f"is behind {drivers[0]}, whose input is open"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from a register to a full cluster, um")
    parser.add_argument("--min-cells", type=int, default=600)
    parser.add_argument("--max-cells", type=int, default=1200)
    parser.add_argument("--min-walk-gates", type=int, default=200, help="spare gates within the reach of every walk mark")
    parser.add_argument("--min-walk-and-or", type=int, default=130, help="AO21 and AO22 within the reach of every walk mark")
    parser.add_argument("--min-group-gates", type=int, default=42,
                        help="spare gates within the reach of every register of a control group")
    parser.add_argument("--remove-cluster", metavar="NAME", help="write the DEF without this cluster to --write, and stop")
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="write the DEF with one spare broken to --write, and stop")
    parser.add_argument("--write", metavar="DEF")
    parser.add_argument("--used", metavar="TSV", help="change table of a metal-only change: the spares that it takes "
                        "and the nets of their pins")
    args = parser.parse_args()

    if args.remove_cluster or args.damage:
        if not args.write:
            sys.exit("spare check: --remove-cluster and --damage need --write")
        if args.remove_cluster:
            remove_cluster(args.design, args.remove_cluster, args.write)
        else:
            damage(args.design, args.damage, args.write)
        return

    try:
        design = Design(args.design)
        sizes = cell_sizes()
        directions = pin_directions()
        nets, pins = read_nets(args.design)
    except (OSError, ValueError) as error:
        sys.exit(f"spare check: FAIL, {error}")

    # spares that a change took are held to the change table's nets, and count no more as spares near a register
    used = {}
    if args.used:
        try:
            with open(args.used) as handle:
                for line in handle:
                    if line.startswith("#") or not line.strip():
                        continue
                    name, master, pin, _, after, _ = line.rstrip("\n").split("\t")
                    if name.startswith("spare_"):
                        used.setdefault(name, {})[pin] = after
        except (OSError, ValueError) as error:
            sys.exit(f"spare check: FAIL, change table {args.used}: {error}")
        if not used:
            sys.exit(f"spare check: FAIL, the change table {args.used} takes no spare")

    failures = []
    losses = []
    clusters = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(list)
    spares = []
    registers = []
    for name, component in design.components.items():
        master, status, location, _ = component
        if name.startswith("spare_"):
            match = NAME.match(name)
            if match is None:
                sys.exit(f"spare check: FAIL, {name} ({master}) is no spare cell of a known kind")
            cluster, kind = match.groups()
            if master != MASTERS[kind]:
                failures.append(f"{name} is {master}, not {MASTERS[kind]}")
            if status != "FIXED":
                failures.append(f"{name} is {status}, not FIXED")
            if location is None or master not in sizes:
                sys.exit(f"spare check: FAIL, {name} is not placed")
            point = centre(component, sizes)
            clusters[cluster][kind] += 1
            members[cluster].append(point)
            spares.append((name, cluster, kind, point))
        elif REGISTER.match(master):
            if location is None or master not in sizes:
                sys.exit(f"spare check: FAIL, register {name} is not placed")
            registers.append((name, centre(component, sizes)))
    if not spares:
        sys.exit(f"spare check: FAIL, no spare cells in {args.design}")
    if not registers:
        sys.exit(f"spare check: FAIL, no registers in {args.design}")

    # cells by cluster and kind
    print(f"spare check: {args.design}")
    print("cluster\t" + "\t".join(kind for kind, _ in KINDS) + "\tcells\tfull")
    full = {}
    for cluster in sorted(clusters):
        counts = clusters[cluster]
        is_full = all(counts[kind] for kind in LOGIC)
        points = members[cluster]
        if is_full:
            full[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        print(cluster + "\t" + "\t".join(str(counts[kind]) for kind, _ in KINDS)
              + f"\t{sum(counts.values())}\t{'yes' if is_full else 'no'}")
    totals = collections.Counter(kind for _, _, kind, _ in spares)
    print("all\t" + "\t".join(str(totals[kind]) for kind, _ in KINDS) + f"\t{len(spares)}\t{len(full)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_clusters {len(clusters)} ({len(full)} full)")
    if not args.min_cells <= len(spares) <= args.max_cells:
        failures.append(f"{len(spares)} spare cells, outside {args.min_cells} to {args.max_cells}")

    # ties: gates and flops on their own cluster's tie nets, inverters and buffers high, the rest low
    tree = any(name.startswith("clkbuf") for name in design.components)
    clock_faults = 0
    for name, cluster, kind, _ in spares:
        master = design.components[name][0]
        if name in used:
            for pin, net in sorted(used[name].items()):
                if pins.get((name, pin)) != net:
                    failures.append(f"used spare {name} pin {pin} is on {pins.get((name, pin))}, not {net}")
            free = [pin for pin, direction in directions.get(master, {}).items()
                    if direction == "INPUT" and pin not in used[name]]
            if free:
                failures.append(f"used spare {name} keeps inputs {', '.join(free)} on its tie")
            continue
        if kind in TIES:
            level, pin = ("high", "H") if kind == "tiehi" else ("low", "L")
            if pins.get((name, pin)) != f"spare_{cluster}_{level}":
                failures.append(f"{name} drives {pins.get((name, pin))}, not spare_{cluster}_{level}")
            continue
        level = "high" if kind in ("inv", "buf") else "low"
        inputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "INPUT"]
        if not inputs:
            failures.append(f"{name} ({master}) has no input pins in the LEF")
        for pin in inputs:
            if kind == "flop" and pin == "CLK":
                fault = clock_fault(pins.get((name, pin)), nets, pins, design.components, directions, tree)
                if fault:
                    failures.append(f"spare flop {name} {fault}")
                    clock_faults += 1
            elif pins.get((name, pin)) != f"spare_{cluster}_{level}":
                failures.append(f"{name} input {pin} is on {pins.get((name, pin))}, not spare_{cluster}_{level}")
    if used:
        by_cluster = collections.Counter()
        for name in used:
            match = NAME.match(name)
            if match is None or name not in design.components:
                failures.append(f"used spare {name} is no spare cell of the layout")
                continue
            by_cluster[f"{match.group(2)} of {match.group(1)}"] += 1
        print(f"FIGURE spare_used {len(used)}: " + ", ".join(f"{count} {what}" for what, count in sorted(by_cluster.items())))
        for name in sorted(used):
            print(f"spare used: {name}")
    flops = totals["flop"]
    print(f"FIGURE spare_flops_clocked {flops - clock_faults} of {flops} on {CLOCK}'s "
          f"{'tree leaves' if tree else 'root net'}")

    # every register against the nearest full cluster's centre
    worst = (0.0, "", "")
    beyond = 0
    for name, (x, y) in registers:
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in full.items()) \
            if full else (math.inf, "none")
        worst = max(worst, (distance, name, cluster))
        beyond += distance > args.reach
    print(f"FIGURE spare_reach_um {worst[0]:.2f} ({len(registers)} registers; farthest {worst[1]}, "
          f"from cluster {worst[2]})")
    if beyond:
        failures.append(f"{beyond} registers lie farther than {args.reach:g} um from a full cluster, "
                        f"the farthest {worst[1]} at {worst[0]:.2f} um")

    # the fewest spare gates within the reach of any one register of the walk marks and of each control group
    gates = Buckets([(x, y, kind) for name, _, kind, (x, y) in spares
                     if kind not in TIES and kind != "flop" and name not in used], args.reach)
    for group, pattern in [("walk marks", WALK_MARKS)] + GROUPS:
        found = [(name, point) for name, point in registers if re.match(pattern, name)]
        if not found:
            failures.append(f"no register of the {group} ({pattern})")
            continue
        fewest = None
        for name, (x, y) in found:
            near = [kind for _, _, kind in gates.near(x, y, args.reach)]
            counts = (len(near), sum(kind in AND_OR for kind in near), name)
            fewest = min(fewest, counts) if fewest else counts
        total, _, name = fewest
        fewest_and_or = min(sum(kind in AND_OR for _, _, kind in gates.near(x, y, args.reach)) for _, (x, y) in found)
        print(f"FIGURE spare_fewest_{group.replace(' ', '_')} at least {total} gates and {fewest_and_or} AND-OR "
              f"within {args.reach:g} um of each of {len(found)} registers (the fewest gates at {name})")
        # after a change the spares that it took are gone, and a shortfall is the change's loss, printed as such
        short = losses if used else failures
        if group == "walk marks":
            if total < args.min_walk_gates:
                short.append(f"{total} spare gates within {args.reach:g} um of walk mark {name}, "
                             f"under {args.min_walk_gates}")
            if fewest_and_or < args.min_walk_and_or:
                short.append(f"{fewest_and_or} AND-OR gates within {args.reach:g} um of a walk mark, "
                             f"under {args.min_walk_and_or}")
        elif total < args.min_group_gates:
            short.append(f"{total} spare gates within {args.reach:g} um of {name} of the {group}, "
                         f"under {args.min_group_gates}")

    for loss in losses:
        print(f"spare check: LOSS after the change, {loss}")
    if failures:
        for failure in failures:
            print(f"spare check: FAIL, {failure}")
        sys.exit(1)
    print("spare check: pass" + (f", with {len(losses)} coverage losses after the change" if losses else ""))


if __name__ == "__main__":
    main()
