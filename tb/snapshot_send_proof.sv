// Two configuration crossings, one of them with a changed snapshot sender, held to the same outputs.
module snapshot_send_proof
  import mlse_pkg::*;
#(
  parameter bit STATE_LEMMAS = 1   // off for a search of counterexamples
) (
  input  logic               hclk,
  input  logic               ahb_hresetn,
  input  logic [ALPHA_W-1:0] cfg_alpha,
  input  logic [SCALE_W-1:0] cfg_scale,
  input  logic [ENGINES-1:0] cfg_enable,
  input  logic               cfg_update,
  input  logic               cfg_clear,
  input  logic               lane_clk,
  input  logic               lane_rst_n,
  input  logic [31:0]        count_wraps,
  input  logic [31:0]        count_errors,
  input  logic [31:0]        count_overruns
);

  // CROSSINGS
  // The proof script changes u_changed alone, after flattening.
  logic               kept_lane_ready;
  logic               kept_config_busy;
  logic               kept_snapshot_valid;
  logic [31:0]        kept_wraps;
  logic [31:0]        kept_errors;
  logic [31:0]        kept_overruns;
  logic [ALPHA_W-1:0] kept_alpha;
  logic [SCALE_W-1:0] kept_scale;
  logic [ENGINES-1:0] kept_enable;
  logic               kept_clear;
  logic               kept_ready;

  logic               changed_lane_ready;
  logic               changed_config_busy;
  logic               changed_snapshot_valid;
  logic [31:0]        changed_wraps;
  logic [31:0]        changed_errors;
  logic [31:0]        changed_overruns;
  logic [ALPHA_W-1:0] changed_alpha;
  logic [SCALE_W-1:0] changed_scale;
  logic [ENGINES-1:0] changed_enable;
  logic               changed_clear;
  logic               changed_ready;

  cfg_cdc u_kept (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .cfg_alpha             (cfg_alpha),
    .cfg_scale             (cfg_scale),
    .cfg_enable            (cfg_enable),
    .cfg_update            (cfg_update),
    .cfg_clear             (cfg_clear),
    .status_lane_ready     (kept_lane_ready),
    .status_config_busy    (kept_config_busy),
    .status_snapshot_valid (kept_snapshot_valid),
    .snapshot_wraps        (kept_wraps),
    .snapshot_errors       (kept_errors),
    .snapshot_overruns     (kept_overruns),
    .lane_clk              (lane_clk),
    .lane_rst_n            (lane_rst_n),
    .lane_alpha            (kept_alpha),
    .lane_scale            (kept_scale),
    .lane_enable           (kept_enable),
    .lane_clear            (kept_clear),
    .lane_ready            (kept_ready),
    .count_wraps           (count_wraps),
    .count_errors          (count_errors),
    .count_overruns        (count_overruns)
  );

  cfg_cdc u_changed (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .cfg_alpha             (cfg_alpha),
    .cfg_scale             (cfg_scale),
    .cfg_enable            (cfg_enable),
    .cfg_update            (cfg_update),
    .cfg_clear             (cfg_clear),
    .status_lane_ready     (changed_lane_ready),
    .status_config_busy    (changed_config_busy),
    .status_snapshot_valid (changed_snapshot_valid),
    .snapshot_wraps        (changed_wraps),
    .snapshot_errors       (changed_errors),
    .snapshot_overruns     (changed_overruns),
    .lane_clk              (lane_clk),
    .lane_rst_n            (lane_rst_n),
    .lane_alpha            (changed_alpha),
    .lane_scale            (changed_scale),
    .lane_enable           (changed_enable),
    .lane_clear            (changed_clear),
    .lane_ready            (changed_ready),
    .count_wraps           (count_wraps),
    .count_errors          (count_errors),
    .count_overruns        (count_overruns)
  );

  // SAME START
  // Both copies stand for one chip, so they power up in one state, whatever it is.
  logic host_started = 1'b0;
  logic lane_started = 1'b0;
  logic states_agree;

  always_ff @(posedge hclk) begin
    host_started <= 1'b1;
  end

  always_ff @(posedge lane_clk) begin
    lane_started <= 1'b1;
  end

  assign states_agree =
    u_changed.host_down == u_kept.host_down &&
    u_changed.host_second == u_kept.host_second &&
    u_changed.host_up == u_kept.host_up &&
    u_changed.lane_down == u_kept.lane_down &&
    u_changed.lane_second == u_kept.lane_second &&
    u_changed.lane_up == u_kept.lane_up &&
    u_changed.u_host_down_sync.first_stage == u_kept.u_host_down_sync.first_stage &&
    u_changed.u_host_down_sync.q == u_kept.u_host_down_sync.q &&
    u_changed.u_host_echo_sync.first_stage == u_kept.u_host_echo_sync.first_stage &&
    u_changed.u_host_echo_sync.q == u_kept.u_host_echo_sync.q &&
    u_changed.u_lane_down_sync.first_stage == u_kept.u_lane_down_sync.first_stage &&
    u_changed.u_lane_down_sync.q == u_kept.u_lane_down_sync.q &&
    u_changed.u_lane_echo_sync.first_stage == u_kept.u_lane_echo_sync.first_stage &&
    u_changed.u_lane_echo_sync.q == u_kept.u_lane_echo_sync.q &&
    u_changed.config_pending == u_kept.config_pending &&
    u_changed.clear_pending == u_kept.clear_pending &&
    u_changed.u_config_send.state == u_kept.u_config_send.state &&
    u_changed.u_config_send.request == u_kept.u_config_send.request &&
    u_changed.u_config_send.held == u_kept.u_config_send.held &&
    u_changed.u_config_send.u_acknowledge_sync.first_stage == u_kept.u_config_send.u_acknowledge_sync.first_stage &&
    u_changed.u_config_send.u_acknowledge_sync.q == u_kept.u_config_send.u_acknowledge_sync.q &&
    u_changed.u_config_receive.acknowledge == u_kept.u_config_receive.acknowledge &&
    u_changed.u_config_receive.loaded == u_kept.u_config_receive.loaded &&
    u_changed.u_config_receive.word == u_kept.u_config_receive.word &&
    u_changed.u_config_receive.u_request_sync.first_stage == u_kept.u_config_receive.u_request_sync.first_stage &&
    u_changed.u_config_receive.u_request_sync.q == u_kept.u_config_receive.u_request_sync.q &&
    u_changed.lane_ready == u_kept.lane_ready &&
    u_changed.u_ready_sync.first_stage == u_kept.u_ready_sync.first_stage &&
    u_changed.u_ready_sync.q == u_kept.u_ready_sync.q &&
    u_changed.u_snapshot_send.state == u_kept.u_snapshot_send.state &&
    u_changed.u_snapshot_send.request == u_kept.u_snapshot_send.request &&
    u_changed.u_snapshot_send.held == u_kept.u_snapshot_send.held &&
    u_changed.u_snapshot_send.u_acknowledge_sync.first_stage == u_kept.u_snapshot_send.u_acknowledge_sync.first_stage &&
    u_changed.u_snapshot_send.u_acknowledge_sync.q == u_kept.u_snapshot_send.u_acknowledge_sync.q &&
    u_changed.u_snapshot_receive.acknowledge == u_kept.u_snapshot_receive.acknowledge &&
    u_changed.u_snapshot_receive.loaded == u_kept.u_snapshot_receive.loaded &&
    u_changed.u_snapshot_receive.word == u_kept.u_snapshot_receive.word &&
    u_changed.u_snapshot_receive.u_request_sync.first_stage == u_kept.u_snapshot_receive.u_request_sync.first_stage &&
    u_changed.u_snapshot_receive.u_request_sync.q == u_kept.u_snapshot_receive.u_request_sync.q &&
    u_changed.status_snapshot_valid == u_kept.status_snapshot_valid;

  // OUTPUT CHECK
  // Equal states are also asserted, because they carry the induction.
  always_comb begin
    if (!host_started && !lane_started) begin
      assume (states_agree);
    end else if (STATE_LEMMAS) begin
      assert (states_agree);
    end

    assert (changed_lane_ready == kept_lane_ready);
    assert (changed_config_busy == kept_config_busy);
    assert (changed_snapshot_valid == kept_snapshot_valid);
    assert (changed_wraps == kept_wraps);
    assert (changed_errors == kept_errors);
    assert (changed_overruns == kept_overruns);
    assert (changed_alpha == kept_alpha);
    assert (changed_scale == kept_scale);
    assert (changed_enable == kept_enable);
    assert (changed_clear == kept_clear);
    assert (changed_ready == kept_ready);
  end

endmodule
