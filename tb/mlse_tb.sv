module mlse_tb;
  import mlse_pkg::*;

  // BENCH CONSTANTS
  localparam realtime SKEW = 0.1;            // drive and sample point after each rising edge
  localparam int LANE_RESET_CYCLES = 40;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int LATENCY_LIMIT = 52;
  localparam int CONFIG_SETTLE = 40;
  localparam int RESET_GRACE = 4;            // lane cycles for the synchronizer before outputs must rest
  localparam int JUNK_AFTER_RELEASE = 23;    // taken at lane edges 1 to 24 after the release, before the lane can be ready
  localparam int SWEEP_LANE_CYCLES = 32;
  localparam int SWEEP_HCLK_CYCLES = 12;
  localparam int REPORT_LIMIT = 12;
  localparam real CONFIG_BUSY_BOUND = 58.0;  // ns, crossing bounds of the register interface
  localparam real LANE_READY_BOUND = 61.0;
  localparam real SNAPSHOT_BOUND = 49.0;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_ENABLE_SOUTH  = 12'h008;
  localparam logic [11:0] ADDR_ENABLE_NORTH  = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h014;
  localparam logic [11:0] ADDR_WRAP_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_ERROR_COUNT   = 12'h024;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h028;

  localparam logic [31:0] ID_VALUE     = 32'h4D4C5345;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0800;
  localparam logic [31:0] ENABLE_RESET = 32'h000F_FFFF;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_0F7F;
  localparam logic [31:0] ENABLE_MASK  = 32'h000F_FFFF;

  // DESIGN PORTS
  logic lane_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [SMP_W-1:0] smp_data = '0;
  logic llr_valid;
  logic [LLR_BUS_W-1:0] llr_data;
  logic hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
  logic [SCAN_TOP_CHAINS-1:0] scan_out;

  mlse_top dut (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "";
  // The case files lie in the tree that holds this bench, so a patched copy reads its own.
  function automatic string tree_cases();
    string file;
    int cut;
    file = `__FILE__;
    cut = -1;
    for (int i = 0; i + 2 < file.len(); i++) begin
      if (file.substr(i, i + 2) == "tb/") cut = i;
    end
    if (cut <= 0) return "tests/cases";
    return {file.substr(0, cut - 1), "tests/cases"};
  endfunction

  string case_dir = "tests/cases";
  int seed = 1;
  int errors = 0;
  int notes = 0;
  real lane_period = 0.941176;
  real hclk_period = 2.5;
  real hclk_phase = 0.0;
  longint lane_cycle = 0;
  realtime lane_release_time = 0;
  realtime ahb_release_time = 0;
  bit traffic_done = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at %.1f ns: %s", $realtime, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE %s", message);
  endfunction

  // CLOCKS
  // Edges are placed from absolute times so that the 1 ps rounding does not pile up into the period.
  // A clock told to stop finishes its cycle and parks low, and restarts half a period after it is let go.
  bit lane_running = 1'b1;
  bit hclk_running = 1'b1;
  bit hclk_parked = 1'b0;

  initial begin : lane_clock_source
    real edge_time;
    edge_time = 0.0;
    wait (test_name != "");
    forever begin
      if (!lane_running && !lane_clk) begin
        wait (lane_running);
        edge_time = $realtime;
      end
      edge_time += lane_period / 2.0;
      #(edge_time - $realtime);
      lane_clk = ~lane_clk;
      if (lane_clk)
        lane_cycle++;
    end
  end

  initial begin : hclk_source
    real edge_time;
    wait (test_name != "");
    edge_time = hclk_phase;
    forever begin
      if (!hclk_running && !hclk) begin
        hclk_parked = 1'b1;
        wait (hclk_running);
        hclk_parked = 1'b0;
        edge_time = $realtime;
      end
      edge_time += hclk_period / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

  task automatic lane_step();
    @(posedge lane_clk);
    #(SKEW);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(SKEW);
  endtask

  // CASE FILES
  typedef struct {
    byte              kind;
    bit               valid;
    logic [SMP_W-1:0] data;
    logic [6:0]       alpha;
    logic [3:0]       scale;
    logic [19:0]      enable_south;
    logic [19:0]      enable_north;
  } command_t;

  typedef struct {
    logic [6:0]  alpha;
    logic [3:0]  scale;
    logic [19:0] enable_south;
    logic [19:0] enable_north;
  } setting_t;

  command_t stim[$];
  logic [LLR_BUS_W-1:0] expected_beats[$];
  int segment_first[$];
  int segment_beats[$];
  bit segment_has_counts[$];
  logic [31:0] segment_wraps[$];
  logic [31:0] segment_errors[$];
  logic [31:0] segment_overruns[$];
  int stim_resets = 0;

  task automatic load_cases(string name);
    string path;
    string line;
    int fd;
    int count;
    int number;
    command_t command;
    logic [LLR_BUS_W-1:0] beat;
    logic [31:0] wraps;
    logic [31:0] error_count;
    logic [31:0] overruns;

    path = {case_dir, "/", name, ".stim"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, fd)) begin
      number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      command = '{default: '0};
      command.kind = line[0];
      case (line[0])
        "B": count = $sscanf(line, "B %h %h", command.valid, command.data) - 1;
        "C": count = $sscanf(line, "C %h %h %h %h", command.alpha, command.scale, command.enable_south, command.enable_north) - 3;
        "E": count = $sscanf(line, "E %h %h", command.enable_south, command.enable_north) - 1;
        "R": count = 1;
        default: count = 0;
      endcase
      if (count != 1)
        fail($sformatf("%s line %0d is not a command: %s", path, number, line));
      else
        stim.push_back(command);
      if (line[0] == "R")
        stim_resets++;
    end
    $fclose(fd);

    path = {case_dir, "/", name, ".exp"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    segment_first.push_back(0);
    segment_beats.push_back(0);
    segment_has_counts.push_back(1'b0);
    segment_wraps.push_back('0);
    segment_errors.push_back('0);
    segment_overruns.push_back('0);
    number = 0;
    while ($fgets(line, fd)) begin
      number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if (line[0] == "R") begin
        segment_first.push_back(expected_beats.size());
        segment_beats.push_back(0);
        segment_has_counts.push_back(1'b0);
        segment_wraps.push_back('0);
        segment_errors.push_back('0);
        segment_overruns.push_back('0);
      end else if (line[0] == "K") begin
        if ($sscanf(line, "K %h %h %h", wraps, error_count, overruns) != 3)
          fail($sformatf("%s line %0d is not a counter line: %s", path, number, line));
        segment_has_counts[$] = 1'b1;
        segment_wraps[$] = wraps;
        segment_errors[$] = error_count;
        segment_overruns[$] = overruns;
      end else if ($sscanf(line, "%h", beat) == 1) begin
        expected_beats.push_back(beat);
        segment_beats[$]++;
      end else begin
        fail($sformatf("%s line %0d is not a beat: %s", path, number, line));
      end
    end
    $fclose(fd);

    if (stim.size() == 0)
      fail($sformatf("%s/%s.stim holds no command", case_dir, name));
    if (segment_first.size() != stim_resets + 1)
      fail($sformatf("%s.stim has %0d resets but %s.exp has %0d", name, stim_resets, name, segment_first.size() - 1));
  endtask

  function automatic void clear_case();
    stim.delete();
    expected_beats.delete();
    segment_first.delete();
    segment_beats.delete();
    segment_has_counts.delete();
    segment_wraps.delete();
    segment_errors.delete();
    segment_overruns.delete();
    stim_resets = 0;
  endfunction

  function automatic int case_lines(string name);
    string line;
    int fd;
    int count;
    count = 0;
    fd = $fopen({case_dir, "/", name, ".stim"}, "r");
    if (fd == 0)
      return 0;
    while ($fgets(line, fd))
      count++;
    $fclose(fd);
    return count;
  endfunction

  // LLR CHECKER
  logic [LLR_BUS_W-1:0] expect_queue[$];
  logic [LLR_BUS_W-1:0] next_expect[$];
  bit care_queue[$];                         // beats that are judged
  bit next_care[$];
  int segment = 0;
  int beats_seen = 0;
  bit checking = 1'b0;
  int reset_hold = 0;
  longint input_cycles[$];
  longint output_cycles[$];
  bit segment_started = 1'b0;
  bit segment_gap = 1'b0;
  bit run_gap = 1'b0;
  int worst_latency = -1;
  int measured_beats = 0;
  int mismatched_beats = 0;
  int total_beats = 0;
  int unjudged_beats = 0;
  int segments_checked = 0;
  int counts_checked = 0;
  int lane_resets = 0;
  int ahb_resets = 0;
  string segment_name = "";

  function automatic void start_segment(string name);
    expect_queue = next_expect;
    care_queue = next_care;
    next_expect.delete();
    next_care.delete();
    segment_name = name;
    beats_seen = 0;
    input_cycles.delete();
    output_cycles.delete();
    segment_started = 1'b0;
    segment_gap = 1'b0;
  endfunction

  function automatic void load_next_segment(int index);
    next_expect.delete();
    next_care.delete();
    for (int i = 0; i < segment_beats[index]; i++) begin
      next_expect.push_back(expected_beats[segment_first[index] + i]);
      next_care.push_back(1'b1);
    end
  endfunction

  function automatic string symbol_text(logic [9:0] symbol);
    return $sformatf("(%0d, %0d)", $signed(symbol[9:5]), $signed(symbol[4:0]));
  endfunction

  function automatic void compare_beat(logic [LLR_BUS_W-1:0] got);
    int index;
    int first;
    int differ;
    logic [LLR_BUS_W-1:0] want;

    index = beats_seen;
    beats_seen++;
    total_beats++;
    output_cycles.push_back(lane_cycle);
    if (index >= expect_queue.size()) begin
      mismatched_beats++;
      fail($sformatf("%s: beat %0d at lane cycle %0d is past the %0d expected", segment_name, index, lane_cycle, expect_queue.size()));
      return;
    end
    want = expect_queue[index];
    if (!care_queue[index]) begin
      unjudged_beats++;
    end else if (got !== want) begin
      mismatched_beats++;
      first = -1;
      differ = 0;
      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        if (got[10*i +: 10] !== want[10*i +: 10]) begin
          differ++;
          if (first < 0)
            first = i;
        end
      end
      fail($sformatf("%s: beat %0d (symbol %0d) at lane cycle %0d: LLR (b1, b0) %s, expected %s; %0d of %0d symbols differ",
                     segment_name, index, BEAT_SAMPLES * index + first, lane_cycle, symbol_text(got[10*first +: 10]),
                     symbol_text(want[10*first +: 10]), differ, BEAT_SAMPLES));
    end
    check_latency(index);
  endfunction

  // Idle input cycles before the latest sample an output beat can need (two beats on) are allowed on top of the limit.
  function automatic void check_latency(int index);
    int latency;
    int last;
    longint idle;

    if (index >= input_cycles.size()) begin
      fail($sformatf("%s: beat %0d came out before its samples went in", segment_name, index));
      return;
    end
    latency = int'(lane_cycle - input_cycles[index]);
    last = index + 2 < input_cycles.size() ? index + 2 : input_cycles.size() - 1;
    idle = input_cycles[last] - input_cycles[index] - (last - index);
    if (latency > LATENCY_LIMIT + idle)
      fail($sformatf("%s: beat %0d took %0d cycles with %0d idle input cycles (limit %0d plus idle)", segment_name, index, latency, idle, LATENCY_LIMIT));
    if (!segment_gap) begin
      measured_beats++;
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endfunction

  initial begin : lane_monitor
    wait (test_name != "");
    forever begin
      lane_step();
      if (lane_rst_n === 1'b0)
        reset_hold++;
      else
        reset_hold = 0;
      if (checking) begin
        if (llr_valid !== 1'b0 && llr_valid !== 1'b1)
          fail($sformatf("llr_valid is unknown at lane cycle %0d", lane_cycle));
        else if (reset_hold > RESET_GRACE && llr_valid)
          fail($sformatf("llr_valid is high %0d cycles into a lane reset", reset_hold));
        else if (llr_valid)
          compare_beat(llr_data);
      end
    end
  end

  // LANE DRIVER
  function automatic logic [SMP_W-1:0] junk_samples();
    logic [32*((SMP_W+31)/32)-1:0] value;
    for (int i = 0; i < SMP_W; i += 32)
      value[i +: 32] = $urandom;
    return value[SMP_W-1:0];
  endfunction

  task automatic lane_idle(int cycles = 1);
    repeat (cycles) begin
      lane_step();
      smp_valid = 1'b0;
      smp_data = junk_samples();
    end
  endtask

  task automatic lane_beat(logic valid, logic [SMP_W-1:0] data);
    lane_step();
    smp_valid = valid;
    smp_data = valid ? data : junk_samples();
    if (valid) begin
      input_cycles.push_back(lane_cycle);
      segment_started = 1'b1;
    end else if (segment_started) begin
      segment_gap = 1'b1;
      run_gap = 1'b1;
    end
  endtask

  // AHB MASTER
  // Transfers to another slave stand in for the rest of the fabric: their wait states hold our address phase with hready low.
  typedef struct {
    bit          other;
    int          waits;
    logic [1:0]  trans;
    bit          idle;
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_error;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    string       label;
    logic [31:0] rdata;
    bit          error;
    int          stalls;
    bit          done;
  } transfer_t;

  transfer_t bus[$];
  bit bus_owned = 1'b0;
  bit config_idle = 1'b0;      // CONFIG_BUSY has read 0 since the last write and the last reset
  bit bus_quiet = 1'b0;        // in reset: responses are not judged
  bit data_ours = 1'b0;
  bit other_ready = 1'b1;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  task automatic bus_begin();
    while (bus_owned)
      @(posedge hclk);
    bus_owned = 1'b1;
    bus.delete();
  endtask

  function automatic void bus_end();
    bus_owned = 1'b0;
  endfunction

  function automatic logic [31:0] lane_mask(logic [11:0] addr, logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * addr[1:0]);
      3'd1: return 32'hFFFF << (8 * {addr[1], 1'b0});
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic transfer_t blank_transfer();
    transfer_t item;
    item.other = 1'b0;
    item.waits = 0;
    item.trans = 2'b10;
    item.idle = 1'b0;
    item.addr = '0;
    item.write = 1'b0;
    item.size = 3'd2;
    item.wdata = '0;
    item.expect_error = 1'b0;
    item.expect_data = '0;
    item.expect_mask = '0;
    item.label = "";
    item.rdata = '0;
    item.error = 1'b0;
    item.stalls = 0;
    item.done = 1'b0;
    return item;
  endfunction

  function automatic void bus_push(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size, bit bad,
                                   logic [31:0] expect_data, logic [31:0] expect_mask, string label);
    transfer_t item;
    item = blank_transfer();
    item.write = write;
    item.addr = addr;
    item.wdata = data;
    item.size = size;
    item.expect_error = bad;
    item.expect_data = expect_data;
    item.expect_mask = write ? 32'h0 : expect_mask;
    item.label = label;
    bus.push_back(item);
  endfunction

  function automatic void bus_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2, bit bad = 1'b0);
    if (addr != ADDR_ID && addr != ADDR_STATUS && addr < ADDR_WRAP_COUNT)
      config_idle = 1'b0;
    bus_push(1'b1, addr, data, size, bad, '0, '0, $sformatf("write 0x%03h", addr));
  endfunction

  function automatic void bus_read(logic [11:0] addr, logic [31:0] expect_data = '0, logic [31:0] expect_mask = '0,
                                   logic [2:0] size = 3'd2, bit bad = 1'b0);
    bus_push(1'b0, addr, $urandom, size, bad, expect_data, expect_mask, $sformatf("read 0x%03h", addr));
  endfunction

  function automatic void bus_other(int waits);
    transfer_t item;
    item = blank_transfer();
    item.other = 1'b1;
    item.waits = waits;
    item.addr = 12'($urandom);
    item.write = $urandom_range(0, 1);
    item.label = "other slave";
    bus.push_back(item);
  endfunction

  // IDLE (trans 0) or BUSY (trans 1) with hsel high, which must be answered OKAY and change nothing.
  function automatic void bus_idle(logic [11:0] addr, logic [1:0] trans = 2'b00);
    transfer_t item;
    item = blank_transfer();
    item.idle = 1'b1;
    item.trans = trans;
    item.addr = addr;
    item.write = 1'b1;
    item.wdata = $urandom;
    item.label = trans == 2'b01 ? "BUSY" : "IDLE";
    bus.push_back(item);
  endfunction

  function automatic void bus_sequential_write(logic [11:0] addr, logic [31:0] data);
    bus_write(addr, data);
    bus[$].trans = 2'b11;
  endfunction

  function automatic void drive_address(int index);
    if (index < 0) begin
      ahb_hsel = $urandom_range(0, 1);
      ahb_htrans = 2'b00;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = $urandom_range(0, 1);
      ahb_hsize = 3'd2;
    end else begin
      ahb_hsel = !bus[index].other;
      ahb_htrans = bus[index].trans;
      ahb_haddr = bus[index].addr;
      ahb_hwrite = bus[index].write;
      ahb_hsize = bus[index].size;
    end
  endfunction

  function automatic void judge_transfer(int index);
    transfer_t item;
    item = bus[index];
    if (bus_quiet || item.other)
      return;
    if (item.idle) begin
      if (item.error || item.stalls != 0)
        fail($sformatf("%s to 0x%03h got %s after %0d wait states", item.label, item.addr, item.error ? "ERROR" : "OKAY", item.stalls));
      return;
    end
    if (item.error != item.expect_error)
      fail($sformatf("%s: response %s, expected %s", item.label, item.error ? "ERROR" : "OKAY", item.expect_error ? "ERROR" : "OKAY"));
    else if (item.error && item.stalls != 1)
      fail($sformatf("%s: ERROR response took %0d cycles, expected two", item.label, item.stalls + 1));
    else if (!item.error && item.stalls != 0)
      fail($sformatf("%s: %0d wait states on an OKAY response", item.label, item.stalls));
    else if (!item.write && !item.error && ((item.rdata ^ item.expect_data) & item.expect_mask) != 0)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", item.label, item.rdata, item.expect_data, item.expect_mask));
  endfunction

  // Runs the queued transfers back to back, address phase of one over the data phase of the one before.
  // With now set it starts in the current hclk cycle, for an access right after a reset.
  task automatic bus_run(bit now = 1'b0);
    int issue;
    int data;
    int left;

    issue = 0;
    data = -1;
    left = 0;
    if (!now)
      hclk_step();
    forever begin
      drive_address(issue < bus.size() ? issue : -1);
      if (data >= 0) begin
        data_ours = !bus[data].other;
        other_ready = bus[data].other ? left == 0 : 1'b1;
        ahb_hwdata = bus[data].wdata;
      end else begin
        data_ours = 1'b0;
        other_ready = 1'b1;
      end
      #(SKEW);
      if (!bus_quiet && !(data >= 0 && !bus[data].other && !bus[data].idle && !bus[data].write && ahb_hreadyout && !ahb_hresp)
          && ahb_hrdata !== 32'h0)
        fail($sformatf("hrdata is 0x%08h outside the data phase of an OKAY read", ahb_hrdata));
      if (data >= 0 && !bus[data].other) begin
        if (ahb_hreadyout !== 1'b1) begin
          bus[data].stalls++;
          if (ahb_hresp !== 1'b1 && !bus_quiet && bus[data].stalls == 1)
            fail($sformatf("%s: hreadyout low without ERROR", bus[data].label));
        end else begin
          bus[data].rdata = ahb_hrdata;
          bus[data].error = ahb_hresp;
          bus[data].done = 1'b1;
        end
        if (bus[data].stalls > 8) begin
          fail($sformatf("%s: no answer after %0d cycles", bus[data].label, bus[data].stalls));
          bus[data].done = 1'b1;
        end
      end
      if (ahb_hready || (data >= 0 && bus[data].done)) begin
        if (data >= 0) begin
          bus[data].done = 1'b1;
          judge_transfer(data);
        end
        data = issue < bus.size() ? issue : -1;
        if (issue < bus.size())
          issue++;
        if (data >= 0 && bus[data].other)
          left = bus[data].waits;
        if (data < 0)
          break;
      end else if (data >= 0 && bus[data].other && left > 0) begin
        left--;
      end
      hclk_step();
    end
    hclk_step();
    drive_address(-1);
    data_ours = 1'b0;
    other_ready = 1'b1;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bus_begin();
    bus_write(addr, data);
    bus_run();
    bus_end();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bus_begin();
    bus_read(addr);
    bus_run();
    data = bus[0].rdata;
    bus_end();
  endtask

  // CONFIGURATION
  localparam setting_t RESET_SETTING = '{alpha: 7'd0, scale: 4'd8, enable_south: 20'hFFFFF, enable_north: 20'hFFFFF};
  setting_t setting = RESET_SETTING;

  function automatic logic [31:0] config_word(setting_t value);
    return {20'b0, value.scale, 1'b0, value.alpha};
  endfunction

  function automatic setting_t decoy_of(setting_t value);
    setting_t decoy;
    decoy.alpha = value.alpha ^ 7'h35;
    decoy.scale = value.scale ^ 4'h5;
    decoy.enable_south = value.enable_south ^ 20'h08421;
    decoy.enable_north = value.enable_north ^ 20'h42108;
    return decoy;
  endfunction

  function automatic void bus_setting(setting_t value);
    bus_write(ADDR_CONFIG, config_word(value));
    bus_write(ADDR_ENABLE_SOUTH, {12'b0, value.enable_south});
    bus_write(ADDR_ENABLE_NORTH, {12'b0, value.enable_north});
  endfunction

  function automatic void bus_setting_check(setting_t value);
    bus_read(ADDR_CONFIG, config_word(value), 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_SOUTH, {12'b0, value.enable_south}, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_NORTH, {12'b0, value.enable_north}, 32'hFFFF_FFFF);
  endfunction

  task automatic write_setting(setting_t value);
    bus_begin();
    bus_setting(value);
    bus_run();
    bus_end();
  endtask

  // A bound is broken by a read that still shows the old level later than the bound after its cause, with four hclk
  // cycles allowed for the read itself. The first read can come after the bound when other transfers go first.
  task automatic wait_status(int bit_index, logic level, string what, realtime since = 0.0, real bound = 0.0);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1] === 1'b0)
        config_idle = 1'b1;
      if (status[bit_index] === level)
        return;
      if (bound > 0.0 && $realtime - since > bound + 4 * hclk_period) begin
        fail($sformatf("STATUS did not yet show %s %.1f ns after its cause, over the %.0f ns bound", what, $realtime - since, bound));
        bound = 0.0;
      end
    end
    fail($sformatf("STATUS never showed %s within 400 reads", what));
  endtask

  task automatic wait_lane_ready();
    wait_status(0, 1'b1, "LANE_READY", lane_release_time > ahb_release_time ? lane_release_time : ahb_release_time,
                LANE_READY_BOUND);
  endtask

  task automatic wait_config_done();
    wait_status(1, 1'b0, "CONFIG_BUSY low");
  endtask

  task automatic settle_setting(realtime since = 0.0, real bound = 0.0);
    wait_status(1, 1'b0, "CONFIG_BUSY low", since, bound);
    lane_idle(CONFIG_SETTLE);
  endtask

  task automatic apply_setting(setting_t value);
    lane_idle();
    if (segment_started) begin
      segment_gap = 1'b1;
      run_gap = 1'b1;
    end
    setting = value;
    write_setting(value);
    settle_setting($realtime, CONFIG_BUSY_BOUND);
  endtask

  // COUNTERS
  logic [31:0] known_counts[3];
  bit counts_known = 1'b0;

  task automatic read_counts(output logic [31:0] counts[3]);
    bus_begin();
    bus_read(ADDR_WRAP_COUNT);
    bus_read(ADDR_ERROR_COUNT);
    bus_read(ADDR_OVERRUN_COUNT);
    bus_run();
    for (int i = 0; i < 3; i++)
      counts[i] = bus[i].rdata;
    bus_end();
  endtask

  // Only the ahbreset run retries, because its resets clear the snapshot for a while.
  task automatic expect_counts(logic [31:0] wraps, logic [31:0] error_count, logic [31:0] overruns, string where);
    logic [31:0] counts[3];
    int attempts;
    attempts = test_name == "ahbreset" ? 40 : 1;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_counts(counts);
      if (counts[0] == wraps && counts[1] == error_count && counts[2] == overruns) begin
        counts_checked++;
        known_counts = counts;
        counts_known = 1'b1;
        return;
      end
      repeat (4) hclk_step();
    end
    fail($sformatf("%s: counters read wraps %0d errors %0d overruns %0d, expected %0d %0d %0d",
                   where, counts[0], counts[1], counts[2], wraps, error_count, overruns));
    counts_known = 1'b0;
  endtask

  // SEGMENTS
  task automatic drain_segment();
    int waited;
    waited = 0;
    lane_idle();
    while (beats_seen < expect_queue.size() && waited < 400) begin
      lane_idle();
      waited++;
    end
    if (beats_seen < expect_queue.size())
      fail($sformatf("%s: %0d of %0d beats came out", segment_name, beats_seen, expect_queue.size()));
    segments_checked++;
    lane_idle(80);
  endtask

  task automatic close_segment(bit drain);
    lane_idle();
    if (drain) begin
      drain_segment();
      if (segment_has_counts[segment])
        expect_counts(segment_wraps[segment], segment_errors[segment], segment_overruns[segment], segment_name);
    end else begin
      counts_known = 1'b0;
      if (segment_has_counts[segment])
        note($sformatf("%s: counters not compared, the lane reset comes mid-traffic", segment_name));
    end
  endtask

  // RESETS

  // Both edges of lane_rst_n fall in the middle of a lane cycle, away from the sample point. With garbage, valid junk
  // samples are offered while the lane is held and for a few cycles after, when it cannot yet be ready.
  task automatic lane_reset_pulse(int cycles, bit garbage, bit switch_segment, string next_name);
    bit held;
    held = 1'b1;
    #(lane_period * $urandom_range(30, 80) / 100.0);
    lane_rst_n = 1'b0;
    lane_resets++;
    counts_known = 1'b0;
    fork
      begin
        #(lane_period * cycles);
        held = 1'b0;
        lane_rst_n = 1'b1;
        lane_release_time = $realtime;
        if (switch_segment)
          start_segment(next_name);
      end
      if (garbage) begin
        repeat (RESET_GRACE) lane_step();
        while (held) begin
          smp_valid = 1'b1;
          smp_data = junk_samples();
          lane_step();
        end
        repeat (JUNK_AFTER_RELEASE) begin
          smp_valid = 1'b1;
          smp_data = junk_samples();
          lane_step();
        end
        smp_valid = 1'b0;
      end
    join
  endtask

  // Called at the start of an hclk cycle with the bus owned. A write is offered during the reset and must be ignored.
  task automatic ahb_reset_pulse(int cycles);
    ahb_hresetn = 1'b0;
    ahb_resets++;
    bus_quiet = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      if (i == cycles - 2) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ADDR_ENABLE_SOUTH;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
      end else begin
        drive_address(-1);
      end
      ahb_hwdata = 32'h0000_1234;
      #(SKEW);
      if (i > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
        fail($sformatf("in ahb_hresetn: hreadyout %b hresp %b hrdata 0x%08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      hclk_step();
    end
    drive_address(-1);
    ahb_hresetn = 1'b1;
    ahb_release_time = $realtime;
    bus_quiet = 1'b0;
  endtask

  // A decoy setting goes out, and the lane reset lands offset lane cycles into its transfer. The real setting is written
  // while the lane is held. With late_write a second decoy is written then, and the real setting in the first hclk cycle after.
  task automatic lane_reset_step(int offset, bit late_write, bit garbage, string next_name);
    setting_t decoy;
    setting_t held_value;
    logic [31:0] held_counts[3];
    bit check_counts;

    decoy = decoy_of(setting);
    held_value = late_write ? decoy_of(decoy) : setting;
    check_counts = counts_known;
    held_counts = known_counts;
    if (offset >= 0) begin
      write_setting(decoy);
      repeat (offset) lane_step();
    end else begin
      lane_idle();
    end
    fork
      lane_reset_pulse(LANE_RESET_CYCLES, garbage, 1'b1, next_name);
      begin
        wait (lane_rst_n == 1'b0);
        hclk_step();
        bus_begin();
        if (check_counts) begin
          bus_read(ADDR_WRAP_COUNT, held_counts[0], 32'hFFFF_FFFF);
          bus_read(ADDR_ERROR_COUNT, held_counts[1], 32'hFFFF_FFFF);
          bus_read(ADDR_OVERRUN_COUNT, held_counts[2], 32'hFFFF_FFFF);
        end
        bus_other(1);
        bus_setting(held_value);
        bus_read(ADDR_CONFIG, config_word(held_value), 32'hFFFF_FFFF);
        bus_read(ADDR_STATUS, 32'h2, 32'h3);
        bus_run();
        if (lane_rst_n == 1'b1)
          note("the transfers meant for the lane reset outlasted it");
        wait (lane_rst_n == 1'b1);
        hclk_step();
        bus.delete();
        bus_setting(setting);
        bus_setting_check(setting);
        bus_run(1'b1);
        bus_end();
      end
    join
    wait_lane_ready();
    settle_setting();
    known_counts = '{default: '0};
    counts_known = 1'b1;
  endtask

  // POLARITY CASE
  // Noiseless levels at alpha 0 settle every reliability at 15, so the LLRs are known in advance:
  // level -3 (bits 00) gives (+15, +15), -1 (01) gives (+15, -15), +1 (11) gives (-15, -15), +3 (10) gives (-15, +15).
  localparam int POLARITY_BEATS = 12;
  localparam int POLARITY_SPLIT = 6;

  function automatic int polarity_symbol(int index);
    return (index + index / 3 + index / 7) % 4;
  endfunction

  function automatic logic [5:0] level_sample(int symbol);
    case (symbol)
      0: return 6'(-24);
      1: return 6'(-8);
      2: return 6'(8);
      default: return 6'(24);
    endcase
  endfunction

  function automatic logic [4:0] scaled_llr(bit value, int scale);
    int magnitude;
    magnitude = (15 * scale + 4) >> 3;
    if (magnitude > 15)
      magnitude = 15;
    return value ? 5'(-magnitude) : 5'(magnitude);
  endfunction

  // With restart the levels start a new stream after a lane reset. Without it they follow the stream in flight, which
  // must then run with the reset values, and beats that hold symbols of windows reaching back before them are not judged.
  task automatic polarity_case(bit restart);
    int start;
    int last;
    int first;
    int beats_out;
    int window;
    int scale;
    int symbol;
    bit known;
    logic [LLR_BUS_W-1:0] beat;
    logic [SMP_W-1:0] samples;

    if (restart)
      apply_setting(RESET_SETTING);
    setting = RESET_SETTING;
    start = restart ? 0 : BEAT_SAMPLES * input_cycles.size();
    first = restart ? 0 : expect_queue.size();
    last = start + BEAT_SAMPLES * POLARITY_BEATS - 1;
    beats_out = 24 * ((last - 29) / 24 + 1) / BEAT_SAMPLES;
    next_expect.delete();
    next_care.delete();
    for (int k = first; k < beats_out; k++) begin
      known = 1'b1;
      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        symbol = BEAT_SAMPLES * k + i;
        window = symbol / 24;
        if (!restart && 24 * window - 6 < start)
          known = 1'b0;
        scale = 24 * window + 29 >= start + BEAT_SAMPLES * POLARITY_SPLIT ? 3 : 8;
        beat[10*i +: 10] = {scaled_llr(polarity_symbol(symbol - start) >= 2, scale),
                            scaled_llr(polarity_symbol(symbol - start) == 1 || polarity_symbol(symbol - start) == 2, scale)};
      end
      next_expect.push_back(beat);
      next_care.push_back(known);
    end
    if (restart) begin
      lane_step();
      lane_reset_pulse(LANE_RESET_CYCLES, 1'b0, 1'b1, "polarity case");
      wait_lane_ready();
      settle_setting();
    end else begin
      expect_queue = {expect_queue, next_expect};
      care_queue = {care_queue, next_care};
      next_expect.delete();
      next_care.delete();
    end

    for (int k = 0; k < POLARITY_BEATS; k++) begin
      if (k == POLARITY_SPLIT)
        apply_setting('{alpha: 7'd0, scale: 4'd3, enable_south: 20'hFFFFF, enable_north: 20'hFFFFF});
      for (int i = 0; i < BEAT_SAMPLES; i++)
        samples[6*i +: 6] = level_sample(polarity_symbol(BEAT_SAMPLES * k + i));
      lane_beat(1'b1, samples);
    end
    drain_segment();
    if (restart)
      expect_counts(0, 0, 0, "polarity case");
  endtask

  // ENABLES CUT IN A GAP
  // An E line writes the one enable register that it changes and lets the idle lines after it
  // play meanwhile. The written value is in force on the lane 7 ns after the end of the data
  // phase when the handshake is idle, so the first valid beat after the line must be taken
  // into the input register no earlier than that.
  localparam real ENABLE_LOAD_BOUND = 7.0;

  bit enable_pending = 1'b0;
  realtime enable_in_force = 0;

  always @(negedge lane_rst_n or negedge ahb_hresetn)
    config_idle = 1'b0;

  task automatic enable_write(logic [19:0] south, logic [19:0] north);
    logic [11:0] addr;
    logic [19:0] value;

    if (!config_idle)
      fail("an E line needs an idle configuration handshake");
    if (south != setting.enable_south && north != setting.enable_north)
      fail("an E line changes both enable registers");
    addr = south != setting.enable_south ? ADDR_ENABLE_SOUTH : ADDR_ENABLE_NORTH;
    value = south != setting.enable_south ? south : north;
    setting.enable_south = south;
    setting.enable_north = north;
    enable_pending = 1'b1;
    enable_in_force = 0;
    fork
      begin
        automatic logic [11:0] write_addr = addr;
        automatic logic [31:0] write_data = {12'b0, value};
        bus_begin();
        bus_write(write_addr, write_data);
        bus_run();
        bus_end();
        enable_in_force = $realtime - SKEW + ENABLE_LOAD_BOUND;
      end
    join_none
  endtask

  function automatic void check_enable_gap();
    realtime taken;
    taken = $realtime - SKEW + lane_period;
    if (enable_in_force == 0)
      fail("the enable write of an E line had not ended when the stream resumed");
    else if (taken < enable_in_force)
      fail($sformatf("the stream resumed %.1f ns before the enable write of an E line was in force", enable_in_force - taken));
    else
      $display("%s: enable write in force %.1f ns before the stream resumed", test_name, taken - enable_in_force);
    enable_pending = 1'b0;
  endfunction

  // STIMULUS PLAYER
  // What a lane reset line does depends on the run; the counters of a segment are compared only after it has drained.
  task automatic play_reset(int index);
    string next_name;
    next_name = $sformatf("%s segment %0d", test_name, index + 1);
    if (test_name == "lanereset" && index == 1) begin
      close_segment(1'b1);
      for (int k = 0; k < SWEEP_LANE_CYCLES; k++) begin
        next_expect.delete();
        next_care.delete();
        if (k == SWEEP_LANE_CYCLES - 1)
          load_next_segment(index + 1);
        lane_reset_step(k, k % 2, 1'b0, k == SWEEP_LANE_CYCLES - 1 ? next_name : $sformatf("idle after reset %0d", k));
      end
    end else if (test_name == "lanereset") begin
      close_segment(index % 2);
      load_next_segment(index + 1);
      lane_reset_step(index == 0 ? -1 : $urandom_range(0, SWEEP_LANE_CYCLES - 1), index % 2, 1'b1, next_name);
    end else if (test_name == "bothreset") begin
      close_segment(index % 2);
      load_next_segment(index + 1);
      both_reset(next_name);
    end else if (test_name == "hclkstop") begin
      counts_known = 1'b0;
      load_next_segment(index + 1);
      hclk_stop_reset(next_name);
    end else begin
      close_segment(1'b1);
      load_next_segment(index + 1);
      lane_reset_pulse(LANE_RESET_CYCLES, 1'b0, 1'b1, next_name);
      wait_lane_ready();
      settle_setting();
    end
    segment = index + 1;
  endtask

  task automatic play_case();
    int resets;
    setting_t value;
    resets = 0;
    segment = 0;
    load_next_segment(0);
    start_segment($sformatf("%s segment 0", test_name));
    foreach (stim[i]) begin
      case (stim[i].kind)
        "B": begin
          lane_beat(stim[i].valid, stim[i].data);
          if (stim[i].valid && enable_pending)
            check_enable_gap();
        end
        "E": enable_write(stim[i].enable_south, stim[i].enable_north);
        "C": begin
          value.alpha = stim[i].alpha;
          value.scale = stim[i].scale;
          value.enable_south = stim[i].enable_south;
          value.enable_north = stim[i].enable_north;
          apply_setting(value);
        end
        "R": begin
          play_reset(resets);
          resets++;
        end
        default: ;
      endcase
    end
    close_segment(1'b1);
  endtask

  // RESET RUNS
  // Both resets start in one instant. Each is held for its own minimum length, or in some draws both to the longer one.
  task automatic both_reset(string next_name);
    realtime lane_time;
    int ahb_cycles;
    lane_time = lane_period * LANE_RESET_CYCLES;
    ahb_cycles = AHB_RESET_CYCLES;
    if ($urandom_range(0, 1)) begin
      if (hclk_period * ahb_cycles < lane_time)
        ahb_cycles = int'($ceil(lane_time / hclk_period));
      else
        lane_time = hclk_period * ahb_cycles;
    end
    bus_begin();
    hclk_step();
    fork
      begin
        ahb_reset_pulse(ahb_cycles);
        bus_setting(setting);
        bus_read(ADDR_STATUS, 32'h2, 32'h7);
        bus_read(ADDR_WRAP_COUNT, 32'h0, 32'hFFFF_FFFF);
        bus_read(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF);
        bus_read(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF);
        bus_setting_check(setting);
        bus_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        bus_run(1'b1);
      end
      begin
        lane_rst_n = 1'b0;
        lane_resets++;
        counts_known = 1'b0;
        #(lane_time);
        lane_rst_n = 1'b1;
        lane_release_time = $realtime;
        start_segment(next_name);
      end
    join
    bus_end();
    wait_lane_ready();
    settle_setting();
  endtask

  // Resets the hclk side alone while the lane keeps playing, swept over the cycles after a write. The first transfers
  // after each reset put the setting back, so the lane sees the reset values only where they equal the setting in force.
  task automatic ahb_reset_injector();
    int step;
    step = 0;
    repeat (20) hclk_step();
    while (step < SWEEP_HCLK_CYCLES || !traffic_done) begin
      bus_begin();
      bus_write(ADDR_CONFIG, config_word(setting));
      bus_run();
      repeat (step % SWEEP_HCLK_CYCLES) hclk_step();
      ahb_reset_pulse(AHB_RESET_CYCLES);
      bus.delete();
      bus_write(ADDR_CONFIG, config_word(setting));
      bus_read(ADDR_STATUS, 32'h2, 32'h6);
      bus_read(ADDR_WRAP_COUNT, 32'h0, 32'hFFFF_FFFF);
      bus_read(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF);
      bus_read(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF);
      bus_read(ADDR_CONFIG, config_word(setting), 32'hFFFF_FFFF);
      bus_read(ADDR_ENABLE_SOUTH, ENABLE_RESET, 32'hFFFF_FFFF);
      bus_write(ADDR_ENABLE_SOUTH, {12'b0, setting.enable_south});
      bus_write(ADDR_ENABLE_NORTH, {12'b0, setting.enable_north});
      bus_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      bus_run(1'b1);
      bus_end();
      wait_status(2, 1'b1, "SNAPSHOT_VALID", ahb_release_time, SNAPSHOT_BOUND);
      step++;
      repeat ($urandom_range(2, 8)) hclk_step();
    end
    $display("ahb_hresetn pulsed %0d times", step);
  endtask

  // With the lane idle, a decoy setting is cut off by ahb_hresetn at each hclk offset. Only the resend of the
  // reset values follows, and the polarity case after it shows that they, and no part of a decoy, are in force.
  task automatic idle_ahb_resets();
    lane_idle();
    for (int k = 0; k < SWEEP_HCLK_CYCLES; k++) begin
      bus_begin();
      bus_setting(decoy_of(RESET_SETTING));
      bus_run();
      repeat (k) hclk_step();
      ahb_reset_pulse(AHB_RESET_CYCLES);
      bus.delete();
      bus_read(ADDR_STATUS, 32'h2, 32'h6);
      bus_setting_check(RESET_SETTING);
      bus_run(1'b1);
      bus_end();
      wait_config_done();
    end
  endtask

  // HOLD AFTER AN AHB RESET
  // Bounds on when the reset values reach the lane, from the hold of the crossing. The hclk side holds its ends of the
  // handshakes in reset until hclk edge 9 at the earliest, counting the first edge that samples the reset high as
  // edge 0, so the request of the configuration handshake can first rise at hclk edge 9. The request passes the two
  // stages of the lane side's synchronizer at the next two lane edges, and the word is loaded at the lane edge after
  // those. A window whose last beat is sampled before that third lane edge is cut before any load, so it must keep the
  // decoy's SCALE. A window whose last beat is sampled later than 53 ns after the rise must have the reset values.
  localparam int HOLD_TRIALS = 4;
  localparam int HOLD_BEATS = 100;
  localparam int HOLD_HCLK_CYCLES = 9;
  localparam int HOLD_LANE_EDGES = 3;
  localparam real HOLD_IN_FORCE_BOUND = 53.0;
  localparam setting_t HOLD_DECOY = '{alpha: 7'd0, scale: 4'd3, enable_south: 20'hFFFFF, enable_north: 20'hFFFFF};  // LLRs of 6 against 15

  logic [LLR_BUS_W-1:0] hold_beats[$];
  bit hold_capture = 1'b0;
  int hold_misses = 0;

  task automatic hold_trial(int trial);
    longint first_new_edge;   // earliest lane edge that may load the reset values
    longint late_edge;        // last lane edge up to 53 ns after the rise
    longint last_beat_edge;   // where the window's last beat is sampled, so the window is cut in the next cycle
    longint switch_edge;
    realtime rise;
    int last;
    int beats_out;
    int windows;
    int start_beat;
    int symbol;
    bit old_match;
    bit new_match;
    logic [LLR_BUS_W-1:0] samples;
    logic [9:0] got;
    logic [9:0] old_value;
    logic [9:0] new_value;

    // stream restart with the decoy in force
    apply_setting(HOLD_DECOY);
    last = BEAT_SAMPLES * HOLD_BEATS - 1;
    windows = (last - 29) / 24 + 1;
    beats_out = 24 * windows / BEAT_SAMPLES;
    next_expect.delete();
    next_care.delete();
    for (int k = 0; k < beats_out; k++) begin
      next_expect.push_back('0);
      next_care.push_back(1'b0);
    end
    lane_step();
    lane_reset_pulse(LANE_RESET_CYCLES, 1'b0, 1'b1, $sformatf("hold trial %0d", trial));
    wait_lane_ready();
    settle_setting();

    hold_beats.delete();
    hold_capture = 1'b1;
    start_beat = 6 + $urandom_range(0, 6);
    // AHB reset in mid-stream
    fork
      for (int k = 0; k < HOLD_BEATS; k++) begin
        for (int i = 0; i < BEAT_SAMPLES; i++)
          samples[6*i +: 6] = level_sample(polarity_symbol(BEAT_SAMPLES * k + i));
        lane_beat(1'b1, samples);
      end
      begin
        wait (input_cycles.size() >= start_beat);
        bus_begin();
        hclk_step();
        ahb_reset_pulse(AHB_RESET_CYCLES);
        rise = $realtime;
        bus_end();
        repeat (HOLD_HCLK_CYCLES + 1) @(posedge hclk);
        first_new_edge = lane_cycle + HOLD_LANE_EDGES;
        #(rise + HOLD_IN_FORCE_BOUND - $realtime);
        late_edge = lane_cycle;
      end
    join
    drain_segment();
    hold_capture = 1'b0;
    if (hold_beats.size() != beats_out)
      fail($sformatf("hold trial %0d: %0d beats captured, %0d expected", trial, hold_beats.size(), beats_out));

    // each window's LLRs against both settings
    switch_edge = -1;
    for (int n = 0; n < windows && 24 * n + 23 < BEAT_SAMPLES * hold_beats.size(); n++) begin
      last_beat_edge = input_cycles[(24 * n + 29) / BEAT_SAMPLES] + 1;
      old_match = 1'b1;
      new_match = 1'b1;
      for (int s = 24 * n; s < 24 * n + 24; s++) begin
        symbol = polarity_symbol(s);
        got = hold_beats[s / BEAT_SAMPLES][10 * (s % BEAT_SAMPLES) +: 10];
        old_value = {scaled_llr(symbol >= 2, HOLD_DECOY.scale), scaled_llr(symbol == 1 || symbol == 2, HOLD_DECOY.scale)};
        new_value = {scaled_llr(symbol >= 2, RESET_SETTING.scale), scaled_llr(symbol == 1 || symbol == 2, RESET_SETTING.scale)};
        old_match &= got === old_value;
        new_match &= got === new_value;
      end
      if (new_match && switch_edge < 0)
        switch_edge = last_beat_edge;
      if (!old_match && !new_match) begin
        fail($sformatf("hold trial %0d: window %0d matches neither SCALE", trial, n));
        hold_misses++;
      end else if (last_beat_edge < first_new_edge && !old_match) begin
        fail($sformatf("hold trial %0d: window %0d, last beat sampled at lane cycle %0d, has the reset values, which may load no earlier than lane cycle %0d",
                       trial, n, last_beat_edge, first_new_edge));
        hold_misses++;
      end else if (last_beat_edge > late_edge && !new_match) begin
        fail($sformatf("hold trial %0d: window %0d, last beat sampled at lane cycle %0d, keeps the old SCALE %.1f ns after the rise",
                       trial, n, last_beat_edge, HOLD_IN_FORCE_BOUND));
        hold_misses++;
      end
    end
    $display("hold trial %0d: first window with the reset values has its last beat at lane cycle %0d, allowed from %0d, required from %0d",
             trial, switch_edge, first_new_edge, late_edge + 1);
  endtask

  initial begin : hold_capture_monitor
    wait (test_name != "");
    forever begin
      lane_step();
      if (hold_capture && llr_valid === 1'b1)
        hold_beats.push_back(llr_data);
    end
  end

  task automatic reset_hold_trials();
    for (int trial = 0; trial < HOLD_TRIALS; trial++)
      hold_trial(trial);
    if (hold_misses > 0)
      $error("%0d windows broke the bounds on the reset values after ahb_hresetn", hold_misses);
  endtask

  // REGISTER TESTS
  task automatic register_tests();
    logic [31:0] status;
    setting_t value;

    // reset values
    wait_status(2, 1'b1, "SNAPSHOT_VALID");
    bus_begin();
    bus_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    bus_read(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_SOUTH, ENABLE_RESET, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_NORTH, ENABLE_RESET, 32'hFFFF_FFFF);
    bus_read(ADDR_STATUS, 32'h0000_0005, 32'hFFFF_FFFF);
    bus_read(ADDR_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_WRAP_COUNT, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF);
    bus_run();
    bus_end();

    // read and write, unused bits
    bus_begin();
    bus_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    bus_read(ADDR_CONFIG, CONFIG_MASK, 32'hFFFF_FFFF);
    bus_write(ADDR_ENABLE_SOUTH, 32'hFFFF_FFFF);
    bus_write(ADDR_ENABLE_NORTH, 32'hFFF5_A5A5);
    bus_read(ADDR_ENABLE_SOUTH, ENABLE_MASK, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_NORTH, 32'h0005_A5A5, 32'hFFFF_FFFF);
    bus_write(ADDR_CONFIG, 32'h0000_0000);
    bus_write(ADDR_ENABLE_SOUTH, 32'h000A_5A5A);
    bus_write(ADDR_ENABLE_NORTH, 32'h0000_0000);
    bus_read(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_SOUTH, 32'h000A_5A5A, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_NORTH, 32'h0, 32'hFFFF_FFFF);
    bus_run();
    bus_end();

    // byte and halfword lanes
    bus_begin();
    bus_write(ADDR_CONFIG, 32'h0000_0A12);
    bus_write(ADDR_CONFIG + 12'd1, 32'hEEEE_0CEE, 3'd0);
    bus_read(ADDR_CONFIG, 32'h0000_0C12, 32'hFFFF_FFFF);
    bus_write(ADDR_CONFIG, 32'hEEEE_EEFF, 3'd0);
    bus_read(ADDR_CONFIG, 32'h0000_0C7F, 32'hFFFF_FFFF);
    bus_write(ADDR_CONFIG + 12'd2, 32'hFFFF_EEEE, 3'd1);
    bus_write(ADDR_CONFIG + 12'd3, 32'hFF00_0000, 3'd0);
    bus_read(ADDR_CONFIG, 32'h0000_0C7F, 32'hFFFF_FFFF);
    bus_write(ADDR_ENABLE_SOUTH, 32'hEEEE_1234, 3'd1);
    bus_read(ADDR_ENABLE_SOUTH, 32'h000A_1234, 32'hFFFF_FFFF);
    bus_write(ADDR_ENABLE_SOUTH + 12'd2, 32'h0003_EEEE, 3'd1);
    bus_read(ADDR_ENABLE_SOUTH, 32'h0003_1234, 32'hFFFF_FFFF);
    bus_write(ADDR_ENABLE_NORTH + 12'd2, 32'hEE0F_EEEE, 3'd0);
    bus_write(ADDR_ENABLE_NORTH + 12'd1, 32'hEEEE_C3EE, 3'd0);
    bus_read(ADDR_ENABLE_NORTH, 32'h000F_C300, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_NORTH + 12'd1, 32'h000F_C300, 32'hFFFF_FFFF, 3'd0);
    bus_read(ADDR_ENABLE_NORTH + 12'd2, 32'h000F_C300, 32'hFFFF_FFFF, 3'd1);
    bus_read(ADDR_CONFIG + 12'd3, 32'h0000_0C7F, 32'hFFFF_FFFF, 3'd0);
    bus_run();
    bus_end();

    // read-only and write-only registers
    bus_begin();
    bus_write(ADDR_ID, 32'h0);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_WRAP_COUNT, 32'hFFFF_FFFF);
    bus_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFF);
    bus_write(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF);
    bus_write(ADDR_COUNTER_CLEAR, 32'h0);
    bus_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    bus_read(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFF9);
    bus_read(ADDR_WRAP_COUNT, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF);
    bus_read(ADDR_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF);
    bus_run();
    bus_end();

    // ERROR responses
    bus_begin();
    bus_read(12'h018, '0, '0, 3'd2, 1'b1);
    bus_write(12'h01C, 32'hFFFF_FFFF, 3'd2, 1'b1);
    bus_read(ADDR_CONFIG, 32'h0000_0C7F, 32'hFFFF_FFFF);
    bus_write(12'h02C, 32'hFFFF_FFFF, 3'd2, 1'b1);
    bus_write(ADDR_CONFIG, 32'h0000_0305);
    bus_read(12'h030, '0, '0, 3'd2, 1'b1);
    bus_read(12'h100, '0, '0, 3'd2, 1'b1);
    bus_write(12'hFFC, 32'hFFFF_FFFF, 3'd2, 1'b1);
    bus_write(12'h804, 32'hFFFF_FFFF, 3'd2, 1'b1);
    bus_write(ADDR_CONFIG, 32'hFFFF_FFFF, 3'd3, 1'b1);
    bus_read(ADDR_CONFIG, '0, '0, 3'd3, 1'b1);
    bus_write(ADDR_ENABLE_SOUTH, 32'h0, 3'd4, 1'b1);
    bus_write(ADDR_ENABLE_NORTH, 32'h0, 3'd7, 1'b1);
    bus_write(ADDR_CONFIG + 12'd1, 32'hFFFF_FFFF, 3'd1, 1'b1);
    bus_write(ADDR_CONFIG + 12'd2, 32'hFFFF_FFFF, 3'd2, 1'b1);
    bus_read(ADDR_ENABLE_SOUTH + 12'd3, '0, '0, 3'd1, 1'b1);
    bus_read(ADDR_CONFIG, 32'h0000_0305, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_SOUTH, 32'h0003_1234, 32'hFFFF_FFFF);
    bus_read(ADDR_ENABLE_NORTH, 32'h000F_C300, 32'hFFFF_FFFF);
    bus_run();
    bus_end();

    // IDLE, BUSY and waited transfers
    bus_begin();
    bus_idle(ADDR_CONFIG);
    bus_idle(ADDR_ENABLE_SOUTH);
    bus_read(ADDR_CONFIG, 32'h0000_0305, 32'hFFFF_FFFF);
    bus_other(3);
    bus_write(ADDR_CONFIG, 32'h0000_0477);
    bus_other(1);
    bus_read(ADDR_CONFIG, 32'h0000_0477, 32'hFFFF_FFFF);
    bus_other(0);
    bus_write(ADDR_ENABLE_SOUTH, 32'h0000_0001);
    bus_read(ADDR_ENABLE_SOUTH, 32'h0000_0001, 32'hFFFF_FFFF);
    bus_other(2);
    bus_read(12'h040, '0, '0, 3'd2, 1'b1);
    bus_other(4);
    bus_write(ADDR_ENABLE_NORTH, 32'h0000_0002);
    bus_idle(ADDR_ENABLE_NORTH);
    bus_read(ADDR_ENABLE_NORTH, 32'h0000_0002, 32'hFFFF_FFFF);
    bus_write(ADDR_CONFIG, 32'h0000_0111);
    bus_idle(ADDR_CONFIG, 2'b01);
    bus_sequential_write(ADDR_CONFIG, 32'h0000_0222);
    bus_idle(ADDR_CONFIG, 2'b01);
    bus_read(ADDR_CONFIG, 32'h0000_0222, 32'hFFFF_FFFF);
    bus_run();
    bus_end();

    // CONFIG_BUSY after a write
    bus_begin();
    bus_write(ADDR_CONFIG, 32'h0000_0800);
    bus_read(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002);
    bus_run();
    bus_end();
    wait_config_done();

    // random traffic against a register image
    value = '{alpha: 7'h2A, scale: 4'h3, enable_south: 20'h5A5A5, enable_north: 20'hA5A5A};
    write_setting(value);
    for (int i = 0; i < 24; i++) begin
      logic [11:0] addr;
      logic [2:0] size;
      logic [31:0] data;
      logic [31:0] mask;
      addr = 12'(4 * $urandom_range(1, 3));
      size = 3'($urandom_range(0, 2));
      addr = addr + (size == 0 ? 12'($urandom_range(0, 3)) : size == 1 ? 12'(2 * $urandom_range(0, 1)) : 12'd0);
      data = $urandom;
      mask = lane_mask(addr, size);
      bus_begin();
      if ($urandom_range(0, 2) == 0)
        bus_other($urandom_range(0, 3));
      bus_write(addr, data, size);
      case (addr[3:2])
        2'd1: begin
          status = (config_word(value) & ~mask) | (data & mask);
          value.alpha = status[6:0];
          value.scale = status[11:8];
        end
        2'd2: value.enable_south = 20'(({12'b0, value.enable_south} & ~mask) | (data & mask));
        default: value.enable_north = 20'(({12'b0, value.enable_north} & ~mask) | (data & mask));
      endcase
      bus_setting_check(value);
      bus_run();
      bus_end();
    end
    wait_config_done();
  endtask

  // Reads the counters while the lane counts: each must only rise, and end at the segment's figures.
  task automatic poll_counts();
    logic [31:0] counts[3];
    logic [31:0] last[3];
    int reads;
    int last_segment;
    last = '{default: '0};
    reads = 0;
    last_segment = segment;
    while (!traffic_done) begin
      read_counts(counts);
      reads++;
      if (segment != last_segment)
        last = '{default: '0};
      last_segment = segment;
      for (int i = 0; i < 3; i++) begin
        if (counts[i] < last[i])
          fail($sformatf("counter %0d fell from %0d to %0d while counting", i, last[i], counts[i]));
        last[i] = counts[i];
      end
      if (segment_has_counts[segment] && (counts[0] > segment_wraps[segment] || counts[1] > segment_errors[segment]
                                          || counts[2] > segment_overruns[segment]))
        fail($sformatf("counters read %0d %0d %0d, past the segment's final figures", counts[0], counts[1], counts[2]));
      repeat ($urandom_range(0, 6)) hclk_step();
    end
    $display("counters read %0d times while counting, last %0d %0d %0d", reads, last[0], last[1], last[2]);
  endtask

  task automatic clear_counters();
    bus_begin();
    bus_write(ADDR_COUNTER_CLEAR, 32'h1);
    bus_read(ADDR_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF);
    bus_run();
    bus_end();
    wait_config_done();
    lane_idle(64);
    expect_counts(0, 0, 0, "after COUNTER_CLEAR");
  endtask

  // ENABLES CHANGED IN FLIGHT
  // Every write leaves 19 engines enabled in each row, which is enough for any window to find a free
  // one, so none may be dropped. The LLRs are then those of the stream with its enables unchanged,
  // which is what the case files hold. Engine r of a row is enable bit 5 (r mod 4) + r / 4.
  localparam int SWAP_RANDOM_WRITES = 15;
  localparam int SWAP_MIN_WRITES = 13;
  localparam int SWAP_LAST_BEATS = 40;       // no write is started this close to the end of the stream
  localparam logic [19:0] ROW_ALL = 20'hFFFFF;

  function automatic logic [19:0] all_but(int position);
    return ROW_ALL & ~(20'h1 << (ENGINES_PER_TILE * (position % COLS) + position / COLS));
  endfunction

  function automatic int stream_beats();
    int count;
    count = 0;
    foreach (stim[i])
      if (stim[i].kind == "B" && stim[i].valid)
        count++;
    return count;
  endfunction

  // The first write turns r = 5 of the south row off and r = 19 on while the pointer stands at r = 5.
  // From the start, south window k goes to r = k mod 19, and a window sees the new enables when the
  // word is loaded no later than the lane edge that takes its last beat into the input register.
  // The word was seen to load at the first lane edge 9.4 ns or more after the hclk edge that starts
  // the write. The write starts at the first hclk edge from which the load is expected after the cut
  // of one south window with k mod 19 = 4 and before the next, and a fifth of a cycle from either.
  localparam int SWAP_FIRST_WINDOW = 86;     // south window 43, and 43 mod 19 = 5
  localparam real SWAP_LOAD_NS = 9.4;
  localparam real SWAP_MARGIN = 0.2;

  realtime lane_edge_time = 0;

  always @(posedge lane_clk)
    lane_edge_time = $realtime;

  task automatic enable_writer();
    int last_beats;
    int writes;
    int row;
    int off_engine;
    int south_off;
    int north_off;
    longint first_edge;
    int window;
    real low;
    real high;
    real here;
    logic [19:0] mask;

    last_beats = stream_beats();
    wait (input_cycles.size() > 0);
    first_edge = input_cycles[0];

    // exact case
    window = SWAP_FIRST_WINDOW;
    bus_begin();
    forever begin
      hclk_step();
      here = lane_cycle + ($realtime - SKEW - lane_edge_time + SWAP_LOAD_NS) / lane_period;
      low = first_edge + (24 * (window - 2) + 29) / BEAT_SAMPLES + 1;
      high = first_edge + (24 * window + 29) / BEAT_SAMPLES + 1;
      if (here > low + SWAP_MARGIN && here <= high - SWAP_MARGIN)
        break;
      if (here > high - SWAP_MARGIN)
        window += 2 * (ROW_ENGINES - 1);
    end
    if (input_cycles[input_cycles.size() - 1] != first_edge + input_cycles.size() - 1)
      fail("enables: the stream had an idle cycle before the first write, so the pointer is not where it was aimed");
    bus.delete();
    bus_write(ADDR_ENABLE_SOUTH, {12'b0, all_but(5)});
    bus_run(1'b1);
    bus_end();
    $display("enables: ENABLE_SOUTH 0x%05h to 0x%05h, load expected at lane edge %.1f of the stream, between %.0f and %.0f, so window %0d finds r = 5 off",
             all_but(ROW_ENGINES - 1), all_but(5), here - first_edge, low - first_edge, high - first_edge, window);
    setting.enable_south = all_but(5);
    south_off = 5;
    north_off = -1;
    writes = 1;

    // random writes
    for (int i = 0; i < SWAP_RANDOM_WRITES; i++) begin
      repeat ($urandom_range(3, 48)) lane_step();
      if (input_cycles.size() + SWAP_LAST_BEATS > last_beats)
        break;
      row = $urandom_range(0, 1);
      do
        off_engine = $urandom_range(0, ROW_ENGINES - 1);
      while (off_engine == (row == 0 ? south_off : north_off));
      mask = all_but(off_engine);
      if (row == 0) begin
        south_off = off_engine;
        setting.enable_south = mask;
        reg_write(ADDR_ENABLE_SOUTH, {12'b0, mask});
      end else begin
        north_off = off_engine;
        setting.enable_north = mask;
        reg_write(ADDR_ENABLE_NORTH, {12'b0, mask});
      end
      writes++;
    end
    $display("enables: %0d enable writes while samples flowed", writes);
    if (writes < SWAP_MIN_WRITES)
      fail($sformatf("enables: only %0d of the %0d enable writes came before the stream's last %0d beats",
                     writes, SWAP_RANDOM_WRITES + 1, SWAP_LAST_BEATS));
  endtask

  // LANE RESET INSIDE AN HCLK STOP
  // The stream runs on with junk samples, which the lane drops from the reset on, and stops when hclk
  // runs again, before the lane can be ready. The lane must come back by itself, with CONFIG_BUSY 1
  // in every read until LANE_READY reads 1. STATUS is read from the fourth hclk cycle after the stop
  // on, because its synchronizers can still show the state from before the stop until then.
  localparam real STOP_BEFORE_RESET = 20.0;
  localparam real STOP_AFTER_RESET = 50.0;
  localparam real RESTART_READY_BOUND = 36.0;   // ns from the first hclk edge after the stop
  localparam int RESTART_STALE_CYCLES = 3;
  localparam real STUCK_WATCH = 300.0;

  task automatic hclk_stop_reset(string next_name);
    bit feeding;
    bit busy_reported;
    realtime restart;
    logic [31:0] status;

    feeding = 1'b1;
    fork
      begin
        forever begin
          lane_step();
          if (!feeding)
            break;
          smp_valid = 1'b1;
          smp_data = junk_samples();
        end
        smp_valid = 1'b0;
        smp_data = junk_samples();
      end
      begin
        bus_begin();
        hclk_running = 1'b0;
        wait (hclk_parked);
        #(STOP_BEFORE_RESET);
        lane_rst_n = 1'b0;
        lane_resets++;
        counts_known = 1'b0;
        #(lane_period * LANE_RESET_CYCLES);
        lane_rst_n = 1'b1;
        lane_release_time = $realtime;
        start_segment(next_name);
        #(STOP_AFTER_RESET);
        hclk_running = 1'b1;
        @(posedge hclk);
        restart = $realtime;
        feeding = 1'b0;
        #(SKEW);
        bus_end();
      end
    join

    busy_reported = 1'b0;
    repeat (RESTART_STALE_CYCLES) hclk_step();
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b1) begin
        if ($realtime - restart > RESTART_READY_BOUND + 4 * hclk_period)
          fail($sformatf("hclkstop: LANE_READY read 1 only %.1f ns after hclk ran again, over the %.0f ns bound",
                         $realtime - restart, RESTART_READY_BOUND));
        $display("hclkstop: LANE_READY read 1 %.1f ns after hclk ran again", $realtime - restart);
        break;
      end
      if (status[1] !== 1'b1 && !busy_reported) begin
        fail($sformatf("hclkstop: STATUS read 0x%h %.1f ns after hclk ran again, CONFIG_BUSY 0 while LANE_READY is 0",
                       status, $realtime - restart));
        busy_reported = 1'b1;
      end
      if ($realtime - restart > STUCK_WATCH) begin
        fail($sformatf("hclkstop: LANE_READY still 0 %.0f ns after hclk ran again, STATUS 0x%h", STUCK_WATCH, status));
        break;
      end
    end
    settle_setting();
  endtask

  // POWER-UP WITH ONE CLOCK IDLE
  // These runs start from random register values (+verilator+rand+reset+2). The side whose clock
  // has not run keeps its power-up values, and the other side must take nothing from it. Each run
  // holds the idle side's reset low first and then high, against the same power-up values.
  localparam real IDLE_SPAN = 1500.0;        // ns of samples after each lane reset with hclk idle
  localparam real FIRST_READ = 100.0;
  localparam real SECOND_READ = 1000.0;
  localparam int RESET_VALUE_BEATS = 50;

  bit quiet_watch = 1'b0;
  int quiet_beats = 0;

  initial begin : quiet_monitor
    wait (test_name != "");
    forever begin
      lane_step();
      if (quiet_watch && llr_valid !== 1'b0) begin
        quiet_beats++;
        if (quiet_beats == 1)
          fail($sformatf("%s: llr_valid is %b at lane cycle %0d, %.1f ns after lane_rst_n rose, before the lane can have a configuration",
                         test_name, llr_valid, lane_cycle, $realtime - lane_release_time));
      end
    end
  end

  // Noiseless levels at the reset values (ALPHA 0, SCALE 8, every engine), long enough to drop
  // windows in a row that has fewer than 19 engines enabled.
  task automatic reset_value_stream(string name);
    int last;
    int beats_out;
    int symbol;
    logic [LLR_BUS_W-1:0] beat;
    logic [SMP_W-1:0] samples;

    setting = RESET_SETTING;
    last = BEAT_SAMPLES * RESET_VALUE_BEATS - 1;
    beats_out = 24 * ((last - 29) / 24 + 1) / BEAT_SAMPLES;
    next_expect.delete();
    next_care.delete();
    for (int k = 0; k < beats_out; k++) begin
      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        symbol = polarity_symbol(BEAT_SAMPLES * k + i);
        beat[10*i +: 10] = {scaled_llr(symbol >= 2, 8), scaled_llr(symbol == 1 || symbol == 2, 8)};
      end
      next_expect.push_back(beat);
      next_care.push_back(1'b1);
    end
    start_segment(name);
    for (int k = 0; k < RESET_VALUE_BEATS; k++) begin
      for (int i = 0; i < BEAT_SAMPLES; i++)
        samples[6*i +: 6] = level_sample(polarity_symbol(BEAT_SAMPLES * k + i));
      lane_beat(1'b1, samples);
    end
    drain_segment();
    wait_status(2, 1'b1, "SNAPSHOT_VALID");
    expect_counts(0, 0, 0, name);
  endtask

  // hclk is parked from time zero. The lane is reset and offered junk samples on every cycle.
  task automatic hclk_off_run();
    realtime stop;
    for (int level = 0; level < 2; level++) begin
      ahb_hresetn = 1'(level);
      if (level > 0) begin
        lane_step();
        #(lane_period / 2.0);
      end
      lane_rst_n = 1'b0;
      lane_resets++;
      stop = $realtime + lane_period * LANE_RESET_CYCLES + IDLE_SPAN;
      fork
        begin
          #(lane_period * LANE_RESET_CYCLES);
          lane_rst_n = 1'b1;
          lane_release_time = $realtime;
          $asserton;
        end
        for (int cycle = 0; $realtime < stop; cycle++) begin
          lane_step();
          smp_valid = 1'b1;
          smp_data = junk_samples();
          if (cycle == RESET_GRACE)
            quiet_watch = 1'b1;
        end
      join
      $display("hclkoff: lane reset with ahb_hresetn %0d and hclk idle, llr_valid high on %0d lane cycles so far", level, quiet_beats);
    end
    lane_step();
    smp_valid = 1'b0;

    // hclk starts in the AHB reset
    ahb_hresetn = 1'b0;
    hclk_running = 1'b1;
    bus_begin();
    hclk_step();
    ahb_reset_pulse(AHB_RESET_CYCLES);
    bus.delete();
    bus_read(ADDR_STATUS, 32'h2, 32'h3);
    bus_setting_check(RESET_SETTING);
    bus_run(1'b1);
    bus_end();
    wait_lane_ready();
    wait_config_done();
    lane_idle(CONFIG_SETTLE);
    quiet_watch = 1'b0;
    checking = 1'b1;
    reset_value_stream("hclkoff reset values");
  endtask

  task automatic quiet_registers(string when);
    logic [31:0] values[4];
    bus_begin();
    bus_read(ADDR_STATUS);
    bus_read(ADDR_WRAP_COUNT);
    bus_read(ADDR_ERROR_COUNT);
    bus_read(ADDR_OVERRUN_COUNT);
    bus_run();
    for (int i = 0; i < 4; i++)
      values[i] = bus[i].rdata;
    bus_end();
    if (values[0] !== 32'h2 || values[1] !== 32'h0 || values[2] !== 32'h0 || values[3] !== 32'h0)
      fail($sformatf("laneoff: %s, STATUS 0x%h and counts %0d %0d %0d, expected STATUS 0x2 and counts 0",
                     when, values[0], values[1], values[2], values[3]));
  endtask

  // lane_clk is parked from time zero while hclk runs and the register file is reset.
  task automatic lane_off_run();
    for (int level = 0; level < 2; level++) begin
      lane_rst_n = 1'(level);
      bus_begin();
      hclk_step();
      ahb_reset_pulse(AHB_RESET_CYCLES);
      bus_end();
      #(ahb_release_time + FIRST_READ - $realtime);
      quiet_registers($sformatf("lane_rst_n %0d, %.0f ns after ahb_hresetn rose", level, FIRST_READ));
      #(ahb_release_time + SECOND_READ - $realtime);
      quiet_registers($sformatf("lane_rst_n %0d, %.0f ns after ahb_hresetn rose", level, SECOND_READ));
    end

    // lane_clk starts in the lane reset
    lane_rst_n = 1'b0;
    lane_resets++;
    lane_running = 1'b1;
    for (int cycle = 0; cycle < LANE_RESET_CYCLES; cycle++) begin
      lane_step();
      if (cycle == RESET_GRACE)
        quiet_watch = 1'b1;
    end
    #(lane_period / 2.0);
    lane_rst_n = 1'b1;
    lane_release_time = $realtime;
    $asserton;
    wait_lane_ready();
    wait_config_done();
    lane_idle(CONFIG_SETTLE);
    quiet_watch = 1'b0;
    checking = 1'b1;
    reset_value_stream("laneoff reset values");
  endtask

  // Both resets between two runs of one simulation, so that the next starts as from power-up.
  task automatic restart_both(string name);
    bus_begin();
    hclk_step();
    ahb_reset_pulse(AHB_RESET_CYCLES);
    bus_end();
    setting = RESET_SETTING;
    next_expect.delete();
    next_care.delete();
    lane_step();
    lane_reset_pulse(LANE_RESET_CYCLES, 1'b0, 1'b1, name);
    wait_lane_ready();
    wait_config_done();
    counts_known = 1'b0;
    traffic_done = 1'b0;
  endtask

  // RUNS
  // The design's own assertions hold only once its registers have been reset, so they are
  // switched off from a random start until both resets have been held for their full length.
  task automatic initial_reset();
    repeat (AHB_RESET_CYCLES) hclk_step();
    ahb_hresetn = 1'b1;
    lane_step();
    #(lane_period * (LANE_RESET_CYCLES + $urandom_range(0, 4)));
    $asserton;
    lane_rst_n = 1'b1;
    lane_release_time = $realtime;
    checking = 1'b1;
    wait_lane_ready();
    wait_config_done();
  endtask

  task automatic run_test();
    case (test_name)
      "workload", "virus", "noise", "gaps", "drops", "cfgchange", "lanereset", "bothreset", "unmerged", "hclkstop", "maxlog",
      "shrink": play_case();
      "enables": begin
        fork
          begin
            play_case();
            traffic_done = 1'b1;
          end
          enable_writer();
        join
      end
      "soft": begin
        fork
          begin
            play_case();
            traffic_done = 1'b1;
          end
          poll_counts();
        join
      end
      "regs": begin
        register_tests();
        polarity_case(1'b1);
        apply_setting(RESET_SETTING);
        lane_reset_pulse(LANE_RESET_CYCLES, 1'b0, 1'b0, "");
        wait_lane_ready();
        settle_setting();
        fork
          begin
            play_case();
            traffic_done = 1'b1;
          end
          poll_counts();
        join
        reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
        lane_idle(64);
        expect_counts(segment_wraps[segment], segment_errors[segment], segment_overruns[segment], "after COUNTER_CLEAR of 0");
        clear_counters();
      end
      "ahbreset": begin
        fork
          begin
            play_case();
            traffic_done = 1'b1;
          end
          ahb_reset_injector();
        join
        idle_ahb_resets();
        polarity_case(1'b0);
        reset_hold_trials();
      end
      default: fail($sformatf("no run named '%s'", test_name));
    endcase
  endtask

  function automatic void print_figures();
    real rate;
    int first;
    int last;
    if (test_name == "virus")
      return;
    if (test_name == "workload" && output_cycles.size() > 16) begin
      first = 4;
      last = output_cycles.size() - 5;
      rate = real'(BEAT_SAMPLES * (last - first)) / real'(output_cycles[last] - output_cycles[first]);
      $display("FIGURE sustained_symbols_per_cycle %.3f", rate);
    end
    if (!run_gap && measured_beats > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
  endfunction

  realtime watch_limit = 0.0;
  string run_list = "";

  task automatic finish_run();
    $display("%s: %0d beats in %0d segments, %0d mismatched, %0d not judged, %0d counter checks, %0d lane and %0d AHB resets, %0d notes",
             run_list, total_beats, segments_checked, mismatched_beats, unjudged_beats, counts_checked, lane_resets, ahb_resets, notes);
    if (errors == 0)
      print_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin : watchdog
    wait (watch_limit > 0.0);
    #(watch_limit);
    fail($sformatf("watchdog: the run did not end within %.0f ns", watch_limit));
    finish_run();
  end

  // A run may name several tests, separated by commas. The power-up tests come first, because
  // they need the design as it powered up, and both resets are applied between two tests.
  initial begin : main
    string names[$];
    realtime limit;
    int first;
    int errors_before;
    $assertoff;
    if (!$value$plusargs("test=%s", run_list))
      run_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = tree_cases();
    if (!$value$plusargs("period_ns=%f", lane_period))
      lane_period = 0.941176;
    first = 0;
    for (int i = 0; i <= run_list.len(); i++) begin
      if (i == run_list.len() || run_list[i] == ",") begin
        names.push_back(run_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    void'($urandom(seed));
    hclk_period = 2.5 * (1.0 + 0.001 * ($urandom_range(0, 8) - 4.0));
    hclk_phase = hclk_period * $urandom_range(0, 999) / 1000.0;
    $display("run %s, seed %0d, lane_clk %.6f ns, hclk %.4f ns from %.3f ns", run_list, seed, lane_period, hclk_period, hclk_phase);

    hclk_running = names[0] != "hclkoff";
    lane_running = names[0] != "laneoff";
    test_name = names[0];
    limit = 0.0;
    foreach (names[i])
      limit += lane_period * (4 * case_lines(names[i]) + 60000);
    watch_limit = limit;

    foreach (names[i]) begin
      test_name = names[i];
      if (names[i] == "hclkoff" || names[i] == "laneoff") begin
        if (i > 0)
          fail($sformatf("%s must be the first test of a run", names[i]));
        else if (names[i] == "hclkoff")
          hclk_off_run();
        else
          lane_off_run();
        continue;
      end
      errors_before = errors;
      clear_case();
      load_cases(names[i]);
      if (errors != errors_before)
        break;
      if (i == 0)
        initial_reset();
      else
        restart_both($sformatf("%s start", names[i]));
      run_test();
    end
    finish_run();
  end

endmodule
