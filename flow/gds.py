"""GDS of the final DEF, with the kit's cell layouts read in place."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The technology file gives the layer map from LEF and DEF layers to GDS
# numbers. Its LEF paths count from the DEF's folder, so the LEFs are named
# here with full paths instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram7_256x256.lef",
)]

# Cell layouts
# Every standard cell takes its layout from the kit's GDS and stays an
# instance of it. The kit ships no layout for the SRAMs, so they stay empty
# cells under their own names, as black boxes.
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell the DEF places must have a layout, the SRAMs aside
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram7_"))
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(empty[:20])}")

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {len(list(layout.each_cell()))} cells, "
      f"{sum(1 for _ in top.each_inst())} instances")
