{
  "top": "dsc_enc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/enc/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "rtl/fetch/*.sv",
      "rtl/top/*.sv",
      "tb/bench_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/axi_read_slave.sv",
      "tb/dsi_sink.sv",
      "tb/axil_master.sv",
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_enc0",
    "plusargs": [
      "+test=workload",
      "+test=registers+status_poll",
      "+test=rectangles",
      "+test=bpp",
      "+test=fabric+idle_junk",
      "+test=dsi_throttle+quiet",
      "+test=core_resets+reset_stalled+start_at_release",
      "+test=other_resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossings",
      "+test=bist",
      "+test=pressure"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dsc_enc.sdc"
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
