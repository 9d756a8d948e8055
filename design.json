{
  "top": "tennantite_vp",
  "files": [
    "rtl/vp_clock_gate.sv",
    "rtl/vp_reset_sync.sv",
    "rtl/vp_hash.sv",
    "rtl/vp_add64.sv",
    "rtl/vp_sram_256x128.sv",
    "rtl/vp_sram_256x32.sv",
    "rtl/vp_sweep.sv",
    "rtl/vp_window.sv",
    "rtl/vp_lookup.sv",
    "rtl/vp_update.sv",
    "rtl/tennantite_vp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tennantite_vp_tb",
    "files": [
      "tb/tennantite_vp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=loops",
      "+test=flush",
      "+test=overflow",
      "+test=masks",
      "+test=alias",
      "+test=config",
      "+test=reset_traffic",
      "+test=reset_idle",
      "+test=retire_window",
      "+test=random",
      "+test=split_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Research on Processor Value Prediction",
      "Exploring the Potential of Architecture-Level Power Optimizations"
    ]
  }
}
