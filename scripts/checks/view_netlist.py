#!/usr/bin/env python3
"""Holds the hand-off netlist to the layout that sign-off read: the same cells, each pin on the same net."""
import argparse
import hashlib
import json
import re
import sys

try:
    import tomllib
except ModuleNotFoundError:
    tomllib = None


def plain(name):
    return name.replace("\\", "").strip()


def read_def(path):
    """{instance: master} and {(instance, pin): net}, ports as ('PIN', port)."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        cells[plain(match.group(1))] = match.group(2)
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)([^+]*)", entry, re.S)
        if not head:
            continue
        net = plain(head.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
            pins[(plain(instance), plain(pin))] = net
    return cells, pins


def read_verilog(path, top):
    """{instance: master} and {(instance, pin): net} of the top module, ports as ('PIN', port)."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module {top}")
    body = body.group(1)
    cells = {}
    pins = {}
    name = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
    for match in re.finditer(rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*?)\);", body, re.S | re.M):
        master, instance, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instance = plain(instance)
        cells[instance] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^)]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+ |[^,{}\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[(instance, f"{pin}[{index}]")] = bit
            elif net:
                pins[(instance, pin)] = plain(net)
    for target, source in re.findall(rf"^\s*assign\s+({name}(?:\[\d+\])?)\s*=\s*({name}(?:\[\d+\])?)\s*;", body, re.M):
        pins[("assign", plain(target))] = plain(source)
    return cells, pins


def signoff_def(config):
    if tomllib is None:
        sys.exit("view netlist: FAIL, this Python has no tomllib to read the sign-off configuration")
    with open(config, "rb") as handle:
        return tomllib.load(handle)["files"]["def"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--config", default="signoff/oleron.toml", help="sign-off configuration whose files.def is the layout")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run that proved the layout")
    parser.add_argument("--top", default="oleron")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    layout = signoff_def(args.config)
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        proved = report.get("inputs", {}).get(layout)
        equivalence = report.get("checks", {}).get("equiv", {}).get("status")
    except (OSError, ValueError) as error:
        proved, equivalence = None, f"unread ({error})"
    check(proved == digest, f"the sign-off report read {layout} as it stands now (sha256 {digest[:12]}, report "
                            f"{(proved or 'none')[:12]})")
    check(equivalence == "pass", f"its equivalence check passed ({equivalence})")

    def_cells, def_pins = read_def(layout)
    net_cells, net_pins = read_verilog(args.netlist, args.top)
    logical = def_cells
    check(bool(net_cells), f"the netlist holds {len(net_cells)} cells")
    missing = sorted(set(logical) - set(net_cells))
    extra = sorted(set(net_cells) - set(logical))
    check(not missing and not extra, f"the netlist and the layout hold the same {len(logical)} cells "
                                     f"({len(missing)} only in the layout, {len(extra)} only in the netlist"
                                     f"{': ' + (missing + extra)[0] if missing or extra else ''})")
    swapped = sorted(name for name in set(logical) & set(net_cells) if logical[name] != net_cells[name])
    check(not swapped, f"every cell has the same master in both ({len(swapped)} differ{': ' + swapped[0] if swapped else ''})")

    # every pin of a logical cell on the same net; ports join their nets through the DEF's PIN entries
    port_nets = {pin: net for (instance, pin), net in def_pins.items() if instance == "PIN"}
    differ = []
    for key, net in net_pins.items():
        if key[0] == "assign":
            continue
        if key[0] in logical and def_pins.get(key) != net and port_nets.get(net) != def_pins.get(key):
            differ.append(f"{key[0]}/{key[1]} on {net} in the netlist, {def_pins.get(key)} in the layout")
    unconnected = [f"{i}/{p}" for (i, p) in def_pins if i in logical and (i, p) not in net_pins]
    check(not differ and not unconnected, f"{len(net_pins)} cell pins lie on the same nets in both ({len(differ)} differ, "
                                          f"{len(unconnected)} open in the netlist"
                                          f"{': ' + (differ + unconnected)[0] if differ or unconnected else ''})")

    if failures:
        sys.exit(f"view netlist: FAIL, {len(failures)} of them")
    print("view netlist: pass")


if __name__ == "__main__":
    main()
