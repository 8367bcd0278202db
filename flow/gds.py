# GDS of the final layout

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

# Take the reader's layer map from the platform's technology
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]

# Use the cells' own layout, and the LEF view for the macro, which has none
gds = os.path.join(platform, "gds")
config.macro_layout_files = [os.path.join(gds, name) for name in (
    "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
config.read_lef_with_def = False

# Read the DEF and write the GDS
layout = db.Layout()
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.top_cells()
print(f"gds: {len(top)} top cell(s): {', '.join(cell.name for cell in top)}; {layout.cells()} cells", flush=True)
if len(top) != 1:
    sys.exit("gds: the layout must have exactly one top cell")
layout.write(gds_file)
print(f"gds: wrote {gds_file}", flush=True)
