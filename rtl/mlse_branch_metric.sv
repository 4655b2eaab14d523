// Branch metrics and wrap choices of one sample over the sixteen branches.
module mlse_branch_metric
  import mlse_pkg::*;
#(
  localparam int METRIC_W = 9
) (
  input  logic                                     clk,
  input  logic [ALPHA_W-1:0]                       alpha,
  input  logic [SAMPLE_W-1:0]                      sample,         // buffer read, not registered
  output logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] branch_metric,   // [source][target]
  output logic [STATES-1:0][STATES-1:0]               branch_wrap      // [source][target]
);

  localparam int WRAPS = 3;

  // Scaled previous level (alpha * (L(s) + 8m) + 8) >>> 4, kept to six bits because every
  // use wraps there.
  function automatic logic [SAMPLE_W-1:0] scaled_level(input logic [ALPHA_W-1:0] a, input logic signed [4:0] level);
    logic signed [12:0] product;
    product = signed'(13'(a)) * 13'(level) + 13'sd8;
    return SAMPLE_W'(product >>> 4);
  endfunction

  // SAMPLE LESS SCALED PREVIOUS LEVEL
  // Taken in the read stage, one subtraction per source and wrap, shared by the four targets.
  logic [STATES-1:0][WRAPS-1:0][SAMPLE_W-1:0] base;   // [source][wrap + 1]

  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      for (int m = 0; m < WRAPS; m++) begin
        base[s][m] <= sample - scaled_level(alpha, 5'(2 * s - 3 + 8 * (m - 1)));
      end
    end
  end

  // DISTANCES AND WRAP CHOICE
  logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] metric_next;
  logic [STATES-1:0][STATES-1:0]               wrap_next;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int t = 0; t < STATES; t++) begin
        logic [SAMPLE_W-1:0]   distance;
        logic [SAMPLE_W-1:0]   magnitude [WRAPS];
        logic [SAMPLE_W-1:0]   nearest;
        logic [2*SAMPLE_W-1:0] square;

        for (int m = 0; m < WRAPS; m++) begin
          distance = base[s][m] - SAMPLE_W'(8 * (2 * t - 3));
          magnitude[m] = distance[SAMPLE_W-1] ? -distance : distance;
        end

        // Ties keep wrap 0 first, then -1, then +1.
        nearest = magnitude[1];
        wrap_next[s][t] = 1'b0;
        if (magnitude[0] < nearest) begin
          nearest = magnitude[0];
          wrap_next[s][t] = 1'b1;
        end
        if (magnitude[2] < nearest) begin
          nearest = magnitude[2];
          wrap_next[s][t] = 1'b1;
        end

        square = (2*SAMPLE_W)'(nearest) * (2*SAMPLE_W)'(nearest);
        metric_next[s][t] = METRIC_W'(square >> 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    branch_metric <= metric_next;
    branch_wrap   <= wrap_next;
  end

endmodule
