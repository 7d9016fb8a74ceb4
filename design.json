{
  "top": "saluzzo_icp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/surfel_bank.sv",
    "rtl/index_bank.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/render_project.sv",
    "rtl/render_issue.sv",
    "rtl/index_lane.sv",
    "rtl/surfel_store.sv",
    "rtl/assoc_fetch.sv",
    "rtl/assoc_geometry.sv",
    "rtl/assoc_weight.sv",
    "rtl/pair_out.sv",
    "rtl/accumulate.sv",
    "rtl/saluzzo_icp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "saluzzo_icp_tb",
    "files": ["tb/saluzzo_model_pkg.sv", "tb/saluzzo_icp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backtoback",
      "+test=registers",
      "+test=saturate",
      "+test=render_cases",
      "+test=sizes",
      "+test=token",
      "+test=pixels",
      "+test=core_reset",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/saluzzo_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/saluzzo_icp.func.sdc"]
  },
  "goal": {"figure": "bench_render_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
