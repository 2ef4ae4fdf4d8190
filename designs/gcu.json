{
  "top": "gcu",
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
    "rtl/lbank.sv",
    "rtl/gcu_issue.sv",
    "rtl/gcu_daq.sv",
    "rtl/gcu_scan.sv",
    "rtl/gcu_coalesce.sv",
    "rtl/gcu_l2req.sv",
    "rtl/gcu_fill.sv",
    "rtl/gcu_slots.sv",
    "rtl/gcu_mirror.sv",
    "rtl/gcu_arbiter.sv",
    "rtl/gcu_core.sv",
    "rtl/gcu_return.sv",
    "rtl/gcu_events.sv",
    "rtl/gcu_regs.sv",
    "rtl/gcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ctl",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gcu_tb",
    "files": [
      "tb/gcu_ref_pkg.sv",
      "tb/gcu_scoreboard.sv",
      "tb/gcu_issue_agent.sv",
      "tb/gcu_index_agent.sv",
      "tb/gcu_l2_agent.sv",
      "tb/gcu_rf_agent.sv",
      "tb/gcu_axi_agent.sv",
      "tb/gcu_port_monitor.sv",
      "tb/gcu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=ustride +seed=1",
      "+test=directed +seed=1",
      "+test=fills +seed=1",
      "+test=fills +seed=2",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=regs +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=cross +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gcu_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "lbank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gcu/config.mk",
    "sdc": [
      "constraints/gcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ustride_write_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
