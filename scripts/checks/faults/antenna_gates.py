# Bad and good inputs for antenna_gds: a small GDS of single gates with Metal1 wires (run with $PYTHON_EXE)
#
# Each gate is 0.2 x 1 um of GatPoly over Activ, so a Metal1 wire of 0.2 um by L um gives a ratio of L. 'bad'
# holds a gate with a 300 um wire and no diode (over the 220 that may stand), and one whose diode joins its
# 300 um wire only on Metal2, which the kit's own deck counts as protected; 'good' holds the same wire with a
# diode joined on Metal1, a gate with a 20 um wire, and a gate with a 210 um wire (listed, may stand).
# The top cell is named 'top'.
import sys

import klayout.db as kdb

target, kind = sys.argv[1:3]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (layout.layer(number, 0) for number in (1, 5, 6, 8, 19, 10))


def gate(y, wire, diode):
    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(kdb.DBox(x0, y + y0, x1, y + y1))
    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.9, -0.5, 1.1, 2.0)
    box(GATPOLY, 0.8, 1.5, 1.2, 2.0)
    box(CONT, 0.92, 1.62, 1.08, 1.78)
    box(METAL1, 0.8, 1.5, 0.8 + wire, 1.7)
    if diode:
        # n-type Activ of 1 um2 with a contact, joined to the wire on Metal1 or through Via1 and Metal2
        box(ACTIV, 5, 3, 6, 4)
        box(CONT, 5.42, 3.42, 5.58, 3.58)
    if diode == "metal1":
        box(METAL1, 5.3, 1.5, 5.7, 3.7)
    elif diode == "metal2":
        box(METAL1, 5.3, 3.3, 5.7, 3.7)
        box(VIA1, 5.41, 3.41, 5.59, 3.59)
        box(VIA1, 5.41, 1.51, 5.59, 1.69)
        box(METAL2, 5.3, 1.4, 5.7, 3.8)


if kind == "bad":
    gate(0, 300, None)
    gate(20, 300, "metal2")
elif kind == "good":
    gate(0, 300, "metal1")
    gate(20, 20, None)
    gate(40, 210, None)
else:
    sys.exit("kind must be bad or good")
layout.write(target)
