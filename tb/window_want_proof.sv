// Two window distributors, one of them with a changed row select, held to the same outputs.
module window_want_proof
  import mlse_pkg::*;
#(
  parameter  bit STATE_LEMMAS = 1,   // off for a search of counterexamples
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
  input  logic [ENGINES-1:0]             lane_enable
);

  // DISTRIBUTORS
  // The proof script changes u_changed alone, after flattening.
  logic [ROWS-1:0]                kept_win_valid;
  logic [ROWS-1:0][HOPS_W-1:0]    kept_win_hops;
  logic [ROWS-1:0][ENGINE_W-1:0]  kept_win_engine;
  logic [ROWS-1:0][ALPHA_W-1:0]   kept_win_alpha;
  logic [ROWS-1:0][WIN_SMP_W-1:0] kept_win_samples;
  logic [ROWS-1:0]                kept_slot_drop;
  logic [SCALE_W-1:0]             kept_slot_scale;

  logic [ROWS-1:0]                changed_win_valid;
  logic [ROWS-1:0][HOPS_W-1:0]    changed_win_hops;
  logic [ROWS-1:0][ENGINE_W-1:0]  changed_win_engine;
  logic [ROWS-1:0][ALPHA_W-1:0]   changed_win_alpha;
  logic [ROWS-1:0][WIN_SMP_W-1:0] changed_win_samples;
  logic [ROWS-1:0]                changed_slot_drop;
  logic [SCALE_W-1:0]             changed_slot_scale;

  win_dist u_kept (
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
    .win_valid   (kept_win_valid),
    .win_hops    (kept_win_hops),
    .win_engine  (kept_win_engine),
    .win_alpha   (kept_win_alpha),
    .win_samples (kept_win_samples),
    .slot_drop   (kept_slot_drop),
    .slot_scale  (kept_slot_scale)
  );

  win_dist u_changed (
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
    .win_valid   (changed_win_valid),
    .win_hops    (changed_win_hops),
    .win_engine  (changed_win_engine),
    .win_alpha   (changed_win_alpha),
    .win_samples (changed_win_samples),
    .slot_drop   (changed_slot_drop),
    .slot_scale  (changed_slot_scale)
  );
  // SAME START
  // Both copies stand for one chip, so they power up in one state, whatever it is.
  logic started = 1'b0;
  logic states_agree;

  always_ff @(posedge lane_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    states_agree =
      u_changed.end_position == u_kept.end_position &&
      u_changed.end_row == u_kept.end_row &&
      u_changed.u_drop_delay.stages == u_kept.u_drop_delay.stages &&
      u_changed.u_scale_delay.stages == u_kept.u_scale_delay.stages;
    for (int row = 0; row < ROWS; row++) begin
      states_agree = states_agree && changed_win_valid[row] == kept_win_valid[row];
    end
  end

  logic [ROWS-1:0] rows_agree;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign rows_agree[row] =
      u_changed.g_row[row].start_mask == u_kept.g_row[row].start_mask &&
      u_changed.g_row[row].launched == u_kept.g_row[row].launched &&
      u_changed.g_row[row].busy == u_kept.g_row[row].busy &&
      u_changed.g_row[row].busy_count == u_kept.g_row[row].busy_count &&
      u_changed.g_row[row].hops == u_kept.g_row[row].hops &&
      u_changed.g_row[row].engine == u_kept.g_row[row].engine &&
      u_changed.g_row[row].alpha == u_kept.g_row[row].alpha &&
      u_changed.g_row[row].samples == u_kept.g_row[row].samples &&
      u_changed.g_row[row].u_launch_gate.enable_latched == u_kept.g_row[row].u_launch_gate.enable_latched;
  end

  // OUTPUT CHECK
  // Equal states are also asserted, because they carry the induction.
  always_comb begin
    if (!started) begin
      assume (states_agree && &rows_agree);
    end else if (STATE_LEMMAS) begin
      assert (states_agree && &rows_agree);
    end

    assert (changed_win_valid == kept_win_valid);
    assert (changed_win_hops == kept_win_hops);
    assert (changed_win_engine == kept_win_engine);
    assert (changed_win_alpha == kept_win_alpha);
    assert (changed_win_samples == kept_win_samples);
    assert (changed_slot_drop == kept_slot_drop);
    assert (changed_slot_scale == kept_slot_scale);
  end

endmodule
