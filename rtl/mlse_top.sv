// Kaveri-MLSE detector top: sample input, window distribution, eight tiles, reassembly and registers.
module mlse_top
  import mlse_pkg::*;
(
  // LANE
  input  logic                        lane_clk,
  input  logic                        lane_rst_n,
  input  logic                        smp_valid,
  input  logic [SMP_W-1:0]            smp_data,
  output logic                        llr_valid,
  output logic [LLR_BUS_W-1:0]        llr_data,

  // AHB-LITE
  input  logic                        hclk,
  input  logic                        ahb_hresetn,
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  // SCAN
  input  logic                        scan_en,
  input  logic                        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_TOP_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_TOP_CHAINS-1:0]  scan_out
);

  localparam int TAIL_W = (WIN_LEN - 1 - BEAT_SAMPLES) * SAMPLE_W;

  // LANE RESET
  logic lane_reset_n;

  sync_cell #(
    .WIDTH (1)
  ) u_lane_rst_sync (
    .clk   (lane_clk),
    .d     (lane_rst_n),
    .q     (lane_reset_n)
  );

  // REGISTERS AND CROSSINGS
  logic [ALPHA_W-1:0] cfg_alpha;
  logic [SCALE_W-1:0] cfg_scale;
  logic [ENGINES-1:0] cfg_enable;
  logic               cfg_update;
  logic               cfg_clear;
  logic               status_lane_ready;
  logic               status_config_busy;
  logic               status_snapshot_valid;
  logic [31:0]        snapshot_wraps;
  logic [31:0]        snapshot_errors;
  logic [31:0]        snapshot_overruns;

  logic [ALPHA_W-1:0] lane_alpha;
  logic [SCALE_W-1:0] lane_scale;
  logic [ENGINES-1:0] lane_enable;
  logic               lane_clear;
  logic               lane_ready;
  logic [31:0]        count_wraps;
  logic [31:0]        count_errors;
  logic [31:0]        count_overruns;

  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .cfg_alpha             (cfg_alpha),
    .cfg_scale             (cfg_scale),
    .cfg_enable            (cfg_enable),
    .cfg_update            (cfg_update),
    .cfg_clear             (cfg_clear),
    .status_lane_ready     (status_lane_ready),
    .status_config_busy    (status_config_busy),
    .status_snapshot_valid (status_snapshot_valid),
    .snapshot_wraps        (snapshot_wraps),
    .snapshot_errors       (snapshot_errors),
    .snapshot_overruns     (snapshot_overruns)
  );

  cfg_cdc u_cfg_cdc (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .cfg_alpha             (cfg_alpha),
    .cfg_scale             (cfg_scale),
    .cfg_enable            (cfg_enable),
    .cfg_update            (cfg_update),
    .cfg_clear             (cfg_clear),
    .status_lane_ready     (status_lane_ready),
    .status_config_busy    (status_config_busy),
    .status_snapshot_valid (status_snapshot_valid),
    .snapshot_wraps        (snapshot_wraps),
    .snapshot_errors       (snapshot_errors),
    .snapshot_overruns     (snapshot_overruns),
    .lane_clk              (lane_clk),
    .lane_rst_n            (lane_reset_n),
    .lane_alpha            (lane_alpha),
    .lane_scale            (lane_scale),
    .lane_enable           (lane_enable),
    .lane_clear            (lane_clear),
    .lane_ready            (lane_ready),
    .count_wraps           (count_wraps),
    .count_errors          (count_errors),
    .count_overruns        (count_overruns)
  );

  // SAMPLE INPUT
  logic              beat_valid;
  logic [SMP_W-1:0]  beat_data;
  logic [SMP_W-1:0]  newer_beat;
  logic [TAIL_W-1:0] older_tail;

  smp_in u_smp_in (
    .lane_clk   (lane_clk),
    .rst_n      (lane_reset_n),
    .scan_en    (scan_en),
    .ready      (lane_ready),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .newer_beat (newer_beat),
    .older_tail (older_tail)
  );

  // DISTRIBUTION
  logic [ROWS-1:0]                launch_valid;
  logic [ROWS-1:0][HOPS_W-1:0]    launch_hops;
  logic [ROWS-1:0][ENGINE_W-1:0]  launch_engine;
  logic [ROWS-1:0][ALPHA_W-1:0]   launch_alpha;
  logic [ROWS-1:0][WIN_SMP_W-1:0] launch_samples;
  logic [ROWS-1:0]                slot_drop;
  logic [SCALE_W-1:0]             slot_scale;

  win_dist u_win_dist (
    .lane_clk    (lane_clk),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .newer_beat  (newer_beat),
    .older_tail  (older_tail),
    .lane_alpha  (lane_alpha),
    .lane_scale  (lane_scale),
    .lane_enable (lane_enable),
    .win_valid   (launch_valid),
    .win_hops    (launch_hops),
    .win_engine  (launch_engine),
    .win_alpha   (launch_alpha),
    .win_samples (launch_samples),
    .slot_drop   (slot_drop),
    .slot_scale  (slot_scale)
  );

  // TILE ARRAY
  logic [TILES-1:0]                  win_in_valid;
  logic [TILES-1:0][HOPS_W-1:0]      win_in_hops;
  logic [TILES-1:0][ENGINE_W-1:0]    win_in_engine;
  logic [TILES-1:0][ALPHA_W-1:0]     win_in_alpha;
  logic [TILES-1:0][WIN_SMP_W-1:0]   win_in_samples;
  logic [TILES-1:0]                  res_in_valid;
  logic [TILES-1:0][RES_LLR_W-1:0]   res_in_llr;
  logic [TILES-1:0][COUNT_W-1:0]     res_in_wraps;
  logic [TILES-1:0][COUNT_W-1:0]     res_in_errors;

  // The window lane leaves the east tiles unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0]                  win_out_valid;
  logic [TILES-1:0][HOPS_W-1:0]      win_out_hops;
  logic [TILES-1:0][ENGINE_W-1:0]    win_out_engine;
  logic [TILES-1:0][ALPHA_W-1:0]     win_out_alpha;
  logic [TILES-1:0][WIN_SMP_W-1:0]   win_out_samples;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0]                  res_out_valid;
  logic [TILES-1:0][RES_LLR_W-1:0]   res_out_llr;
  logic [TILES-1:0][COUNT_W-1:0]     res_out_wraps;
  logic [TILES-1:0][COUNT_W-1:0]     res_out_errors;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int ROW = t / COLS;

    if (t % COLS == 0) begin : g_west
      assign win_in_valid[t]   = launch_valid[ROW];
      assign win_in_hops[t]    = launch_hops[ROW];
      assign win_in_engine[t]  = launch_engine[ROW];
      assign win_in_alpha[t]   = launch_alpha[ROW];
      assign win_in_samples[t] = launch_samples[ROW];
      assign res_in_valid[t]   = 1'b0;
      assign res_in_llr[t]     = '0;
      assign res_in_wraps[t]   = '0;
      assign res_in_errors[t]  = '0;
    end else begin : g_chain
      assign win_in_valid[t]   = win_out_valid[t-1];
      assign win_in_hops[t]    = win_out_hops[t-1];
      assign win_in_engine[t]  = win_out_engine[t-1];
      assign win_in_alpha[t]   = win_out_alpha[t-1];
      assign win_in_samples[t] = win_out_samples[t-1];
      assign res_in_valid[t]   = res_out_valid[t-1];
      assign res_in_llr[t]     = res_out_llr[t-1];
      assign res_in_wraps[t]   = res_out_wraps[t-1];
      assign res_in_errors[t]  = res_out_errors[t-1];
    end

    mlse_tile u_tile (
      .lane_clk        (lane_clk),
      .rst_n           (lane_reset_n),
      .win_in_valid    (win_in_valid[t]),
      .win_in_hops     (win_in_hops[t]),
      .win_in_engine   (win_in_engine[t]),
      .win_in_alpha    (win_in_alpha[t]),
      .win_in_samples  (win_in_samples[t]),
      .win_out_valid   (win_out_valid[t]),
      .win_out_hops    (win_out_hops[t]),
      .win_out_engine  (win_out_engine[t]),
      .win_out_alpha   (win_out_alpha[t]),
      .win_out_samples (win_out_samples[t]),
      .res_in_valid    (res_in_valid[t]),
      .res_in_llr      (res_in_llr[t]),
      .res_in_wraps    (res_in_wraps[t]),
      .res_in_errors   (res_in_errors[t]),
      .res_out_valid   (res_out_valid[t]),
      .res_out_llr     (res_out_llr[t]),
      .res_out_wraps   (res_out_wraps[t]),
      .res_out_errors  (res_out_errors[t]),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // Top chains are stitched in the flow.
  assign scan_out[SCAN_TOP_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // RESULTS OF THE EAST TILES
  logic [ROWS-1:0]                row_valid;
  logic [ROWS-1:0][RES_LLR_W-1:0] row_llr;
  logic [ROWS-1:0][COUNT_W-1:0]   row_wraps;
  logic [ROWS-1:0][COUNT_W-1:0]   row_errors;

  for (genvar row = 0; row < ROWS; row++) begin : g_east
    localparam int EAST = COLS * row + COLS - 1;

    assign row_valid[row]  = res_out_valid[EAST];
    assign row_llr[row]    = res_out_llr[EAST];
    assign row_wraps[row]  = res_out_wraps[EAST];
    assign row_errors[row] = res_out_errors[EAST];
  end

  // REASSEMBLY
  llr_reasm u_llr_reasm (
    .lane_clk   (lane_clk),
    .rst_n      (lane_reset_n),
    .scan_en    (scan_en),
    .res_valid  (row_valid),
    .res_llr    (row_llr),
    .slot_drop  (slot_drop),
    .slot_scale (slot_scale),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data)
  );

  // A result and a drop flag never reach the reassembly on one row in one cycle.
  // The check also waits on the reset port, because the synchronizer holds
  // no known value in the first cycles of a random start.
  property no_result_on_drop;
    @(posedge lane_clk) disable iff (!lane_rst_n || !lane_reset_n) (row_valid & slot_drop) == '0;
  endproperty

  assert property (no_result_on_drop);

  // COUNTERS
  cnt_bank u_cnt_bank (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_reset_n),
    .lane_clear     (lane_clear),
    .res_valid      (row_valid),
    .res_wraps      (row_wraps),
    .res_errors     (row_errors),
    .drop           (slot_drop),
    .count_wraps    (count_wraps),
    .count_errors   (count_errors),
    .count_overruns (count_overruns)
  );

endmodule
