# Clock inputs of test muxes, each with the count of delay cells put in
# front of it, so that the tree behind it is clocked later in shift alone.
# In shift the sample tree takes scan_clk about 1.1 ns before the core tree,
# and the sample FIFO's read paths into the round registers of
# epoch_control missed hold by up to 0.209 ns, while their setup in f1
# binds (0.712 ns), so no delay can go in front of those registers. One
# cell adds about 0.24 ns at the fast corner and 0.54 ns at the slow one by
# placement estimates. Two left the sample inputs' registers up to
# 0.575 ns short of hold against the ports' budgets in shift (layout of
# commit b7af7c7 before its ECOs).
u_smp_test_mux/u_cell/A1 # 1 sg13g2_dlygate4sd3_1
