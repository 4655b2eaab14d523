{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_exchange.sv",
    "rtl/mlse_slicer.sv",
    "rtl/mlse_engine.sv",
    "rtl/lane_stage.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 0.941176, "target_ns": 0.941176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/tile_*.stim", "tests/cases/tile_*.exp"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=noise +seed=2",
      "+test=soft +seed=10",
      "+test=unmerged +seed=11",
      "+test=alpha +seed=5",
      "+test=columns +seed=6",
      "+test=resets +seed=9 +verilator+rand+reset+2",
      "+test=gaps +seed=3",
      "+test=clean",
      "+test=maxlog +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/mlse_tile_func.sdc"]},
  "goal": {"figure": "bench_sustained_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
