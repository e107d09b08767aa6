#!/usr/bin/env python3
"""Pin order of the block: written from a DEF, and held against the specification's order and a DEF or LEF."""
import argparse
import re
import sys

# groups in the specification's order, west to east on the south edge and south to north on the west edge
SOUTH_GROUPS = [
    ("AR", re.compile(r"^src_axi_ar")),
    ("R", re.compile(r"^src_axi_r")),
    ("AW", re.compile(r"^dst_axi_aw")),
    ("W", re.compile(r"^dst_axi_w")),
    ("B", re.compile(r"^dst_axi_b")),
]
WEST_GROUPS = [
    ("scan", re.compile(r"^scan_")),
    ("gyro stream", re.compile(r"^gyro_")),
    ("clocks and resets", re.compile(r"^(core_clk|reg_clk|core_rst_n|reg_rst_n)$")),
    ("register port and interrupt", re.compile(r"^(csr_|irq$)")),
]
EDGES = {"south": ("M5", 352, SOUTH_GROUPS), "west": ("M4", 175, WEST_GROUPS)}
POSITION_TOLERANCE = 0.001


def read_def(path):
    """Die (x0, y0, x1, y1) and {pin: (layer, x, y, use)} with the pin shape's centre in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            pins[name.group(1)] = (None, None, None, use.group(1) if use else "SIGNAL")
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        turn = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[place.group(3)]
        x = (int(place.group(1)) + turn[0]) / units
        y = (int(place.group(2)) + turn[1]) / units
        pins[name.group(1).replace("\\", "")] = (layer.group(1), x, y, use.group(1) if use else "SIGNAL")
    return die, pins


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    gaps = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else "inside"


def ordered(die, pins):
    """Rows (pin, edge, layer, position): south west to east, then west south to north."""
    rows = []
    for name, (layer, x, y, use) in pins.items():
        if use != "SIGNAL":
            continue
        edge = edge_of(die, x, y) if x is not None else "unplaced"
        position = x if edge in ("south", "north") else y
        rows.append((name, edge, layer, position))
    rank = {"south": 0, "west": 1}
    return sorted(rows, key=lambda row: (rank.get(row[1], 2), row[1], row[3] if row[3] is not None else 0, row[0]))


def bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def spec_problems(rows):
    """Ways in which the rows depart from the specification's pin order, edges and layers."""
    problems = []
    for name, edge, layer, position in rows:
        if edge not in EDGES:
            problems.append(f"{name} is on the {edge} edge")
    for edge, (layer, count, groups) in EDGES.items():
        side = [row for row in rows if row[1] == edge]
        if len(side) != count:
            problems.append(f"{edge} edge holds {len(side)} pins, wanted {count}")
        wrong_layer = [row[0] for row in side if row[2] != layer]
        if wrong_layer:
            problems.append(f"{len(wrong_layer)} {edge} pins are not on {layer}, such as {wrong_layer[0]}")
        sequence = []
        for name, _, _, _ in side:
            group = next((index for index, (_, pattern) in enumerate(groups) if pattern.match(name)), None)
            if group is None:
                problems.append(f"{name} belongs to no group of the {edge} edge")
                continue
            sequence.append(group)
        changes = [sequence[0]] if sequence else []
        for group in sequence[1:]:
            if group != changes[-1]:
                changes.append(group)
        if changes != sorted(set(changes)) or len(changes) != len(set(changes)):
            problems.append(f"{edge} groups run {', '.join(groups[g][0] for g in changes)}, wanted "
                            f"{', '.join(label for label, _ in groups)}")
        last_bit = {}
        for name, _, _, _ in side:
            base, index = bit(name)
            if index is None:
                continue
            if base in last_bit and index != last_bit[base] + 1:
                problems.append(f"{base} runs {last_bit[base]} then {index} along the {edge} edge")
            last_bit[base] = index
        crowded = [b[0] for a, b in zip(side, side[1:]) if b[3] - a[3] < 0.3]
        if crowded:
            problems.append(f"{len(crowded)} {edge} pins stand under 0.3 um from the one before, such as {crowded[0]}")
    return problems


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("pin\t") or not line.strip():
                continue
            name, edge, layer, position = line.rstrip("\n").split("\t")
            rows.append((name, edge, layer, float(position)))
    return rows


def table_problems(table, rows):
    """Ways in which the rows of a design differ from the pin order file."""
    problems = []
    found = {row[0]: row for row in rows}
    listed = {row[0] for row in table}
    for name, edge, layer, position in table:
        row = found.get(name)
        if row is None:
            problems.append(f"{name} of the pin order file is not a pin")
        elif row[1] != edge or row[2] != layer or abs(row[3] - position) > POSITION_TOLERANCE:
            problems.append(f"{name} is {row[1]} {row[2]} at {row[3]:.3f} um, the pin order file has {edge} {layer} "
                            f"at {position:.3f} um")
    for name in sorted(set(found) - listed):
        problems.append(f"{name} is missing from the pin order file")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin order file from a DEF")
    write.add_argument("design")
    write.add_argument("--out", required=True)
    check = commands.add_parser("check", help="hold a DEF and the pin order file to the specification and each other")
    check.add_argument("design")
    check.add_argument("--table", required=True)
    args = parser.parse_args()

    die, pins = read_def(args.design)
    rows = ordered(die, pins)
    problems = spec_problems(rows)
    if args.command == "write":
        if problems:
            sys.exit("pin order: FAIL, not written: " + "; ".join(problems[:5]))
        with open(args.out, "w") as handle:
            handle.write(f"# pin order of oleron, written by scripts/checks/pin_order.py from {args.design}\n")
            handle.write("pin\tedge\tlayer\tposition_um\n")
            for name, edge, layer, position in rows:
                handle.write(f"{name}\t{edge}\t{layer}\t{position:.3f}\n")
        print(f"pin order: {len(rows)} pins written to {args.out}")
        return
    problems += table_problems(read_table(args.table), rows)
    for problem in problems[:20]:
        print("FAIL  " + problem)
    if problems:
        sys.exit(f"pin order: FAIL, {len(problems)} problems")
    print(f"pin order: pass, {len(rows)} pins as the specification and {args.table} place them")


if __name__ == "__main__":
    main()
