{
  "top": "dsc_top",
  "files": [
    "build/eco/src/rtl/dsc_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/fetch/*.sv",
    "build/eco/src/rtl/enc/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/sram_fault_pkg.sv",
      "build/eco/src/tb/axi_read_slave.sv",
      "build/eco/src/tb/dsi_sink.sv",
      "build/eco/src/tb/axil_master.sv",
      "build/eco/src/tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers+status_poll",
      "+test=rectangles",
      "+test=bpp",
      "+test=fabric",
      "+test=dsi_throttle",
      "+test=core_resets+reset_stalled",
      "+test=other_resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossings",
      "+test=bist+bist_each+start_in_bist",
      "+test=pressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "dsc_fetch",
    "dsc_enc"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dsc_top.sdc"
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
