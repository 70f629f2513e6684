{
  "top": "hfe",
  "files": [
    "rtl/hfe_clock_gate.sv",
    "rtl/hfe_sync.sv",
    "rtl/hfe_reset_sync.sv",
    "rtl/hfe_sram_256x128.sv",
    "rtl/hfe_sram_64x256.sv",
    "rtl/hfe_clocks.sv",
    "rtl/hfe_regs.sv",
    "rtl/hfe_solver.sv",
    "rtl/hfe_ingress_check.sv",
    "rtl/hfe_ingress_walk.sv",
    "rtl/hfe_ingress.sv",
    "rtl/hfe_accum_map.sv",
    "rtl/hfe_accum_entry.sv",
    "rtl/hfe_accum_half.sv",
    "rtl/hfe_accum_bank.sv",
    "rtl/hfe_accum_retire.sv",
    "rtl/hfe_accum.sv",
    "rtl/hfe_grid.sv",
    "rtl/hfe_tracker.sv",
    "rtl/hfe_unfold_map.sv",
    "rtl/hfe_unfold_walk.sv",
    "rtl/hfe_unfold_fill.sv",
    "rtl/hfe_unfold_egress.sv",
    "rtl/hfe_unfold.sv",
    "rtl/hfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hfe_tb",
    "files": [
      "tb/hfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=banked",
      "+test=latency",
      "+test=quarter",
      "+test=unfold",
      "+test=solver",
      "+test=apb",
      "+test=errors",
      "+test=hazard",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}