// One tile of the detector array: a row of engines on a window lane and a result lane.
module mlse_tile
  import mlse_pkg::*;
(
  input  logic                         lane_clk,
  input  logic                         rst_n,

  // WINDOW LANE
  input  logic                         win_in_valid,
  input  logic [HOPS_W-1:0]            win_in_hops,
  input  logic [ENGINE_W-1:0]          win_in_engine,
  input  logic [ALPHA_W-1:0]           win_in_alpha,
  input  logic [WIN_SMP_W-1:0]         win_in_samples,
  output logic                         win_out_valid,
  output logic [HOPS_W-1:0]            win_out_hops,
  output logic [ENGINE_W-1:0]          win_out_engine,
  output logic [ALPHA_W-1:0]           win_out_alpha,
  output logic [WIN_SMP_W-1:0]         win_out_samples,

  // RESULT LANE
  input  logic                         res_in_valid,
  input  logic [RES_LLR_W-1:0]         res_in_llr,
  input  logic [COUNT_W-1:0]           res_in_wraps,
  input  logic [COUNT_W-1:0]           res_in_errors,
  output logic                         res_out_valid,
  output logic [RES_LLR_W-1:0]         res_out_llr,
  output logic [COUNT_W-1:0]           res_out_wraps,
  output logic [COUNT_W-1:0]           res_out_errors,

  // SCAN
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out
);

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // EDGE RESET REGISTER
  logic tile_rst_n;

  always_ff @(posedge lane_clk) begin
    tile_rst_n <= rst_n;
  end

  // CAPTURE DECODE
  logic [ENGINES_PER_TILE-1:0] capture;
  logic [ENGINES_PER_TILE-1:0] engine_busy;

  always_comb begin
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      capture[e] = win_in_valid && (win_in_hops == '0) && (win_in_engine == ENGINE_W'(e));
    end
  end

  // ENGINES
  logic [ENGINES_PER_TILE-1:0]                                   engine_valid;
  logic [ENGINES_PER_TILE-1:0][WIN_PAYLOAD-1:0][1:0]             engine_bits;
  logic [ENGINES_PER_TILE-1:0][WIN_PAYLOAD-1:0][1:0][REL_W-1:0]  engine_reliability;
  logic [ENGINES_PER_TILE-1:0][COUNT_W-1:0]                      engine_wraps;
  logic [ENGINES_PER_TILE-1:0][COUNT_W-1:0]                      engine_errors;

  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_engine
    mlse_engine u_engine (
      .clk             (lane_clk),
      .rst_n           (tile_rst_n),
      .scan_en         (scan_en),
      .capture         (capture[e]),
      .capture_alpha   (win_in_alpha),
      .capture_samples (win_in_samples),
      .busy            (engine_busy[e]),
      .res_valid       (engine_valid[e]),
      .res_bits        (engine_bits[e]),
      .res_reliability (engine_reliability[e]),
      .res_wraps       (engine_wraps[e]),
      .res_errors      (engine_errors[e])
    );
  end

  // LANES
  lane_stage u_lane_stage (
    .lane_clk        (lane_clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .win_in_valid    (win_in_valid),
    .win_in_hops     (win_in_hops),
    .win_in_engine   (win_in_engine),
    .win_in_alpha    (win_in_alpha),
    .win_in_samples  (win_in_samples),
    .win_out_valid   (win_out_valid),
    .win_out_hops    (win_out_hops),
    .win_out_engine  (win_out_engine),
    .win_out_alpha   (win_out_alpha),
    .win_out_samples (win_out_samples),
    .res_in_valid    (res_in_valid),
    .res_in_llr      (res_in_llr),
    .res_in_wraps    (res_in_wraps),
    .res_in_errors   (res_in_errors),
    .res_out_valid   (res_out_valid),
    .res_out_llr     (res_out_llr),
    .res_out_wraps   (res_out_wraps),
    .res_out_errors  (res_out_errors),
    .engine_valid    (engine_valid),
    .engine_bits     (engine_bits),
    .engine_reliability (engine_reliability),
    .engine_wraps    (engine_wraps),
    .engine_errors   (engine_errors)
  );

  // TILE CHECKS
  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_check
    capture_at_zero_hops : assert property (@(posedge lane_clk) disable iff (!tile_rst_n)
      capture[e] |-> (win_in_hops == '0));

    capture_into_idle_engine : assert property (@(posedge lane_clk) disable iff (!tile_rst_n)
      capture[e] |-> !engine_busy[e]);
  end

endmodule
