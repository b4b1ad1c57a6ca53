{
  "top": "cedrela_corr",
  "files": [
    "rtl/cedrela_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/channel_state.sv",
    "rtl/nco_update.sv",
    "rtl/code_fetch.sv",
    "rtl/tap_line.sv",
    "rtl/correlator.sv",
    "rtl/partial_sums.sv",
    "rtl/dump_engine.sv",
    "rtl/acc_port.sv",
    "rtl/corr_slice.sv",
    "rtl/core_clock_mux.sv",
    "rtl/toggle_handshake.sv",
    "rtl/reset_link.sv",
    "rtl/clock_test_mux.sv",
    "rtl/core_regs.sv",
    "rtl/sample_capture.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sample_fifo.sv",
    "rtl/epoch_control.sv",
    "rtl/axil_regs.sv",
    "rtl/result_packer.sv",
    "rtl/phase_estimator.sv",
    "rtl/result_fifo.sv",
    "rtl/cedrela_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "clk_fab",
      "period_ns": 17.0,
      "target_ns": 17.0
    },
    {
      "port": "clk_smp",
      "period_ns": 68.0,
      "target_ns": 68.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cedrela_tb",
    "files": [
      "tb/cedrela_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=f2",
      "+case=switch",
      "+case=resets",
      "+case=registers",
      "+case=stalls",
      "+case=boc",
      "+case=saturation",
      "+case=code_reads",
      "+case=deadline",
      "+case=deadline_commit",
      "+case=restarts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cedrela/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "corr_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cedrela_corr/config.mk",
    "sdc": [
      "constraints/cedrela_corr_f1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Programmable custom multi-core architectures for multi-constellation GNSS receiver, section 5"
    ]
  }
}
