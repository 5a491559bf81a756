{
  "top": "meander_btb",
  "files": [
    "build/eco/rtl/btb_sync.sv",
    "build/eco/rtl/btb_clock_gate.sv",
    "build/eco/rtl/btb_sram_128x64.sv",
    "build/eco/rtl/btb_sram_256x34.sv",
    "build/eco/rtl/bank_sweep.sv",
    "build/eco/rtl/bank_l1.sv",
    "build/eco/rtl/bank_l2.sv",
    "build/eco/rtl/bank_train.sv",
    "build/eco/rtl/btb_bank.sv",
    "build/eco/rtl/btb_issue.sv",
    "build/eco/rtl/btb_xbar.sv",
    "build/eco/rtl/btb_check.sv",
    "build/eco/rtl/btb_region.sv",
    "build/eco/rtl/btb_train.sv",
    "build/eco/rtl/btb_ahb.sv",
    "build/eco/rtl/btb_csr.sv",
    "build/eco/rtl/meander_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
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
