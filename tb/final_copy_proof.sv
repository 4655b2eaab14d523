// Two exchanges whose final copies differ only in the selects of some states.
module final_copy_proof
  import mlse_pkg::*;
#(
  parameter  int FIRST_CHANGED = 1,   // lowest state whose final-copy selects may differ
  parameter  bit ROW_LEMMAS    = 1,   // off for a search of counterexamples
  parameter  bit COUNTS        = 1,   // check the path counts
  parameter  logic [WIN_PAYLOAD-1:0] POSITIONS = '1,   // payload positions checked, one bit each
  localparam int STEP_W        = $clog2(WIN_LEN)
) (
  input  logic                                      clk,
  input  logic                                      restart,
  input  logic [STATES-1:0][STATES-1:0]             decision,
  input  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0] delta,
  input  logic [STATES-1:0]                         survivor_wrap,
  input  logic [STATES-1:0][STATES-1:0]             slicer,
  input  logic [STATES-1:0][STATES-1:0]             decision_change,
  input  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0] delta_change
);

  // STEP SEQUENCE
  // One cycle here is one edge of the engine's row clock, which ticks on steps 6 to 35 and on
  // the final copy. A capture or a lane reset may cut a window short at any step, so the
  // next edge is then step 6 of a new window.
  logic [STEP_W-1:0] step        = STEP_W'(WIN_HEAD);
  logic              final_step  = 1'b0;
  logic              result_read = 1'b0;

  always_ff @(posedge clk) begin
    if (restart || final_step) begin
      step       <= STEP_W'(WIN_HEAD);
      final_step <= 1'b0;
    end else if (step == STEP_W'(WIN_LEN - 1)) begin
      final_step <= 1'b1;
    end else begin
      step <= step + 1'b1;
    end
    result_read <= final_step;
  end

  // CHANGED SELECTS
  logic [STATES-1:0][STATES-1:0]              changed_decision;
  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0] changed_delta;

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      changed_decision[t] = decision[t];
      changed_delta[t]    = delta[t];
      if (final_step && t >= FIRST_CHANGED) begin
        changed_decision[t] = decision[t] ^ decision_change[t];
        changed_delta[t]    = delta[t] ^ delta_change[t];
      end
    end
  end

  // EXCHANGES
  // Both start from any contents of their rows, chosen apart.
  logic [WIN_PAYLOAD-1:0][1:0]            kept_bits;
  logic [WIN_PAYLOAD-1:0][1:0][REL_W-1:0] kept_reliability;
  logic [COUNT_W-1:0]                     kept_wraps;
  logic [COUNT_W-1:0]                     kept_errors;
  logic [WIN_PAYLOAD-1:0][1:0]            changed_bits;
  logic [WIN_PAYLOAD-1:0][1:0][REL_W-1:0] changed_reliability;
  logic [COUNT_W-1:0]                     changed_wraps;
  logic [COUNT_W-1:0]                     changed_errors;

  mlse_exchange u_kept (
    .clk                (clk),
    .step               (step),
    .final_step         (final_step),
    .decision           (decision),
    .delta              (delta),
    .survivor_wrap      (survivor_wrap),
    .slicer             (slicer),
    .result_bits        (kept_bits),
    .result_reliability (kept_reliability),
    .result_wraps       (kept_wraps),
    .result_errors      (kept_errors)
  );

  mlse_exchange u_changed (
    .clk                (clk),
    .step               (step),
    .final_step         (final_step),
    .decision           (changed_decision),
    .delta              (changed_delta),
    .survivor_wrap      (survivor_wrap),
    .slicer             (slicer),
    .result_bits        (changed_bits),
    .result_reliability (changed_reliability),
    .result_wraps       (changed_wraps),
    .result_errors      (changed_errors)
  );

  // RESULT CHECK
  // The engine reads its result in the cycle after the final copy. Only the positions in
  // POSITIONS, and the counts with COUNTS, are asserted, here and in the lemmas below.
  always_comb begin
    if (result_read) begin
      for (int p = 0; p < WIN_PAYLOAD; p++) begin
        if (POSITIONS[p]) begin
          assert (changed_bits[p] == kept_bits[p]);
          assert (changed_reliability[p] == kept_reliability[p]);
        end
      end
      if (COUNTS) begin
        assert (changed_wraps == kept_wraps);
        assert (changed_errors == kept_errors);
      end
    end
  end

  // ROWS SINCE THEIR WRITE
  // These hold the induction to one window. A position agrees in every row once it has been
  // written in this window, and so do the path counts after the first payload step. No
  // position of the exchange reads another, so each position is inductive with its own
  // lemmas alone. They slow a plain search down, so it runs without them.
  always_comb begin
    if (ROW_LEMMAS) begin
      for (int p = 0; p < WIN_PAYLOAD; p++) begin
        if (POSITIONS[p] && (final_step || step >= STEP_W'(p + WIN_HEAD + 1))) begin
          for (int t = 0; t < STATES; t++) begin
            assert (u_changed.survivor_bit[t][p] == u_kept.survivor_bit[t][p]);
            assert (u_changed.reliability[t][p] == u_kept.reliability[t][p]);
          end
        end
      end
      if (COUNTS && (final_step || step >= STEP_W'(WIN_HEAD + 1))) begin
        assert (u_changed.wrap_count == u_kept.wrap_count);
        assert (u_changed.error_count == u_kept.error_count);
      end
    end
  end

endmodule
