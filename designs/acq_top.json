{
  "top": "acq_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/subband/acq_subband.sv",
    "rtl/subband/sb_butterfly.sv",
    "rtl/subband/sb_capture.sv",
    "rtl/subband/sb_complex_multiply.sv",
    "rtl/subband/sb_config.sv",
    "rtl/subband/sb_control.sv",
    "rtl/subband/sb_product.sv",
    "rtl/subband/sb_twiddle_rom.sv",
    "rtl/top/accumulator.sv",
    "rtl/top/acq_top.sv",
    "rtl/top/analysis_bank.sv",
    "rtl/top/carrier_nco.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/cmd_decoder.sv",
    "rtl/top/dwell_status.sv",
    "rtl/top/lane_capture.sv",
    "rtl/top/lane_fifo.sv",
    "rtl/top/partition_relay.sv",
    "rtl/top/peak_finder.sv",
    "rtl/top/report_link.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/stitch.sv",
    "rtl/top/track_path.sv",
    "rtl/top/track_relay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5747,
      "target_ns": 8.5747
    },
    {
      "port": "l1_fclk",
      "period_ns": 25.7241,
      "target_ns": 25.7241
    },
    {
      "port": "l5_fclk",
      "period_ns": 25.7241,
      "target_ns": 25.7241
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "l5_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/lane_agent.sv",
      "tb/report_sink.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=accumulate",
      "+test=peaks",
      "+test=cases",
      "+test=tracking",
      "+test=lane_reset",
      "+test=slip_clear",
      "+test=core_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=packets +seed=3",
      "+test=backpressure +seed=2",
      "+test=queue +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "acq_subband"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hyp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
