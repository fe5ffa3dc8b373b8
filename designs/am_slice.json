{
  "top": "am_slice",
  "files": [
    "rtl/am_pkg.sv",
    "rtl/am_slice*.sv",
    "rtl/am_lane*.sv",
    "rtl/am_bitmap_ram.sv",
    "rtl/am_pattern_ram.sv",
    "rtl/am_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "am_top_tb",
    "files": [
      "rtl/am_top.sv",
      "rtl/am_admit.sv",
      "rtl/am_axi_slave.sv",
      "rtl/am_regs.sv",
      "rtl/am_reset_sync.sv",
      "rtl/am_road_merge.sv",
      "rtl/am_skid_buffer.sv",
      "rtl/am_conv*.sv",
      "rtl/am_map_ram.sv",
      "tb/am_model_pkg.sv",
      "tb/am_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=clear",
      "+test=corners",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/am_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/am_slice/setup.tcl",
    "sdc": [
      "constraints/am_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
