#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan rules of the specification."""
import argparse
import csv
import os
import re
import sys

from layout import Design, cell_sizes, tcl_settings

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
from pin_order import ordered, read_def, read_table, table_problems  # noqa: E402

SRAMS = ["u_rcache0", "u_rcache1"] + [f"u_bank{i}" for i in range(8)]
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
SRAM_AREA = 14045.0
START_UTILIZATION = 0.52


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


SOUTH_ORDER = (
    ["src_axi_arvalid", "src_axi_arready"] + bus("src_axi_araddr", 40)
    + ["src_axi_rvalid", "src_axi_rready"] + bus("src_axi_rresp", 2) + ["src_axi_rlast"] + bus("src_axi_rdata", 128)
    + ["dst_axi_awvalid", "dst_axi_awready"] + bus("dst_axi_awaddr", 40)
    + ["dst_axi_wvalid", "dst_axi_wready", "dst_axi_wlast"] + bus("dst_axi_wdata", 128)
    + ["dst_axi_bvalid", "dst_axi_bready"] + bus("dst_axi_bresp", 2)
)
WEST_PORTS = re.compile(r"^(gyro_|csr_|irq$|scan_|core_clk$|reg_clk$|core_rst_n$|reg_rst_n$)")


class Rules:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def outline(rules, design, settings):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    rules.check(abs(width / height - 1.6) <= 0.01, f"die {width:.2f} x {height:.2f} um is 1.6:1 with the long side south")
    expected = (float(settings["die_width"]), float(settings["die_height"]))
    rules.check(abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01,
                f"die equals the outline of flow/config.tcl ({expected[0]} x {expected[1]})")


# the starting utilization is the synthesized cells' share, so taps and spare cells are left out
def start_utilization(rules, design, sizes, tolerance):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for name, (master, _, _, _) in design.components.items():
        if master.startswith("TAPCELL") or master not in sizes or master.startswith("fakeram") or name.startswith("spare_"):
            continue
        cells += sizes[master][0] * sizes[master][1]
    share = (cells + SRAM_AREA) / core_area
    print(f"FIGURE start_utilization {share:.4f}")
    rules.check(abs(share - START_UTILIZATION) <= tolerance,
                f"starting utilization {share:.1%} within {tolerance:.0%} of {START_UTILIZATION:.0%}")


def macros(rules, design, sizes, halo):
    core = design.core()
    found = {}
    for name, (master, status, location, orient) in design.components.items():
        if master.startswith("fakeram"):
            wrapper = name.split(".")[0]
            found[wrapper] = (master, status, location, orient)
    rules.check(sorted(found) == sorted(SRAMS), f"ten SRAMs, one under each of {', '.join(SRAMS)}")
    if sorted(found) != sorted(SRAMS):
        return
    boxes = {}
    for wrapper, (master, status, location, orient) in found.items():
        width, height = sizes[master]
        boxes[wrapper] = (location[0], location[1], location[0] + width, location[1] + height)
        rules.check(status in ("FIRM", "FIXED"), f"{wrapper} is fixed ({status})")
    xs = [boxes[w][0] for w in SRAMS]
    rules.check(xs == sorted(xs), "SRAMs run west to east as rotation cache pair, then banks 0 to 7")
    tops = [boxes[w][3] for w in SRAMS]
    rules.check(all(core[3] - 0.1 <= top <= core[3] + 1e-6 for top in tops), "SRAMs stand in one row flush with the core's north edge")
    rules.check(abs(boxes[SRAMS[0]][0] - core[0]) < 0.06 and abs(boxes[SRAMS[-1]][2] - core[2]) < 0.06,
                "the row is flush with the core's west and east edges")
    for index, wrapper in enumerate(SRAMS):
        want = "FN" if index % 2 == 0 else "N"
        got = found[wrapper][3]
        rules.check(got == want, f"{wrapper} orientation {got}, wanted {want} (pins facing its pair's channel)")
    for west, east in zip(SRAMS[1:-1:2], SRAMS[2::2]):
        rules.check(abs(boxes[west][2] - boxes[east][0]) < 0.06, f"{west} and {east} stand back to back")
    channels = [boxes[e][0] - boxes[w][2] for w, e in zip(SRAMS[0::2], SRAMS[1::2])]
    print("FIGURE channel_um " + " ".join(f"{c:.2f}" for c in channels))
    rules.check(min(channels) >= 14.0 + 2 * halo, f"every channel leaves rows of 14 um or more inside the keep-out ({min(channels):.2f} um)")
    intruders = []
    for name, (master, status, location, orient) in design.components.items():
        if master.startswith("fakeram") or master.startswith("TAPCELL") or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if (location[0] < box[2] + halo and location[0] + width > box[0] - halo
                    and location[1] < box[3] + halo and location[1] + height > box[1] - halo):
                intruders.append(name)
    rules.check(not intruders, f"no cell inside a {halo} um keep-out round an SRAM ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")


