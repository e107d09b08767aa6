#!/usr/bin/env python3
"""Share of slice registers that lie within 2 um of the sites that the slice script gave them."""
import argparse
import math
import sys

from layout import Design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("sites", help="the slice script's table: register, x, y in um")
    parser.add_argument("--reach", type=float, default=2.0)
    parser.add_argument("--min-share", type=float, default=0.95)
    args = parser.parse_args()

    design = Design(args.design)
    total = near = 0
    missing = []
    worst = (0.0, "")
    with open(args.sites) as handle:
        for line in handle:
            name, x, y = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            total += 1
            component = design.components.get(name)
            if component is None or component[2] is None:
                missing.append(name)
                continue
            distance = math.hypot(component[2][0] - float(x), component[2][1] - float(y))
            worst = max(worst, (distance, name))
            if distance <= args.reach:
                near += 1
    if total == 0:
        sys.exit("slice figure: the table of sites is empty")
    share = near / total
    print(f"FIGURE slice_share {share:.4f} ({near} of {total} within {args.reach} um; farthest {worst[1]} at {worst[0]:.2f} um)")
    if missing:
        print(f"slice figure: {len(missing)} registers are not in the design, such as {missing[0]}")
    if share < args.min_share:
        sys.exit(f"slice figure: FAIL, {share:.1%} is under {args.min_share:.0%}")
    print("slice figure: pass")


if __name__ == "__main__":
    main()
