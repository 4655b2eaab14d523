// Register exchange of survivor bits, bit reliabilities and path counts.
module mlse_exchange
  import mlse_pkg::*;
#(
  localparam int STEP_W = $clog2(WIN_LEN)
) (
  input  logic                                                  clk,
  input  logic [STEP_W-1:0]                                     step,
  input  logic [STATES-1:0][STATES-1:0]                         decision,        // [target][source], one-hot
  input  logic [STATES-1:0][STATES-1:0][REL_W-1:0]              delta,           // [target][source]
  input  logic [STATES-1:0]                                     survivor_wrap,   // [target]
  input  logic [1:0]                                            slicer,
  output logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0]               survivor_bit,    // [state][position][b1 b0]
  output logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0][REL_W-1:0]    reliability,
  output logic [STATES-1:0][COUNT_W-1:0]                        wrap_count,
  output logic [STATES-1:0][COUNT_W-1:0]                        error_count
);

  localparam int PATTERNS = 2 ** (STATES - 1);

  // Gray bits of a state: b1 = u[1], b0 = u[1] ^ u[0].
  function automatic logic state_bit(input logic [1:0] state, input logic b);
    return b ? state[1] : (state[1] ^ state[0]);
  endfunction

  // OTHER-BIT MINIMA
  // other_min[t][j] is the smallest difference into state t among the sources whose bit
  // differs from the survivor's, for column pattern j (sources 0 to 2 relative to source 3).
  logic [STATES-1:0][PATTERNS-1:0][REL_W-1:0] other_min;

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      for (int j = 0; j < PATTERNS; j++) begin
        logic [STATES-1:0] pattern;
        logic              survivor;
        pattern = STATES'(j);
        survivor = |(decision[t] & pattern);
        other_min[t][j] = '1;
        for (int s = 0; s < STATES; s++) begin
          if (pattern[s] != survivor && delta[t][s] < other_min[t][j]) begin
            other_min[t][j] = delta[t][s];
          end
        end
      end
    end
  end

  // EXCHANGE AND PAYLOAD WRITE
  logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0]            bit_next;
  logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0][REL_W-1:0] rel_next;

  always_comb begin
    for (int p = 0; p < WIN_PAYLOAD; p++) begin
      for (int b = 0; b < 2; b++) begin
        logic [STATES-1:0]     column;
        logic [STATES-2:0]     pattern;
        logic [REL_W-1:0]      kept;
        logic [REL_W-1:0]      other;

        for (int s = 0; s < STATES; s++) begin
          column[s] = survivor_bit[s][p][b];
        end
        pattern = column[STATES-2:0] ^ {(STATES-1){column[STATES-1]}};

        for (int t = 0; t < STATES; t++) begin
          kept = '0;
          for (int s = 0; s < STATES; s++) begin
            kept = kept | (reliability[s][p][b] & {REL_W{decision[t][s]}});
          end
          other = other_min[t][pattern];

          bit_next[t][p][b] = |(decision[t] & column);
          rel_next[t][p][b] = (other < kept) ? other : kept;

          if (step == STEP_W'(p + WIN_HEAD)) begin
            bit_next[t][p][b] = state_bit(2'(t), 1'(b));
            rel_next[t][p][b] = '1;
          end
        end
      end
    end
  end

  // PATH COUNTS
  logic                             first;
  logic                             count_wraps;
  logic                             count_errors;
  logic [STATES-1:0][COUNT_W-1:0]   wrap_next;
  logic [STATES-1:0][COUNT_W-1:0]   error_next;

  assign first        = (step == '0);
  assign count_wraps  = (step >= STEP_W'(WIN_HEAD + 1)) && (step <= STEP_W'(WIN_HEAD + WIN_PAYLOAD));
  assign count_errors = (step >= STEP_W'(WIN_HEAD)) && (step <= STEP_W'(WIN_HEAD + WIN_PAYLOAD - 1));

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      wrap_next[t]  = '0;
      error_next[t] = '0;
      if (!first) begin
        for (int s = 0; s < STATES; s++) begin
          wrap_next[t]  = wrap_next[t]  | (wrap_count[s]  & {COUNT_W{decision[t][s]}});
          error_next[t] = error_next[t] | (error_count[s] & {COUNT_W{decision[t][s]}});
        end
      end
      wrap_next[t]  = wrap_next[t]  + COUNT_W'(count_wraps && survivor_wrap[t]);
      error_next[t] = error_next[t] + COUNT_W'(count_errors && (slicer != 2'(t)));
    end
  end

  always_ff @(posedge clk) begin
    survivor_bit <= bit_next;
    reliability  <= rel_next;
    wrap_count   <= wrap_next;
    error_count  <= error_next;
  end

endmodule
