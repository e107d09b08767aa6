"""Stream the routed DEF with the kit's technology and merge the standard cells' GDS (klayout -zz -r, with -rd def= and out=)."""
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")
]
options.lefdef_config.macro_resolution_mode = 1
# only the LEF files above, never others that lie beside the DEF, such as the block's own abstract
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
def_path = globals()["def"]
layout.read(def_path, options)
top = layout.top_cell()

cells = pya.Layout()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells.read(os.path.join(platform, "gds", name))

# cell views from the DEF are replaced by the drawn cells of the same name
macros = {"fakeram_256x128"}
missing = []
emptied = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    drawn = cells.cell(cell.name)
    if cell.name in macros:
        # the kit has no layout for its SRAM, so the macro goes out as an empty cell of its own name, which chip
        # assembly replaces with the macro's GDS; streaming the LEF abstract instead would put its pin stubs on M4
        cell.clear()
        emptied += 1
        continue
    if drawn is None:
        if not cell.name.upper().startswith("VIA"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)
if missing:
    print(f"merge_gds: no drawn cell for {', '.join(sorted(set(missing))[:5])}", file=sys.stderr)
    raise SystemExit(1)
if emptied != len(macros):
    print(f"merge_gds: {emptied} of {len(macros)} macro cells found in the DEF", file=sys.stderr)
    raise SystemExit(1)
layout.write(out)
print(f"merge_gds: wrote {out} from {def_path}")
