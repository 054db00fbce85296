# Routed layout picture from the GDS: klayout -b -r routed_picture.py -rd gds=X -rd image=Y
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
view.max_hier()

# M2 to M6 only, upper layers drawn last; with -rd upper=1 (the top level) M7 as well
colors = {20: 0x9ecae1, 30: 0x2ca02c, 40: 0xff7f0e, 50: 0xd62728, 60: 0x6a3d9a}
if "upper" in globals() and upper == "1":
    colors[70] = 0x17becf
for layer, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1200, 1200)
