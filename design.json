{
  "top": "smd_slice",
  "files": [
    "rtl/smd_clock_gate.sv",
    "rtl/smd_sync.sv",
    "rtl/smd_reset_sync.sv",
    "rtl/smd_sram_256x64.sv",
    "rtl/smd_ring_search.sv",
    "rtl/smd_input.sv",
    "rtl/smd_dispatch.sv",
    "rtl/smd_lane.sv",
    "rtl/smd_arbiter.sv",
    "rtl/smd_xbar.sv",
    "rtl/smd_bank.sv",
    "rtl/smd_rob.sv",
    "rtl/smd_table_port.sv",
    "rtl/smd_regs.sv",
    "rtl/smd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "port": "rst_core_n",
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
    "top": "smd_slice_tb",
    "files": [
      "tb/smd_tb_pkg.sv",
      "tb/smd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=random +seed=1",
      "+test=rate",
      "+test=runstop",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=witness"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smd_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grings_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
