import pya

# Two TopMetal2 lines 100 um long, of the given width and at the given space,
# in microns. Run as klayout -b -r wide_lines.py -rd path=... -rd width=...
# -rd space=...
line_width, line_space = float(width), float(space)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_lines")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(pya.DBox(0.0, 0.0, 100.0, line_width))
top.shapes(topmetal2).insert(pya.DBox(0.0, line_width + line_space, 100.0, 2 * line_width + line_space))
layout.write(path)
