{
  "top": "xpic",
  "files": [
    "rtl/xpic_pkg.sv",
    "rtl/xpic.sv",
    "rtl/xpic_aligner.sv",
    "rtl/xpic_aligner_counter.sv",
    "rtl/xpic_aligner_engine.sv",
    "rtl/xpic_apb.sv",
    "rtl/xpic_apb_bus.sv",
    "rtl/xpic_apb_regs.sv",
    "rtl/xpic_capture.sv",
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_clocks.sv",
    "rtl/xpic_filter.sv",
    "rtl/xpic_filter_accumulator.sv",
    "rtl/xpic_filter_lane.sv",
    "rtl/xpic_filter_reader.sv",
    "rtl/xpic_filter_sequencer.sv",
    "rtl/xpic_filter_taps.sv",
    "rtl/xpic_filter_window.sv",
    "rtl/xpic_output.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_rsqrt.sv",
    "rtl/xpic_sample_fifo.sv",
    "rtl/xpic_solve.sv",
    "rtl/xpic_solve_corr.sv",
    "rtl/xpic_solve_lane.sv",
    "rtl/xpic_solve_saturate.sv",
    "rtl/xpic_solve_seq.sv",
    "rtl/xpic_solve_table.sv",
    "rtl/xpic_sram.sv",
    "rtl/xpic_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.4118,
      "target_ns": 9.4118
    },
    {
      "port": "clk_smp",
      "period_ns": 13.0209,
      "target_ns": 13.0209
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_tb_pkg.sv",
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=reset_alone",
      "+case=reset_min",
      "+case=review_plans",
      "+case=review_tables",
      "+case=wake,solve_latency",
      "+case=time_base",
      "+case=missed_v_mark,missed_h_mark,short_frames",
      "+case=reset_min +seed=2",
      "+case=mark_limit +period_ns=16",
      "+case=loss_behind_pair,overtaken_unstarted,overrun_at_mark",
      "+case=high_snr_taps,noise_during_solve,enable_after_core_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xpic_model/top.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xpic_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
