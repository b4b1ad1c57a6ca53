# Written by scripts/eco_endpoints.py from sign-off's hold report, mode shift, corner fast_1p32V_m40C.
# endpoint, with its hold slack in ns
u_axil_regs/drops[2]$_DFFE_PP0P_/D # -0.0041
