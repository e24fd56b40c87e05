{
  "top": "dsc_fetch",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/fetch/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "rtl/enc/*.sv",
      "rtl/top/*.sv",
      "tb/bench_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/axi_read_slave.sv",
      "tb/dsi_sink.sv",
      "tb/axil_master.sv",
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_fetch",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=registers+status_poll +period_ns=1.0",
      "+test=rectangles +period_ns=1.0",
      "+test=bpp +period_ns=1.0",
      "+test=fabric+idle_junk +period_ns=1.0",
      "+test=dsi_throttle+quiet +period_ns=1.0",
      "+test=core_resets+reset_stalled+start_at_release +period_ns=1.0",
      "+test=other_resets +period_ns=1.0",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1.0",
      "+test=crossings +period_ns=1.0",
      "+test=bist +period_ns=1.0",
      "+test=pressure +period_ns=1.0"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dsc_fetch.sdc"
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
