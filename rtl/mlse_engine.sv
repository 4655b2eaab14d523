// Four-state soft-output trellis engine that works one window at a time.
module mlse_engine
  import mlse_pkg::*;
#(
  localparam int STEP_W   = $clog2(WIN_LEN),
  localparam int METRIC_W = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CAPTURE
  input  logic                   capture,
  input  logic [ALPHA_W-1:0]     capture_alpha,
  input  logic [WIN_SMP_W-1:0]   capture_samples,
  output logic                   busy,

  // RESULT
  output logic                                        res_valid,
  output logic [WIN_PAYLOAD-1:0][1:0]                 res_bits,          // [position][b1 b0]
  output logic [WIN_PAYLOAD-1:0][1:0][REL_W-1:0]      res_reliability,
  output logic [COUNT_W-1:0]                          res_wraps,
  output logic [COUNT_W-1:0]                          res_errors
);

  // READ CONTROL
  logic               read_valid;
  logic [STEP_W-1:0]  read_index;
  logic               read_last;

  assign read_last = read_valid && (read_index == STEP_W'(WIN_LEN - 1));
  assign busy      = read_valid && !read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
    end else if (capture) begin
      read_valid <= 1'b1;
      read_index <= '0;
    end else if (read_last) begin
      read_valid <= 1'b0;
    end else if (read_valid) begin
      read_index <= read_index + 1'b1;
    end
  end

  // STAGE PIPELINE
  logic metric_valid;
  logic acs_valid;
  logic exchange_valid;
  logic metric_last;
  logic acs_last;
  logic exchange_last;
  logic result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid   <= 1'b0;
      acs_valid      <= 1'b0;
      exchange_valid <= 1'b0;
      metric_last    <= 1'b0;
      acs_last       <= 1'b0;
      exchange_last  <= 1'b0;
      result_ready   <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      metric_valid   <= read_valid;
      acs_valid      <= metric_valid;
      exchange_valid <= acs_valid;
      metric_last    <= read_last;
      acs_last       <= metric_last;
      exchange_last  <= acs_last;
      result_ready   <= exchange_last;
      res_valid      <= result_ready;
    end
  end

  // CLOCK GATES
  // The window buffer loads only at a capture. The exchange rows and path counts run only on
  // payload and tail steps and the final copy, so they still hold a finished window while the
  // next one goes through its head steps, and the result is read from them without a result
  // register.
  logic engine_on;
  logic engine_clk;
  logic buffer_clk;
  logic rows_on;
  logic rows_clk;

  assign engine_on = capture || read_valid || metric_last || acs_last || exchange_last;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_on),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_on),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  // WINDOW BUFFER
  logic [WIN_SMP_W-1:0] window;
  logic [ALPHA_W-1:0]   alpha;

  always_ff @(posedge buffer_clk) begin
    window <= capture_samples;
    alpha  <= capture_alpha;
  end

  // SAMPLE READ AND BRANCH METRICS
  // The window's alpha stays in the buffer until the next capture, which comes after the
  // last read, so the read stage can scale with it directly.
  logic [SAMPLE_W-1:0] sample;
  logic [STEP_W-1:0]   metric_index;

  assign sample = window[SAMPLE_W * read_index +: SAMPLE_W];

  always_ff @(posedge engine_clk) begin
    metric_index <= read_index;
  end

  logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] branch_metric;
  logic [STATES-1:0][STATES-1:0]               branch_wrap;

  mlse_branch_metric u_branch_metric (
    .clk           (engine_clk),
    .alpha         (alpha),
    .sample        (sample),
    .branch_metric (branch_metric),
    .branch_wrap   (branch_wrap)
  );

  logic              acs_first;
  logic [STEP_W-1:0] acs_index;

  always_ff @(posedge engine_clk) begin
    acs_first <= (metric_index == '0);
    acs_index <= metric_index;
  end

  // ADD COMPARE SELECT
  logic [STATES-1:0][STATES-1:0]              decision;
  logic [STATES-1:0][STATES-1:0][DELTA_W-1:0] delta;
  logic [STATES-1:0]                          survivor_wrap;

  mlse_acs u_acs (
    .clk           (engine_clk),
    .first         (acs_first),
    .last          (exchange_last),
    .branch_metric (branch_metric),
    .branch_wrap   (branch_wrap),
    .decision      (decision),
    .delta         (delta),
    .survivor_wrap (survivor_wrap)
  );

  // SLICER
  logic [STATES-1:0][STATES-1:0] slicer;

  mlse_slicer u_slicer (
    .clk           (engine_clk),
    .branch_metric (branch_metric),
    .nearest       (slicer)
  );

  // REGISTER EXCHANGE
  logic [STEP_W-1:0] exchange_index;

  always_ff @(posedge engine_clk) begin
    exchange_index <= acs_index;
  end

  assign rows_on = (exchange_valid && (exchange_index >= STEP_W'(WIN_HEAD))) || result_ready;

  mlse_exchange u_exchange (
    .clk                (rows_clk),
    .step               (exchange_index),
    .final_step         (result_ready),
    .decision           (decision),
    .delta              (delta),
    .survivor_wrap      (survivor_wrap),
    .slicer             (slicer),
    .result_bits        (res_bits),
    .result_reliability (res_reliability),
    .result_wraps       (res_wraps),
    .result_errors      (res_errors)
  );

endmodule
