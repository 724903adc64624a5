"""Layout picture of a DEF: picture.py [--routed] DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
routed = arguments[0] == "--routed"
if routed:
    arguments = arguments[1:]
def_file, png_file, *lef_files = arguments
platform = lef_files[0].rsplit("/lef/", 1)[0]

technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.add_missing_layers()
view.max_hier()

# Cell outlines and pins, and for a routed block the wires from M4 up
shown = {(235, 0), (40, 251), (50, 251), (60, 251)}
if routed:
    shown |= {(40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    if (node.source_layer, node.source_datatype) == (235, 0):
        node.dither_pattern = 1
        node.frame_color = 0x303030
    layer.next()

view.zoom_box(view.cellview(0).layout().top_cell().dbbox())
view.save_image(png_file, 1500, 1000)
