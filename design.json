{
  "top": "wewak_chip",
  "files": [
    "rtl/wewak_capture.sv",
    "rtl/wewak_chip.sv",
    "rtl/wewak_clock_gate.sv",
    "rtl/wewak_clock_mux.sv",
    "rtl/wewak_clock_reset.sv",
    "rtl/wewak_core.sv",
    "rtl/wewak_fifo.sv",
    "rtl/wewak_fifo_hold.sv",
    "rtl/wewak_framer.sv",
    "rtl/wewak_lane.sv",
    "rtl/wewak_pll_wrapper.sv",
    "rtl/wewak_reset_sync.sv",
    "rtl/wewak_ring.sv",
    "rtl/wewak_sequencer.sv",
    "rtl/wewak_solver.sv",
    "rtl/wewak_sram_flow.sv",
    "rtl/wewak_sram_gradient.sv",
    "rtl/wewak_status.sv",
    "rtl/wewak_sync.sv",
    "rtl/wewak_test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "pix_clk",
      "period_ns": 26.04,
      "target_ns": 26.04
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wewak_tb",
    "files": [
      "tb/wewak_tb_pkg.sv",
      "tb/wewak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=settings",
      "+test=restart",
      "+test=overrun",
      "+test=ring",
      "+test=reset_rst",
      "+test=reset_core",
      "+test=reset_lock",
      "+test=reset_capture",
      "+test=pll"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wewak_model.py",
  "macros": [
    "wewak_pll",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/wewak_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
