#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF by kind and cluster, their reach to the registers, and the targets of the
specification's spare plan."""
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "checks"))
from layout import Design, cell_sizes  # noqa: E402

KINDS = [
    ("ao21", r"AO21x"), ("ao22", r"AO22x"), ("oa21", r"OA21x"), ("oa22", r"OA22x"), ("nand2", r"NAND2x"),
    ("nor2", r"NOR2x"), ("and2", r"AND2x"), ("or2", r"OR2x"), ("xor2", r"XOR2x"), ("inv", r"INVx"),
    ("buf", r"BUFx"), ("flop", r"DFFHQNx"), ("tiehi", r"TIEHIx"), ("tielo", r"TIELOx"),
]
TIES = {"tiehi", "tielo"}
LOGIC = [kind for kind, _ in KINDS if kind not in TIES]
NAME = re.compile(r"^spare_(\w+?)_(" + "|".join(kind for kind, _ in KINDS) + r")(?:_\d+)?$")
REGISTER = re.compile(r"^(SDF|DFF)")
ARRAYS = [
    ("walk marks", r"^u_tcache\.u_tags\.walk_mark\["),
    ("tile cache tags", r"^u_tcache\.u_tags\."),
    ("prefetcher", r"^u_tcache\.u_prefetch\."),
    ("fill unit", r"^u_tcache\.u_fill\."),
    ("sequencer", r"^u_seq\."),
    ("writer", r"^u_writer\."),
    ("register port", r"^u_regs\."),
]


def kind_of(master):
    for kind, prefix in KINDS:
        if master.startswith(prefix):
            return kind
    return None


def centre(component, sizes):
    master, _, location, _ = component
    width, height = sizes[master]
    return location[0] + width / 2, location[1] + height / 2


class Buckets:
    """Points in square buckets, for the nearest point within a reach."""

    def __init__(self, points, size):
        self.size = size
        self.cells = collections.defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // size), int(point[1] // size))].append(point)

    def within(self, x, y, reach):
        column, row = int(x // self.size), int(y // self.size)
        span = int(math.ceil(reach / self.size))
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for px, py in self.cells.get((i, j), ()):
                    if math.hypot(px - x, py - y) <= reach:
                        return True
        return False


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from a register to a full cluster, um")
    parser.add_argument("--min-cells", type=int, default=600)
    parser.add_argument("--max-cells", type=int, default=1200)
    parser.add_argument("--min-walk-gates", type=int, default=200, help="spare gates within the reach of the walk marks")
    parser.add_argument("--remove-cluster", metavar="NAME", help="write the DEF without this cluster to --write, and stop")
    parser.add_argument("--write", metavar="DEF")
    args = parser.parse_args()

    if args.remove_cluster:
        if not args.write:
            sys.exit("spare check: --remove-cluster needs --write")
        remove_cluster(args.design, args.remove_cluster, args.write)
        return

    try:
        design = Design(args.design)
        sizes = cell_sizes()
    except (OSError, ValueError) as error:
        sys.exit(f"spare check: FAIL, {error}")

    failures = []
    clusters = collections.defaultdict(lambda: collections.Counter())
    members = collections.defaultdict(list)
    spares = []
    registers = []
    for name, component in design.components.items():
        master, status, location, _ = component
        if name.startswith("spare_"):
            match = NAME.match(name)
            kind = kind_of(master)
            if match is None or kind is None or kind != match.group(2):
                sys.exit(f"spare check: FAIL, {name} ({master}) is no spare cell of a known kind")
            if location is None or master not in sizes:
                sys.exit(f"spare check: FAIL, {name} is not placed")
            point = centre(component, sizes)
            clusters[match.group(1)][kind] += 1
            members[match.group(1)].append(point)
            spares.append((name, kind, point))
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
    totals = collections.Counter(kind for _, kind, _ in spares)
    print("all\t" + "\t".join(str(totals[kind]) for kind, _ in KINDS) + f"\t{len(spares)}\t{len(full)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_clusters {len(clusters)} ({len(full)} full)")
    if not args.min_cells <= len(spares) <= args.max_cells:
        failures.append(f"{len(spares)} spare cells, outside {args.min_cells} to {args.max_cells}")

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

    # spare cells within the reach of each control register array
    for array, pattern in ARRAYS:
        found = [point for name, point in registers if re.match(pattern, name)]
        if not found:
            failures.append(f"no register of the {array} ({pattern})")
            continue
        buckets = Buckets(found, args.reach)
        near = collections.Counter(kind for _, kind, (x, y) in spares
                                   if kind not in TIES and buckets.within(x, y, args.reach))
        gates = sum(count for kind, count in near.items() if kind != "flop")
        key = array.replace(" ", "_")
        print(f"FIGURE spare_near_{key} {gates} gates ({near['ao21'] + near['ao22']} AND-OR, "
              f"{near['oa21'] + near['oa22']} OR-AND) and {near['flop']} flops within {args.reach:g} um of "
              f"{len(found)} registers")
        if array == "walk marks" and gates < args.min_walk_gates:
            failures.append(f"{gates} spare gates within {args.reach:g} um of the walk marks, under {args.min_walk_gates}")

    if failures:
        for failure in failures:
            print(f"spare check: FAIL, {failure}")
        sys.exit(1)
    print("spare check: pass")


if __name__ == "__main__":
    main()
