#!/usr/bin/env python3
"""Compares the port timing of a Liberty view in a wrapper with the block's own timing at the same corner."""
import argparse
import sys

KINDS = ("setup_required", "hold_required", "output_max", "output_min")


def read(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            port, kind, value = line.rstrip("\n").split("\t")
            figures[(port, kind)] = None if value == "none" else float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="figures of the block from its layout and parasitics")
    parser.add_argument("model", help="figures of the Liberty view in a wrapper")
    parser.add_argument("--ports", required=True, help="the ports that both must give")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    block, model = read(args.block), read(args.model)
    ports = args.ports.split()
    failures = []
    untimed = []
    print(f"{'port':22} {'figure':16} {'block':>9} {'view':>9} {'diff':>7}")
    for port in ports:
        kinds = [kind for kind in KINDS if (port, kind) in block]
        if len(kinds) != 2:
            failures.append(f"{port}: the block gives {len(kinds)} figures, wanted 2")
        for kind in kinds:
            if (port, kind) not in model:
                failures.append(f"{port}: the view gives no {kind}")
                continue
            if block[(port, kind)] is None or model[(port, kind)] is None:
                if block[(port, kind)] is not None or model[(port, kind)] is not None:
                    side = "view" if model[(port, kind)] is None else "block"
                    failures.append(f"{port} {kind}: no path in the {side} alone")
                else:
                    untimed.append(f"{port} {kind}")
                continue
            difference = model[(port, kind)] - block[(port, kind)]
            mark = "" if abs(difference) <= args.tolerance else "  FAIL"
            print(f"{port:22} {kind:16} {block[(port, kind)]:9.2f} {model[(port, kind)]:9.2f} {difference:7.2f}{mark}")
            if mark:
                failures.append(f"{port} {kind} differs by {difference:.2f} ps")
    timed = [key for key in block if model.get(key) is not None and block[key] is not None]
    worst = max((abs(model[key] - block[key]) for key in timed), default=None)
    if untimed:
        print(f"untimed in the block and the view alike: {len(untimed)} figures, {' '.join(untimed[:8])}"
              f"{' ...' if len(untimed) > 8 else ''}")
    if worst is None:
        failures.append("no figure in common")
    else:
        print(f"FIGURE view_timing_worst_ps {worst:.2f}")
    if failures:
        for failure in failures[:10]:
            print("FAIL  " + failure)
        sys.exit(f"view timing: FAIL, {len(failures)} figures beyond {args.tolerance} ps or missing")
    print(f"view timing: pass, {len(timed)} figures within {args.tolerance} ps, {len(untimed)} untimed in both")


if __name__ == "__main__":
    main()
