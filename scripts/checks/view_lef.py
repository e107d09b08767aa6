#!/usr/bin/env python3
"""Holds the abstract of the block to the frozen outline, the pin order, the supply straps and the closed signal layers."""
import argparse
import os
import re
import sys

from pin_order import ordered, read_table, spec_problems, table_problems

SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
STRAP_WIDTH = 1.6
STRAP_PITCH = 16.2


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(path, macro):
    """Size, {pin: (use, [(layer, x0, y0, x1, y1)])} and [(layer, x0, y0, x1, y1)] of obstructions."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes(match.group(2)))
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    size = (float(size.group(1)), float(size.group(2))) if size else None
    return size, pins, shapes(obstructions.group(1)) if obstructions else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *(float(v) for v in words[1:5])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--table", required=True, help="the pin order file")
    parser.add_argument("--macro", default="oleron")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's outline")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    if not os.path.exists(args.lef):
        sys.exit(f"view LEF: FAIL, {args.lef} is missing")
    size, pins, obstructions = read_lef(args.lef, args.macro)
    outline = settings(args.config)
    width, height = float(outline["die_width"]), float(outline["die_height"])
    margin = float(outline["core_margin"])
    check(size is not None and abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005,
          f"size {size[0] if size else '?'} x {size[1] if size else '?'} um is the frozen outline {width} x {height}")

    # signal pins
    die = (0.0, 0.0, width, height)
    located = {}
    for name, (use, rects) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layers = {rect[0] for rect in rects}
        if len(rects) != 1:
            check(False, f"{name} has {len(rects)} shapes, wanted one")
        rect = rects[0] if rects else (None, None, None, None, None)
        centre = ((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2) if rects else (None, None)
        located[name] = (rect[0] if len(layers) == 1 else ",".join(sorted(layers)), *centre, "SIGNAL")
    rows = ordered(die, located)
    problems = spec_problems(rows) + table_problems(read_table(args.table), rows)
    for problem in problems[:10]:
        print("      " + problem)
    check(not problems, f"{len(rows)} signal pins on their edges and layers in the specification's order, "
                        f"as the pin order file places them ({len(problems)} problems)")

    # supply straps
    core_bottom, core_top = margin, height - margin
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            check(False, f"{name} is a pin")
            continue
        got_use, rects = pins[name]
        check(got_use == use, f"{name} is USE {use} ({got_use})")
        off_layer = [rect for rect in rects if rect[0] != "M9"]
        check(rects and not off_layer, f"{name} has {len(rects)} shapes, all on M9 ({len(off_layer)} elsewhere)")
        widths = [rect[3] - rect[1] for rect in rects]
        check(all(abs(w - STRAP_WIDTH) < 0.001 for w in widths), f"{name} straps are {STRAP_WIDTH} um wide")
        spans = [rect for rect in rects if rect[2] <= core_bottom + 0.01 and rect[4] >= core_top - 0.01]
        check(len(spans) == len(rects), f"{name} straps run from the core's south edge to its north edge "
                                        f"({len(rects) - len(spans)} short)")
        lefts = sorted(rect[1] for rect in rects)
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        check(pitches == {STRAP_PITCH}, f"{name} straps stand at a {STRAP_PITCH} um pitch ({sorted(pitches)})")

    # signal layers closed over the whole block
    for layer in SIGNAL_LAYERS:
        covers = [r for r in obstructions if r[0] == layer and r[1] <= 0 and r[2] <= 0 and r[3] >= width and r[4] >= height]
        check(bool(covers), f"an obstruction on {layer} covers the whole outline")

    if failures:
        sys.exit(f"view LEF: FAIL, {len(failures)} of them")
    print("view LEF: pass")


if __name__ == "__main__":
    main()
