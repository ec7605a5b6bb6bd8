import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# Cell outlines, macro pins and block pins, unless other layers are named.
shown = set(os.environ.get("PICTURE_LAYERS", "OUTLINE M4 M4.PIN M5.PIN").split())
for layer in view.each_layer():
    layer.visible = layer.source.split("@")[0].split()[0] in shown

box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box.enlarged(2.0, 2.0))
width = 2400
height = int(width * (box.height() + 4.0) / (box.width() + 4.0))
view.save_image(os.environ["PICTURE_PNG"], width, height)
