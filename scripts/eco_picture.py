"""Picture of a metal-only change over its start, around the change: the start's cells in grey, the spares that the
change took in red, the other cells whose pins it moved in orange and the wires that it added in blue, the new
M2 to M4 wires drawn wider than they are (klayout -zz -r, with -rd start=, def=, change= and png=)."""
import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
START = 0xD8D8D8
SRAM = 0x606060
SPARE = 0xE00000
MOVED = 0xF39200
NEW_WIRE = 0x1F4FD0
WIRE_WIDTH = 0.08
MARGIN = 4.0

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
            result[match.group(1).replace("\\", "")] = match.groups()[1:]
    return result


def statements(text, names):
    result = {}
    for item in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", item)
        if match and match.group(1).replace("\\", "") in names:
            body = item.split("+ ROUTED", 1)[1] if "+ ROUTED" in item else ""
            result[match.group(1).replace("\\", "")] = {" ".join(part.split()) for part in re.split(r"\bNEW\b", body)
                                                        if part.strip()}
    return result


rows = [line.rstrip("\n").split("\t") for line in open(globals()["change"]) if not line.startswith("#") and line.strip()]
spares = {row[0] for row in rows if row[0].startswith("spare_")}
moved = {row[0] for row in rows} - spares
touched = {net for row in rows for net in (row[3], row[4]) if net != "-"}

start_text = open(globals()["start"]).read()
final_text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
cells = components(final_text)
before = statements(start_text, touched)
after = statements(final_text, touched)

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


# the window: every cell that the change touched, and a margin
changed = [cell_box(master, x, y, orient) for name, (master, x, y, orient) in cells.items()
           if name in spares or name in moved]
window = pya.Box()
for box in changed:
    window += box
window = window.enlarged(round(MARGIN * units), round(MARGIN * units))

for name, (master, x, y, orient) in cells.items():
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = cell_box(master, x, y, orient)
    if not box.overlaps(window):
        continue
    colour = SPARE if name in spares else MOVED if name in moved else SRAM if master.startswith("fakeram") else START
    top.shapes(layer(colour)).insert(box & window)

# the wires that the change added
half = round(WIRE_WIDTH * units / 2)
added = 0
for name in touched:
    for statement in after.get(name, set()) - before.get(name, set()):
        segment = re.match(r"M\d+ \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", statement)
        if not segment:
            continue
        x1, y1 = int(segment.group(1)), int(segment.group(2))
        x2 = x1 if segment.group(3) == "*" else int(segment.group(3))
        y2 = y1 if segment.group(4) == "*" else int(segment.group(4))
        box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        if box.overlaps(window):
            top.shapes(layer(NEW_WIRE)).insert(box & window)
            added += 1

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for colour in (START, SRAM, MOVED, SPARE, NEW_WIRE):
    if colour not in layers:
        continue
    info = layout.get_info(layers[colour])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
view.max_hier()
view.save_image(globals()["png"], 500, round(500 * window.height() / window.width()))
print(f"eco picture: {len(spares)} spares, {len(moved)} moved cells, {added} new wire segments in "
      f"{window.width() / units:.1f} x {window.height() / units:.1f} um")
