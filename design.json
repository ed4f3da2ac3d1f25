{
  "top": "wrangel_ras",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/bist_collar.sv",
    "rtl/sample_lane.sv",
    "rtl/lane_control.sv",
    "rtl/hit_crossbar.sv",
    "rtl/merge_buffer.sv",
    "rtl/bank_port.sv",
    "rtl/readout_engine.sv",
    "rtl/desc_queue.sv",
    "rtl/scheduler.sv",
    "rtl/ahb_regs.sv",
    "rtl/tap_controller.sv",
    "rtl/mbist_controller.sv",
    "rtl/wrangel_ras.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "ahb_hclk",
      "period_ns": 16.6667,
      "target_ns": 16.6667
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrangel_ras_tb",
    "files": [
      "model/wrangel_ras_model.sv",
      "tb/wrangel_ras_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=planes",
      "+test=order",
      "+test=resets",
      "+test=templates",
      "+test=bist",
      "+test=flags",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wrangel_ras_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wrangel_ras_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_samples_per_clock",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
