# Layout picture

import pya

lef_files = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Show cell outlines and macros, not their contents
view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the outline, blockages and pins, so cells, macros and channels stand out,
# or the layers given in 'layers', for example the wiring of a routed design
try:
    shown = tuple(layers.split())
except NameError:
    shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split()[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, int(width), int(float(width) / 4))
print(f"layout picture: {png_file}")
