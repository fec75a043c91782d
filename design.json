{
  "top": "fhc_top",
  "files": [
    "rtl/fhc_pkg.sv",
    "rtl/fhc_apb.sv",
    "rtl/fhc_clock_gate.sv",
    "rtl/fhc_egress.sv",
    "rtl/fhc_exponent.sv",
    "rtl/fhc_ingress.sv",
    "rtl/fhc_lane.sv",
    "rtl/fhc_lookup.sv",
    "rtl/fhc_outbuf.sv",
    "rtl/fhc_packer.sv",
    "rtl/fhc_parser.sv",
    "rtl/fhc_regs.sv",
    "rtl/fhc_reset_sync.sv",
    "rtl/fhc_sram_256x128.sv",
    "rtl/fhc_sram_256x64.sv",
    "rtl/fhc_sync.sv",
    "rtl/fhc_top.sv",
    "rtl/fhc_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
    "top": "fhc_tb",
    "files": [
      "tb/fhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=discards",
      "+test=saturation",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=stag",
      "+test=truncated",
      "+test=frame_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fhc_func.sdc"
    ]
  },
  "goal": {
    "figure": "prb_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
