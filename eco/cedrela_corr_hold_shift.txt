# Written by scripts/eco_endpoints.py from sign-off's hold report, mode shift, corners fast_1p32V_m40C, typ_1p20V_25C, slow_1p08V_125C and the 22 entries of the list before, endpoints under 0.050 ns.
# endpoint, with its hold slack in ns
u_axil_regs/drops[14]$_DFFE_PP0P_/D # -0.0622
u_axil_regs/drops[3]$_DFFE_PP0P_/D # -0.0559
u_axil_regs/overflow$_DFFE_PP0P_/D # -0.0524
u_axil_regs/drops[10]$_DFFE_PP0P_/D # -0.0472
u_axil_regs/drops[8]$_DFFE_PP0P_/D # -0.0437
u_axil_regs/drops[5]$_DFFE_PP0P_/D # -0.0435
u_axil_regs/drops[2]$_DFFE_PP0P_/D # -0.0424
u_axil_regs/drops[6]$_DFFE_PP0P_/D # -0.0421
u_axil_regs/high_water[6]$_DFFE_PP0P_/D # -0.0414
u_axil_regs/drops[12]$_DFFE_PP0P_/D # -0.0407
u_axil_regs/high_water[3]$_DFFE_PP0P_/D # -0.0393
u_axil_regs/drops[15]$_DFFE_PP0P_/D # -0.0366
u_axil_regs/drops[1]$_DFFE_PP0P_/D # -0.0355
u_axil_regs/drops[11]$_DFFE_PP0P_/D # -0.0327
u_axil_regs/drops[4]$_DFFE_PP0P_/D # -0.0286
u_axil_regs/drops[9]$_DFFE_PP0P_/D # -0.0256
u_axil_regs/high_water[4]$_DFFE_PP0P_/D # -0.0205
u_axil_regs/drops[13]$_DFFE_PP0P_/D # -0.0139
u_axil_regs/high_water[0]$_DFFE_PP0P_/D # -0.0107
u_axil_regs/high_water[1]$_DFFE_PP0P_/D # -0.0075
u_axil_regs/high_water[2]$_DFFE_PP0P_/D # -0.0041
u_axil_regs/drops[7]$_DFFE_PP0P_/D # -0.0027
u_axil_regs/high_water[5]$_DFFE_PP0P_/D # 0.0009
u_axil_regs/drops[0]$_DFFE_PP0P_/D # 0.0269
u_epoch_control/round_antenna[0]$_DFFE_PP0P_/D # 0.0429
u_axil_regs/irq_status[2]$_DFF_PP0_/D # 0.0484