def pins(rules, design):
    x0, y0, x1, y1 = design.die
    signals = {n: p for n, p in design.pins.items() if p[2] == "SIGNAL"}
    bad_layer = [n for n, p in signals.items() if p[0] not in SIGNAL_LAYERS]
    rules.check(not bad_layer, f"signal pins on M1 to M7 ({len(bad_layer)} elsewhere{': ' + bad_layer[0] if bad_layer else ''})")
    supplies = {n: p for n, p in design.pins.items() if p[2] in ("POWER", "GROUND")}
    rules.check(bool(supplies) and all(p[0] == "M9" for p in supplies.values()), "supply pins on M9")
    missing = [n for n in SOUTH_ORDER if n not in signals]
    rules.check(not missing, f"every AXI port is a pin ({len(missing)} missing{': ' + missing[0] if missing else ''})")
    if missing:
        return
    off_south = [n for n in SOUTH_ORDER if abs(signals[n][1][1] - y0) > 1.0]
    rules.check(not off_south, f"AXI pins on the south edge ({len(off_south)} elsewhere{': ' + off_south[0] if off_south else ''})")
    xs = [signals[n][1][0] for n in SOUTH_ORDER]
    out_of_order = [SOUTH_ORDER[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    rules.check(not out_of_order, f"south pins run AR, R, AW, W, B from west to east, bits ascending ({len(out_of_order)} out of order{': ' + out_of_order[0] if out_of_order else ''})")
    west = [n for n in signals if WEST_PORTS.match(n)]
    off_west = [n for n in west if abs(signals[n][1][0] - x0) > 1.0]
    rules.check(west and not off_west, f"gyro, register port, irq, scan, clock and reset pins on the west edge ({len(off_west)} elsewhere{': ' + off_west[0] if off_west else ''})")
    others = [n for n in signals if n not in SOUTH_ORDER and n not in west]
    rules.check(not others, f"no pin outside the planned groups ({', '.join(others[:3])})")


def pin_order(rules, path, table):
    die, pins = read_def(path)
    problems = table_problems(read_table(table), ordered(die, pins))
    rules.check(not problems, f"pins stand where the pin order file {table} puts them ({len(problems)} differ"
                              f"{': ' + problems[0] if problems else ''})")


def chains(rules, design, table, count):
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    lengths = [int(r["flops"]) for r in rows]
    rules.check(len(rows) == count, f"{count} scan chains ({len(rows)} stitched)")
    if lengths:
        print(f"FIGURE chain_length {min(lengths)} {max(lengths)}")
        rules.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    scan = sum(1 for m, _, _, _ in design.components.values() if m.startswith("SDFH"))
    plain = sum(1 for n, (m, _, _, _) in design.components.items() if re.match(r"DFF", m) and not n.startswith("spare_"))
    rules.check(scan == sum(lengths), f"every scan flop is on a chain ({scan} flops, {sum(lengths)} on chains)")
    rules.check(plain == 0, f"no flop without a scan twin is left but the spare flops ({plain})")


def settings_check(rules, place_script):
    with open(place_script) as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers -signal (\S+)", open("flow/setup.tcl").read())
    rules.check(match is not None and match.group(1) == "M2-M7", "the router's signal layers end at M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before taps and buffers")
    parser.add_argument("--placed", required=True, help="DEF after placement and the scan stitch")
    parser.add_argument("--chains", required=True, help="the stitch's table of chains")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--pin-order", default="doc/pin_order.tsv", help="the pin order file of the hand-off")
    parser.add_argument("--chain-count", type=int, default=12)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.03)
    args = parser.parse_args()

    rules = Rules()
    sizes = cell_sizes()
    settings = tcl_settings(args.config)
    start = Design(args.floorplan)
    placed = Design(args.placed)
    outline(rules, placed, settings)
    start_utilization(rules, start, sizes, args.utilization_tolerance)
    macros(rules, placed, sizes, args.halo)
    pins(rules, placed)
    pin_order(rules, args.placed, args.pin_order)
    chains(rules, placed, args.chains, args.chain_count)
    settings_check(rules, "flow/place.tcl")
    if rules.failures:
        sys.exit(f"floorplan rules: FAIL, {len(rules.failures)} of them")
    print("floorplan rules: pass")


if __name__ == "__main__":
    main()
