# Gate pins, and slice pins whose gate lies inside the slice, on the nets that
# the strict antenna deck found over 200 in the top's GDS (make antenna-check,
# layout of commit 690d91e, run r13), with the cumulative ratio found.
# u_slice1/acc_addr[3] (201.4) is left out: its diode could stand no nearer
# than the north strip, 120 um from the pin, and its wire took the ratio to
# 221.4 (run r14).
max_cap12964/A # 1356.5
max_cap12959/A # 727.1
max_cap12963/A # 305.8
_19917_/B1 # 267.4
u_slice2/acc_addr[6] # 245.5
u_slice0/acc_addr[3] # 224.5
max_cap12971/A # 204.5
