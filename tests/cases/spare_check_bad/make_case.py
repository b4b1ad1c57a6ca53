#!/usr/bin/env python3
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder for the case's DEF and spare list")
arguments = parser.parse_args()

ROW_HEIGHT = 3780
SITE = 480
CORE_X = 4800
CORE_Y = 7560

# One group of spares with a fault of each kind, beside two cells of logic:
# the first inverter drives the logic, the NAND gate takes an input from it,
# the flop's scan enable is on a port, the second inverter is off the site
# grid, the first tie overlaps the NAND gate and the second also ties the
# logic. The list names a NOR gate that the layout lacks, and the layout holds
# a spare that the list lacks.
cells = [
    ("spare_0_inv_2_0", "sg13g2_inv_2", 0, 0, "spare"),
    ("spare_0_inv_2_1", "sg13g2_inv_2", 10, 0, "spare"),
    ("spare_0_nand2_1_0", "sg13g2_nand2_1", 20, 0, "spare"),
    ("spare_0_sdfrbpq_1_0", "sg13g2_sdfrbpq_1", 30, 0, "spare"),
    ("spare_0_tie_0", "sg13g2_tielo", 21, 0, "tie"),
    ("spare_0_tie_1", "sg13g2_tielo", 0, 1, "tie"),
    ("spare_9_buf_2_0", "sg13g2_buf_2", 10, 1, None),
    ("logic_load", "sg13g2_inv_1", 20, 1, None),
    ("logic_tied", "sg13g2_inv_1", 30, 1, None),
]
listed = [cell for cell in cells if cell[4]] + [("spare_0_nor2_1_0", "sg13g2_nor2_1", 40, 0, "spare")]
nets = {
    "spare_0_tie_0_net": [("spare_0_tie_0", "L_LO"), ("spare_0_inv_2_0", "A"), ("spare_0_inv_2_1", "A"),
                          ("spare_0_nand2_1_0", "A"), ("spare_0_sdfrbpq_1_0", "D"), ("spare_0_sdfrbpq_1_0", "CLK")],
    "spare_0_tie_1_net": [("spare_0_tie_1", "L_LO"), ("spare_0_sdfrbpq_1_0", "SCD"),
                          ("spare_0_sdfrbpq_1_0", "RESET_B"), ("spare_9_buf_2_0", "A"), ("logic_tied", "A")],
    "spare_load": [("spare_0_inv_2_0", "Y"), ("logic_load", "A")],
    "logic_out": [("logic_load", "Y"), ("spare_0_nand2_1_0", "B")],
    "scan_en": [("PIN", "scan_en"), ("spare_0_sdfrbpq_1_0", "SCE")],
}

os.makedirs(arguments.folder, exist_ok=True)
with open(os.path.join(arguments.folder, "spare_check_bad.def"), "w") as handle:
    handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN spare_check_bad ;\n')
    handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 60000 30000 ) ;\n")
    for row in range(2):
        handle.write("ROW ROW_%d CoreSite %d %d %s DO 100 BY 1 STEP %d 0 ;\n"
                     % (row, CORE_X, CORE_Y + row * ROW_HEIGHT, "N" if row == 0 else "FS", SITE))
    handle.write("COMPONENTS %d ;\n" % len(cells))
    for name, master, site, row, role in cells:
        x = CORE_X + site * SITE + (SITE // 2 if name == "spare_0_inv_2_1" else 0)
        handle.write("- %s %s + PLACED ( %d %d ) %s ;\n"
                     % (name, master, x, CORE_Y + row * ROW_HEIGHT, "N" if row == 0 else "FS"))
    handle.write("END COMPONENTS\nPINS 1 ;\n")
    handle.write("- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL\n"
                 "  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 30000 0 ) N ;\nEND PINS\n")
    handle.write("NETS %d ;\n" % len(nets))
    for net, pins in nets.items():
        handle.write("- %s %s + USE SIGNAL ;\n" % (net, " ".join("( %s %s )" % pin for pin in pins)))
    handle.write("END NETS\nEND DESIGN\n")

with open(os.path.join(arguments.folder, "spares.tsv"), "w") as handle:
    handle.write("group\tinstance\tmaster\trole\tx_um\ty_um\n")
    for name, master, site, row, role in listed:
        handle.write("0\t%s\t%s\t%s\t20.000\t10.000\n" % (name, master, role))
