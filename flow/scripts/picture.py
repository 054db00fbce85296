# Layout picture from the boxes that picture.tcl writes: klayout -b -r picture.py -rd boxes=X -rd image=Y
import os
import pya

colors = {
    "die": 0x404040, "memory": 0x606060, "tap": 0xc0c0c0, "blockage": 0xd04040, "pin": 0x00a0ff,
    "u_golay": 0x3a78c2, "u_accumulator": 0x2ca02c, "u_cover": 0x9467bd, "u_threshold": 0x8c564b,
    "u_transform": 0xff7f0e, "u_row_output": 0xd62728, "u_sequencer": 0xe377c2, "added": 0x17becf,
}

labels = {"added": "added in the flow", "memory": "memories", "tap": "taps and end caps"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(boxes):
    group, *values = line.split()
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    x1, y1, x2, y2 = (round(float(value) * 1000) for value in values)
    top.shapes(layers[group]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
# legend to the right of the die
die = top.bbox()
legend = layout.layer(100, 0, "legend")
y = die.top
for group in sorted(name for name in layers if name not in ("die", "blockage", "pin")):
    top.shapes(layers[group]).insert(pya.Box(die.right + 4000, y - 4000, die.right + 8000, y))
    top.shapes(legend).insert(pya.Text(labels.get(group, group), die.right + 10000, y - 3500))
    y -= 7000

layout_file = image + ".oas"
layout.write(layout_file)
view.load_layout(layout_file, False)
view.clear_layers()
for group, layer in sorted(layers.items(), key=lambda item: item[0] in ("memory", "pin", "blockage", "die")):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.name = group
    color = colors.get(group, 0x808080)
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1 if group == "die" else (5 if group == "blockage" else 0)
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@1"
view.insert_layer(view.end_layers(), properties)
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_box(pya.DBox(-2.0, -2.0, die.right / 1000 + 45.0, die.top / 1000 + 2.0))
view.save_image(image, 1200, 1000)
os.remove(layout_file)
