# Written by scripts/eco_endpoints.py from sign-off's hold report, mode shift, corners fast_1p32V_m40C, typ_1p20V_25C, slow_1p08V_125C and the flat timing check's ports under 0.050 ns, mode shift and the boundary check's flat tables, slice inputs under 0.050 ns, mode shift, corners slow, fast and setup slack in f1 and f2 of 1.0 ns or more, endpoints under 0.050 ns, layout of commit f83d7cd.
# endpoint, with its hold slack in ns
u_sample_capture/sample_q[1]$_DFF_PP0_/D # -0.0849
u_sample_capture/sample_i[0]$_DFF_PP0_/D # -0.0471
u_sample_capture/sample_q[0]$_DFF_PP0_/D # -0.0325
u_sample_capture/sample_i[1]$_DFF_PP0_/D # -0.0273
s_axil_wready # -0.0200
s_axil_bresp[1] # -0.0100
s_axil_bresp[0] # -0.0100
s_axil_rdata[24] # -0.0100
s_axil_rdata[28] # -0.0100
s_axil_awready # 0.0000
s_axil_rdata[23] # 0.0000
u_slice0/scan_in[1] # 0.0047
s_axil_rdata[25] # 0.0100
s_axil_rdata[18] # 0.0100
s_axil_rdata[19] # 0.0100
s_axil_rdata[29] # 0.0100
s_axil_bvalid # 0.0100
u_epoch_control/block_count[5]$_DFFE_PP0P_/SCD # 0.0125
s_axil_rdata[1] # 0.0200
s_axil_rdata[22] # 0.0200
u_slice0/scan_in[0] # 0.0325
