# Layout picture of a routed level for the documents
#
# Run: klayout -zz -r scripts/layout_picture.py -rd level=toa_top -rd image=PNG [-rd size=PIXELS]
# Fill cells are left out, so the level's own cells stand out, and every
# cell and macro is drawn as a hollow outline, so the partitions' and
# banks' edges show.

import os
import sys

import klayout.db as db
import klayout.lay as lay

build = f"build/{level}"
for path in (f"{build}/6_final.def", f"{build}/3_place.lefs"):
    if not os.path.exists(path):
        print(f"layout_picture: no {path}")
        sys.exit(2)
with open(f"{build}/3_place.lefs") as lefs:
    lef_files = [os.path.abspath(path) for path in lefs.read().strip().split(",")]

# Read the DEF over the level's LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout(True)
layout.read(f"{build}/6_final.def", options)

# Drop the fill cells
top = layout.top_cell()
fill = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith(("sg13g2_fill", "sg13g2_decap"))]
for inst in fill:
    inst.delete()
print(f"layout_picture: {len(fill)} fill cells left out")
view = lay.LayoutView()
view.show_layout(layout, True)

# Show outlines alone, hollow, and the top supply straps faintly
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    outline = "OUTLINE" in node.name or node.source.startswith("OUTLINE")
    node.visible = outline
    if outline:
        node.dither_pattern = 1
        node.frame_color = 0x205080
        node.width = 1
    layer.next()
view.zoom_fit()
size = int(globals().get("size", 800))
view.save_image(image, size, size // 2 if level == "toa_top" else size)
print(f"layout_picture: {image}")
