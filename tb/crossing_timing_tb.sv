module crossing_timing_tb;
  import mlse_pkg::*;

  // BENCH CONSTANTS
  localparam realtime SKEW = 0.1;            // drive point after each rising hclk edge
  localparam int LANE_RESET_CYCLES = 40;
  localparam int AHB_RESET_CYCLES = 4;
  localparam realtime WATCH = 150.0;         // ns watched after each cause, well past every bound
  localparam int REPORT_LIMIT = 12;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [SCALE_W-1:0] RESET_SCALE = 4'd8;
  localparam logic [SCALE_W-1:0] WRITE_SCALE = 4'd5;   // never the reset value, so that the reset values show on the lane

  // EVENTS AND BOUNDS
  // The bounds in ns are those of the interface specification, "Timing of the crossings", and
  // the LANE_READY bound after an hclk stop from its "Resets" section. A plusarg
  // +bound_NAME=NS replaces one of them.
  localparam int EVENTS = 10;

  typedef enum int {
    WRITE_IDLE,
    WRITE_BEHIND,
    BUSY_AFTER_WRITE,
    BUSY_AFTER_LANE_RESET,
    SNAPSHOT_INTERVAL,
    SNAPSHOT_READABLE,
    READY_AFTER_RESET,
    RESET_VALUES,
    SNAPSHOT_VALID,
    READY_AFTER_HCLK_STOP
  } event_t;

  string event_name[EVENTS] = '{
    "write_idle",
    "write_behind",
    "busy_after_write",
    "busy_after_lane_reset",
    "snapshot_interval",
    "snapshot_readable",
    "ready_after_reset",
    "reset_values",
    "snapshot_valid",
    "ready_after_hclk_stop"
  };

  real bound[EVENTS] = '{7.0, 34.0, 58.0, 67.0, 30.0, 10.0, 61.0, 53.0, 49.0, 59.0};

  int      samples[EVENTS];
  real     worst[EVENTS];
  int      worst_trial[EVENTS];
  int      trial = 0;
  int      errors = 0;
  int      start_errors = 0;

  function automatic void fail(string message);
    errors++;
    start_errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s", message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void record(event_t which, real value);
    samples[which]++;
    if (samples[which] == 1 || value > worst[which]) begin
      worst[which] = value;
      worst_trial[which] = trial;
    end
    if (value > bound[which])
      fail($sformatf("trial %0d: %s took %.3f ns, over its %.1f ns bound", trial, event_name[which], value, bound[which]));
  endfunction

  // DESIGN
  logic hclk = 1'b0;
  logic lane_clk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic lane_rst_n = 1'b0;                   // block port, ahead of the reset synchronizer
  logic lane_reset_n;

  logic               ahb_hsel = 1'b0;
  logic [11:0]        ahb_haddr = '0;
  logic [1:0]         ahb_htrans = 2'b00;
  logic               ahb_hwrite = 1'b0;
  logic [2:0]         ahb_hsize = 3'd2;
  logic [31:0]        ahb_hwdata = '0;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;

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
  logic [31:0]        lane_count = '0;

  sync_cell #(
    .WIDTH (1)
  ) u_lane_rst_sync (
    .clk   (lane_clk),
    .d     (lane_rst_n),
    .q     (lane_reset_n)
  );

  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hreadyout),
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
    .count_wraps           (lane_count),
    .count_errors          (~lane_count),
    .count_overruns        (lane_count)
  );

  // A free-running count makes every snapshot differ from the one before.
  always @(posedge lane_clk) begin
    lane_count <= lane_count + 1;
  end

  // CLOCKS
  // Edges are placed from absolute times so that the 1 ps rounding does not pile up. A clock
  // stops low after a falling edge once its run bit is cleared, and its first rising edge comes
  // half a period after the bit is set again.
  real lane_period = 0.941176;
  real hclk_period = 2.5;
  real hclk_phase = 0.0;
  bit  lane_run = 1'b0;
  bit  hclk_run = 1'b0;

  initial begin : lane_clock_source
    real edge_time;
    forever begin
      wait (lane_run);
      edge_time = $realtime;
      while (lane_run || lane_clk) begin
        edge_time += lane_period / 2.0;
        #(edge_time - $realtime);
        lane_clk = ~lane_clk;
      end
    end
  end

  initial begin : hclk_source
    real edge_time;
    forever begin
      wait (hclk_run);
      edge_time = $realtime;
      while (hclk_run || hclk) begin
        edge_time += hclk_period / 2.0;
        #(edge_time - $realtime);
        hclk = ~hclk;
      end
    end
  end

  int lane_edges = 0;
  int hclk_edges = 0;

  always @(posedge lane_clk) begin
    lane_edges++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  task automatic hclk_step();
    @(posedge hclk);
    #(SKEW);
  endtask

  // STATUS AS READ
  // Each bit is sampled just after every hclk edge and dated to that edge, from which on a
  // read's data phase returns it. A zero-width glitch between registers is never seen.
  logic    busy_seen = 1'bx;
  logic    ready_seen = 1'bx;
  logic    valid_seen = 1'bx;
  realtime busy_fall = -1.0;
  realtime ready_rise = -1.0;
  realtime valid_rise = -1.0;

  always @(posedge hclk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SKEW / 2.0);
    if (status_config_busy === 1'b0 && busy_seen !== 1'b0)
      busy_fall = edge_time;
    if (status_lane_ready === 1'b1 && ready_seen !== 1'b1)
      ready_rise = edge_time;
    if (status_snapshot_valid === 1'b1 && valid_seen !== 1'b1)
      valid_rise = edge_time;
    busy_seen = status_config_busy;
    ready_seen = status_lane_ready;
    valid_seen = status_snapshot_valid;
  end

  // LANE WORD
  // Each write of a trial carries its own ALPHA. A write is in force once the lane holds its
  // value or that of a later write, since an intermediate value may never be sent.
  localparam int MOST_WRITES = 3;

  logic [ALPHA_W-1:0] write_alpha[MOST_WRITES];
  realtime            write_end[MOST_WRITES];
  realtime            write_in_force[MOST_WRITES];
  logic               write_busy[MOST_WRITES];   // CONFIG_BUSY as read in the data phase
  int                 writes = 0;
  realtime            reset_values_time = -1.0;

  function automatic bit reset_values_on_lane();
    return lane_alpha == '0 && lane_scale == RESET_SCALE && lane_enable == '1;
  endfunction

  always @(lane_alpha or lane_scale or lane_enable) begin
    if (reset_values_on_lane())
      reset_values_time = $realtime;
    for (int j = 0; j < writes; j++) begin
      if (lane_alpha == write_alpha[j] && lane_scale == WRITE_SCALE) begin
        for (int k = 0; k <= j; k++) begin
          if (write_in_force[k] < 0.0)
            write_in_force[k] = $realtime;
        end
      end
    end
  end

  // HOLDS
  // The hold after a reset ends at the first release of that side's handshake ends. A later
  // release answers the other side's reset and is not counted. Edges are numbered as the
  // interface specification numbers them in "Resets": lane_clk edge 1 is the first after
  // lane_rst_n rises, and hclk edge 0 the first that samples ahb_hresetn high. The ranges are
  // derived there too, and an edge outside its range fails.
  localparam int EDGES = 4;
  localparam int NO_LIMIT = -1;

  typedef enum int {
    HOST_HOLD,
    LANE_HOLD,
    READY_EDGE,
    REQUEST_EDGE
  } edge_t;

  string edge_name[EDGES] = '{
    "host_hold",
    "lane_hold",
    "lane_ready",
    "reset_request"
  };

  int edge_low[EDGES] = '{9, 18, 24, 11};
  int edge_high[EDGES] = '{16, 40, NO_LIMIT, NO_LIMIT};

  int      edge_seen[EDGES] = '{-1, -1, -1, -1};
  int      edge_samples[EDGES];
  int      edge_min[EDGES];
  int      edge_max[EDGES];
  realtime lane_rise = -1.0;
  realtime ahb_rise = -1.0;
  realtime lane_hold_end = -1.0;
  int      lane_edges_at_rise = 0;
  int      hclk_edges_at_rise = 0;

  always @(posedge u_cfg_cdc.lane_link_rst_n) begin
    if (lane_hold_end < lane_rise)
      lane_hold_end = $realtime;
    if (lane_rise >= 0.0 && edge_seen[LANE_HOLD] < 0)
      edge_seen[LANE_HOLD] = lane_edges - lane_edges_at_rise;
  end

  always @(posedge u_cfg_cdc.lane_ready) begin
    if (lane_rise >= 0.0 && edge_seen[READY_EDGE] < 0)
      edge_seen[READY_EDGE] = lane_edges - lane_edges_at_rise;
  end

  always @(posedge u_cfg_cdc.host_link_rst_n) begin
    if (ahb_rise >= 0.0 && edge_seen[HOST_HOLD] < 0)
      edge_seen[HOST_HOLD] = hclk_edges - hclk_edges_at_rise - 1;
  end

  always @(posedge u_cfg_cdc.config_request) begin
    if (ahb_rise >= 0.0 && edge_seen[REQUEST_EDGE] < 0)
      edge_seen[REQUEST_EDGE] = hclk_edges - hclk_edges_at_rise - 1;
  end

  function automatic void record_edge(edge_t which);
    int value;
    value = edge_seen[which];
    if (value < 0) begin
      fail($sformatf("trial %0d: %s never seen", trial, edge_name[which]));
      return;
    end
    edge_samples[which]++;
    if (edge_samples[which] == 1 || value < edge_min[which])
      edge_min[which] = value;
    if (edge_samples[which] == 1 || value > edge_max[which])
      edge_max[which] = value;
    if (value < edge_low[which] || (edge_high[which] != NO_LIMIT && value > edge_high[which]))
      fail($sformatf("trial %0d: %s at edge %0d, outside %0d to %s", trial, edge_name[which], value, edge_low[which],
                     (edge_high[which] == NO_LIMIT) ? "-" : $sformatf("%0d", edge_high[which])));
  endfunction

  // SNAPSHOTS
  // Measured only while no reset or clock stop has happened since the trial began, so that
  // every interval lies between two snapshots of the steady handshake.
  bit      steady = 1'b0;
  realtime capture_time[logic [31:0]];
  realtime last_snapshot = -1.0;

  always @(u_cfg_cdc.snapshot_held) begin
    if (steady)
      capture_time[u_cfg_cdc.snapshot_held[31:0]] = $realtime;
  end

  always @(snapshot_wraps) begin
    if (steady) begin
      if (capture_time.exists(snapshot_wraps)) begin
        record(SNAPSHOT_READABLE, $realtime - capture_time[snapshot_wraps]);
        capture_time.delete(snapshot_wraps);
      end
      if (last_snapshot >= 0.0)
        record(SNAPSHOT_INTERVAL, $realtime - last_snapshot);
      last_snapshot = $realtime;
    end
  end

  function automatic void set_steady(bit on);
    steady = on;
    capture_time.delete();
    last_snapshot = -1.0;
  endfunction

  // BUS WRITES
  logic [ALPHA_W-1:0] next_alpha = 7'd1;

  function automatic logic [ALPHA_W-1:0] fresh_alpha();
    logic [ALPHA_W-1:0] alpha;
    alpha = next_alpha;
    next_alpha = (next_alpha == 7'd127) ? 7'd1 : next_alpha + 7'd1;
    return alpha;
  endfunction

  // Writes CONFIG count times, the first address phase in this cycle and each later one 0 to 10
  // cycles after the data phase before it. An address phase in the data phase of the write
  // before gives back-to-back writes.
  task automatic write_burst(int count);
    int address_cycle[MOST_WRITES];
    int last_cycle;

    address_cycle[0] = 0;
    for (int i = 1; i < count; i++)
      address_cycle[i] = address_cycle[i - 1] + 1 + $urandom_range(0, 10);
    last_cycle = address_cycle[count - 1] + 1;
    for (int i = 0; i < count; i++) begin
      write_alpha[i] = fresh_alpha();
      write_end[i] = -1.0;
      write_in_force[i] = -1.0;
    end
    writes = count;

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      for (int i = 0; i < count; i++) begin
        if (cycle == address_cycle[i]) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b1;
          ahb_hsize = 3'd2;
          ahb_haddr = ADDR_CONFIG;
        end
        if (cycle == address_cycle[i] + 1) begin
          ahb_hwdata = {20'd0, WRITE_SCALE, 1'b0, write_alpha[i]};
          write_busy[i] = status_config_busy;
        end
      end
      @(posedge hclk);
      for (int i = 0; i < count; i++) begin
        if (cycle == address_cycle[i] + 1)
          write_end[i] = $realtime;
      end
      #(SKEW);
    end
    ahb_hwrite = 1'b0;
  endtask

  task automatic wait_config_idle();
    while (busy_seen !== 1'b0 || status_config_busy !== 1'b0)
      hclk_step();
  endtask

  // Leaves the lane with a value that is not the reset values, and a transfer that is 0 to 24
  // hclk cycles old, or none, so that a reset can land in any cycle of it.
  task automatic random_start();
    wait_config_idle();
    if (reset_values_on_lane()) begin
      write_burst(1);
      wait_config_idle();
    end
    if ($urandom_range(0, 3) != 0) begin
      write_burst(1 + $urandom_range(0, 1));
      repeat ($urandom_range(0, 24)) hclk_step();
    end
    writes = 0;
  endtask

  // POWER-UP STARTS
  // Both clocks run at 10 ns. Each start stops them, draws every flop of the crossing, the
  // register file and the synchronizers at random, and then starts the clocks in one of three
  // orders, each with its reset asserted from the start and held for its minimum length. A
  // simulator that can draw a new state during a run defines DRAW_STATE as the call that does
  // it. Without it a run holds a single start, from the state drawn at time zero.
  localparam real     POWER_UP_PERIOD = 10.0;
  localparam realtime LATER_START = 600.0;   // ns, latest start of the second clock
  localparam realtime POWER_UP_WATCH = 800.0;
  localparam int      ORDERS = 3;

  string       order_name[ORDERS] = '{"hclk_first", "lane_clk_first", "together"};
  int          order_starts[ORDERS];
  int          order_failures[ORDERS];
  bit          power_up = 1'b0;
  bit          lane_loaded = 1'b0;               // the reset values loaded since both resets
  logic [31:0] count_at_lane_rise = '0;
  logic [31:0] count_at_ahb_rise = '0;

  // A load counts once lane_rst_n has risen. It must come after ahb_hresetn has risen and carry
  // the reset values, because no write is made.
  always @(posedge lane_clk) begin
    if (power_up && lane_rise >= 0.0 && u_cfg_cdc.config_loaded === 1'b1) begin
      if (ahb_rise < 0.0)
        fail($sformatf("start %0d: the lane side loaded a word before ahb_hresetn rose", trial));
      else if (!reset_values_on_lane())
        fail($sformatf("start %0d: the lane side loaded a word that is not the reset values", trial));
      else
        lane_loaded = 1'b1;
    end
  end

  // STATUS and the count registers as a read in any data phase after ahb_hresetn rises returns
  // them. Every snapshot carries the free-running lane count, so its value dates its capture.
  always @(posedge hclk) begin
    #(SKEW / 2.0);
    if (power_up && ahb_hresetn === 1'b1)
      check_power_up_status();
  end

  function automatic void check_power_up_status();
    logic [31:0] first_count;

    if ($isunknown({status_lane_ready, status_config_busy, status_snapshot_valid}))
      fail($sformatf("start %0d: STATUS unknown", trial));
    if (status_lane_ready === 1'b1 && lane_rst_n !== 1'b1)
      fail($sformatf("start %0d: LANE_READY read 1 while lane_rst_n is low", trial));
    else if (status_lane_ready === 1'b1 && !lane_loaded)
      fail($sformatf("start %0d: LANE_READY read 1 before the lane side loaded a configuration", trial));
    if (status_config_busy === 1'b0 && !lane_loaded)
      fail($sformatf("start %0d: CONFIG_BUSY read 0 before the lane side loaded the reset values", trial));

    if (status_snapshot_valid === 1'b1) begin
      first_count = (count_at_lane_rise > count_at_ahb_rise) ? count_at_lane_rise : count_at_ahb_rise;
      if (lane_rise < 0.0 || snapshot_errors !== ~snapshot_wraps || snapshot_overruns !== snapshot_wraps
          || snapshot_wraps < first_count || snapshot_wraps >= lane_count)
        fail($sformatf("start %0d: SNAPSHOT_VALID read 1 with counts 0x%08h 0x%08h 0x%08h, not a snapshot taken after both resets (from count 0x%08h)",
                       trial, snapshot_wraps, snapshot_errors, snapshot_overruns, first_count));
    end
  endfunction

  // RESETS
  // Called at the drive point of an hclk cycle, or with hclk stopped before it starts.
  task automatic ahb_reset(int cycles);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(SKEW);
    ahb_hresetn = 1'b1;
    ahb_rise = $realtime;
    hclk_edges_at_rise = hclk_edges;
    edge_seen[HOST_HOLD] = -1;
    edge_seen[REQUEST_EDGE] = -1;
    count_at_ahb_rise = lane_count;
  endtask

  // Any time. The length is random within one lane cycle above the stated one.
  task automatic lane_reset(realtime extra);
    lane_rst_n = 1'b0;
    #(lane_period * (LANE_RESET_CYCLES + $urandom_range(0, 999) / 1000.0) + extra);
    lane_rst_n = 1'b1;
    lane_rise = $realtime;
    lane_edges_at_rise = lane_edges;
    edge_seen[LANE_HOLD] = -1;
    edge_seen[READY_EDGE] = -1;
    count_at_lane_rise = lane_count;
  endtask

  // MEASUREMENTS
  // A status event is the last change of its bit to the level it ends at, and that change must
  // come after the cause began.
  task automatic measure_ready(event_t which, realtime began, realtime since);
    if (ready_seen !== 1'b1 || ready_rise <= began)
      fail($sformatf("trial %0d: LANE_READY did not rise within %.0f ns", trial, WATCH));
    else
      record(which, ready_rise - since);
  endtask

  task automatic measure_busy_low(event_t which, realtime began, realtime since);
    if (busy_seen !== 1'b0 || busy_fall <= began)
      fail($sformatf("trial %0d: CONFIG_BUSY did not fall within %.0f ns", trial, WATCH));
    else
      record(which, busy_fall - since);
  endtask

  task automatic measure_snapshot_valid(realtime began, realtime since);
    if (valid_seen !== 1'b1 || valid_rise <= began)
      fail($sformatf("trial %0d: SNAPSHOT_VALID did not rise within %.0f ns", trial, WATCH));
    else
      record(SNAPSHOT_VALID, valid_rise - since);
  endtask

  // TRIALS
  // Up to three writes, the first one with the handshake idle.
  task automatic write_trial();
    realtime last_end;

    wait_config_idle();
    set_steady(1'b1);
    repeat ($urandom_range(0, 12)) hclk_step();
    write_burst(1 + $urandom_range(0, MOST_WRITES - 1));
    last_end = write_end[writes - 1];
    #(last_end + WATCH - $realtime);

    for (int i = 0; i < writes; i++) begin
      if (write_in_force[i] < 0.0)
        fail($sformatf("trial %0d: write %0d never in force on the lane", trial, i));
      else
        record(write_busy[i] ? WRITE_BEHIND : WRITE_IDLE, write_in_force[i] - write_end[i]);
    end
    measure_busy_low(BUSY_AFTER_WRITE, last_end, last_end);
    writes = 0;
    set_steady(1'b0);
  endtask

  task automatic lane_reset_trial();
    realtime began;

    random_start();
    #($urandom_range(0, 2500) / 1000.0);
    began = $realtime;
    lane_reset(0.0);
    #(WATCH);
    measure_busy_low(BUSY_AFTER_LANE_RESET, began, lane_rise);
    measure_ready(READY_AFTER_RESET, began, lane_rise);
    record_edge(LANE_HOLD);
    record_edge(READY_EDGE);
  endtask

  task automatic ahb_reset_trial();
    realtime began;

    random_start();
    began = $realtime;
    ahb_reset(AHB_RESET_CYCLES);
    #(WATCH);
    measure_ready(READY_AFTER_RESET, began, ahb_rise);
    measure_snapshot_valid(began, ahb_rise);
    if (!reset_values_on_lane() || reset_values_time < ahb_rise)
      fail($sformatf("trial %0d: reset values not in force %.0f ns after ahb_hresetn rose", trial, WATCH));
    else
      record(RESET_VALUES, reset_values_time - ahb_rise);
    record_edge(HOST_HOLD);
    record_edge(REQUEST_EDGE);
  endtask

  // Both resets start up to 30 ns apart, in either order, and each lasts up to 20 ns more than
  // its stated length, so either may be released first.
  task automatic both_reset_trial();
    realtime began;
    realtime later;

    random_start();
    began = $realtime;
    fork
      begin
        #($urandom_range(0, 30000) / 1000.0);
        hclk_step();
        ahb_reset(AHB_RESET_CYCLES + $urandom_range(0, 8));
      end
      begin
        #($urandom_range(0, 30000) / 1000.0);
        lane_reset($urandom_range(0, 20000) / 1000.0);
      end
    join
    later = (ahb_rise > lane_rise) ? ahb_rise : lane_rise;
    #(later + WATCH - $realtime);
    measure_ready(READY_AFTER_RESET, began, later);
    measure_snapshot_valid(began, (ahb_rise > lane_hold_end) ? ahb_rise : lane_hold_end);
    record_edge(READY_EDGE);
    record_edge(REQUEST_EDGE);
  endtask

  // hclk stops between transfers, and a lane reset begins and ends during the stop.
  task automatic hclk_stop_trial();
    realtime began;
    realtime first_edge;

    wait_config_idle();
    hclk_run = 1'b0;
    @(negedge hclk);
    #($urandom_range(2000, 20000) / 1000.0);
    lane_reset(0.0);
    #($urandom_range(2000, 30000) / 1000.0);
    began = $realtime;
    hclk_run = 1'b1;
    @(posedge hclk);
    first_edge = $realtime;
    #(WATCH);
    measure_ready(READY_AFTER_HCLK_STOP, began, first_edge);
  endtask

  function automatic realtime random_delay(realtime longest);
    return longest * $urandom_range(0, 1000000) / 1000000.0;
  endfunction

  task automatic power_up_start(int order);
    realtime hclk_delay;
    realtime lane_delay;

    // clocks stopped and both resets asserted before the draw
    start_errors = 0;
    power_up = 1'b0;
    hclk_run = 1'b0;
    lane_run = 1'b0;
    ahb_hresetn = 1'b0;
    lane_rst_n = 1'b0;
    #(3 * POWER_UP_PERIOD);
`ifdef DRAW_STATE
    `DRAW_STATE;
`endif
    #(POWER_UP_PERIOD);
    if ($isunknown({u_cfg_cdc.host_down, u_cfg_cdc.host_up, u_cfg_cdc.lane_down, u_cfg_cdc.lane_up,
                    u_cfg_cdc.lane_ready, u_lane_rst_sync.q}))
      fail($sformatf("start %0d: the power-up state was not drawn", trial));

    lane_rise = -1.0;
    ahb_rise = -1.0;
    lane_loaded = 1'b0;
    power_up = 1'b1;
    case (order)
      0: begin
        hclk_delay = 0.0;
        lane_delay = random_delay(LATER_START);
      end
      1: begin
        hclk_delay = random_delay(LATER_START);
        lane_delay = 0.0;
      end
      default: begin
        hclk_delay = random_delay(POWER_UP_PERIOD);
        lane_delay = random_delay(POWER_UP_PERIOD);
      end
    endcase

    fork
      begin
        #(hclk_delay);
        hclk_run = 1'b1;
        ahb_reset(AHB_RESET_CYCLES);
      end
      begin
        #(lane_delay);
        lane_run = 1'b1;
        lane_reset(0.0);
      end
    join
    #(POWER_UP_WATCH);

    if (status_lane_ready !== 1'b1 || status_config_busy !== 1'b0 || status_snapshot_valid !== 1'b1 || !lane_loaded)
      fail($sformatf("start %0d: %.0f ns after both resets STATUS reads 0x%0h, not 0x5, or the reset values never loaded",
                     trial, POWER_UP_WATCH, {status_snapshot_valid, status_config_busy, status_lane_ready}));
    order_starts[order]++;
    if (start_errors > 0)
      order_failures[order]++;
  endtask

  // MAIN
  initial begin : main
    int seed;
    int trials;
    int starts;
    real value;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 400;
    if (!$value$plusargs("power_up=%d", starts))
      starts = 0;
    for (int i = 0; i < EVENTS; i++) begin
      if ($value$plusargs({"bound_", event_name[i], "=%f"}, value))
        bound[i] = value;
    end
    void'($urandom(seed));

    // power-up starts only
    if (starts > 0) begin
`ifndef DRAW_STATE
      if (starts > 1) begin
        fail($sformatf("%0d starts asked for, but without DRAW_STATE the state is drawn only at time zero", starts));
        starts = 1;
      end
`endif
      lane_period = POWER_UP_PERIOD;
      hclk_period = POWER_UP_PERIOD;
      $display("seed %0d, %0d power-up starts, both clocks %.1f ns, synchronizer window %.3f ns",
               seed, starts, POWER_UP_PERIOD, u_lane_rst_sync.window);
      fork
        begin
          #(2500.0 * (starts + 1));
          $fatal(1, "the run did not end within %0d us", (starts + 1) * 5 / 2);
        end
      join_none
      for (trial = 1; trial <= starts; trial++)
        power_up_start((trial - 1) % ORDERS);
      for (int i = 0; i < ORDERS; i++)
        $display("POWER_UP %s starts %0d failed %0d", order_name[i], order_starts[i], order_failures[i]);
      if (errors == 0)
        $display("CROSSING TIMING PASS");
      else
        $display("CROSSING TIMING FAIL, %0d errors", errors);
      $finish;
    end

    hclk_period = 2.5 * (1.0 + 0.001 * ($urandom_range(0, 8) - 4.0));
    hclk_phase = hclk_period * $urandom_range(0, 999) / 1000.0;
    $display("seed %0d, %0d trials, lane_clk %.6f ns, hclk %.4f ns from %.3f ns, synchronizer window %.3f ns",
             seed, trials, lane_period, hclk_period, hclk_phase, u_lane_rst_sync.window);

    // No trial lasts 1 us, so a run past that per trial has hung.
    fork
      begin
        #(1000.0 * (trials + 1));
        $fatal(1, "the run did not end within %0d us", trials + 1);
      end
    join_none

    // both resets from power-up
    lane_run = 1'b1;
    #(hclk_phase);
    hclk_run = 1'b1;
    #(lane_period * (LANE_RESET_CYCLES + 10));
    hclk_step();
    ahb_hresetn = 1'b1;
    lane_rst_n = 1'b1;
    #(WATCH);
    if (ready_seen !== 1'b1 || busy_seen !== 1'b0 || valid_seen !== 1'b1)
      fail("the crossing did not come out of the power-up reset");

    // Writes take every other trial, and the four reset cases share the rest.
    for (trial = 1; trial <= trials; trial++) begin
      #($urandom_range(0, 3000) / 1000.0);
      hclk_step();
      case (trial % 8)
        1, 3, 5, 7: write_trial();
        2: lane_reset_trial();
        4: ahb_reset_trial();
        6: both_reset_trial();
        default: hclk_stop_trial();
      endcase
    end

    for (int i = 0; i < EVENTS; i++) begin
      $display("EVENT %s trials %0d worst %.3f ns in trial %0d bound %.1f ns",
               event_name[i], samples[i], worst[i], worst_trial[i], bound[i]);
      if (samples[i] == 0)
        fail($sformatf("%s was never measured", event_name[i]));
    end
    for (int i = 0; i < EDGES; i++) begin
      $display("EDGE %s trials %0d min %0d max %0d range %0d to %s", edge_name[i], edge_samples[i], edge_min[i],
               edge_max[i], edge_low[i], (edge_high[i] == NO_LIMIT) ? "-" : $sformatf("%0d", edge_high[i]));
      if (edge_samples[i] == 0)
        fail($sformatf("%s was never measured", edge_name[i]));
    end
    if (errors == 0)
      $display("CROSSING TIMING PASS");
    else
      $display("CROSSING TIMING FAIL, %0d errors", errors);
    $finish;
  end

endmodule
