// Saturating wrap, error and overrun counters of the lane.
module cnt_bank
  import mlse_pkg::*;
(
  input  logic                         lane_clk,
  input  logic                         lane_rst_n,     // after the reset synchronizer
  input  logic                         lane_clear,
  input  logic [ROWS-1:0]              res_valid,
  input  logic [ROWS-1:0][COUNT_W-1:0] res_wraps,
  input  logic [ROWS-1:0][COUNT_W-1:0] res_errors,
  input  logic [ROWS-1:0]              drop,
  output logic [31:0]                  count_wraps,
  output logic [31:0]                  count_errors,
  output logic [31:0]                  count_overruns
);

  localparam int STEP_W    = COUNT_W + $clog2(ROWS);
  localparam int OVERRUN_W = $clog2(ROWS + 1);

  logic                 clear_q;
  logic [STEP_W-1:0]    wrap_step;
  logic [STEP_W-1:0]    error_step;
  logic [OVERRUN_W-1:0] overrun_step;
  logic [STEP_W-1:0]    wrap_sum;
  logic [STEP_W-1:0]    error_sum;
  logic [OVERRUN_W-1:0] overrun_sum;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [STEP_W-1:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // INCREMENTS
  always_comb begin
    wrap_sum = '0;
    error_sum = '0;
    overrun_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (res_valid[r]) begin
        wrap_sum = wrap_sum + STEP_W'(res_wraps[r]);
        error_sum = error_sum + STEP_W'(res_errors[r]);
      end
      overrun_sum = overrun_sum + OVERRUN_W'(drop[r]);
    end
  end

  // The clear is registered with the increments, so a clear and a window in the
  // same cycle reach the counters together and the clear wins.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      clear_q <= 1'b0;
      wrap_step <= '0;
      error_step <= '0;
      overrun_step <= '0;
    end else begin
      clear_q <= lane_clear;
      wrap_step <= wrap_sum;
      error_step <= error_sum;
      overrun_step <= overrun_sum;
    end
  end

  // COUNTERS
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || clear_q) begin
      count_wraps <= '0;
      count_errors <= '0;
      count_overruns <= '0;
    end else begin
      count_wraps <= saturating_add(count_wraps, wrap_step);
      count_errors <= saturating_add(count_errors, error_step);
      count_overruns <= saturating_add(count_overruns, STEP_W'(overrun_step));
    end
  end

endmodule
