{
  "top": "tsn_bank",
  "files": ["rtl/pkg/tsn_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1198, "target_ns": 1.1198}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tsn_tb",
    "files": ["rtl/top/*.sv", "tb/tsn_ref_pkg.sv", "tb/tsn_tb_pkg.sv", "tb/tsn_tb.sv"],
    "instance": "dut.u_bank0",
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
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "mk/pnr.mk", "sdc": ["constraints/tsn_bank.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
