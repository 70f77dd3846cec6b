import os

import klayout.db as db
import klayout.lay as lay

# LOAD
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LAYOUT_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"

view = lay.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.max_hier()

# LAYERS
# Cell outlines, pins and the M5 and M6 straps only: the lower layers of every
# cell would cover the picture.
shown = ("OUTLINE", "M5", "M6")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name(True) if hasattr(properties, "source_name") else properties.source
    visible = any(name.startswith(prefix) or prefix in name for prefix in shown)
    if visible and "OUTLINE" not in name:
        properties.fill_color = properties.frame_color
        properties.dither_pattern = 1
    properties.visible = visible
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 1600, 1010)
