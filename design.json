{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_send.sv",
    "rtl/handshake_receive.sv",
    "rtl/delay_line.sv",
    "rtl/symbol_shifter.sv",
    "rtl/symbol_rotator.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_exchange.sv",
    "rtl/mlse_slicer.sv",
    "rtl/mlse_engine.sv",
    "rtl/lane_stage.sv",
    "rtl/mlse_tile.sv",
    "rtl/smp_in.sv",
    "rtl/win_dist.sv",
    "rtl/llr_reasm.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cnt_bank.sv",
    "rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "mlse_tb",
    "files": ["tb/mlse_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.stim", "tests/cases/*.exp"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=hclkoff,noise +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=laneoff,soft +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=hclkoff,unmerged,maxlog +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=laneoff,gaps +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=hclkoff,drops,shrink +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=laneoff,regs +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=hclkoff,cfgchange,enables +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=laneoff,lanereset,hclkstop +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=hclkoff,ahbreset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=laneoff,bothreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlse_model.py",
  "macros": ["mlse_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/mlse_top_func.sdc"]},
  "goal": {"figure": "bench_sustained_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
