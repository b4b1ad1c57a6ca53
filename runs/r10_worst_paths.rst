r10: worst paths of the signed-off layouts
==========================================

Written by ``make worst-paths`` (scripts/worst_paths.py) from the sign-off runs of
run r11 (``make signoff`` at commit 4420944): the three worst setup and hold
paths of every mode and corner of each level, with the places of their start
and end cells on the level's die (a port at its pin).

.. list-table:: Worst paths of corr_slice at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Start x, y (um)
     - End x, y (um)
   * - f1
     - fast_1p32V_m40C
     - setup
     - 2.557
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 601.9, 423.4
     - 872.2, 1749.8
   * - f1
     - fast_1p32V_m40C
     - setup
     - 2.593
     - ``code_wdata[13]``
     - ``u_code_fetch/ram_wdata[13]$_DFFE_PP_``
     - 888.5, 1749.8
     - 708.0, 400.7
   * - f1
     - fast_1p32V_m40C
     - setup
     - 2.610
     - ``u_code_fetch/code_rdata[9]$_DFFE_PP0P_``
     - ``code_rdata[9]``
     - 666.2, 359.1
     - 883.7, 1749.8
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.040
     - ``u_code_fetch/ram_wdata[4]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 848.6, 415.8
     - 508.3, 7.6
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.061
     - ``u_code_fetch/ram_wdata[12]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 779.5, 419.6
     - 4.8, 7.6
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.062
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.706
     - ``u_nco_update/add_carrier_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_carrier_phase[31]$_DFF_P_``
     - 323.5, 941.2
     - 234.2, 684.2
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.737
     - ``u_nco_update/add_carrier_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_carrier_phase[30]$_DFF_P_``
     - 323.5, 941.2
     - 211.2, 691.7
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.758
     - ``u_nco_update/add_code_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_tick$_DFF_P_``
     - 333.1, 990.4
     - 311.0, 771.1
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.168
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.198
     - ``u_dump_engine/write_data[7]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 305.3, 1489.3
     - 121.9, 1522.8
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.198
     - ``u_dump_engine/write_data[5]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 211.7, 1485.5
     - 121.9, 1522.8
   * - f1
     - typ_1p20V_25C
     - setup
     - 2.183
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 601.9, 423.4
     - 872.2, 1749.8
   * - f1
     - typ_1p20V_25C
     - setup
     - 2.288
     - ``u_code_fetch/code_rdata[4]$_DFFE_PP0P_``
     - ``code_rdata[4]``
     - 613.9, 412.0
     - 877.9, 1749.8
   * - f1
     - typ_1p20V_25C
     - setup
     - 2.291
     - ``u_code_fetch/code_rdata[12]$_DFFE_PP0P_``
     - ``code_rdata[12]``
     - 642.7, 396.9
     - 841.4, 1749.8
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.103
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.122
     - ``u_code_fetch/ram_wdata[4]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 848.6, 415.8
     - 508.3, 7.6
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.123
     - ``u_dump_engine/write_data[5]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 211.7, 1485.5
     - 121.9, 1522.8
   * - f2
     - fast_1p32V_m40C
     - setup
     - 10.807
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 601.9, 423.4
     - 872.2, 1749.8
   * - f2
     - fast_1p32V_m40C
     - setup
     - 10.843
     - ``code_wdata[13]``
     - ``u_code_fetch/ram_wdata[13]$_DFFE_PP_``
     - 888.5, 1749.8
     - 708.0, 400.7
   * - f2
     - fast_1p32V_m40C
     - setup
     - 10.860
     - ``u_code_fetch/code_rdata[9]$_DFFE_PP0P_``
     - ``code_rdata[9]``
     - 666.2, 359.1
     - 883.7, 1749.8
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.040
     - ``u_code_fetch/ram_wdata[4]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 848.6, 415.8
     - 508.3, 7.6
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.061
     - ``u_code_fetch/ram_wdata[12]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 779.5, 419.6
     - 4.8, 7.6
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.062
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - f2
     - slow_1p08V_125C
     - setup
     - 8.956
     - ``u_nco_update/add_carrier_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_carrier_phase[31]$_DFF_P_``
     - 323.5, 941.2
     - 234.2, 684.2
   * - f2
     - slow_1p08V_125C
     - setup
     - 8.987
     - ``u_nco_update/add_carrier_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_carrier_phase[30]$_DFF_P_``
     - 323.5, 941.2
     - 211.2, 691.7
   * - f2
     - slow_1p08V_125C
     - setup
     - 9.008
     - ``u_nco_update/add_code_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_tick$_DFF_P_``
     - 333.1, 990.4
     - 311.0, 771.1
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.168
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.198
     - ``u_dump_engine/write_data[7]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 305.3, 1489.3
     - 121.9, 1522.8
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.198
     - ``u_dump_engine/write_data[5]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 211.7, 1485.5
     - 121.9, 1522.8
   * - f2
     - typ_1p20V_25C
     - setup
     - 10.433
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 601.9, 423.4
     - 872.2, 1749.8
   * - f2
     - typ_1p20V_25C
     - setup
     - 10.539
     - ``u_code_fetch/code_rdata[4]$_DFFE_PP0P_``
     - ``code_rdata[4]``
     - 613.9, 412.0
     - 877.9, 1749.8
   * - f2
     - typ_1p20V_25C
     - setup
     - 10.541
     - ``u_code_fetch/code_rdata[12]$_DFFE_PP0P_``
     - ``code_rdata[12]``
     - 642.7, 396.9
     - 841.4, 1749.8
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.103
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.122
     - ``u_code_fetch/ram_wdata[4]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 848.6, 415.8
     - 508.3, 7.6
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.123
     - ``u_dump_engine/write_data[5]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 211.7, 1485.5
     - 121.9, 1522.8
   * - shift
     - fast_1p32V_m40C
     - setup (recovery)
     - 18.064
     - ``rst_core_n``
     - ``u_channel_state/g_running[4].carrier_phase_value[6]$_DFF_PP0_``
     - 451.7, 0.4
     - 468.0, 903.4
   * - shift
     - fast_1p32V_m40C
     - setup (recovery)
     - 18.065
     - ``rst_core_n``
     - ``u_channel_state/g_running[5].carrier_phase_value[6]$_DFF_PP0_``
     - 451.7, 0.4
     - 473.8, 899.6
   * - shift
     - fast_1p32V_m40C
     - setup (recovery)
     - 18.066
     - ``rst_core_n``
     - ``u_dump_engine/collected[5]$_DFFE_PP0P_``
     - 451.7, 0.4
     - 554.9, 1081.1
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.040
     - ``u_code_fetch/ram_wdata[4]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 848.6, 415.8
     - 508.3, 7.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.061
     - ``u_code_fetch/ram_wdata[12]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 779.5, 419.6
     - 4.8, 7.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.062
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - shift
     - slow_1p08V_125C
     - setup (recovery)
     - 16.775
     - ``rst_core_n``
     - ``u_channel_state/g_staged[4].code_control_value[26]$_DFF_PP0_``
     - 451.7, 0.4
     - 201.6, 1156.7
   * - shift
     - slow_1p08V_125C
     - setup (recovery)
     - 16.787
     - ``rst_core_n``
     - ``u_channel_state/g_staged[6].carrier_frequency_value[30]$_DFF_PP0_``
     - 451.7, 0.4
     - 193.9, 1205.8
   * - shift
     - slow_1p08V_125C
     - setup (recovery)
     - 16.796
     - ``rst_core_n``
     - ``u_channel_state/g_running[5].carrier_phase_value[6]$_DFF_PP0_``
     - 451.7, 0.4
     - 473.8, 899.6
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.168
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.198
     - ``u_dump_engine/write_data[7]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 305.3, 1489.3
     - 121.9, 1522.8
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.198
     - ``u_dump_engine/write_data[5]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 211.7, 1485.5
     - 121.9, 1522.8
   * - shift
     - typ_1p20V_25C
     - setup (recovery)
     - 17.610
     - ``rst_core_n``
     - ``u_channel_state/g_staged[4].code_control_value[26]$_DFF_PP0_``
     - 451.7, 0.4
     - 201.6, 1156.7
   * - shift
     - typ_1p20V_25C
     - setup (recovery)
     - 17.615
     - ``rst_core_n``
     - ``u_channel_state/g_running[5].carrier_phase_value[6]$_DFF_PP0_``
     - 451.7, 0.4
     - 473.8, 899.6
   * - shift
     - typ_1p20V_25C
     - setup (recovery)
     - 17.616
     - ``rst_core_n``
     - ``u_channel_state/g_running[4].carrier_phase_value[6]$_DFF_PP0_``
     - 451.7, 0.4
     - 468.0, 903.4
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.103
     - ``u_code_fetch/ram_wdata[24]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 856.8, 393.1
     - 4.8, 7.6
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.122
     - ``u_code_fetch/ram_wdata[4]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 848.6, 415.8
     - 508.3, 7.6
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.123
     - ``u_dump_engine/write_data[5]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 211.7, 1485.5
     - 121.9, 1522.8

