# The synchronizer's first stage of CORE_STATUS.mode takes clk_fab at 2.283
# ns in the north strip, and the mode register in the south strip the core
# clock at 3.081 ns, 0.797 ns apart against the 0.8 ns that F2 allows (the
# specification's clock budget). A dlygate4sd1_1 in front of its clock pin
# takes the stage to 2.512 ns, 0.569 ns from the mode register and within
# the 2.7 ns of clk_fab's insertion, which a dlygate4sd3_1 broke (2.892 ns;
# layout of commit 5f36e19).
u_axil_regs/u_mode_sync/meta$_DFF_PP0_/CLK # 1 sg13g2_dlygate4sd1_1
