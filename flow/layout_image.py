# Layout picture

# Run with klayout -zz -r layout_image.py -rd def_file=... -rd lef_files=a,b
# -rd png_file=... to draw a DEF with its LEFs into a PNG, or with
# -rd gds_file=... instead of the DEF and LEFs to draw a GDS. With
# -rd lyp_file=... the layers take the platform's colours, and with
# -rd hide_from=N every GDS layer from N up is left out, so that the upper
# supply straps do not hide the cells and signal wiring.

import pya

view = pya.LayoutView()
if "gds_file" in globals():
    view.load_layout(gds_file, True)
    size = 1600
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files.split(",")
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, True)
    size = 2000
if "lyp_file" in globals():
    view.load_layer_props(lyp_file)

# leave out the upper layers
if "hide_from" in globals():
    limit = int(hide_from)
    hidden = 0
    for node in view.each_layer():
        if node.source_layer >= limit:
            node.visible = False
            hidden += 1
    print("layout_image: %d layers from %d up left out" % (hidden, limit))

# draw the whole block on white, at the block's own aspect
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = size
height = max(200, int(round(size * box.height() / box.width())))
if height > size:
    height = size
    width = max(200, int(round(size * box.width() / box.height())))
view.zoom_box(box)
view.save_image(png_file, width, height)
print("layout_image: wrote %s, %d x %d" % (png_file, width, height))
