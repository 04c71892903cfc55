# Routed tile picture
import pya

# load the stream with the platform's layer colors
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, layers, True)
view.max_hier()
view.zoom_fit()

# show the routing layers M2 to M6 and their vias alone
routing = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in routing and node.source_datatype == 0
    layer.next()

# save the view
view.save_image(png, 1600, 1100)
print("picture: wrote " + png)
