{
  "top": "derbylite_ra",
  "files": [
    "rtl/ra_pkg.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_sram_256x64.sv",
    "rtl/ra_sram_64x256.sv",
    "rtl/ra_sram_256x32.sv",
    "rtl/ra_sram_256x34.sv",
    "rtl/ra_counter_bank.sv",
    "rtl/ra_ingress.sv",
    "rtl/ra_classifier.sv",
    "rtl/ra_list_store.sv",
    "rtl/ra_matcher.sv",
    "rtl/ra_solver.sv",
    "rtl/ra_solution_out.sv",
    "rtl/ra_axi_regs.sv",
    "rtl/derbylite_ra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "derbylite_ra_tb",
    "files": [
      "model/ra_model.sv",
      "tb/derbylite_ra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=solo",
      "+test=resets",
      "+test=review_flags",
      "+test=review_lists",
      "+test=solver",
      "+test=axi",
      "+test=review_repeat",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ra_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/derbylite_ra.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
