{
  "top": "lbank",
  "files": [
    "rtl/gcu_pkg.sv",
    "rtl/gcu_clock_gate.sv",
    "rtl/gcu_secded.sv",
    "rtl/lbank_fill.sv",
    "rtl/lbank_sram.sv",
    "rtl/lbank_payload.sv",
    "rtl/lbank_grant.sv",
    "rtl/lbank_select.sv",
    "rtl/lbank_output.sv",
    "rtl/lbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lbank_tb",
    "files": [
      "tb/lbank_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "plusargs": [
      "+test=basic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lbank_tb.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lbank/config.mk",
    "sdc": [
      "constraints/lbank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
