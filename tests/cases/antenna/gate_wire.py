import pya

# One gate (1.0 x 0.5 um) under a Metal2 plate of 200 um2, a cumulative ratio
# of about 400. The protection diode (1 um2 of n-type Activ) is left out
# (diode=none), joined only over Metal3 (diode=high), or joined on Metal1
# beside the gate (diode=low). Run as klayout -b -r gate_wire.py -rd path=...
# -rd diode=...
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
          "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0)}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gate_wire")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*LAYERS[layer])).insert(pya.DBox(x1, y1, x2, y2))


def stack(x, y, upper):
    box("cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box("metal1", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    box("via1", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box("metal2", x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    if upper:
        box("via2", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box("metal3", x - 0.3, y - 0.3, x + 0.3, y + 0.3)


# GATE AND PLATE
box("activ", 0.0, 0.0, 1.0, 2.0)
box("gatpoly", -0.5, 0.75, 1.5, 1.25)
box("gatpoly", 1.5, 0.5, 2.5, 1.5)
stack(2.0, 1.0, diode == "high")
box("metal2", 2.0, 0.0, 4.0, 100.0)

# DIODE
if diode == "low":
    box("activ", 4.0, -3.0, 5.0, -2.0)
    stack(4.5, -2.5, False)
    box("metal1", 1.7, -2.8, 4.8, 1.3)
elif diode == "high":
    box("activ", 8.0, 0.0, 9.0, 1.0)
    stack(8.5, 0.5, True)
    box("metal3", 2.0, 0.7, 8.8, 1.3)
layout.write(path)
