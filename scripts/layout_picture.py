#!/usr/bin/env python3
# Layout picture of a placed or routed level
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1], sys.argv[2]
extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]

# read the DEF over the kit's LEFs and the level's own views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(path for path in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in path)
lefs += extra_lefs
# leave the supply grid out, so that cells and macros show
text = open(def_file).read()
start = text.find("SPECIALNETS")
if start >= 0:
    end = text.find("END SPECIALNETS", start)
    text = text[:start] + text[end + len("END SPECIALNETS"):]
plain_def = png + ".def"
with open(plain_def, "w") as handle:
    handle.write(text)

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
print(f"picture: reading {def_file} with {len(lefs)} LEF files")
layout = db.Layout()
layout.read(plain_def, options)
os.remove(plain_def)

# draw it at a width of 1,600 pixels
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name(layout.top_cell().name)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: wrote {png} ({width} x {height})")
