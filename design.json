{
  "top": "santorini_dpd",
  "files": [
    "rtl/dpd_sched_pkg.sv",
    "rtl/dpd_align.sv",
    "rtl/dpd_async_fifo.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_coef_out.sv",
    "rtl/dpd_isqrt.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_packet_rx.sv",
    "rtl/dpd_packet_tx.sv",
    "rtl/dpd_pktctl.sv",
    "rtl/dpd_reciprocal.sv",
    "rtl/dpd_registers.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_rotparam.sv",
    "rtl/dpd_run_ctl.sv",
    "rtl/dpd_skid_buffer.sv",
    "rtl/dpd_sram_256x32.sv",
    "rtl/dpd_sram_512x64.sv",
    "rtl/dpd_stream_in.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_train_ctl.sv",
    "rtl/santorini_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adapt_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "sample_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "adapt_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "santorini_dpd_tb",
    "files": [
      "tb/santorini_dpd_tb_if.sv",
      "tb/santorini_dpd_tb_pkg.sv",
      "tb/santorini_dpd_tb_handshake.sv",
      "tb/santorini_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=packets +case=short +seed=2",
      "+test=backpressure +case=clip +seed=3",
      "+test=model +case=continued +between=sample +coef_ready=70 +out_ready=60 +in_gap=20 +seed=4",
      "+test=model +case=saturation,lane_overflow,lane_clamp +coef_ready=50 +stream_tail=300 +seed=5",
      "+test=model +case=exponent,last_lag +out_ready=50 +in_gap=30 +seed=6",
      "+test=config +seed=7",
      "+test=reset_adapter +case=short +seed=8",
      "+test=reset_sample +case=short +seed=9",
      "+test=reset_sweep +case=short +seed=10",
      "+test=random_start +case=short +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random_start +case=exponent +power_both +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
