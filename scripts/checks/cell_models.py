#!/usr/bin/env python3
"""LVT and SLVT cell models for simulation, each a wrapper around the kit's RVT model of the same function."""
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
REGISTERED = re.compile(r"^(DFF|SDF|DHL|DLL)")
FLAVOURS = ("L", "SL")

# the kit's models leave out these physical cells of the libraries
EXTRA_PHYSICAL = ("DECAPx2b", "TAPCELL_WITH_FILLER")


def wrapper(base, flavour, ports, delay_ps):
    name = f"{base}_ASAP7_75t_{flavour}"
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    connections = []
    for port, direction in ports:
        # registers and latches answer after a small delay, so that flops behind clock gates and tree buffers
        # sample before any output moves: the zero-delay models race otherwise
        if direction == "output" and REGISTERED.match(base):
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #({delay_ps / 1000.0}) {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R u_cell ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", type=pathlib.Path, help="the kit's RVT cell models")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--delay-ps", type=float, default=10.0, help="clock-to-output delay of registers")
    args = parser.parse_args()

    text = ["`timescale 1ns / 1ps", ""]
    count = 0
    for path in args.models:
        if not path.is_file():
            sys.exit(f"cell-models: FAIL, {path} is missing")
        found = 0
        for match in MODULE.finditer(path.read_text()):
            base, header, body = match.group(1), match.group(3), match.group(4)
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = []
            for port in (header or "").split(","):
                port = port.strip()
                if not port:
                    continue
                if port not in directions:
                    sys.exit(f"cell-models: FAIL, {path}: no direction for {base} pin {port}")
                ports.append((port, directions[port]))
            for flavour in FLAVOURS:
                text.append(wrapper(base, flavour, ports, args.delay_ps))
            found += 1
        if found == 0:
            sys.exit(f"cell-models: FAIL, no cell model in {path}")
        count += found
    for base in EXTRA_PHYSICAL:
        for flavour in FLAVOURS:
            text.append(wrapper(base, flavour, [], args.delay_ps))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print(f"cell-models: {count} cells in {len(FLAVOURS)} flavours written to {args.out}")


if __name__ == "__main__":
    main()
