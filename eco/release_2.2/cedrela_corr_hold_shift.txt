# Written by scripts/eco_endpoints.py from sign-off's hold report, mode shift, corners fast_1p32V_m40C, typ_1p20V_25C, slow_1p08V_125C and the 4 entries of the list before and setup slack in f1 and f2 of 1.0 ns or more, endpoints under 0.050 ns, layout of commit fa274fb.
# endpoint, with its hold slack in ns
u_axil_regs/u_mode_sync/meta$_DFF_PP0_/SCD # -0.1366
u_sample_capture/sample_i[0]$_DFF_PP0_/D # -0.0584
u_sample_capture/sample_q[1]$_DFF_PP0_/D # -0.0296
u_sample_capture/sample_i[1]$_DFF_PP0_/D # -0.0143
u_sample_capture/sample_q[0]$_DFF_PP0_/D # 0.0141
