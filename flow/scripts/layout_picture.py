# Layout picture

import pya

# Show the routed chip with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Leave out the fill, which hides the routing at this size
for layer in view.each_layer():
    if layer.source_datatype in (22, 23):
        layer.visible = False

view.zoom_fit()
view.save_image(out, int(size), int(size))
print(f"layout picture: {out}")
