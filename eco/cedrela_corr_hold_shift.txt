# Written by scripts/eco_endpoints.py from the boundary check's flat tables, slice inputs under 0.050 ns, mode all, corners slow, fast.
# endpoint, with its hold slack in ns
u_slice0/scan_in[1] # -0.0469
u_slice0/scan_in[0] # -0.0452
u_slice1/acc_addr[6] # -0.0006
u_slice1/acc_valid # 0.0105
u_slice1/acc_addr[4] # 0.0233
u_slice1/acc_addr[3] # 0.0374
u_slice1/cfg_valid # 0.0420
u_slice1/acc_addr[5] # 0.0463
u_slice1/acc_addr[7] # 0.0486
