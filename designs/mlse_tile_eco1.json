{
  "top": "mlse_tile",
  "files": [
    "build/eco1/rtl/mlse_pkg.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/mlse_branch_metric.sv",
    "build/eco1/rtl/mlse_acs.sv",
    "build/eco1/rtl/mlse_exchange.sv",
    "build/eco1/rtl/mlse_slicer.sv",
    "build/eco1/rtl/mlse_engine.sv",
    "build/eco1/rtl/lane_stage.sv",
    "build/eco1/rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "build/eco1/tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases/tile_*.stim",
      "build/eco1/tests/cases/tile_*.exp"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/tests/cases",
      "+test=virus +cases=build/eco1/tests/cases",
      "+test=noise +seed=2 +cases=build/eco1/tests/cases",
      "+test=soft +seed=10 +cases=build/eco1/tests/cases",
      "+test=unmerged +seed=11 +cases=build/eco1/tests/cases",
      "+test=alpha +seed=5 +cases=build/eco1/tests/cases",
      "+test=columns +seed=6 +cases=build/eco1/tests/cases",
      "+test=resets +seed=9 +verilator+rand+reset+2 +cases=build/eco1/tests/cases",
      "+test=gaps +seed=3 +cases=build/eco1/tests/cases",
      "+test=clean +cases=build/eco1/tests/cases"
    ]
  },
  "spec": "build/eco1/doc/plan.rst",
  "model": "build/eco1/model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mlse_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
