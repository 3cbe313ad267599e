# Renders a DEF with its LEF views to a PNG (klayout -zz -r, variables def_file, png, lefs).
import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = True

layout_view = pya.LayoutView()
layout_view.load_layout(def_file, options, True)
# The top level holds the wires; cells and macros show as outlines.
layout_view.max_hier_levels = 1
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.zoom_fit()
layout_view.save_image(png, 900, 900)
