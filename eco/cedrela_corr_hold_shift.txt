# Written by scripts/eco_endpoints.py from sign-off's hold report, mode shift, corners fast_1p32V_m40C, typ_1p20V_25C, slow_1p08V_125C and the 21 entries of the list before, endpoints under 0.050 ns, layout of commit 21c3f12.
# endpoint, with its hold slack in ns
u_axil_regs/drops[12]$_DFFE_PP0P_/D # -0.0193
u_axil_regs/drops[11]$_DFFE_PP0P_/D # -0.0181
u_axil_regs/drops[9]$_DFFE_PP0P_/D # -0.0171
u_axil_regs/drops[4]$_DFFE_PP0P_/D # -0.0118
u_axil_regs/drops[8]$_DFFE_PP0P_/D # -0.0116
u_axil_regs/drops[2]$_DFFE_PP0P_/D # -0.0101
u_axil_regs/drops[6]$_DFFE_PP0P_/D # -0.0080
u_axil_regs/drops[10]$_DFFE_PP0P_/D # -0.0080
u_axil_regs/drops[5]$_DFFE_PP0P_/D # -0.0057
u_axil_regs/drops[14]$_DFFE_PP0P_/D # -0.0023
u_axil_regs/drops[13]$_DFFE_PP0P_/D # -0.0018
u_axil_regs/drops[1]$_DFFE_PP0P_/D # 0.0003
u_axil_regs/drops[3]$_DFFE_PP0P_/D # 0.0088
u_axil_regs/drops[15]$_DFFE_PP0P_/D # 0.0108
u_axil_regs/high_water[5]$_DFFE_PP0P_/D # 0.0184
u_axil_regs/high_water[6]$_DFFE_PP0P_/D # 0.0279
u_axil_regs/overflow$_DFFE_PP0P_/D # 0.0390
u_axil_regs/drops[0]$_DFFE_PP0P_/D # 0.0392
u_sample_capture/sample_i[1]$_DFF_PP0_/D # 0.0429
u_axil_regs/high_water[3]$_DFFE_PP0P_/D # 0.0452
u_sample_capture/sample_q[1]$_DFF_PP0_/D # 0.0452
u_sample_capture/sample_q[0]$_DFF_PP0_/D # 0.0495
