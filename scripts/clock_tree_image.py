# Clock tree picture, part two: drawing

# Run with klayout -zz -r clock_tree_image.py -rd text_file=TXT
# -rd png_file=PNG to draw the lines of scripts/clock_tree_image.tcl, one
# colour for each depth below the port.

import pya

colours = [0x000000, 0xd62728, 0xff7f0e, 0x2ca02c, 0x1f77b4, 0x9467bd, 0x8c564b, 0x7f7f7f]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
depth_layers = {}
count = 0

# read the lines
with open(text_file) as text:
    for line in text:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("die", "macro"):
            x0, y0, x1, y1 = [float(value) for value in fields[1:5]]
            layer = die_layer if fields[0] == "die" else macro_layer
            top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
        elif fields[0] == "line":
            depth = int(fields[1])
            x0, y0, x1, y1 = [float(value) for value in fields[2:6]]
            if depth not in depth_layers:
                depth_layers[depth] = layout.layer(10 + depth, 0)
            width = 0.6 if depth < 3 else 0.25
            path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1)], width)
            top.shapes(depth_layers[depth]).insert(path)
            count += 1
        else:
            raise RuntimeError("clock_image: line not understood: " + line.strip())
if count == 0:
    raise RuntimeError("clock_image: no clock lines in " + text_file)

# draw on white
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "clock_tree"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, colour, fill in [(1, 0x000000, False), (2, 0xc8c8c8, True)]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % layer
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)
for depth in sorted(depth_layers):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (10 + depth)
    node.frame_color = colours[depth % len(colours)]
    node.fill_color = colours[depth % len(colours)]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
print("clock_image: wrote %s with %d lines in %d depths" % (png_file, count, len(depth_layers)))
