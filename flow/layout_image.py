import sys

import klayout.db as db
import klayout.lay as lay

# usage: klayout -zz -r flow/layout_image.py -rd def=X.def -rd png=X.png -rd lefs="a.lef b.lef" [-rd show=cells]
def_path = globals()["def"]
lef_paths = lefs.split()
cells_only = globals().get("show", "all") == "cells"

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()

# supply wires and pins stand out, outlines stay thin
colours = {"met4": 0x3070d0, "met5": 0xd04040, "met2": 0x30a030, "met3": 0xc09020, "OUTLINE": 0x606060}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split("/")[0].split(" ")[0]
    for prefix, colour in colours.items():
        if name.startswith(prefix):
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1
    if cells_only:
        node.visible = name.startswith("OUTLINE") or "PIN" in node.source
    else:
        node.visible = name.split(".")[0] in ("met2", "met3", "met4", "met5") or name.startswith("OUTLINE")
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, 1600, 820)
print(f"layout image {png}")
