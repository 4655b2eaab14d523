// Register exchange of survivor bits, bit reliabilities and path counts.
module mlse_exchange
  import mlse_pkg::*;
#(
  localparam int STEP_W = $clog2(WIN_LEN)
) (
  input  logic                                                  clk,
  input  logic [STEP_W-1:0]                                     step,
  input  logic                                                  final_step,
  input  logic [STATES-1:0][STATES-1:0]                         decision,        // [target][source], one-hot
  input  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0]            delta,           // [target][source]
  input  logic [STATES-1:0]                                     survivor_wrap,   // [target]
  input  logic [STATES-1:0][STATES-1:0]                         slicer,          // [source][target]
  output logic [WIN_PAYLOAD-1:0][1:0]                           result_bits,     // [position][b1 b0]
  output logic [WIN_PAYLOAD-1:0][1:0][REL_W-1:0]                result_reliability,
  output logic [COUNT_W-1:0]                                    result_wraps,
  output logic [COUNT_W-1:0]                                    result_errors
);

  // Gray bits of a state: b1 = u[1], b0 = u[1] ^ u[0].
  function automatic logic state_bit(input logic [1:0] state, input logic b);
    return b ? state[1] : (state[1] ^ state[0]);
  endfunction

  // ROWS
  logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0]            survivor_bit;   // [state][position][b1 b0]
  logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0][DELTA_W-1:0] reliability;
  logic [STATES-1:0][COUNT_W-1:0]                     wrap_count;
  logic [STATES-1:0][COUNT_W-1:0]                     error_count;

  assign result_bits = survivor_bit[0];

  // Reliabilities are kept in metric units and quantized only here.
  for (genvar p = 0; p < WIN_PAYLOAD; p++) begin : g_result
    for (genvar b = 0; b < 2; b++) begin : g_bit
      assign result_reliability[p][b] = reliability[0][p][b][DELTA_W-1 -: REL_W];
    end
  end
  assign result_wraps       = wrap_count[0];
  assign result_errors      = error_count[0];

  // FINAL STEP
  // After the last trellis step the selects copy the best state's row into every row, lowered
  // against the other end states, so the result is read from row 0 and needs no wide select.
  // Only the payload write and the counts need to know.
  logic trellis_step;

  assign trellis_step = !final_step;

  // EXCHANGE AND PAYLOAD WRITE
  // Every source bids for each position: its difference to the survivor alone where its bit
  // differs from the survivor's, and that difference plus its own reliability where the bits
  // agree. The survivor's own bid is its reliability.
  logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0]              bit_next;
  logic [STATES-1:0][WIN_PAYLOAD-1:0][1:0][DELTA_W-1:0] rel_next;

  always_comb begin
    for (int p = 0; p < WIN_PAYLOAD; p++) begin
      for (int b = 0; b < 2; b++) begin
        logic [STATES-1:0]              column;
        logic                           kept_bit;
        logic [STATES-1:0][DELTA_W-1:0] bid;
        logic [DELTA_W-1:0]             low_pair;
        logic [DELTA_W-1:0]             high_pair;

        for (int s = 0; s < STATES; s++) begin
          column[s] = survivor_bit[s][p][b];
        end

        for (int t = 0; t < STATES; t++) begin
          kept_bit = |(decision[t] & column);

          for (int s = 0; s < STATES; s++) begin
            logic [DELTA_W:0] sum;
            sum = (DELTA_W+1)'(delta[t][s]) + (DELTA_W+1)'(reliability[s][p][b] & {DELTA_W{column[s] == kept_bit}});
            bid[s] = sum[DELTA_W] ? '1 : sum[DELTA_W-1:0];
          end

          low_pair  = (bid[1] < bid[0]) ? bid[1] : bid[0];
          high_pair = (bid[3] < bid[2]) ? bid[3] : bid[2];

          bit_next[t][p][b] = kept_bit;
          rel_next[t][p][b] = (high_pair < low_pair) ? high_pair : low_pair;

          if (trellis_step && step == STEP_W'(p + WIN_HEAD)) begin
            bit_next[t][p][b] = state_bit(2'(t), 1'(b));
            rel_next[t][p][b] = '1;
          end
        end
      end
    end
  end

  // PATH COUNTS
  // The clock stops during the head steps, where every count stays zero, so the counts start
  // over at the first payload step.
  logic                             first;
  logic                             count_wraps;
  logic                             count_errors;
  logic [STATES-1:0]                slicer_agrees;   // [target]
  logic [STATES-1:0][COUNT_W-1:0]   wrap_next;
  logic [STATES-1:0][COUNT_W-1:0]   error_next;

  assign first        = trellis_step && (step == STEP_W'(WIN_HEAD));
  assign count_wraps  = trellis_step && (step >= STEP_W'(WIN_HEAD + 1)) && (step <= STEP_W'(WIN_HEAD + WIN_PAYLOAD));
  assign count_errors = trellis_step && (step >= STEP_W'(WIN_HEAD)) && (step <= STEP_W'(WIN_HEAD + WIN_PAYLOAD - 1));

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      wrap_next[t]     = '0;
      error_next[t]    = '0;
      slicer_agrees[t] = 1'b0;
      for (int s = 0; s < STATES; s++) begin
        slicer_agrees[t] = slicer_agrees[t] | (slicer[s][t] & decision[t][s]);
      end
      if (!first) begin
        for (int s = 0; s < STATES; s++) begin
          wrap_next[t]  = wrap_next[t]  | (wrap_count[s]  & {COUNT_W{decision[t][s]}});
          error_next[t] = error_next[t] | (error_count[s] & {COUNT_W{decision[t][s]}});
        end
      end
      wrap_next[t]  = wrap_next[t]  + COUNT_W'(count_wraps && survivor_wrap[t]);
      error_next[t] = error_next[t] + COUNT_W'(count_errors && !slicer_agrees[t]);
    end
  end

  always_ff @(posedge clk) begin
    survivor_bit <= bit_next;
    reliability  <= rel_next;
    wrap_count   <= wrap_next;
    error_count  <= error_next;
  end

endmodule
