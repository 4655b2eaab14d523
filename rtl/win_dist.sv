// Window cut and round-robin distribution onto the two row lanes.
module win_dist
  import mlse_pkg::*;
#(
  localparam int TAIL_W = (mlse_pkg::WIN_LEN - 1 - mlse_pkg::BEAT_SAMPLES) * mlse_pkg::SAMPLE_W
)
(
  input  logic                                lane_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                beat_valid,
  input  logic [SMP_W-1:0]                    beat_data,
  input  logic [SMP_W-1:0]                    newer_beat,
  input  logic [TAIL_W-1:0]                   older_tail,

  input  logic [ALPHA_W-1:0]                  lane_alpha,
  input  logic [SCALE_W-1:0]                  lane_scale,
  input  logic [ENGINES-1:0]                  lane_enable,

  output logic [ROWS-1:0]                     win_valid,
  output logic [ROWS-1:0][HOPS_W-1:0]         win_hops,
  output logic [ROWS-1:0][ENGINE_W-1:0]       win_engine,
  output logic [ROWS-1:0][ALPHA_W-1:0]        win_alpha,
  output logic [ROWS-1:0][WIN_SMP_W-1:0]      win_samples,

  output logic [ROWS-1:0]                     slot_drop,
  output logic [SCALE_W-1:0]                  slot_scale
);

  localparam int BUFFER_SYMS  = WIN_LEN - 1 + BEAT_SAMPLES;   // from the first symbol of a window ending at position 0
  localparam int FIRST_END    = WIN_LEN - WIN_HEAD - 1;           // last symbol of window 0
  localparam int BUSY_W       = $clog2(ENGINE_BUSY);
  localparam int INDEX_W      = HOPS_W + ENGINE_W;

  // Launch register, window lane and engine, one result hop per tile.
  localparam int RESULT_DELAY = 1 + ENGINE_LATENCY + COLS;

  // WINDOW ENDS
  logic [4:0] end_position;   // position of the next window end in the beat now in the input register
  logic       end_row;        // row of that window
  logic       window_end;
  logic       window_pair;

  assign window_end  = beat_valid && end_position < 5'(BEAT_SAMPLES);
  assign window_pair = beat_valid && end_position == 5'd0;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      end_position <= 5'(FIRST_END);
      end_row      <= 1'b0;
    end else if (beat_valid) begin
      if (window_pair) begin
        end_position <= 5'(WIN_PAYLOAD - 1);
      end else if (window_end) begin
        end_position <= end_position - 5'd1;
        end_row      <= !end_row;
      end else begin
        end_position <= end_position - 5'(BEAT_SAMPLES);
      end
    end
  end

  // WINDOW CUT
  logic [BUFFER_SYMS*SAMPLE_W-1:0] buffer;
  logic [WIN_SMP_W-1:0]            cut_window;
  logic [WIN_SMP_W-1:0]            tail_window;

  assign buffer = {beat_data, newer_beat, older_tail};

  symbol_shifter #(
    .SYMBOL_W (SAMPLE_W),
    .IN_SYMS  (BUFFER_SYMS),
    .OUT_SYMS (WIN_LEN),
    .OFFSET_W (5)
  ) u_cut (
    .data_in  (buffer),
    .offset   (end_position),
    .data_out (cut_window)
  );

  // The second window of a pair always ends on the last symbol of the beat.
  assign tail_window = buffer[BUFFER_SYMS*SAMPLE_W-1 -: WIN_SMP_W];

  // ROW LANES
  logic [ROWS-1:0] drop;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                              want;
    logic                              launch;
    logic [ROW_ENGINES-1:0]            enable;       // by round-robin index 4*e + col
    logic [ROW_ENGINES-1:0]            start_mask;   // engines at or after the pointer
    logic [ROW_ENGINES-1:0]            available;    // enabled and free
    logic [ROW_ENGINES-1:0]            upper;
    logic [ROW_ENGINES-1:0]            upper_below;  // upper less one, shared by both masks
    logic [ROW_ENGINES-1:0]            lowest_below;
    logic [ROW_ENGINES-1:0]            through;      // engines up to and including the target
    logic [ROW_ENGINES-1:0]            target;
    logic [ROW_ENGINES-1:0]            launched;     // target of the previous cycle's launch
    logic [ROW_ENGINES-1:0]            busy;         // count not zero
    logic [ROW_ENGINES-1:0][BUSY_W-1:0] busy_count;
    logic [INDEX_W-1:0]                target_index;
    logic                              launch_clk;
    logic [HOPS_W-1:0]                 hops;
    logic [ENGINE_W-1:0]               engine;
    logic [ALPHA_W-1:0]                alpha;
    logic [WIN_SMP_W-1:0]              samples;

    assign want = (window_end && end_row == 1'(row)) || (window_pair && end_row != 1'(row));

    // enables in round-robin order
    for (genvar index = 0; index < ROW_ENGINES; index++) begin : g_enable
      localparam int TILE = COLS * row + index % COLS;

      assign enable[index] = lane_enable[ENGINES_PER_TILE * TILE + index / COLS];
    end

    // first free enabled engine at or after the pointer
    // The searches with and without the wrap run side by side, and the OR of upper only
    // selects between them, so that it stays out of the carry chains.
    assign available    = enable & ~busy & ~launched;
    assign upper        = available & start_mask;
    assign upper_below  = upper - 1'b1;
    assign lowest_below = available - 1'b1;
    assign through      = (|upper) ? upper ^ upper_below : available ^ lowest_below;
    assign target       = (|upper) ? upper & ~upper_below : available & ~lowest_below;

    always_comb begin
      target_index = '0;
      for (int index = 0; index < ROW_ENGINES; index++) begin
        if (target[index]) begin
          target_index = target_index | INDEX_W'(index);
        end
      end
    end

    assign launch    = want && |available;
    assign drop[row] = want && !launch;

    // pointer, held on a drop
    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        start_mask <= '1;
      end else if (launch) begin
        start_mask <= ~through;
      end
    end

    // busy engines
    // The counters load from launched one cycle after the launch, so that no counter sits
    // behind the search, and start one lower to free the engine 36 cycles after its launch.
    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        launched <= '0;
      end else begin
        launched <= launch ? target : '0;
      end
    end

    for (genvar index = 0; index < ROW_ENGINES; index++) begin : g_busy
      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          busy[index] <= 1'b0;
          busy_count[index] <= '0;
        end else if (launched[index]) begin
          busy[index] <= 1'b1;
          busy_count[index] <= BUSY_W'(ENGINE_BUSY - 2);
        end else if (busy[index]) begin
          busy[index] <= busy_count[index] != BUSY_W'(1);
          busy_count[index] <= busy_count[index] - 1'b1;
        end
      end
    end

    // launch register
    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        win_valid[row] <= 1'b0;
      end else begin
        win_valid[row] <= launch;
      end
    end

    clock_gate u_launch_gate (
      .clk         (lane_clk),
      .enable      (launch),
      .test_enable (scan_en),
      .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      hops    <= target_index[HOPS_W-1:0];
      engine  <= target_index[HOPS_W +: ENGINE_W];
      alpha   <= lane_alpha;
      samples <= (end_row == 1'(row)) ? cut_window : tail_window;
    end

    assign win_hops[row]    = hops;
    assign win_engine[row]  = engine;
    assign win_alpha[row]   = alpha;
    assign win_samples[row] = samples;
  end

  // FLAGS TO THE REASSEMBLY
  delay_line #(
    .WIDTH    (ROWS),
    .DEPTH    (RESULT_DELAY),
    .CLEAR    (1'b1)
  ) u_drop_delay (
    .clk      (lane_clk),
    .rst_n    (rst_n),
    .data_in  (drop),
    .data_out (slot_drop)
  );

  delay_line #(
    .WIDTH    (SCALE_W),
    .DEPTH    (RESULT_DELAY),
    .CLEAR    (1'b0)
  ) u_scale_delay (
    .clk      (lane_clk),
    .rst_n    (rst_n),
    .data_in  (lane_scale),
    .data_out (slot_scale)
  );

endmodule
