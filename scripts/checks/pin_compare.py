#!/usr/bin/env python3
"""Compares the pins of two abstracts of the block: every pin with its use, layers and shapes, and the size."""
import argparse
import os
import sys

from view_lef import read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the abstract under test")
    parser.add_argument("reference", help="the abstract that it must match")
    parser.add_argument("--macro", default="oleron")
    args = parser.parse_args()

    for path in (args.lef, args.reference):
        if not os.path.exists(path):
            sys.exit(f"pin compare: FAIL, {path} is missing")
    size, pins, _ = read_lef(args.lef, args.macro)
    reference_size, reference_pins, _ = read_lef(args.reference, args.macro)
    if not reference_pins:
        sys.exit(f"pin compare: FAIL, {args.reference} has no pins")

    problems = []
    if size != reference_size:
        problems.append(f"size {size} against {reference_size}")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"{name} is new")
    for name in sorted(set(pins) & set(reference_pins)):
        use, shapes = pins[name]
        reference_use, reference_shapes = reference_pins[name]
        if use != reference_use:
            problems.append(f"{name} is USE {use} against {reference_use}")
        if sorted(shapes) != sorted(reference_shapes):
            problems.append(f"{name} has shapes {sorted(shapes)[:2]} against {sorted(reference_shapes)[:2]}")

    for problem in problems[:20]:
        print("FAIL  " + problem)
    signals = sum(1 for use, _ in pins.values() if use == "SIGNAL")
    if problems:
        sys.exit(f"pin compare: FAIL, {len(problems)} differences between {args.lef} and {args.reference}")
    print(f"pin compare: pass, {len(pins)} pins ({signals} signal pins) and the size equal those of {args.reference}")


if __name__ == "__main__":
    main()
