#!/usr/bin/env python3
"""The [frozen] exceptions of an ECO's configuration: every cell of the start that the ECO script removed."""
import sys


def main():
    names = []
    for line in open(sys.argv[1]):
        if line.strip():
            names.append(line.split("\t")[0])
    if not names:
        sys.exit("eco_except: no removed cell listed")
    print(f"# written by scripts/eco_except.py from the ECO script's list of removed cells ({len(names)} cells)")
    print("[frozen]")
    print("except = [")
    for name in sorted(names):
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
