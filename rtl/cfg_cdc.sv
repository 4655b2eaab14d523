// Configuration and counter snapshots crossing between hclk and lane_clk.
module cfg_cdc
  import mlse_pkg::*;
(
  // HCLK SIDE
  input  logic               hclk,
  input  logic               ahb_hresetn,
  input  logic [ALPHA_W-1:0] cfg_alpha,
  input  logic [SCALE_W-1:0] cfg_scale,
  input  logic [ENGINES-1:0] cfg_enable,
  input  logic               cfg_update,             // a configuration register was written
  input  logic               cfg_clear,              // counter clear requested
  output logic               status_lane_ready,
  output logic               status_config_busy,
  output logic               status_snapshot_valid,
  output logic [31:0]        snapshot_wraps,
  output logic [31:0]        snapshot_errors,
  output logic [31:0]        snapshot_overruns,

  // LANE SIDE
  input  logic               lane_clk,
  input  logic               lane_rst_n,             // after the reset synchronizer
  output logic [ALPHA_W-1:0] lane_alpha,
  output logic [SCALE_W-1:0] lane_scale,
  output logic [ENGINES-1:0] lane_enable,
  output logic               lane_clear,
  output logic               lane_ready,
  input  logic [31:0]        count_wraps,
  input  logic [31:0]        count_errors,
  input  logic [31:0]        count_overruns
);

  localparam int CONFIG_W   = 1 + ENGINES + SCALE_W + ALPHA_W;
  localparam int SNAPSHOT_W = 3 * 32;

  // Each side keeps its down flag raised until the other side's copy of it comes back high,
  // and keeps its ends in reset until that echo has fallen again. A side whose clock has not
  // run since power-up never echoes, so nothing it holds is taken. The round trip is made
  // twice, because the first can be completed by a synchronizer that holds a random 1 from
  // power-up and is flushed in the other side's first edges, before that side's own reset
  // has taken hold. The second starts from a flushed synchronizer.
  logic                  host_down;
  logic                  host_second;
  logic                  host_up;
  logic                  host_down_sync;
  logic                  host_echo;
  logic                  host_link_rst_n;
  logic                  lane_down;
  logic                  lane_second;
  logic                  lane_up;
  logic                  lane_down_sync;
  logic                  lane_echo;
  logic                  lane_link_rst_n;
  logic                  ready_sync;

  logic                  config_request;
  logic                  config_acknowledge;
  logic [CONFIG_W-1:0]   config_held;
  logic [CONFIG_W-1:0]   config_word;
  logic                  config_launch;
  logic                  config_idle;
  logic                  config_loaded;
  logic                  config_pending;
  logic                  clear_pending;

  logic                  snapshot_request;
  logic                  snapshot_acknowledge;
  logic [SNAPSHOT_W-1:0] snapshot_held;
  logic [SNAPSHOT_W-1:0] snapshot_word;
  logic                  snapshot_loaded;

  // RESET STATUS
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      host_down <= 1'b1;
      host_second <= 1'b0;
      host_up <= 1'b0;
    end else if (host_down) begin
      host_down <= !host_echo;
    end else if (!host_echo && !host_up) begin
      host_down <= !host_second;
      host_second <= 1'b1;
      host_up <= host_second;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      lane_down <= 1'b1;
      lane_second <= 1'b0;
      lane_up <= 1'b0;
    end else if (lane_down) begin
      lane_down <= !lane_echo;
    end else if (!lane_echo && !lane_up) begin
      lane_down <= !lane_second;
      lane_second <= 1'b1;
      lane_up <= lane_second;
    end
  end

  sync_cell u_host_down_sync (
    .clk (lane_clk),
    .d   (host_down),
    .q   (host_down_sync)
  );

  sync_cell u_host_echo_sync (
    .clk (hclk),
    .d   (host_down_sync),
    .q   (host_echo)
  );

  sync_cell u_lane_down_sync (
    .clk (hclk),
    .d   (lane_down),
    .q   (lane_down_sync)
  );

  sync_cell u_lane_echo_sync (
    .clk (lane_clk),
    .d   (lane_down_sync),
    .q   (lane_echo)
  );

  assign host_link_rst_n = ahb_hresetn && host_up && !lane_down_sync;
  assign lane_link_rst_n = lane_rst_n && lane_up && !host_down_sync;

  // CONFIGURATION, HCLK SIDE
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      config_pending <= (config_pending && !config_launch) || cfg_update || !host_link_rst_n;
      clear_pending <= (clear_pending && !config_launch) || cfg_clear;
    end
  end

  handshake_send #(
    .WIDTH (CONFIG_W)
  ) u_config_send (
    .clk           (hclk),
    .rst_n         (host_link_rst_n),
    .send          (config_pending),
    .word          ({clear_pending, cfg_enable, cfg_scale, cfg_alpha}),
    .launch        (config_launch),
    .idle          (config_idle),
    .request       (config_request),
    .held          (config_held),
    .acknowledge   (config_acknowledge)
  );

  assign status_config_busy = config_pending || !config_idle || !host_link_rst_n;

  // CONFIGURATION, LANE SIDE
  handshake_receive #(
    .WIDTH (CONFIG_W)
  ) u_config_receive (
    .clk         (lane_clk),
    .rst_n       (lane_link_rst_n),
    .request     (config_request),
    .held        (config_held),
    .acknowledge (config_acknowledge),
    .word        (config_word),
    .loaded      (config_loaded)
  );

  assign lane_alpha = config_word[ALPHA_W-1:0];
  assign lane_scale = config_word[ALPHA_W +: SCALE_W];
  assign lane_enable = config_word[ALPHA_W + SCALE_W +: ENGINES];
  assign lane_clear = config_loaded && config_word[CONFIG_W-1];

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      lane_ready <= 1'b0;
    end else if (config_loaded) begin
      lane_ready <= 1'b1;
    end
  end

  sync_cell u_ready_sync (
    .clk (hclk),
    .d   (lane_ready),
    .q   (ready_sync)
  );

  // Until the hclk side's round trip the lane side may never have run, so its flag is random.
  assign status_lane_ready = ready_sync && host_up && !lane_down_sync;

  // SNAPSHOTS, LANE SIDE
  handshake_send #(
    .WIDTH (SNAPSHOT_W)
  ) u_snapshot_send (
    .clk           (lane_clk),
    .rst_n         (lane_link_rst_n),
    .send          (1'b1),
    .word          ({count_overruns, count_errors, count_wraps}),
    .launch        (),
    .idle          (),
    .request       (snapshot_request),
    .held          (snapshot_held),
    .acknowledge   (snapshot_acknowledge)
  );

  // SNAPSHOTS, HCLK SIDE
  handshake_receive #(
    .WIDTH (SNAPSHOT_W)
  ) u_snapshot_receive (
    .clk         (hclk),
    .rst_n       (host_link_rst_n),
    .request     (snapshot_request),
    .held        (snapshot_held),
    .acknowledge (snapshot_acknowledge),
    .word        (snapshot_word),
    .loaded      (snapshot_loaded)
  );

  assign snapshot_wraps = snapshot_word[31:0];
  assign snapshot_errors = snapshot_word[63:32];
  assign snapshot_overruns = snapshot_word[95:64];

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      status_snapshot_valid <= 1'b0;
    end else if (snapshot_loaded) begin
      status_snapshot_valid <= 1'b1;
    end
  end

endmodule
