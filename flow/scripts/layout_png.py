# Picture of a placed or routed DEF for the run records (klayout -zz -r)
# Variables: def, png, width, height, and lefs (colon-separated, technology
# first); optionally box (x0,y0,x1,y1 in um) to show only that window, and
# marks (x0,y0,x1,y1 in um, boxes separated by ';') drawn as red frames
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(":")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
if "marks" in globals():
    marker = layout.layer(pya.LayerInfo(1001, 0, "marks"))
    for text in marks.split(";"):
        x0, y0, x1, y1 = map(float, text.split(","))
        top.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1001:
        layer.fill_color = 0xFF0000
        layer.frame_color = 0xFF0000
        layer.width = 3
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if "box" in globals():
    view.zoom_box(pya.DBox(*map(float, box.split(","))))
else:
    view.zoom_fit()
view.save_image(png, int(width), int(height))
