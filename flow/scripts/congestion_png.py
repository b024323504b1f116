# Picture of global-route overflow over a DEF, for the run records (klayout -zz -r)
# Variables: def, report (the router's congestion report), png, width, height,
# and lefs (colon-separated, technology first)
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(":")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# Overflow boxes on a layer of their own
marker = layout.layer(pya.LayerInfo(1000, 0, "overflow"))
box_pattern = r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)"
count = 0
for match in re.finditer(box_pattern, open(report).read()):
    x0, y0, x1, y1 = map(float, match.groups())
    top.shapes(marker).insert(pya.DBox(x0 - 4, y0 - 4, x1 + 4, y1 + 4))
    count += 1
print(f"congestion_png: {count} overflow boxes")

# Cells as frames only, overflow in solid red
view.min_hier_levels = 0
view.max_hier_levels = 1
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xFF0000
        layer.frame_color = 0xFF0000
        layer.dither_pattern = 0
    else:
        layer.visible = False
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
