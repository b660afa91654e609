{
  "top": "mvi_top",
  "files": [
    "rtl/mvi_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/lockup_latch.sv",
    "rtl/test_gate.sv",
    "rtl/region_input.sv",
    "rtl/phase_unit.sv",
    "rtl/request_gen.sv",
    "rtl/bank_arbiter.sv",
    "rtl/gather_window.sv",
    "rtl/write_queue.sv",
    "rtl/read_crossbar.sv",
    "rtl/bist_collar.sv",
    "rtl/blend_unit.sv",
    "rtl/region_output.sv",
    "rtl/mvi_region.sv",
    "rtl/test_clocking.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/panel_timing.sv",
    "rtl/src_router.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mvi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.4595,
      "target_ns": 8.4595
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_test_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvi_top_tb",
    "files": [
      "tb/sram_model.sv",
      "tb/mvi_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=seams,polarity",
      "+test=runahead",
      "+test=reconfig",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_region2.u_bank1.u_macro +sram_fault_bit=13 +bist_fail=0200",
      "+test=resets",
      "+test=shift",
      "+test=capture",
      "+test=holds",
      "+test=traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mvi_region"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mvi_top.mk",
    "sdc": [
      "constraints/mvi_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
