// Window lane feedthrough and result lane merge of one tile.
module lane_stage
  import mlse_pkg::*;
(
  input  logic                                         lane_clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // WINDOW LANE
  input  logic                                         win_in_valid,
  input  logic [HOPS_W-1:0]                            win_in_hops,
  input  logic [ENGINE_W-1:0]                          win_in_engine,
  input  logic [ALPHA_W-1:0]                           win_in_alpha,
  input  logic [WIN_SMP_W-1:0]                         win_in_samples,
  output logic                                         win_out_valid,
  output logic [HOPS_W-1:0]                            win_out_hops,
  output logic [ENGINE_W-1:0]                          win_out_engine,
  output logic [ALPHA_W-1:0]                           win_out_alpha,
  output logic [WIN_SMP_W-1:0]                         win_out_samples,

  // RESULT LANE
  input  logic                                         res_in_valid,
  input  logic [RES_LLR_W-1:0]                         res_in_llr,
  input  logic [COUNT_W-1:0]                           res_in_wraps,
  input  logic [COUNT_W-1:0]                           res_in_errors,
  output logic                                         res_out_valid,
  output logic [RES_LLR_W-1:0]                         res_out_llr,
  output logic [COUNT_W-1:0]                           res_out_wraps,
  output logic [COUNT_W-1:0]                           res_out_errors,

  // LOCAL RESULTS
  input  logic [ENGINES_PER_TILE-1:0]                                    engine_valid,
  input  logic [ENGINES_PER_TILE-1:0][WIN_PAYLOAD-1:0][1:0]              engine_bits,
  input  logic [ENGINES_PER_TILE-1:0][WIN_PAYLOAD-1:0][1:0][REL_W-1:0]   engine_reliability,
  input  logic [ENGINES_PER_TILE-1:0][COUNT_W-1:0]                       engine_wraps,
  input  logic [ENGINES_PER_TILE-1:0][COUNT_W-1:0]                       engine_errors
);

  // WINDOW FEEDTHROUGH
  // Only a window that travels on loads the feedthrough, so the lane east of its
  // target tile stays quiet.
  logic pass_on;
  logic pass_clk;

  assign pass_on = win_in_valid && (win_in_hops != '0);

  clock_gate u_pass_gate (
    .clk         (lane_clk),
    .enable      (pass_on),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      win_out_valid <= 1'b0;
    end else begin
      win_out_valid <= pass_on;
    end
  end

  always_ff @(posedge pass_clk) begin
    win_out_hops    <= win_in_hops - 1'b1;
    win_out_engine  <= win_in_engine;
    win_out_alpha   <= win_in_alpha;
    win_out_samples <= win_in_samples;
  end

  // LOCAL RESULT
  // At most one engine finishes in a cycle, so the engines are ORed together and only the
  // winner's row is turned into raw LLRs (+rel for bit 0, -rel for bit 1).
  logic [WIN_PAYLOAD-1:0][1:0]            local_bits;
  logic [WIN_PAYLOAD-1:0][1:0][REL_W-1:0] local_reliability;
  logic [COUNT_W-1:0]                     local_wraps;
  logic [COUNT_W-1:0]                     local_errors;
  logic [RES_LLR_W-1:0]                   local_llr;

  always_comb begin
    local_bits        = '0;
    local_reliability = '0;
    local_wraps       = '0;
    local_errors      = '0;
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      local_bits        = local_bits        | (engine_bits[e]        & {(2*WIN_PAYLOAD){engine_valid[e]}});
      local_reliability = local_reliability | (engine_reliability[e] & {(2*WIN_PAYLOAD*REL_W){engine_valid[e]}});
      local_wraps       = local_wraps       | (engine_wraps[e]       & {COUNT_W{engine_valid[e]}});
      local_errors      = local_errors      | (engine_errors[e]      & {COUNT_W{engine_valid[e]}});
    end
  end

  always_comb begin
    for (int p = 0; p < WIN_PAYLOAD; p++) begin
      for (int b = 0; b < 2; b++) begin
        logic [LLR_W-1:0] magnitude;
        magnitude = LLR_W'(local_reliability[p][b]);
        local_llr[2 * LLR_W * p + LLR_W * b +: LLR_W] = local_bits[p][b] ? -magnitude : magnitude;
      end
    end
  end

  // RESULT MERGE
  // The lane data is zero in every empty slot, so the incoming word is ORed in without a
  // gate. Each tile keeps this true for the next one because it loads only gated terms.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= res_in_valid || (engine_valid != '0);
    end
  end

  always_ff @(posedge lane_clk) begin
    res_out_llr    <= res_in_llr    | local_llr;
    res_out_wraps  <= res_in_wraps  | local_wraps;
    res_out_errors <= res_in_errors | local_errors;
  end

  // LANE CHECKS
  idle_slot_zero : assert property (@(posedge lane_clk) disable iff (!rst_n)
    !res_in_valid |-> (res_in_llr == '0 && res_in_wraps == '0 && res_in_errors == '0));

  merge_into_empty_slot : assert property (@(posedge lane_clk) disable iff (!rst_n)
    (engine_valid != '0) |-> !res_in_valid);

  one_local_result : assert property (@(posedge lane_clk) disable iff (!rst_n)
    $onehot0(engine_valid));

endmodule
