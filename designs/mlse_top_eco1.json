{
  "top": "mlse_top",
  "files": [
    "build/eco1/rtl/mlse_pkg.sv",
    "build/eco1/rtl/sync_cell.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/handshake_send.sv",
    "build/eco1/rtl/handshake_receive.sv",
    "build/eco1/rtl/delay_line.sv",
    "build/eco1/rtl/symbol_shifter.sv",
    "build/eco1/rtl/symbol_rotator.sv",
    "build/eco1/rtl/mlse_branch_metric.sv",
    "build/eco1/rtl/mlse_acs.sv",
    "build/eco1/rtl/mlse_exchange.sv",
    "build/eco1/rtl/mlse_slicer.sv",
    "build/eco1/rtl/mlse_engine.sv",
    "build/eco1/rtl/lane_stage.sv",
    "build/eco1/rtl/mlse_tile.sv",
    "build/eco1/rtl/smp_in.sv",
    "build/eco1/rtl/win_dist.sv",
    "build/eco1/rtl/llr_reasm.sv",
    "build/eco1/rtl/ahb_regs.sv",
    "build/eco1/rtl/cfg_cdc.sv",
    "build/eco1/rtl/cnt_bank.sv",
    "build/eco1/rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "build/eco1/tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases/*.stim",
      "build/eco1/tests/cases/*.exp"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=noise +seed=2",
      "+test=soft +seed=10",
      "+test=unmerged +seed=11",
      "+test=gaps +seed=3",
      "+test=drops +seed=4",
      "+test=regs +seed=5",
      "+test=cfgchange +seed=6",
      "+test=lanereset +seed=7",
      "+test=ahbreset +seed=8",
      "+test=bothreset +seed=9 +verilator+rand+reset+2"
    ]
  },
  "spec": "build/eco1/doc/plan.rst",
  "model": "build/eco1/model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mlse_top_func.sdc"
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
