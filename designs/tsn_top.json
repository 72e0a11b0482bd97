{
  "top": "tsn_top",
  "files": ["rtl/pkg/tsn_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1198, "target_ns": 1.1198},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tsn_tb",
    "files": ["tb/tsn_ref_pkg.sv", "tb/tsn_tb_pkg.sv", "tb/tsn_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=reorder +seed=1",
      "+test=reorder +seed=2",
      "+test=empty",
      "+test=command",
      "+test=stall",
      "+test=framing",
      "+test=reset",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tsn_ref_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "tsn_bank"],
  "platform": "asap7",
  "flow": {"config": "mk/pnr.mk", "sdc": ["constraints/tsn_top.sdc"]},
  "goal": {"figure": "bench_inorder_beat_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
