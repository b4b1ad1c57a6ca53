r14: worst paths of the released layouts
=======================================

Written by ``make worst-paths`` (scripts/worst_paths.py) from the release sign-off runs of
run r14 (commit 232a8e8): the three worst setup and hold paths of every mode
and corner of each level, with the places of their start and end cells on the
level's die (a port at its pin).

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
     - 2.481
     - ``u_code_fetch/code_rdata[6]$_DFFE_PP0P_``
     - ``code_rdata[6]``
     - 635.5, 389.3
     - 880.8, 1749.8
   * - f1
     - fast_1p32V_m40C
     - setup
     - 2.484
     - ``u_code_fetch/code_rdata[7]$_DFFE_PP0P_``
     - ``code_rdata[7]``
     - 625.4, 404.5
     - 881.8, 1749.8
   * - f1
     - fast_1p32V_m40C
     - setup
     - 2.515
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 602.4, 427.1
     - 872.2, 1749.8
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.016
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.046
     - ``u_code_fetch/ram_wdata[5]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 817.0, 385.6
     - 508.3, 7.6
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.047
     - ``u_code_fetch/ram_wdata[6]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 804.5, 396.9
     - 508.3, 7.6
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.658
     - ``u_nco_update/add_code_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_code_phase[31]$_DFF_P_``
     - 345.1, 990.4
     - 245.8, 839.2
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.665
     - ``u_nco_update/add_code_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_tick$_DFF_P_``
     - 345.1, 990.4
     - 249.6, 816.5
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.745
     - ``u_nco_update/add_carrier_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_carrier_phase[31]$_DFF_P_``
     - 342.2, 956.3
     - 216.0, 699.3
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.166
     - ``u_dump_engine/write_data[0]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 201.6, 1485.5
     - 121.9, 1522.8
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.169
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.179
     - ``u_code_fetch/ram_wdata[28]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 869.8, 412.0
     - 4.8, 7.6
   * - f1
     - typ_1p20V_25C
     - setup
     - 2.059
     - ``u_code_fetch/code_rdata[6]$_DFFE_PP0P_``
     - ``code_rdata[6]``
     - 635.5, 389.3
     - 880.8, 1749.8
   * - f1
     - typ_1p20V_25C
     - setup
     - 2.064
     - ``u_code_fetch/code_rdata[7]$_DFFE_PP0P_``
     - ``code_rdata[7]``
     - 625.4, 404.5
     - 881.8, 1749.8
   * - f1
     - typ_1p20V_25C
     - setup
     - 2.102
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 602.4, 427.1
     - 872.2, 1749.8
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.070
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.094
     - ``u_code_fetch/ram_wdata[28]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 869.8, 412.0
     - 4.8, 7.6
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.108
     - ``u_dump_engine/write_data[0]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 201.6, 1485.5
     - 121.9, 1522.8
   * - f2
     - fast_1p32V_m40C
     - setup
     - 10.731
     - ``u_code_fetch/code_rdata[6]$_DFFE_PP0P_``
     - ``code_rdata[6]``
     - 635.5, 389.3
     - 880.8, 1749.8
   * - f2
     - fast_1p32V_m40C
     - setup
     - 10.734
     - ``u_code_fetch/code_rdata[7]$_DFFE_PP0P_``
     - ``code_rdata[7]``
     - 625.4, 404.5
     - 881.8, 1749.8
   * - f2
     - fast_1p32V_m40C
     - setup
     - 10.765
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 602.4, 427.1
     - 872.2, 1749.8
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.016
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.046
     - ``u_code_fetch/ram_wdata[5]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 817.0, 385.6
     - 508.3, 7.6
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.047
     - ``u_code_fetch/ram_wdata[6]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 804.5, 396.9
     - 508.3, 7.6
   * - f2
     - slow_1p08V_125C
     - setup
     - 8.908
     - ``u_nco_update/add_code_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_code_phase[31]$_DFF_P_``
     - 345.1, 990.4
     - 245.8, 839.2
   * - f2
     - slow_1p08V_125C
     - setup
     - 8.915
     - ``u_nco_update/add_code_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_tick$_DFF_P_``
     - 345.1, 990.4
     - 249.6, 816.5
   * - f2
     - slow_1p08V_125C
     - setup
     - 8.995
     - ``u_nco_update/add_carrier_step[0]$_SDFF_PP0_``
     - ``u_nco_update/step_carrier_phase[31]$_DFF_P_``
     - 342.2, 956.3
     - 216.0, 699.3
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.166
     - ``u_dump_engine/write_data[0]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 201.6, 1485.5
     - 121.9, 1522.8
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.169
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.179
     - ``u_code_fetch/ram_wdata[28]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 869.8, 412.0
     - 4.8, 7.6
   * - f2
     - typ_1p20V_25C
     - setup
     - 10.309
     - ``u_code_fetch/code_rdata[6]$_DFFE_PP0P_``
     - ``code_rdata[6]``
     - 635.5, 389.3
     - 880.8, 1749.8
   * - f2
     - typ_1p20V_25C
     - setup
     - 10.314
     - ``u_code_fetch/code_rdata[7]$_DFFE_PP0P_``
     - ``code_rdata[7]``
     - 625.4, 404.5
     - 881.8, 1749.8
   * - f2
     - typ_1p20V_25C
     - setup
     - 10.352
     - ``u_code_fetch/code_rdata[2]$_DFFE_PP0P_``
     - ``code_rdata[2]``
     - 602.4, 427.1
     - 872.2, 1749.8
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.070
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.094
     - ``u_code_fetch/ram_wdata[28]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 869.8, 412.0
     - 4.8, 7.6
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.108
     - ``u_dump_engine/write_data[0]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 201.6, 1485.5
     - 121.9, 1522.8
   * - shift
     - fast_1p32V_m40C
     - setup (recovery)
     - 17.958
     - ``rst_core_n``
     - ``u_channel_state/g_staged[7].code_control_value[24]$_DFF_PP0_``
     - 451.7, 0.4
     - 260.2, 1009.3
   * - shift
     - fast_1p32V_m40C
     - setup (recovery)
     - 17.974
     - ``rst_core_n``
     - ``u_channel_state/g_staged[0].carrier_frequency_value[28]$_DFF_PP0_``
     - 451.7, 0.4
     - 253.0, 994.1
   * - shift
     - fast_1p32V_m40C
     - setup (recovery)
     - 17.976
     - ``rst_core_n``
     - ``u_channel_state/g_staged[0].code_rate_value[28]$_DFF_PP0_``
     - 451.7, 0.4
     - 248.2, 986.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.016
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.046
     - ``u_code_fetch/ram_wdata[5]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 817.0, 385.6
     - 508.3, 7.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.047
     - ``u_code_fetch/ram_wdata[6]$_DFFE_PP_``
     - ``u_code_ram1/u_macro``
     - 804.5, 396.9
     - 508.3, 7.6
   * - shift
     - slow_1p08V_125C
     - setup (recovery)
     - 16.565
     - ``rst_core_n``
     - ``u_channel_state/g_staged[7].code_control_value[24]$_DFF_PP0_``
     - 451.7, 0.4
     - 260.2, 1009.3
   * - shift
     - slow_1p08V_125C
     - setup (recovery)
     - 16.569
     - ``rst_core_n``
     - ``u_channel_state/g_staged[1].code_control_value[14]$_DFF_PP0_``
     - 451.7, 0.4
     - 117.6, 1141.6
   * - shift
     - slow_1p08V_125C
     - setup (recovery)
     - 16.572
     - ``rst_core_n``
     - ``u_channel_state/g_staged[3].code_control_value[16]$_DFF_PP0_``
     - 451.7, 0.4
     - 80.6, 1130.2
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.166
     - ``u_dump_engine/write_data[0]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 201.6, 1485.5
     - 121.9, 1522.8
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.169
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.179
     - ``u_code_fetch/ram_wdata[28]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 869.8, 412.0
     - 4.8, 7.6
   * - shift
     - typ_1p20V_25C
     - setup (recovery)
     - 17.471
     - ``rst_core_n``
     - ``u_channel_state/g_staged[7].code_control_value[24]$_DFF_PP0_``
     - 451.7, 0.4
     - 260.2, 1009.3
   * - shift
     - typ_1p20V_25C
     - setup (recovery)
     - 17.488
     - ``rst_core_n``
     - ``u_channel_state/g_staged[1].code_control_value[14]$_DFF_PP0_``
     - 451.7, 0.4
     - 117.6, 1141.6
   * - shift
     - typ_1p20V_25C
     - setup (recovery)
     - 17.489
     - ``rst_core_n``
     - ``u_channel_state/g_staged[7].code_control_value[14]$_DFF_PP0_``
     - 451.7, 0.4
     - 80.6, 1134.0
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.070
     - ``u_code_fetch/ram_wdata[23]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 841.0, 389.3
     - 4.8, 7.6
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.094
     - ``u_code_fetch/ram_wdata[28]$_DFFE_PP_``
     - ``u_code_ram0/u_macro``
     - 869.8, 412.0
     - 4.8, 7.6
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.108
     - ``u_dump_engine/write_data[0]$_DFF_P_``
     - ``u_acc_ram/u_macro``
     - 201.6, 1485.5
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
     - 4.655
     - ``u_slice3``
     - ``scan_out[7]``
     - 2874.7, 103.3
     - 0.4, 270.1
   * - f1
     - fast_1p32V_m40C
     - setup
     - 4.703
     - ``u_slice2``
     - ``scan_out[5]``
     - 1924.8, 103.3
     - 0.4, 271.7
   * - f1
     - fast_1p32V_m40C
     - setup
     - 4.712
     - ``u_slice2``
     - ``scan_out[4]``
     - 1924.8, 103.3
     - 0.4, 272.6
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.081
     - ``u_result_packer/acc_addr[17]$_DFF_PP0_``
     - ``u_slice2``
     - 2198.9, 1901.3
     - 1924.8, 103.3
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.098
     - ``u_result_packer/acc_valid[2]$_DFF_PP0_``
     - ``u_slice2``
     - 2226.2, 1950.5
     - 1924.8, 103.3
   * - f1
     - fast_1p32V_m40C
     - hold
     - 0.098
     - ``u_command_handshake/request_data[40]$_DFFE_PP_``
     - ``u_core_regs/cfg_valid[2]$_DFF_PP0_``
     - 1037.3, 1999.6
     - 1193.8, 1890.0
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.090
     - ``u_core_regs/slice_held[0]$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[30]$_DFFE_PP0P_``
     - 1337.8, 1901.3
     - 1563.4, 1882.4
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.092
     - ``u_core_regs/slice_held[0]$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[19]$_DFFE_PP0P_``
     - 1337.8, 1901.3
     - 1604.6, 1935.4
   * - f1
     - slow_1p08V_125C
     - setup
     - 0.104
     - ``u_slice3``
     - ``u_core_regs/answer_value[6]$_DFFE_PP0P_``
     - 2874.7, 103.3
     - 1365.1, 1916.5
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.337
     - ``u_result_packer/issue_entry[2][0]$_DFFE_PP0P_``
     - ``u_result_packer/outstanding[1][2]$_DFF_PP0_``
     - 2090.4, 1927.8
     - 2050.1, 1924.0
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.376
     - ``u_result_packer/done_seen[1]$_DFFE_PP0P_``
     - ``u_result_packer/issue_entry[2][4]$_DFFE_PP0P_``
     - 2115.8, 1901.3
     - 2079.4, 1901.3
   * - f1
     - slow_1p08V_125C
     - hold
     - 0.377
     - ``u_result_packer/flag_received[1][3]$_DFFE_PP0P_``
     - ``u_result_packer/flag_received[1][0]$_DFFE_PP0P_``
     - 2115.8, 2079.0
     - 2112.0, 2082.8
   * - f1
     - typ_1p20V_25C
     - setup
     - 3.533
     - ``u_core_regs/slice_held[0]$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[19]$_DFFE_PP0P_``
     - 1337.8, 1901.3
     - 1604.6, 1935.4
   * - f1
     - typ_1p20V_25C
     - setup
     - 3.540
     - ``u_core_regs/slice_held[0]$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[30]$_DFFE_PP0P_``
     - 1337.8, 1901.3
     - 1563.4, 1882.4
   * - f1
     - typ_1p20V_25C
     - setup
     - 3.585
     - ``u_core_regs/slice_held[0]$_DFFE_PP0P_``
     - ``u_core_regs/answer_value[28]$_DFFE_PP0P_``
     - 1337.8, 1901.3
     - 1581.1, 1946.7
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.203
     - ``u_result_packer/issue_entry[2][0]$_DFFE_PP0P_``
     - ``u_result_packer/outstanding[1][2]$_DFF_PP0_``
     - 2090.4, 1927.8
     - 2050.1, 1924.0
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.229
     - ``u_result_packer/done_seen[1]$_DFFE_PP0P_``
     - ``u_result_packer/issue_entry[2][4]$_DFFE_PP0P_``
     - 2115.8, 1901.3
     - 2079.4, 1901.3
   * - f1
     - typ_1p20V_25C
     - hold
     - 0.232
     - ``u_result_packer/flag_received[1][3]$_DFFE_PP0P_``
     - ``u_result_packer/flag_received[1][0]$_DFFE_PP0P_``
     - 2115.8, 2079.0
     - 2112.0, 2082.8
   * - f2
     - fast_1p32V_m40C
     - setup
     - 6.581
     - ``u_epoch_control/select_fab$_DFFE_PP0P_``
     - ``u_clock_mux/fab_request_meta_pll$_DFF_PN0_``
     - 1225.9, 75.6
     - 1195.7, 52.9
   * - f2
     - fast_1p32V_m40C
     - setup
     - 7.010
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1204.8, 11.3
     - 1178.9, 15.1
   * - f2
     - fast_1p32V_m40C
     - setup
     - 7.228
     - ``rst_core_n``
     - ``u_core_reset/held$_DFF_PN0_``
     - 710.9, 2210.9
     - 1751.5, 71.8
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.081
     - ``u_result_packer/acc_addr[17]$_DFF_PP0_``
     - ``u_slice2``
     - 2198.9, 1901.3
     - 1924.8, 103.3
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.098
     - ``u_result_packer/acc_valid[2]$_DFF_PP0_``
     - ``u_slice2``
     - 2226.2, 1950.5
     - 1924.8, 103.3
   * - f2
     - fast_1p32V_m40C
     - hold
     - 0.112
     - ``u_result_packer/acc_addr[15]$_DFF_PP0_``
     - ``u_slice2``
     - 2180.6, 1886.2
     - 1924.8, 103.3
   * - f2
     - slow_1p08V_125C
     - setup
     - 4.702
     - ``u_epoch_control/select_fab$_DFFE_PP0P_``
     - ``u_clock_mux/fab_request_meta_pll$_DFF_PN0_``
     - 1225.9, 75.6
     - 1195.7, 52.9
   * - f2
     - slow_1p08V_125C
     - setup
     - 5.505
     - ``rst_core_n``
     - ``u_core_reset/held$_DFF_PN0_``
     - 710.9, 2210.9
     - 1751.5, 71.8
   * - f2
     - slow_1p08V_125C
     - setup
     - 5.724
     - ``rst_core_n``
     - ``_17244_/A1``
     - 710.9, 2210.9
     - 1793.3, 75.6
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.337
     - ``u_result_packer/issue_entry[2][0]$_DFFE_PP0P_``
     - ``u_result_packer/outstanding[1][2]$_DFF_PP0_``
     - 2090.4, 1927.8
     - 2050.1, 1924.0
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.376
     - ``u_result_packer/done_seen[1]$_DFFE_PP0P_``
     - ``u_result_packer/issue_entry[2][4]$_DFFE_PP0P_``
     - 2115.8, 1901.3
     - 2079.4, 1901.3
   * - f2
     - slow_1p08V_125C
     - hold
     - 0.377
     - ``u_result_packer/flag_received[1][3]$_DFFE_PP0P_``
     - ``u_result_packer/flag_received[1][0]$_DFFE_PP0P_``
     - 2115.8, 2079.0
     - 2112.0, 2082.8
   * - f2
     - typ_1p20V_25C
     - setup
     - 5.921
     - ``u_epoch_control/select_fab$_DFFE_PP0P_``
     - ``u_clock_mux/fab_request_meta_pll$_DFF_PN0_``
     - 1225.9, 75.6
     - 1195.7, 52.9
   * - f2
     - typ_1p20V_25C
     - setup
     - 6.589
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1204.8, 11.3
     - 1178.9, 15.1
   * - f2
     - typ_1p20V_25C
     - setup
     - 6.608
     - ``rst_core_n``
     - ``u_core_reset/held$_DFF_PN0_``
     - 710.9, 2210.9
     - 1751.5, 71.8
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.203
     - ``u_result_packer/issue_entry[2][0]$_DFFE_PP0P_``
     - ``u_result_packer/outstanding[1][2]$_DFF_PP0_``
     - 2090.4, 1927.8
     - 2050.1, 1924.0
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.229
     - ``u_result_packer/done_seen[1]$_DFFE_PP0P_``
     - ``u_result_packer/issue_entry[2][4]$_DFFE_PP0P_``
     - 2115.8, 1901.3
     - 2079.4, 1901.3
   * - f2
     - typ_1p20V_25C
     - hold
     - 0.232
     - ``u_result_packer/flag_received[1][3]$_DFFE_PP0P_``
     - ``u_result_packer/flag_received[1][0]$_DFFE_PP0P_``
     - 2115.8, 2079.0
     - 2112.0, 2082.8
   * - shift
     - fast_1p32V_m40C
     - setup
     - 7.310
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1204.8, 11.3
     - 1178.9, 15.1
   * - shift
     - fast_1p32V_m40C
     - setup
     - 7.609
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1201.9, 22.7
     - 1189.0, 7.6
   * - shift
     - fast_1p32V_m40C
     - setup
     - 7.869
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/u_pll_gate``
     - 1204.8, 11.3
     - 1898.4, 7.6
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.050
     - ``u_status_handshake/request_data[12]$_DFFE_PP_``
     - ``u_axil_regs/drops[4]$_DFFE_PP0P_``
     - 1597.9, 1992.1
     - 1540.3, 2007.2
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.060
     - ``u_sample_fifo/store[55][7]$_DFFE_PP_``
     - ``u_epoch_control/round_i[1]$_DFFE_PP0P_``
     - 3147.8, 64.3
     - 3064.3, 22.7
   * - shift
     - fast_1p32V_m40C
     - hold
     - 0.062
     - ``smp_q[1]``
     - ``u_sample_capture/sample_q[1]$_DFF_PP0_``
     - 1926.2, 0.4
     - 1749.6, 18.9
   * - shift
     - slow_1p08V_125C
     - setup
     - 6.125
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1204.8, 11.3
     - 1178.9, 15.1
   * - shift
     - slow_1p08V_125C
     - setup
     - 6.599
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1201.9, 22.7
     - 1189.0, 7.6
   * - shift
     - slow_1p08V_125C
     - setup
     - 7.176
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/u_pll_gate``
     - 1204.8, 11.3
     - 1898.4, 7.6
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.240
     - ``u_status_handshake/request_data[12]$_DFFE_PP_``
     - ``u_axil_regs/drops[4]$_DFFE_PP0P_``
     - 1597.9, 1992.1
     - 1540.3, 2007.2
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.260
     - ``smp_q[1]``
     - ``u_sample_capture/sample_q[1]$_DFF_PP0_``
     - 1926.2, 0.4
     - 1749.6, 18.9
   * - shift
     - slow_1p08V_125C
     - hold
     - 0.283
     - ``u_status_handshake/request_data[21]$_DFFE_PP_``
     - ``u_axil_regs/drops[13]$_DFFE_PP0P_``
     - 1469.8, 1935.4
     - 1490.4, 1995.8
   * - shift
     - typ_1p20V_25C
     - setup
     - 6.889
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/pll_on_meta$_DFF_P_``
     - 1204.8, 11.3
     - 1178.9, 15.1
   * - shift
     - typ_1p20V_25C
     - setup
     - 7.252
     - ``u_clock_mux/fab_enable$_SDFF_PP0_``
     - ``u_clock_mux/fab_on_meta$_DFF_P_``
     - 1201.9, 22.7
     - 1189.0, 7.6
   * - shift
     - typ_1p20V_25C
     - setup
     - 7.615
     - ``u_clock_mux/pll_enable$_DFF_P_``
     - ``u_clock_mux/u_pll_gate``
     - 1204.8, 11.3
     - 1898.4, 7.6
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.117
     - ``u_status_handshake/request_data[12]$_DFFE_PP_``
     - ``u_axil_regs/drops[4]$_DFFE_PP0P_``
     - 1597.9, 1992.1
     - 1540.3, 2007.2
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.135
     - ``smp_q[1]``
     - ``u_sample_capture/sample_q[1]$_DFF_PP0_``
     - 1926.2, 0.4
     - 1749.6, 18.9
   * - shift
     - typ_1p20V_25C
     - hold
     - 0.140
     - ``u_status_handshake/request_data[21]$_DFFE_PP_``
     - ``u_axil_regs/drops[13]$_DFFE_PP0P_``
     - 1469.8, 1935.4
     - 1490.4, 1995.8

