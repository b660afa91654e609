{
  "top": "mvi_top",
  "files": [
    "build/mvi_top_eco/src/rtl/mvi_pkg.sv",
    "build/mvi_top_eco/src/rtl/sram_512x64.sv",
    "build/mvi_top_eco/src/rtl/clock_gate.sv",
    "build/mvi_top_eco/src/rtl/clock_mux.sv",
    "build/mvi_top_eco/src/rtl/sync_cell.sv",
    "build/mvi_top_eco/src/rtl/reset_sync.sv",
    "build/mvi_top_eco/src/rtl/lockup_latch.sv",
    "build/mvi_top_eco/src/rtl/test_gate.sv",
    "build/mvi_top_eco/src/rtl/region_input.sv",
    "build/mvi_top_eco/src/rtl/phase_unit.sv",
    "build/mvi_top_eco/src/rtl/request_gen.sv",
    "build/mvi_top_eco/src/rtl/bank_arbiter.sv",
    "build/mvi_top_eco/src/rtl/gather_window.sv",
    "build/mvi_top_eco/src/rtl/write_queue.sv",
    "build/mvi_top_eco/src/rtl/read_crossbar.sv",
    "build/mvi_top_eco/src/rtl/bist_collar.sv",
    "build/mvi_top_eco/src/rtl/blend_unit.sv",
    "build/mvi_top_eco/src/rtl/region_output.sv",
    "build/mvi_top_eco/src/rtl/mvi_region.sv",
    "build/mvi_top_eco/src/rtl/test_clocking.sv",
    "build/mvi_top_eco/src/rtl/reg_port.sv",
    "build/mvi_top_eco/src/rtl/reg_file.sv",
    "build/mvi_top_eco/src/rtl/panel_timing.sv",
    "build/mvi_top_eco/src/rtl/src_router.sv",
    "build/mvi_top_eco/src/rtl/mbist_ctrl.sv",
    "build/mvi_top_eco/src/rtl/mvi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.0496,
      "target_ns": 7.0496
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
      "build/mvi_top_eco/src/tb/sram_model.sv",
      "build/mvi_top_eco/src/tb/mvi_top_tb.sv"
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
  "model": "build/mvi_top_eco/src/model/mvi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mvi_region"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mvi_top_142.mk",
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
