// Add-compare-select of the four-state trellis, with metric differences and best state.
module mlse_acs
  import mlse_pkg::*;
#(
  localparam int METRIC_W = 9,
  localparam int PATH_W   = 11,
  localparam int LOSERS   = STATES - 1
) (
  input  logic                                        clk,
  input  logic                                        first,
  input  logic                                        last,            // the cycle after the last step
  input  logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] branch_metric,   // [source][target]
  input  logic [STATES-1:0][STATES-1:0]               branch_wrap,     // [source][target]
  output logic [STATES-1:0][STATES-1:0]               decision,        // [target][source], one-hot
  output logic [STATES-1:0][LOSERS-1:0][STATES-1:0]   loser,           // [target][rank][source], one-hot
  output logic [STATES-1:0][LOSERS-1:0][REL_W-1:0]    loser_delta,     // [target][rank]
  output logic [STATES-1:0]                           survivor_wrap    // [target]
);

  // Path metrics wrap modulo 2^PATH_W. Their spread stays within 256 and a candidate's within
  // 512, so the sign of a difference orders them exactly.
  logic [STATES-1:0][PATH_W-1:0] path_metric;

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
  // The compare forms a - b - 1, whose sign alone is that decision. The size of a - b is then
  // the complement on a negative side and one more on the other, which saves the negation.
  logic [STATES-1:0][STATES-1:0][STATES-1:0]            beats;
  logic [STATES-1:0][STATES-1:0][STATES-1:0][REL_W-1:0] quarter;

  always_comb begin
    beats   = '0;
    quarter = '0;
    for (int t = 0; t < STATES; t++) begin
      for (int a = 0; a < STATES; a++) begin
        for (int b = a + 1; b < STATES; b++) begin
          logic [PATH_W-1:0] less;
          logic [PATH_W-1:0] folded;
          logic [REL_W:0]    rounded;
          less = candidate[t][a] + ~candidate[t][b];
          folded = less ^ {PATH_W{less[PATH_W-1]}};
          rounded = (REL_W+1)'(folded[REL_W+1:2]) + (REL_W+1)'(!less[PATH_W-1] && less[1:0] == 2'b11);
          beats[t][a][b] = less[PATH_W-1];
          quarter[t][a][b] = (folded[PATH_W-1:REL_W+2] != '0 || rounded[REL_W]) ? '1 : rounded[REL_W-1:0];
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

  // LOSER RANKING
  // The losers into each state are ranked by their candidates, ties to the lower source. Their
  // differences rise with the rank, so the exchange takes the first loser with the other bit.
  logic [STATES-1:0][LOSERS-1:0][STATES-1:0] loser_next;
  logic [STATES-1:0][LOSERS-1:0][REL_W-1:0]  loser_delta_next;

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      for (int s = 0; s < STATES; s++) begin
        logic [1:0] place;
        place = '0;
        for (int o = 0; o < STATES; o++) begin
          if (o < s) begin
            place = place + 2'(beats[t][o][s]);
          end else if (o > s) begin
            place = place + 2'(!beats[t][s][o]);
          end
        end
        for (int k = 0; k < LOSERS; k++) begin
          loser_next[t][k][s] = (place == 2'(k + 1));
        end
      end

      for (int k = 0; k < LOSERS; k++) begin
        loser_delta_next[t][k] = '0;
        for (int a = 0; a < STATES; a++) begin
          for (int b = a + 1; b < STATES; b++) begin
            logic pair;
            pair = (decision_next[t][a] && loser_next[t][k][b]) || (decision_next[t][b] && loser_next[t][k][a]);
            loser_delta_next[t][k] = loser_delta_next[t][k] | (quarter[t][a][b] & {REL_W{pair}});
          end
        end
      end
    end
  end

  // BEST STATE
  logic [1:0] best_next;

  always_comb begin
    logic signed [PATH_W-1:0] lead;
    best_next = 2'd0;
    for (int s = 1; s < STATES; s++) begin
      lead = signed'(path_metric[s] - path_metric[best_next]);
      if (lead < 0) begin
        best_next = 2'(s);
      end
    end
  end

  // EXCHANGE SELECTS
  // In the cycle after the last step every state selects the best state's row, and so does
  // every rank, so no loser holds the other bit and nothing is lowered. This is the
  // exchange's final copy. The next window may already be in its first step here, but the
  // exchange ignores the selects of head steps.
  always_ff @(posedge clk) begin
    for (int t = 0; t < STATES; t++) begin
      if (last) begin
        decision[t] <= STATES'(1 << best_next);
        for (int k = 0; k < LOSERS; k++) begin
          loser[t][k] <= STATES'(1 << best_next);
        end
      end else begin
        decision[t] <= decision_next[t];
        loser[t]    <= loser_next[t];
      end
    end
    loser_delta <= loser_delta_next;
  end

endmodule
