#!/usr/bin/env python3
"""Skew and insertion delay of each clock at its registers, from the tree stage's table of arrivals (ps)."""
import argparse
import csv
import statistics
import sys

BUDGETS = {"core_clk": (60.0, 350.0), "reg_clk": (100.0, 350.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="clock, pin, late and early arrival in ps")
    args = parser.parse_args()

    arrivals = {}
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arrivals.setdefault(row["clock"], []).append(float(row["late"]))
    failures = []
    for clock, (skew_limit, insertion_limit) in BUDGETS.items():
        late = arrivals.get(clock)
        if not late:
            failures.append(f"{clock}: no register arrivals")
            continue
        skew = max(late) - min(late)
        insertion = statistics.mean(late)
        print(f"FIGURE {clock}_skew_ps {skew:.1f}")
        print(f"FIGURE {clock}_insertion_ps {insertion:.1f} ({len(late)} registers, {min(late):.1f} to {max(late):.1f})")
        if skew > skew_limit:
            failures.append(f"{clock}: skew {skew:.1f} ps over {skew_limit:.0f}")
        if insertion > insertion_limit:
            failures.append(f"{clock}: mean insertion {insertion:.1f} ps over {insertion_limit:.0f}")
    if failures:
        sys.exit("clock tree: FAIL, " + "; ".join(failures))
    print("clock tree: pass")


if __name__ == "__main__":
    main()
