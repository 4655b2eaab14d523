// Add-compare-select of the four-state trellis, with metric differences and best state.
module mlse_acs
  import mlse_pkg::*;
#(
  localparam int METRIC_W = 9,
  localparam int PATH_W   = 11
) (
  input  logic                                        clk,
  input  logic                                        first,
  input  logic                                        last,            // the cycle after the last step
  input  logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] branch_metric,   // [source][target]
  input  logic [STATES-1:0][STATES-1:0]               branch_wrap,     // [source][target]
  output logic [STATES-1:0][STATES-1:0]               decision,        // [target][source], one-hot
  output logic [STATES-1:0][STATES-1:0][DELTA_W-1:0]  delta,           // [target][source], saturated
  output logic [STATES-1:0]                           survivor_wrap    // [target]
);

  // Path metrics wrap modulo 2^PATH_W. Their spread stays within 256 and a candidate's within
  // 512, so the sign of a difference orders them exactly.
  logic [STATES-1:0][PATH_W-1:0] path_metric;

  // Both differences are formed side by side, so the size needs no negation after the compare.
  function automatic logic at_most(input logic [PATH_W-1:0] a, input logic [PATH_W-1:0] b);
    logic [PATH_W-1:0] rise;
    rise = b - a;
    return !rise[PATH_W-1];
  endfunction

  // |a - b| saturated at the largest reliability. Each difference is saturated before the
  // select, which keeps the select last on the path.
  function automatic logic [DELTA_W-1:0] saturated_size(input logic [PATH_W-1:0] a, input logic [PATH_W-1:0] b);
    logic [PATH_W-1:0]  rise;
    logic [PATH_W-1:0]  fall;
    logic [DELTA_W-1:0] rise_size;
    logic [DELTA_W-1:0] fall_size;
    rise = b - a;
    fall = a - b;
    rise_size = (rise[PATH_W-1:DELTA_W] != '0) ? '1 : rise[DELTA_W-1:0];
    fall_size = (fall[PATH_W-1:DELTA_W] != '0) ? '1 : fall[DELTA_W-1:0];
    return rise[PATH_W-1] ? fall_size : rise_size;
  endfunction

  // CANDIDATES
  logic [STATES-1:0][STATES-1:0][PATH_W-1:0] candidate;   // [target][source]

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      for (int s = 0; s < STATES; s++) begin
        candidate[t][s] = (first ? '0 : path_metric[s]) + PATH_W'(branch_metric[s][t]);
      end
    end
  end

  // PAIRWISE COMPARE
  // beats[t][a][b] for a < b: source a is at most source b, so ties go to the lower source.
  logic [STATES-1:0][STATES-1:0][STATES-1:0]              beats;
  logic [STATES-1:0][STATES-1:0][STATES-1:0][DELTA_W-1:0] span;   // [target][a][b], a < b

  always_comb begin
    beats = '0;
    span  = '0;
    for (int t = 0; t < STATES; t++) begin
      for (int a = 0; a < STATES; a++) begin
        for (int b = a + 1; b < STATES; b++) begin
          beats[t][a][b] = at_most(candidate[t][a], candidate[t][b]);
          span[t][a][b]  = saturated_size(candidate[t][a], candidate[t][b]);
        end
      end
    end
  end

  // SELECT
  logic [STATES-1:0][STATES-1:0] decision_next;
  logic [STATES-1:0][PATH_W-1:0] path_next;
  logic [STATES-1:0]             wrap_next;

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      for (int s = 0; s < STATES; s++) begin
        decision_next[t][s] = 1'b1;
        for (int o = 0; o < STATES; o++) begin
          if (o < s) begin
            decision_next[t][s] = decision_next[t][s] && !beats[t][o][s];
          end else if (o > s) begin
            decision_next[t][s] = decision_next[t][s] && beats[t][s][o];
          end
        end
      end

      path_next[t] = '0;
      wrap_next[t] = 1'b0;
      for (int s = 0; s < STATES; s++) begin
        path_next[t] = path_next[t] | (candidate[t][s] & {PATH_W{decision_next[t][s]}});
        wrap_next[t] = wrap_next[t] | (branch_wrap[s][t] & decision_next[t][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    path_metric   <= path_next;
    survivor_wrap <= wrap_next;
  end

  // DIFFERENCES TO THE SURVIVOR
  // Each source's candidate against the survivor of its target, zero for the survivor itself.
  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0] delta_next;   // [target][source]

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      for (int s = 0; s < STATES; s++) begin
        delta_next[t][s] = '0;
        for (int o = 0; o < STATES; o++) begin
          if (o != s) begin
            delta_next[t][s] = delta_next[t][s] | (span[t][(o < s) ? o : s][(o < s) ? s : o] & {DELTA_W{decision_next[t][o]}});
          end
        end
      end
    end
  end

  // BEST STATE
  // The same pairwise compare on the path metrics, ties to the lower state, and each state's
  // difference to the best.
  logic [STATES-1:0][STATES-1:0]              metric_beats;
  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0] metric_span;
  logic [STATES-1:0]                          best_next;     // one-hot
  logic [STATES-1:0][DELTA_W-1:0]             final_delta;   // [state]

  always_comb begin
    metric_beats = '0;
    metric_span  = '0;
    for (int a = 0; a < STATES; a++) begin
      for (int b = a + 1; b < STATES; b++) begin
        metric_beats[a][b] = at_most(path_metric[a], path_metric[b]);
        metric_span[a][b]  = saturated_size(path_metric[a], path_metric[b]);
      end
    end

    for (int s = 0; s < STATES; s++) begin
      best_next[s] = 1'b1;
      for (int o = 0; o < STATES; o++) begin
        if (o < s) begin
          best_next[s] = best_next[s] && !metric_beats[o][s];
        end else if (o > s) begin
          best_next[s] = best_next[s] && metric_beats[s][o];
        end
      end
    end

    for (int s = 0; s < STATES; s++) begin
      final_delta[s] = '0;
      for (int o = 0; o < STATES; o++) begin
        if (o != s) begin
          final_delta[s] = final_delta[s] | (metric_span[(o < s) ? o : s][(o < s) ? s : o] & {DELTA_W{best_next[o]}});
        end
      end
    end
  end

  // EXCHANGE SELECTS
  // In the cycle after the last step every state selects the best state's row against the
  // differences of the end states to the best. The exchange lowers the copy once more with
  // them, which settles the paths that end in the other three states. The next window may
  // already be in its first step here, but the exchange ignores the selects of head steps.
  always_ff @(posedge clk) begin
    for (int t = 0; t < STATES; t++) begin
      if (last) begin
        decision[t] <= best_next;
        delta[t]    <= final_delta;
      end else begin
        decision[t] <= decision_next[t];
        delta[t]    <= delta_next[t];
      end
    end
  end

endmodule
