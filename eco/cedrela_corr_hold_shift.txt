# Written by scripts/eco_endpoints.py from sign-off's hold report, mode shift, corners slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
# endpoint, with its hold slack in ns
u_axil_regs/drops[4]$_DFFE_PP0P_/D # -0.1689
u_axil_regs/drops[12]$_DFFE_PP0P_/D # -0.1666
u_axil_regs/drops[2]$_DFFE_PP0P_/D # -0.1631
u_axil_regs/drops[14]$_DFFE_PP0P_/D # -0.1602
u_axil_regs/drops[0]$_DFFE_PP0P_/D # -0.1390
u_axil_regs/drops[10]$_DFFE_PP0P_/D # -0.1381
u_axil_regs/high_water[0]$_DFFE_PP0P_/D # -0.1313
u_axil_regs/drops[13]$_DFFE_PP0P_/D # -0.1299
u_axil_regs/drops[9]$_DFFE_PP0P_/D # -0.1206
u_axil_regs/drops[1]$_DFFE_PP0P_/D # -0.1198
u_axil_regs/drops[11]$_DFFE_PP0P_/D # -0.1180
u_axil_regs/drops[5]$_DFFE_PP0P_/D # -0.1179
u_axil_regs/drops[7]$_DFFE_PP0P_/D # -0.1175
u_axil_regs/high_water[1]$_DFFE_PP0P_/D # -0.1165
u_axil_regs/drops[15]$_DFFE_PP0P_/D # -0.1093
u_axil_regs/drops[3]$_DFFE_PP0P_/D # -0.1082
u_axil_regs/drops[8]$_DFFE_PP0P_/D # -0.0859
u_axil_regs/drops[6]$_DFFE_PP0P_/D # -0.0641
u_axil_regs/high_water[3]$_DFFE_PP0P_/D # -0.0371
u_axil_regs/high_water[4]$_DFFE_PP0P_/D # -0.0100
