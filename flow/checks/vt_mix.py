#!/usr/bin/env python3
"""The SLVT share of standard cells in a DEF or a Verilog netlist must stay at or under the limit."""
import argparse
import re
import sys

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    with open(path) as handle:
        text = handle.read()
    if "COMPONENTS" in text and "DIEAREA" in text:
        masters = re.findall(r"^\s*- \S+ (\S+_ASAP7_75t_\w+)", text, re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)
    masters = [m for m in masters if not SKIPPED.match(m)]
    return len(masters), sum(1 for m in masters if m.endswith("_SL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max-share", type=float, default=0.25)
    args = parser.parse_args()
    total, slvt = count(args.design)
    if total == 0:
        sys.exit(f"vt mix: no standard cells found in {args.design}")
    share = slvt / total
    print(f"FIGURE slvt_share {share:.4f} ({slvt} of {total} cells)")
    if share > args.max_share:
        sys.exit(f"vt mix: FAIL, SLVT share {share:.1%} is over {args.max_share:.0%}")
    print("vt mix: pass")


if __name__ == "__main__":
    main()
