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
      "tb/lbank_ref_pkg.sv",
      "tb/lbank_stimulus_pkg.sv",
      "tb/lbank_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +slots=6",
      "+test=fill_grant +seed=3",
      "+test=idle +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6 +slots=10",
      "+test=scan +seed=7",
      "+test=stress +seed=8",
      "+test=traffic +seed=9 +slots=2",
      "+test=idle +seed=10 +slots=16"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lbank_ref_pkg.sv",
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
