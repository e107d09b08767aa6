#!/usr/bin/env python3
"""Writes the generated bad inputs of the view checks: an abstract with one pin moved, a GDS whose SRAM cell still
holds the abstract's shapes, and a sign-off report that proved the small bad layout, so that the netlist check can
fail on the netlist alone."""
import hashlib
import json
import pathlib
import sys

CASES = pathlib.Path(__file__).resolve().parent
ROOT = CASES.parent.parent
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
from pin_order import read_table  # noqa: E402

import klayout.db as db  # noqa: E402

WIDTH, HEIGHT = 275.184, 171.99
MOVED, SHIFT = "src_axi_rdata[4]", 1.5


def abstract():
    lines = ["# written by tests/cases/views_bad_cases.py from doc/pin_order.tsv, with "
             f"{MOVED} moved {SHIFT} um east", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO oleron", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for name, edge, layer, position in read_table(ROOT / "doc" / "pin_order.tsv"):
        if name == MOVED:
            position += SHIFT
        if edge == "south":
            rect = f"{position - 0.012:.3f} 0 {position + 0.012:.3f} 0.084"
        else:
            rect = f"0 {position - 0.012:.3f} 0.084 {position + 0.012:.3f}"
        lines += [f"  PIN {name}", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;", f"        RECT {rect} ;",
                  "    END", f"  END {name}"]
    for name, use, first in (("VDD", "POWER", 7.75), ("VSS", "GROUND", 4.55)):
        lines += [f"  PIN {name}", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        lines += [f"        RECT {first + 16.2 * i:.2f} 1.341 {first + 16.2 * i + 1.6:.2f} 170.649 ;" for i in range(17)]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS"] + [f"    LAYER M{i} ;\n      RECT 0 0 {WIDTH} {HEIGHT} ;" for i in range(1, 8)] + ["  END"]
    lines += ["END oleron", "END LIBRARY"]
    (CASES / "views_bad_pin.lef").write_text("\n".join(lines) + "\n")


def layout():
    gds = db.Layout()
    gds.dbu = 0.001
    top = gds.create_cell("oleron")
    boundary = gds.layer(100, 0)
    top.shapes(boundary).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    macro = gds.create_cell("fakeram_256x128")
    macro.shapes(gds.layer(40, 0)).insert(db.DBox(0, 1.0, 0.024, 1.024))
    for index in range(10):
        top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(1.35 + 27.0 * index, 86.0)))
    gds.write(str(CASES / "views_bad_macro.gds"))


def report():
    layout = "tests/cases/views_bad_layout.def"
    digest = hashlib.sha256((ROOT / layout).read_bytes()).hexdigest()
    text = {"written_by": "tests/cases/views_bad_cases.py", "inputs": {layout: digest},
            "checks": {"equiv": {"status": "pass"}}}
    (CASES / "views_bad_report.json").write_text(json.dumps(text, indent=1) + "\n")


if __name__ == "__main__":
    abstract()
    layout()
    report()
