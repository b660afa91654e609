{
  "top": "mvi_region",
  "files": [
    "rtl/mvi_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/lockup_latch.sv",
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
    "rtl/mvi_region.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0496,
      "target_ns": 7.0496
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mvi_region_tb",
    "files": [
      "tb/sram_model.sv",
      "tb/mvi_region_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/region"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=views",
      "+test=edges",
      "+test=limits",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_bank2 +sram_fault_bit=63",
      "+test=reset",
      "+test=random",
      "+test=sweep",
      "+test=worst",
      "+test=packing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mvi_region_142.mk",
    "sdc": [
      "constraints/mvi_region/func.sdc"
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
