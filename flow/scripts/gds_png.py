# Picture of a GDS with every cell drawn, partitions included, for the run
# records and the README (klayout -zz -r)
# Variables: gds, png, width, height, and optionally lyp (layer colours)
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
if "lyp" in globals():
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
