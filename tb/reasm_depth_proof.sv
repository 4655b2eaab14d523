// Depth of the reassembly behind the distributor, with the tiles reduced to their fixed latency.
module reasm_depth_proof
  import mlse_pkg::*;
#(
  parameter  int AHEAD_LIMIT  = 3,   // windows the reassembly may hold
  parameter  bit STATE_LEMMAS = 1,   // off for a search of counterexamples
  parameter  bit TILE_LATE    = 1,   // the tiles take the lane reset one edge late, as they do
  parameter  bit LONG_RESET   = 1,   // a lane reset lasts at least two cycles
  localparam int TAIL_W       = (WIN_LEN - 1 - BEAT_SAMPLES) * SAMPLE_W
) (
  input  logic                           lane_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           beat_valid,
  input  logic [SMP_W-1:0]               beat_data,
  input  logic [SMP_W-1:0]               newer_beat,
  input  logic [TAIL_W-1:0]              older_tail,
  input  logic [ALPHA_W-1:0]             lane_alpha,
  input  logic [SCALE_W-1:0]             lane_scale,
  input  logic [ENGINES-1:0]             lane_enable,
  input  logic [ROWS-1:0]                res_valid,
  input  logic [ROWS-1:0][RES_LLR_W-1:0] res_llr
);

  // DISTRIBUTOR
  logic [ROWS-1:0]                win_valid;
  logic [ROWS-1:0][HOPS_W-1:0]    win_hops;
  logic [ROWS-1:0][ENGINE_W-1:0]  win_engine;
  logic [ROWS-1:0][ALPHA_W-1:0]   win_alpha;
  logic [ROWS-1:0][WIN_SMP_W-1:0] win_samples;
  logic [ROWS-1:0]                slot_drop;
  logic [SCALE_W-1:0]             slot_scale;

  win_dist u_win_dist (
    .lane_clk    (lane_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .newer_beat  (newer_beat),
    .older_tail  (older_tail),
    .lane_alpha  (lane_alpha),
    .lane_scale  (lane_scale),
    .lane_enable (lane_enable),
    .win_valid   (win_valid),
    .win_hops    (win_hops),
    .win_engine  (win_engine),
    .win_alpha   (win_alpha),
    .win_samples (win_samples),
    .slot_drop   (slot_drop),
    .slot_scale  (slot_scale)
  );

  // REASSEMBLY
  logic                 llr_valid;
  logic [LLR_BUS_W-1:0] llr_data;

  llr_reasm u_llr_reasm (
    .lane_clk   (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_llr    (res_llr),
    .slot_drop  (slot_drop),
    .slot_scale (slot_scale),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data)
  );

  // TILE ROWS
  // A launched window's result leaves the east tile ENGINE_LATENCY + COLS cycles after it
  // leaves the launch register, whichever tile and engine take it. Each tile registers the
  // lane reset once before its lanes and engines take it (mlse_tile, edge reset register),
  // so this model drops the windows in flight one edge after the distributor and the
  // reassembly enter reset, and keeps them one edge longer when the reset ends.
  localparam int TILE_DELAY = ENGINE_LATENCY + COLS;

  logic            tile_rst_n;
  logic [ROWS-1:0] result_due;

  always_ff @(posedge lane_clk) begin
    tile_rst_n <= rst_n;
  end

  delay_line #(
    .WIDTH    (ROWS),
    .DEPTH    (TILE_DELAY),
    .CLEAR    (1'b1)
  ) u_results (
    .clk      (lane_clk),
    .rst_n    (TILE_LATE ? tile_rst_n : rst_n),
    .data_in  (win_valid),
    .data_out (result_due)
  );

  // ASSUMPTIONS
  // started is high from the second cycle on, tiles_clear once the tiles' delay has been
  // cleared by a reset edge, and reset_began in the cycle after a reset's first cycle.
  logic started     = 1'b0;
  logic tiles_clear = 1'b0;
  logic reset_began = 1'b0;
  logic last_rst_n  = 1'b1;

  always_ff @(posedge lane_clk) begin
    started     <= 1'b1;
    last_rst_n  <= rst_n;
    reset_began <= !rst_n && last_rst_n;
    if (!(TILE_LATE ? tile_rst_n : rst_n)) begin
      tiles_clear <= 1'b1;
    end
  end

  always_comb begin
    // Every run starts in lane reset, and later resets may come at any time.
    if (!started) begin
      assume (!rst_n);
    end

    // A lane reset lasts at least two cycles, the first one included. The specification's
    // minimum is 40 lane_clk cycles, and the synchronizer keeps that length.
    if (LONG_RESET && reset_began) begin
      assume (!rst_n);
    end

    // Functional mode, in which the mutant draw runs the bench.
    assume (!scan_en);

    // Every engine takes ENGINE_LATENCY and every tile one hop, and a lane reset loses the windows in flight.
    assume (res_valid == result_due);
  end

  // WINDOWS IN FLIGHT
  // The distributor's window-end state is kept along the drop line, so that each stage of
  // the lines can be tied to the state that cut its window.
  localparam int FLIGHT     = 1 + TILE_DELAY;
  localparam int FIRST_END  = WIN_LEN - WIN_HEAD - 1;

  typedef struct packed {
    logic       valid;
    logic [4:0] position;
    logic       row;
  } cut_state_t;

  function automatic logic [ROWS-1:0] wanted(input cut_state_t state);
    logic window_end;
    logic window_pair;

    window_end  = state.valid && state.position < 5'(BEAT_SAMPLES);
    window_pair = state.valid && state.position == 5'd0;
    for (int row = 0; row < ROWS; row++) begin
      wanted[row] = (window_end && state.row == 1'(row)) || (window_pair && state.row != 1'(row));
    end
  endfunction

  function automatic logic [5:0] after(input cut_state_t state);
    if (!state.valid) begin
      return {state.position, state.row};
    end
    if (state.position == 5'd0) begin
      return {5'(WIN_PAYLOAD - 1), state.row};
    end
    if (state.position < 5'(BEAT_SAMPLES)) begin
      return {state.position - 5'd1, !state.row};
    end
    return {state.position - 5'(BEAT_SAMPLES), state.row};
  endfunction

  cut_state_t [FLIGHT-1:0] history;
  cut_state_t              now_state;

  assign now_state = '{valid: beat_valid, position: u_win_dist.end_position, row: u_win_dist.end_row};

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      history <= {FLIGHT{cut_state_t'{valid: 1'b0, position: 5'(FIRST_END), row: 1'b0}}};
    end else begin
      history <= {history[FLIGHT-2:0], now_state};
    end
  end

  // launches and drops of the same age
  logic [FLIGHT-1:0][ROWS-1:0] launched;
  logic [FLIGHT-1:0][ROWS-1:0] dropped;

  assign launched[0] = win_valid;
  assign dropped     = u_win_dist.u_drop_delay.stages;

  assign launched[FLIGHT-1:1] = u_results.stages;

  // REASSEMBLY STATE
  // Take the stream as far as the distributor had read it FLIGHT cycles ago. Its symbols
  // beyond the first symbol of the next output beat number WIN_PAYLOAD * ahead + FIRST_END
  // - WIN_PAYLOAD - position + first_symbols, where first_symbols is what that beat takes
  // from window n. This backlog is always 0 to 3 whole beats, and it is what bounds ahead.
  cut_state_t  landed;
  logic [2:0]  ahead;
  logic [4:0]  first_symbols;
  int          backlog;
  logic [1:0]  first_index;
  logic [1:0]  slot_of_row [ROWS];

  assign landed        = history[FLIGHT-1];
  assign ahead         = u_llr_reasm.ahead;
  assign first_symbols = 5'd1 + 5'($countones(u_llr_reasm.from_first));
  assign backlog       = WIN_PAYLOAD * int'(ahead) + FIRST_END - WIN_PAYLOAD - int'(landed.position) + int'(first_symbols);

  always_comb begin
    first_index = '0;
    for (int index = 0; index < 2 * ROWS; index++) begin
      if (u_llr_reasm.first_slot[index]) begin
        first_index = 2'(index);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      slot_of_row[row] = 2'(2 * int'(u_llr_reasm.row_phase[row]) + row);
    end
  end

  // DEPTH
  // A slot that loads while an emitted beat reads it is the only place where a load half
  // a cycle early can reach llr_data, so that is checked along with the bound.
  logic [2*ROWS-1:0] slot_load;
  logic [2*ROWS-1:0] slot_read;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar phase = 0; phase < 2; phase++) begin : g_slot
      localparam int SLOT = ROWS * phase + row;

      assign slot_load[SLOT] = u_llr_reasm.g_row[row].g_slot[phase].u_slot_gate.enable;
      assign slot_read[SLOT] = u_llr_reasm.emit && (u_llr_reasm.first_slot[SLOT] || u_llr_reasm.second_slot[SLOT]);
    end
  end

  always_comb begin
    if (started) begin
      assert (ahead <= 3'(AHEAD_LIMIT));
      assert ((slot_load & slot_read) == '0);
    end
  end

  // TRAFFIC REACHED
  // The assumptions leave room for the cases that the bound is about.
  logic [ROWS-1:0] arrive;

  assign arrive = u_llr_reasm.arrive;

  always_comb begin
    if (started && rst_n) begin
      cover (ahead == 3'd3 && u_llr_reasm.emit && arrive != '0);
      cover (ahead == 3'd2 && u_llr_reasm.emit && arrive == '1);
      cover (ahead == 3'd3 && u_llr_reasm.emit && u_llr_reasm.last_use);
      cover (u_llr_reasm.emit && slot_drop != '0);
    end
  end

  // INVARIANT
  // These hold in every reachable state and are asserted, because they carry the induction.
  // Each row's phase names the slot of that row's next window, window n + ahead or the one
  // after it.
  logic lemmas_hold;

  // The one cycle after a reset's first edge, in which the distributor and the reassembly
  // hold their reset state and the tiles' windows moved on, is left out.
  assign lemmas_hold = tiles_clear && !(TILE_LATE && reset_began);

  always_comb begin
    // The reset's own history, from the first cycle on.
    if (STATE_LEMMAS) begin
      assert (started || last_rst_n);
      assert (!started || tile_rst_n == last_rst_n);
      assert (!reset_began || !last_rst_n);
      assert (!started || tiles_clear || reset_began);
    end
    if (started && STATE_LEMMAS && lemmas_hold) begin
      assert (now_state.position == 5'(FIRST_END) || now_state.position < 5'(BEAT_SAMPLES));
      assert (after(history[0]) == {now_state.position, now_state.row});
      for (int age = 0; age < FLIGHT; age++) begin
        assert (history[age].position == 5'(FIRST_END) || history[age].position < 5'(BEAT_SAMPLES));
        assert ((launched[age] | dropped[age]) == wanted(history[age]));
        if (age > 0) begin
          assert (after(history[age]) == {history[age-1].position, history[age-1].row});
        end
      end

      assert (backlog == 0 || backlog == BEAT_SAMPLES || backlog == 2 * BEAT_SAMPLES || backlog == 3 * BEAT_SAMPLES);
      assert (landed.position != 5'(FIRST_END) || ahead == '0);
      assert ($countones(u_llr_reasm.first_slot) == 1);
      assert (((u_llr_reasm.from_first + 1'b1) & u_llr_reasm.from_first) == '0);
      assert (u_llr_reasm.land_row == landed.row);
      assert (u_llr_reasm.land_row == first_index[0] ^ ahead[0]);
      for (int row = 0; row < ROWS; row++) begin
        assert (slot_of_row[row] == 2'(first_index + ahead + 2'((row + 2 - int'(u_llr_reasm.land_row)) % 2)));
      end
    end
  end

endmodule
