#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, held to the Vt limit of the specification."""
import argparse
import collections
import json
import pathlib
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cells_of(path):
    if path.suffix == ".def":
        return [cell for _, cell in netlist.def_components(path)]
    return [instance.cell for instance in netlist.read(path).instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="a netlist (.v) or a DEF (.def)")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the standard cells")
    parser.add_argument("--macro", action="append", help="a macro cell, not counted (default: design.json's)")
    args = parser.parse_args()
    if args.macro is None:
        args.macro = json.loads(pathlib.Path("design.json").read_text()).get("macros") or []

    try:
        cells = cells_of(args.design)
    except (OSError, netlist.NetlistError) as error:
        sys.exit(f"vt-mix: FAIL, {error}")

    # tap, filler and decap cells carry no logic and are left out
    counts = collections.Counter()
    unknown = collections.Counter()
    for cell in cells:
        match = FLAVOUR.search(cell)
        if match:
            counts["physical" if PHYSICAL.match(cell) else match.group(1)] += 1
        elif cell not in args.macro:
            unknown[cell] += 1
    if unknown:
        sys.exit(f"vt-mix: FAIL, cells of no known flavour: {dict(unknown.most_common(5))}")
    logic_cells = counts["L"] + counts["R"] + counts["SL"]
    if logic_cells == 0:
        sys.exit(f"vt-mix: FAIL, no standard cells in {args.design}")

    share = counts["SL"] / logic_cells
    print(f"vt-mix: {args.design}")
    print(f"vt-mix: {logic_cells} cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; "
          f"{counts['physical']} tap, filler and decap cells left out")
    print(f"FIGURE slvt_share {share:.4f}")
    if share > args.limit:
        print(f"vt-mix: FAIL, SLVT is {share:.1%} of the cells, above {args.limit:.0%}")
        sys.exit(1)
    print(f"vt-mix: PASS, SLVT is {share:.1%} of the cells, at most {args.limit:.0%}")


if __name__ == "__main__":
    main()
