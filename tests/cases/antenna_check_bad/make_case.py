#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output", help="GDS file to write")
arguments = parser.parse_args()

library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
if not os.path.isfile(library):
    sys.exit("make_case: no cell library at %s" % library)

# The kit's cells are read here and written only into the case GDS, outside
# the repository.
layout = db.Layout()
layout.read(library)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_check_bad")
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
text = layout.layer(8, 25)


def um(value):
    return int(round(value / layout.dbu))


def place(name, x, y):
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(um(x), um(y))))
    top.shapes(text).insert(db.Text(name, db.Trans(um(x + 0.48), um(y + 1.68))))


# Input wire on Metal1, 0.3 um wide, from the inverter's A pin westward.
def input_wire(x, y, length):
    wire = db.Box(um(x - length), um(y + 1.535), um(x + 0.4), um(y + 1.835))
    top.shapes(metal1).insert(wire)
    return wire


# NO DIODE
# U1 is far over the limit, U2 just over it, within the margin that may stand.
place("U1", 0, 0)
input_wire(0, 0, 400.0)
place("U2", 0, 10)
input_wire(0, 10, 167.0)

# DRIVER JOINED ONLY ON METAL2
# The Metal1 wire is charged before Metal2 joins it to the output of U4, so
# the kit's deck counts the driver as a diode while the stricter copy does
# not.
place("U3", 0, 20)
wire = input_wire(0, 20, 300.0)
place("U4", -320, 20)
west = wire.left
for x in (west + um(0.3), um(-320 + 0.97)):
    via = db.Box(x - um(0.095), um(20 + 1.59), x + um(0.095), um(20 + 1.78))
    top.shapes(via1).insert(via)
    top.shapes(metal2).insert(via.enlarged(um(0.05), um(0.005)))
top.shapes(metal2).insert(db.Box(west + um(0.3) - um(0.145), um(20 + 1.535), um(-320 + 0.97) + um(0.145), um(20 + 1.835)))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(arguments.output, options)
print("make_case: wrote %s" % arguments.output)
