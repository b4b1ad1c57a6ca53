#!/usr/bin/env python3
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder for the case's DEF, spare list and mapping list")
arguments = parser.parse_args()

ROW_HEIGHT = 3780
SITE = 480
CORE_X = 4800
CORE_Y = 7560

# One group of spares after an ECO that the map describes. The map uses the
# first inverter, the first NAND gate and the flop. The inverter's input is on
# another net than its row names, the NAND gate's input B stays on its tie,
# and the map names a NOR gate that the list lacks. Of the unused spares the
# second inverter drives a load, and the second tie has lost all its loads.
# The used flop sits on ports and the used outputs drive logic, which the
# check must accept.
cells = [
    ("spare_0_inv_2_0", "sg13g2_inv_2", 0, 0, "spare"),
    ("spare_0_inv_2_1", "sg13g2_inv_2", 10, 0, "spare"),
    ("spare_0_nand2_1_0", "sg13g2_nand2_1", 20, 0, "spare"),
    ("spare_0_sdfrbpq_1_0", "sg13g2_sdfrbpq_1", 30, 0, "spare"),
    ("spare_0_nand2_1_1", "sg13g2_nand2_1", 70, 0, "spare"),
    ("spare_0_tie_0", "sg13g2_tielo", 0, 1, "tie"),
    ("spare_0_tie_1", "sg13g2_tielo", 10, 1, "tie"),
    ("logic_source", "sg13g2_inv_1", 20, 1, None),
    ("logic_load", "sg13g2_inv_1", 30, 1, None),
    ("logic_sink", "sg13g2_inv_1", 40, 1, None),
]
nets = {
    "spare_0_tie_0_net": [("spare_0_tie_0", "L_LO"), ("spare_0_nand2_1_0", "B"), ("spare_0_nand2_1_1", "A"),
                          ("spare_0_nand2_1_1", "B"), ("spare_0_inv_2_1", "A")],
    "spare_0_tie_1_net": [("spare_0_tie_1", "L_LO")],
    "u_regs\\/enable": [("logic_source", "Y"), ("spare_0_inv_2_0", "A"), ("spare_0_nand2_1_0", "A"),
                        ("spare_0_sdfrbpq_1_0", "SCD")],
    "eco_enable_n": [("spare_0_inv_2_0", "Y"), ("spare_0_sdfrbpq_1_0", "D")],
    "eco_select_n": [("spare_0_nand2_1_0", "Y"), ("logic_load", "A")],
    "eco_flag": [("spare_0_sdfrbpq_1_0", "Q")],
    "spare_load": [("spare_0_inv_2_1", "Y"), ("logic_sink", "A")],
    "clk": [("PIN", "clk"), ("spare_0_sdfrbpq_1_0", "CLK")],
    "rst_n": [("PIN", "rst_n"), ("spare_0_sdfrbpq_1_0", "RESET_B")],
    "scan_en": [("PIN", "scan_en"), ("spare_0_sdfrbpq_1_0", "SCE")],
}
rows = [
    ("spare_0_inv_2_0", "A", "u_regs/select", ""),
    ("spare_0_inv_2_0", "Y", "eco_enable_n", "~enable"),
    ("spare_0_nand2_1_0", "A", "u_regs/enable", ""),
    ("spare_0_nand2_1_0", "Y", "eco_select_n", "~(enable & select)"),
    ("spare_0_sdfrbpq_1_0", "D", "eco_enable_n", "u_regs.flag"),
    ("spare_0_sdfrbpq_1_0", "CLK", "clk", "u_regs.flag"),
    ("spare_0_sdfrbpq_1_0", "RESET_B", "rst_n", "u_regs.flag"),
    ("spare_0_sdfrbpq_1_0", "SCE", "scan_en", "u_regs.flag"),
    ("spare_0_sdfrbpq_1_0", "SCD", "u_regs/enable", "u_regs.flag"),
    ("spare_0_sdfrbpq_1_0", "Q", "eco_flag", "u_regs.flag"),
    ("spare_0_nor2_1_0", "A", "u_regs/enable", ""),
    ("logic_load", "A", "eco_select_n", "not a spare, so not checked"),
]

os.makedirs(arguments.folder, exist_ok=True)
with open(os.path.join(arguments.folder, "spare_check_map_bad.def"), "w") as handle:
    handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN spare_check_map_bad ;\n')
    handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 60000 30000 ) ;\n")
    for row in range(2):
        handle.write("ROW ROW_%d CoreSite %d %d %s DO 100 BY 1 STEP %d 0 ;\n"
                     % (row, CORE_X, CORE_Y + row * ROW_HEIGHT, "N" if row == 0 else "FS", SITE))
    handle.write("COMPONENTS %d ;\n" % len(cells))
    for name, master, site, row, role in cells:
        handle.write("- %s %s + PLACED ( %d %d ) %s ;\n"
                     % (name, master, CORE_X + site * SITE, CORE_Y + row * ROW_HEIGHT, "N" if row == 0 else "FS"))
    ports = ["clk", "rst_n", "scan_en"]
    handle.write("END COMPONENTS\nPINS %d ;\n" % len(ports))
    for index, port in enumerate(ports):
        handle.write("- %s + NET %s + DIRECTION INPUT + USE SIGNAL\n"
                     "  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( %d 0 ) N ;\n" % (port, port, 20000 + index * 10000))
    handle.write("END PINS\nNETS %d ;\n" % len(nets))
    for net, pins in nets.items():
        handle.write("- %s %s + USE SIGNAL ;\n" % (net, " ".join("( %s %s )" % pin for pin in pins)))
    handle.write("END NETS\nEND DESIGN\n")

with open(os.path.join(arguments.folder, "spares.tsv"), "w") as handle:
    handle.write("group\tinstance\tmaster\trole\tx_um\ty_um\n")
    for name, master, site, row, role in cells:
        if role:
            handle.write("0\t%s\t%s\t%s\t20.000\t10.000\n" % (name, master, role))

with open(os.path.join(arguments.folder, "map.tsv"), "w") as handle:
    handle.write("# instance\tpin\tnet\tlogic\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
