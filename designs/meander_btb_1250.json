{
  "top": "meander_btb",
  "files": [
    "rtl/btb_sync.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_sram_128x64.sv",
    "rtl/btb_sram_256x34.sv",
    "rtl/bank_sweep.sv",
    "rtl/bank_l1.sv",
    "rtl/bank_l2.sv",
    "rtl/bank_train.sv",
    "rtl/btb_bank.sv",
    "rtl/btb_issue.sv",
    "rtl/btb_xbar.sv",
    "rtl/btb_check.sv",
    "rtl/btb_region.sv",
    "rtl/btb_train.sv",
    "rtl/btb_ahb.sv",
    "rtl/btb_csr.sv",
    "rtl/meander_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ahb_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meander_btb_tb",
    "files": [
      "model/btb_model_pkg.sv",
      "tb/btb_program_pkg.sv",
      "tb/meander_btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=checks",
      "+test=redirects",
      "+test=training",
      "+test=flush",
      "+test=region",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=random",
      "+test=sets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btb_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64",
    "btb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/meander_btb.tcl",
    "sdc": [
      "constraints/meander_btb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
