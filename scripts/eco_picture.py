"""Picture of an ECO over its start: the SRAMs and the start's cells in grey, the cells that the ECO added in red
and the wires of the nets that it routed anew in blue (klayout -zz -r, with -rd start=, def= and png=)."""
import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
START = 0xD8D8D8
SRAM = 0x606060
NEW_CELL = 0xE00000
NEW_WIRE = 0x1F4FD0
WIRE_WIDTH = 0.8

sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro and len(fields) >= 4 and fields[0] == "SIZE":
            sizes[macro] = (float(fields[1]), float(fields[3]))


def section(text, name):
    return re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M).group(1)


def components(text):
    result = {}
    for item in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            result[match.group(1)] = match.groups()[1:]
    return result


def nets(text):
    result = {}
    for item in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", item)
        if match:
            result[match.group(1)] = item
    return result


start_text = open(globals()["start"]).read()
final_text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", final_text).groups()]
start_cells = components(start_text)
final_cells = components(final_text)
start_nets = nets(start_text)
final_nets = nets(final_text)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {}


def layer(colour):
    if colour not in layers:
        layers[colour] = layout.layer(len(layers) + 1, 0)
    return layers[colour]


def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))


added = 0
for name, (master, x, y, orient) in final_cells.items():
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master.startswith("fakeram"):
        colour = SRAM
    elif name in start_cells:
        colour = START
    else:
        colour = NEW_CELL
        added += 1
    top.shapes(layer(colour)).insert(cell_box(master, x, y, orient))

# wires of the nets whose routing differs from the start's, drawn wider than they are
rerouted = 0
half = round(WIRE_WIDTH * units / 2)
for name, item in final_nets.items():
    if start_nets.get(name) == item or "+ USE POWER" in item or "+ USE GROUND" in item:
        continue
    rerouted += 1
    for segment in re.finditer(r"(?:ROUTED|NEW) M\d+ \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", item):
        x1, y1 = int(segment.group(1)), int(segment.group(2))
        x2 = x1 if segment.group(3) == "*" else int(segment.group(3))
        y2 = y1 if segment.group(4) == "*" else int(segment.group(4))
        box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(layer(NEW_WIRE)).insert(box)
top.shapes(layer(0x000000)).insert(pya.Box(*die))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for colour in (START, SRAM, NEW_WIRE, NEW_CELL, 0x000000):
    if colour not in layers:
        continue
    info = layout.get_info(layers[colour])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if colour != 0x000000 else 1
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()
view.save_image(png, 1100, 700)
print(f"eco picture: {added} cells added, {rerouted} nets routed anew; wrote {png}")
