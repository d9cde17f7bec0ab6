# ---------------------------------------------------------------------------
# picture.py : small layout picture of a partition
# ---------------------------------------------------------------------------

import pya

# Variables from the command line (klayout -rd): def_file, lef_files, png, width
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Every layer is shown, wiring included once the database is routed
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.name
    layer.visible = True

view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height = int(int(width) * bbox.height() / bbox.width())
view.save_image(png, int(width), height)
