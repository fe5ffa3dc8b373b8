{
  "top": "am_top",
  "files": ["rtl/am_pkg.sv", "rtl/am_*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "axi_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "am_top_tb",
    "files": ["tb/am_model_pkg.sv", "tb/am_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=clear",
      "+test=corners",
      "+test=random +seed=1",
      "+test=rows",
      "+test=back_to_back",
      "+test=skew",
      "+test=bunched",
      "+test=strobe"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/am_model_pkg.sv",
  "macros": ["am_converter", "am_slice", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/am_top/setup.tcl", "sdc": ["constraints/am_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
