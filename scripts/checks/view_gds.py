#!/usr/bin/env python3
"""Holds the hand-off GDS to the frozen outline, with every SRAM as an empty cell of the macro's name."""
import argparse
import re
import sys

import klayout.db as db


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="oleron")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--macros", type=int, default=10, help="instances of the macro in the block")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's outline")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [args.top], f"one top cell, {args.top} ({', '.join(tops)})")
    top = layout.cell(args.top)
    if top is None:
        sys.exit("view GDS: FAIL, no top cell")
    outline = settings(args.config)
    width, height = float(outline["die_width"]), float(outline["die_height"])
    box = top.dbbox()
    check(abs(box.left) < 0.0005 and abs(box.bottom) < 0.0005 and abs(box.width() - width) < 0.0005
          and abs(box.height() - height) < 0.0005, f"the layout spans {box} within the outline {width} x {height}")

    macro = layout.cell(args.macro)
    check(macro is not None and macro.is_empty() and macro.child_cells() == 0,
          f"{args.macro} is an empty cell, for chip assembly to replace by name")
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == args.macro)
    check(placed == args.macros, f"{placed} instances of {args.macro} in {args.top}, wanted {args.macros}")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name != args.macro and not cell.name.upper().startswith("VIA"))
    check(not empty, f"every other cell is drawn ({len(empty)} empty{': ' + empty[0] if empty else ''})")

    if failures:
        sys.exit(f"view GDS: FAIL, {len(failures)} of them")
    print("view GDS: pass")


if __name__ == "__main__":
    main()
