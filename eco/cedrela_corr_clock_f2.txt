# The synchronizer's first stage of CORE_STATUS.mode takes clk_fab at 2.283
# ns in the north strip, and the mode register in the south strip the core
# clock at 3.081 ns, 0.797 ns apart against the 0.8 ns that F2 allows (the
# specification's clock budget). One delay cell in front of its clock pin
# brings the two within about 0.3 ns at the slow corner (layout of commit
# 5f36e19).
u_axil_regs/u_mode_sync/meta$_DFF_PP0_/CLK # 1 cell
