# ====================================================================
# merge_gds.py   Routed block's GDS from its DEF and cell layouts
# ====================================================================

# The platform's technology file gives the layer map. Its LEF paths are
# relative to another folder, so the LEF files are named here instead.

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
)]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the abstracts that the DEF reader made.
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise SystemExit("cells without layout: " + " ".join(sorted(empty)[:10]))

# Structures carry no write time, so that two builds of one commit give
# the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote", gds_file, "top", top.name, "cells", layout.cells())
