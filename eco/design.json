{
  "top": "rcu",
  "files": [
    "build/eco/source/rtl/rcu_clock_gate.v",
    "build/eco/source/rtl/rcu_gated_register.v",
    "build/eco/source/rtl/rcu_sync.v",
    "build/eco/source/rtl/rcu_reset_sync.v",
    "build/eco/source/rtl/rcu_credit_start.v",
    "build/eco/source/rtl/rcu_bank.v",
    "build/eco/source/rtl/rcu_ingress.v",
    "build/eco/source/rtl/rcu_arbiter.v",
    "build/eco/source/rtl/rcu_crossbar.v",
    "build/eco/source/rtl/rcu_desc_table.v",
    "build/eco/source/rtl/rcu_complete.v",
    "build/eco/source/rtl/rcu_drain.v",
    "build/eco/source/rtl/rcu_regs.v",
    "build/eco/source/rtl/rcu_apb.v",
    "build/eco/source/rtl/rcu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rcu_tb",
    "files": [
      "build/eco/source/tb/rcu_ref.sv",
      "build/eco/source/tb/rcu_tb.sv"
    ],
    "inc": [
      "build/eco/source"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strided",
      "+test=conflicts",
      "+test=errors",
      "+test=reload",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=apb_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/tb/rcu_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rcu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
