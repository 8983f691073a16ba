"""Renders a GDS to a small PNG with KLayout, for the README and the run records.

Usage: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE [-rd width=800]
"""

import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "800"))
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
cell = view.active_cellview().cell
view.zoom_box(cell.dbbox())

# Cell interiors and the power straps hide everything at this size, so we show
# the lower signal metals only, where the SRAMs stand out as empty blocks
for layer in view.each_layer():
    layer.visible = layer.source_layer in (20, 30, 40) and layer.source_datatype == 0

box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print("layout_picture: wrote %s, %d x %d" % (png, width, height))
