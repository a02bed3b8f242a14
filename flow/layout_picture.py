# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, lefs_file, png_file = sys.argv[1:4]
lefs = [line.strip() for line in open(lefs_file) if line.strip()]
for lef in lefs:
    if not os.path.exists(lef):
        sys.exit(f"picture: missing {lef}")

# Read the DEF with the kit and macro views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Leave out the cell outlines and the obstructions, which hide the metal
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    if name.endswith(".OBS") or name == "OUTLINE":
        properties.visible = False
    layer.next()

# Show cells, macros and metal, then write the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 840, 610)
print(f"picture: wrote {png_file}")
