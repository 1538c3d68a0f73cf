# Layout picture

# Run with klayout -zz -r layout_image.py -rd def_file=... -rd lef_files=a,b
# -rd png_file=... to draw a DEF with its LEFs into a PNG, or with
# -rd gds_file=... instead of the DEF and LEFs to draw a GDS.

import pya

view = pya.LayoutView()
if "gds_file" in globals():
    view.load_layout(gds_file, True)
    size = 1200
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files.split(",")
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, True)
    size = 2000

# draw the whole block on white
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, size, size)
print("layout_image: wrote " + png_file)
