#!/usr/bin/env python3
"""Write a wrapper that instantiates the block of a Liberty view once, with every pin brought out to a port."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--cell", default="oleron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{args.cell}"?\s*\)', text, re.M)
    if not cell:
        sys.exit(f"view wrapper: no cell {args.cell} in {args.liberty}")
    ports = {}
    for match in re.finditer(r'pin\s*\(\s*"?([A-Za-z_][\w]*)(?:\[(\d+)\])?"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        name, bit, direction = match.groups()
        width, _ = ports.get(name, (0, direction))
        ports[name] = (max(width, int(bit) + 1) if bit is not None else 0, direction)
    if not ports:
        sys.exit(f"view wrapper: the cell {args.cell} has no pins")

    lines = [f"module view_wrapper ({', '.join(sorted(ports))});"]
    for name, (width, direction) in sorted(ports.items()):
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines.append(f"  {args.cell} u_block ({connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view wrapper: {len(ports)} ports of {args.cell}")


if __name__ == "__main__":
    main()
