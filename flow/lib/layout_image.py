# Placed layout picture

import klayout.db as db
import klayout.lay as lay

# Read the DEF over the level's LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

# Show cell outlines and the upper grid layers only, without text
view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
shown = ("OUTLINE", "Metal1", "Metal5", "TopMetal1", "TopMetal2")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = any(node.source.startswith(name) for name in shown) or "OUTLINE" in node.name
    layer.next()
view.zoom_fit()
view.save_image(image, 800, 800)
print(f"image: {image}")
