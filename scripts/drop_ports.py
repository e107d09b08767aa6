#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for a comparison that leaves them out."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")
        text = re.sub(rf"(module\s+\w+\s*\()([^;]*?)\b{re.escape(port)}\s*,\s*", r"\1\2", text, count=1, flags=re.S)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