.. list-table:: Worst paths of cedrela_corr at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Start x, y (um)
     - End x, y (um)
   * - f1
     - fast_1p32V_m40C
     - setup
     - 4.796
     - ``u_slice3``
     - ``scan_out[6]``
     - 2874.7, 103.3
     - 0.4, 270.9
   * - f1
     - fast_1p32V_m40C
     - setup
     - 4.862
     - ``u_slice3``
     - ``scan_out[7]``
     - 2874.7, 103.3
     - 0.4, 270.1
   * - f1
     - fast_1p32V_m40C
     - setup
     - 4.960
     - ``u_slice2``
     - ``scan_out[5]``
     - 1924.8, 103.3
     - 0.4, 271.7
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.090
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1331.5, 45.4
     - 1324.3, 15.1
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.112
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.118
     - ``u_result_packer/store_low_data[4]$_DFFE_PP0P_``
     - ``u_result_ram_lo/u_macro``
     - 2135.0, 2048.8
     - 3139.2, 1984.0
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.438
     - ``u_slice0``
     - ``u_core_regs/answer_value[22]$_DFFE_PP0P_``
     - 25.0, 103.3
     - 1375.7, 1897.6
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.561
     - ``u_slice0``
     - ``u_core_regs/answer_value[29]$_DFFE_PP0P_``
     - 25.0, 103.3
     - 1435.7, 1886.2
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.595
     - ``u_slice0``
     - ``u_core_regs/answer_value[0]$_DFFE_PP0P_``
     - 25.0, 103.3
     - 1315.2, 1958.0
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.365
     - ``u_result_packer/buffer[3][117]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][42]$_DFFE_PP_``
     - 2473.9, 2014.7
     - 2465.8, 2018.5
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.376
     - ``u_result_packer/buffer[3][14]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][46]$_DFFE_PP_``
     - 2369.8, 1976.9
     - 2376.5, 1969.4
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.394
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - f1
     - typ_1p20V_25C
     - setup
     - 3.741
     - ``u_core_regs/code_held$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[22]$_DFFE_PP0P_``
     - 1217.8, 1905.1
     - 1375.7, 1897.6
   * - f1
     - typ_1p20V_25C
     - setup
     - 3.817
     - ``u_core_regs/code_held$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[24]$_DFFE_PP0P_``
     - 1217.8, 1905.1
     - 1377.6, 1886.2
   * - f1
     - typ_1p20V_25C
     - setup
     - 3.869
     - ``u_slice0``
     - ``u_core_regs/answer_value[0]$_DFFE_PP0P_``
     - 25.0, 103.3
     - 1315.2, 1958.0
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.207
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.214
     - ``u_result_packer/buffer[3][117]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][42]$_DFFE_PP_``
     - 2473.9, 2014.7
     - 2465.8, 2018.5
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.226
     - ``u_result_packer/buffer[3][14]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][46]$_DFFE_PP_``
     - 2369.8, 1976.9
     - 2376.5, 1969.4
   * - f2
     - fast_1p32V_m40C
     - setup
     - 6.654
     - ``u_epoch_control/select_fab$_DFFE_PP0P_``
     - ``u_clock_mux/fab_request_meta_pll$_DFF_PN0_``
     - 1419.4, 26.5
     - 1323.8, 68.0
   * - f2
     - fast_1p32V_m40C
     - setup
     - 6.986
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1329.6, 56.7
     - 1321.0, 34.0
   * - f2
     - fast_1p32V_m40C
     - setup
     - 7.360
     - ``rst_core_n``
     - ``u_core_reset/meta$_DFF_PN0_``
     - 710.9, 2210.9
     - 1055.5, 79.4
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.090
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1331.5, 45.4
     - 1324.3, 15.1
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.112
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.118
     - ``u_result_packer/store_low_data[4]$_DFFE_PP0P_``
     - ``u_result_ram_lo/u_macro``
     - 2135.0, 2048.8
     - 3139.2, 1984.0
   * - f2
     - slow_1p08V_125C
     - setup
     - 4.794
     - ``u_epoch_control/select_fab$_DFFE_PP0P_``
     - ``u_clock_mux/fab_request_meta_pll$_DFF_PN0_``
     - 1419.4, 26.5
     - 1323.8, 68.0
   * - f2
     - slow_1p08V_125C
     - setup
     - 5.833
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1329.6, 56.7
     - 1321.0, 34.0
   * - f2
     - slow_1p08V_125C
     - setup
     - 5.930
     - ``rst_core_n``
     - ``u_core_reset/meta$_DFF_PN0_``
     - 710.9, 2210.9
     - 1055.5, 79.4
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.365
     - ``u_result_packer/buffer[3][117]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][42]$_DFFE_PP_``
     - 2473.9, 2014.7
     - 2465.8, 2018.5
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.376
     - ``u_result_packer/buffer[3][14]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][46]$_DFFE_PP_``
     - 2369.8, 1976.9
     - 2376.5, 1969.4
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.394
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - f2
     - typ_1p20V_25C
     - setup
     - 5.993
     - ``u_epoch_control/select_fab$_DFFE_PP0P_``
     - ``u_clock_mux/fab_request_meta_pll$_DFF_PN0_``
     - 1419.4, 26.5
     - 1323.8, 68.0
   * - f2
     - typ_1p20V_25C
     - setup
     - 6.579
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1329.6, 56.7
     - 1321.0, 34.0
   * - f2
     - typ_1p20V_25C
     - setup
     - 6.835
     - ``rst_core_n``
     - ``u_core_reset/meta$_DFF_PN0_``
     - 710.9, 2210.9
     - 1055.5, 79.4
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.207
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.214
     - ``u_result_packer/buffer[3][117]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][42]$_DFFE_PP_``
     - 2473.9, 2014.7
     - 2465.8, 2018.5
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.226
     - ``u_result_packer/buffer[3][14]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][46]$_DFFE_PP_``
     - 2369.8, 1976.9
     - 2376.5, 1969.4
   * - shift
     - fast_1p32V_m40C
     - setup
     - 7.286
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1329.6, 56.7
     - 1321.0, 34.0
   * - shift
     - fast_1p32V_m40C
     - setup
     - 7.662
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1331.5, 45.4
     - 1324.3, 15.1
   * - shift
     - fast_1p32V_m40C
     - setup
     - 7.850
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/u_pll_gate``
     - 1329.6, 56.7
     - 1898.4, 7.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.075
     - ``u_status_handshake/request_data[13]$_DFFE_PP_``
     - ``u_axil_regs/drops[5]$_DFFE_PP0P_``
     - 1301.3, 1935.4
     - 1383.4, 1920.2
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.084
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.084
     - ``u_status_handshake/request_data[24]$_DFFE_PP_``
     - ``u_axil_regs/irq_status[2]$_DFF_PP0_``
     - 936.5, 1942.9
     - 988.8, 2014.7
   * - shift
     - slow_1p08V_125C
     - setup
     - 6.133
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1329.6, 56.7
     - 1321.0, 34.0
   * - shift
     - slow_1p08V_125C
     - setup
     - 6.675
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1331.5, 45.4
     - 1324.3, 15.1
   * - shift
     - slow_1p08V_125C
     - setup
     - 7.168
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/u_pll_gate``
     - 1329.6, 56.7
     - 1898.4, 7.6
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.313
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.365
     - ``u_status_handshake/request_data[13]$_DFFE_PP_``
     - ``u_axil_regs/drops[5]$_DFFE_PP0P_``
     - 1301.3, 1935.4
     - 1383.4, 1920.2
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.365
     - ``u_result_packer/buffer[3][117]$_DFFE_PP_``
     - ``u_result_packer/buffer[3][42]$_DFFE_PP_``
     - 2473.9, 2014.7
     - 2465.8, 2018.5
   * - shift
     - typ_1p20V_25C
     - setup
     - 6.879
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1329.6, 56.7
     - 1321.0, 34.0
   * - shift
     - typ_1p20V_25C
     - setup
     - 7.311
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1331.5, 45.4
     - 1324.3, 15.1
   * - shift
     - typ_1p20V_25C
     - setup
     - 7.604
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/u_pll_gate``
     - 1329.6, 56.7
     - 1898.4, 7.6
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.156
     - ``scan_in[10]``
     - ``u_slot_sequencer/block[0]$_DFF_PP0_``
     - 0.4, 258.3
     - 4.8, 15.1
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.189
     - ``u_status_handshake/request_data[13]$_DFFE_PP_``
     - ``u_axil_regs/drops[5]$_DFFE_PP0P_``
     - 1301.3, 1935.4
     - 1383.4, 1920.2
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.201
     - ``u_status_handshake/request_data[10]$_DFFE_PP_``
     - ``u_axil_regs/drops[2]$_DFFE_PP0P_``
     - 1324.8, 1893.8
     - 1383.4, 1927.8

