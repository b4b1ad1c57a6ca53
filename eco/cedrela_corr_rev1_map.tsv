# instance	pin	net	logic
# MODE SYNCHRONIZER: u_axil_regs.u_mode_sync.meta and .q in groups 4 and 5, 190 um apart
spare_4_sdfrbpq_1_0	D	net4535	u_axil_regs.u_mode_sync.meta
spare_4_sdfrbpq_1_0	CLK	eco_mode_meta_clock	u_axil_regs.u_mode_sync.meta
# The first stage's clock passes a spare buffer and an inverter pair, which
# bring it within 0.8 ns of the core clock at the mode register in F2
spare_4_buf_2_0	A	clknet_leaf_36__00571_	clk_fab leaf
spare_4_buf_2_0	X	eco_mode_meta_clock_early	
spare_4_inv_2_0	A	eco_mode_meta_clock_early	
spare_4_inv_2_0	Y	eco_mode_meta_clock_n	
spare_4_inv_2_1	A	eco_mode_meta_clock_n	
spare_4_inv_2_1	Y	eco_mode_meta_clock	
spare_4_sdfrbpq_1_0	RESET_B	net6949	u_axil_regs.u_mode_sync.meta
spare_4_sdfrbpq_1_0	SCE	net9912	u_axil_regs.u_mode_sync.meta
spare_4_sdfrbpq_1_0	SCD	u_axil_regs/core_link_was_up	u_axil_regs.u_mode_sync.meta
spare_4_sdfrbpq_1_0	Q	eco_mode_meta	u_axil_regs.u_mode_sync.meta
spare_5_sdfrbpq_1_0	D	eco_mode_meta	u_axil_regs.u_mode_sync.q
spare_5_sdfrbpq_1_0	CLK	clknet_leaf_46__00571_	u_axil_regs.u_mode_sync.q
spare_5_sdfrbpq_1_0	RESET_B	net6952	u_axil_regs.u_mode_sync.q
spare_5_sdfrbpq_1_0	SCE	net12975	u_axil_regs.u_mode_sync.q
spare_5_sdfrbpq_1_0	SCD	eco_mode_meta	u_axil_regs.u_mode_sync.q
spare_5_sdfrbpq_1_0	Q	eco_mode_synced	u_axil_regs.u_mode_sync.q
# MODE STAGES: u_axil_regs.mode_seen[0] and [1]
spare_20_sdfrbpq_1_0	D	eco_mode_synced	u_axil_regs.mode_seen[0]
spare_20_sdfrbpq_1_0	CLK	clknet_leaf_73__00571_	u_axil_regs.mode_seen[0]
spare_20_sdfrbpq_1_0	RESET_B	net6944	u_axil_regs.mode_seen[0]
spare_20_sdfrbpq_1_0	SCE	net12961	u_axil_regs.mode_seen[0]
spare_20_sdfrbpq_1_0	SCD	eco_mode_synced	u_axil_regs.mode_seen[0]
spare_20_sdfrbpq_1_0	Q	eco_mode_seen0	u_axil_regs.mode_seen[0]
spare_21_sdfrbpq_1_0	D	eco_mode_seen0	u_axil_regs.mode_seen[1]
spare_21_sdfrbpq_1_0	CLK	clknet_leaf_99__00571_	u_axil_regs.mode_seen[1]
spare_21_sdfrbpq_1_0	RESET_B	net6942	u_axil_regs.mode_seen[1]
spare_21_sdfrbpq_1_0	SCE	net6588	u_axil_regs.mode_seen[1]
spare_21_sdfrbpq_1_0	SCD	eco_mode_seen0	u_axil_regs.mode_seen[1]
spare_21_sdfrbpq_1_0	Q	eco_mode_seen1	u_axil_regs.mode_seen[1]
# IRQ_STATUS[5]: set on a change while the link is up, cleared by a write of 1
spare_22_sdfrbpq_1_0	D	eco_status_next	u_axil_regs.irq_status[5]
spare_22_sdfrbpq_1_0	CLK	clknet_leaf_117__00571_	u_axil_regs.irq_status[5]
spare_22_sdfrbpq_1_0	RESET_B	net6885	u_axil_regs.irq_status[5]
spare_22_sdfrbpq_1_0	SCE	net10967	u_axil_regs.irq_status[5]
spare_22_sdfrbpq_1_0	SCD	eco_mode_seen1	u_axil_regs.irq_status[5]
spare_22_sdfrbpq_1_0	Q	eco_irq_status5	u_axil_regs.irq_status[5]
spare_20_nand2_1_0	A	_02937_	irq_clear write decode
spare_20_nand2_1_0	B	u_axil_regs/request_data[5]	irq_clear write decode
spare_20_nand2_1_0	Y	eco_status_keep	~irq_clear[5]
spare_20_nand2_1_1	A	_02207_	core_ready
spare_20_nand2_1_1	B	u_axil_regs/core_link_was_up	core_link_was_up
spare_20_nand2_1_1	Y	eco_link_down	~(core_ready & core_link_was_up)
spare_20_inv_2_0	A	eco_link_down	
spare_20_inv_2_0	Y	eco_link_up	core_ready & core_link_was_up
spare_20_xor2_1_0	A	eco_mode_seen0	
spare_20_xor2_1_0	B	eco_mode_seen1	
spare_20_xor2_1_0	X	eco_mode_differs	mode_seen[0] != mode_seen[1]
spare_20_a22oi_1_0	A1	eco_irq_status5	
spare_20_a22oi_1_0	A2	eco_status_keep	
spare_20_a22oi_1_0	B1	eco_mode_differs	
spare_20_a22oi_1_0	B2	eco_link_up	
spare_20_a22oi_1_0	Y	eco_status_next_n	
spare_20_inv_2_1	A	eco_status_next_n	
spare_20_inv_2_1	Y	eco_status_next	(irq_status[5] & ~irq_clear[5]) | mode_change
# IRQ_ENABLE[5]: written with bits 4:0
spare_7_sdfrbpq_1_0	D	eco_enable_next	u_axil_regs.irq_enable[5]
spare_7_sdfrbpq_1_0	CLK	clknet_leaf_111__00571_	u_axil_regs.irq_enable[5]
spare_7_sdfrbpq_1_0	RESET_B	net6896	u_axil_regs.irq_enable[5]
spare_7_sdfrbpq_1_0	SCE	net9320	u_axil_regs.irq_enable[5]
spare_7_sdfrbpq_1_0	SCD	eco_irq_status5	u_axil_regs.irq_enable[5]
spare_7_sdfrbpq_1_0	Q	eco_irq_enable5	u_axil_regs.irq_enable[5]
spare_6_a22oi_1_0	A1	_02966_	no IRQ_ENABLE write
spare_6_a22oi_1_0	A2	eco_irq_enable5	
spare_6_a22oi_1_0	B1	u_axil_regs/request_data[5]	
spare_6_a22oi_1_0	B2	_02965_	IRQ_ENABLE write
spare_6_a22oi_1_0	Y	eco_enable_next_n	
spare_6_inv_2_0	A	eco_enable_next_n	
spare_6_inv_2_0	Y	eco_enable_next	
# SCAN: the six flops join chain 9 between core_link_was_up and taken[9]
u_result_fifo/taken[9]$_SDFFE_PP0P_	SCD	eco_irq_enable5	chain 9
# IRQ: irq_status[5] & irq_enable[5] joins the OR of bits 4:0
spare_21_a21oi_1_0	A1	eco_irq_status5	
spare_21_a21oi_1_0	A2	eco_irq_enable5	
spare_21_a21oi_1_0	B1	_15485_	|(irq_status[4:0] & irq_enable[4:0])
spare_21_a21oi_1_0	Y	eco_irq_next_n	
spare_21_inv_2_0	A	eco_irq_next_n	
spare_21_inv_2_0	Y	eco_irq_next	
u_axil_regs/irq$_DFF_PP0_	D	eco_irq_next	u_axil_regs.irq
# READ DATA BIT 5: IRQ_STATUS[5] at 0x0004 and IRQ_ENABLE[5] at 0x0008
spare_22_a22oi_1_0	A1	_02152_	request_addr[4:2] == 1
spare_22_a22oi_1_0	A2	eco_irq_status5	
spare_22_a22oi_1_0	B1	_02217_	request_addr[4:2] == 2
spare_22_a22oi_1_0	B2	eco_irq_enable5	
spare_22_a22oi_1_0	Y	eco_read5_terms_n	
spare_22_nor2_1_0	A	eco_read5_terms_n	
spare_22_nor2_1_0	B	u_axil_regs/request_addr[5]	slot addresses
spare_22_nor2_1_0	Y	eco_read5_term	
spare_22_a21oi_1_0	A1	_02637_	fabric read in EXECUTE
spare_22_a21oi_1_0	A2	eco_read5_term	
spare_22_a21oi_1_0	B1	net12420	response_data[5] as in 2.0
spare_22_a21oi_1_0	Y	eco_read5_next_n	
spare_22_inv_2_0	A	eco_read5_next_n	
spare_22_inv_2_0	Y	eco_read5_next	
u_axil_regs/response_data[5]$_DFFE_PP0P_	D	eco_read5_next	u_axil_regs.response_data[5]
# READ DATA BIT 4: ID revision 1 at 0x0000
spare_7_nor2_1_0	A	u_axil_regs/request_addr[2]	
spare_7_nor2_1_0	B	u_axil_regs/request_addr[5]	
spare_7_nor2_1_0	Y	eco_id_low	
spare_7_nand2_1_0	A	eco_id_low	
spare_7_nand2_1_0	B	_02254_	request_addr[4:3] == 0
spare_7_nand2_1_0	Y	eco_id_select_n	
spare_7_inv_2_0	A	eco_id_select_n	
spare_7_inv_2_0	Y	eco_id_select	request_addr[5:2] == 0
spare_7_a21oi_1_0	A1	_02637_	fabric read in EXECUTE
spare_7_a21oi_1_0	A2	eco_id_select	
spare_7_a21oi_1_0	B1	_02699_	response_data[4] as in 2.0
spare_7_a21oi_1_0	Y	eco_read4_next_n	
spare_7_inv_2_1	A	eco_read4_next_n	
spare_7_inv_2_1	Y	eco_read4_next	
u_axil_regs/response_data[4]$_DFFE_PP0P_	D	eco_read4_next	u_axil_regs.response_data[4]
