module tile_tb;
  import mlse_pkg::*;

  // BENCH CONSTANTS
  localparam realtime SKEW = 0.1;            // drive and sample point after each rising edge
  localparam int BENCH_RESET = 8;
  localparam int RESULT_DELAY = ENGINE_LATENCY + 1;
  localparam int REPORT_LIMIT = 12;

  // DESIGN PORTS
  logic                        lane_clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        win_in_valid = 1'b0;
  logic [HOPS_W-1:0]           win_in_hops = '0;
  logic [ENGINE_W-1:0]         win_in_engine = '0;
  logic [ALPHA_W-1:0]          win_in_alpha = '0;
  logic [WIN_SMP_W-1:0]        win_in_samples = '0;
  logic                        win_out_valid;
  logic [HOPS_W-1:0]           win_out_hops;
  logic [ENGINE_W-1:0]         win_out_engine;
  logic [ALPHA_W-1:0]          win_out_alpha;
  logic [WIN_SMP_W-1:0]        win_out_samples;
  logic                        res_in_valid = 1'b0;
  logic [RES_LLR_W-1:0]        res_in_llr = '0;
  logic [COUNT_W-1:0]          res_in_wraps = '0;
  logic [COUNT_W-1:0]          res_in_errors = '0;
  logic                        res_out_valid;
  logic [RES_LLR_W-1:0]        res_out_llr;
  logic [COUNT_W-1:0]          res_out_wraps;
  logic [COUNT_W-1:0]          res_out_errors;
  logic                        scan_en = 1'b0;
  logic                        scan_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  mlse_tile dut (
    .lane_clk        (lane_clk),
    .rst_n           (rst_n),
    .win_in_valid    (win_in_valid),
    .win_in_hops     (win_in_hops),
    .win_in_engine   (win_in_engine),
    .win_in_alpha    (win_in_alpha),
    .win_in_samples  (win_in_samples),
    .win_out_valid   (win_out_valid),
    .win_out_hops    (win_out_hops),
    .win_out_engine  (win_out_engine),
    .win_out_alpha   (win_out_alpha),
    .win_out_samples (win_out_samples),
    .res_in_valid    (res_in_valid),
    .res_in_llr      (res_in_llr),
    .res_in_wraps    (res_in_wraps),
    .res_in_errors   (res_in_errors),
    .res_out_valid   (res_out_valid),
    .res_out_llr     (res_out_llr),
    .res_out_wraps   (res_out_wraps),
    .res_out_errors  (res_out_errors),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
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
  real lane_period = 0.941176;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at %.1f ns: %s", $realtime, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // CLOCK
  // Edges are placed from absolute times so that the 1 ps rounding does not pile up into the period.
  initial begin : lane_clock_source
    real edge_time;
    edge_time = 0.0;
    wait (test_name != "");
    forever begin
      edge_time += lane_period / 2.0;
      #(edge_time - $realtime);
      lane_clk = ~lane_clk;
    end
  end

  task automatic lane_step();
    @(posedge lane_clk);
    #(SKEW);
  endtask

  // CASE FILES
  typedef struct {
    int                   cycles;
    bit                   reset;
    bit                   win_valid;
    logic [HOPS_W-1:0]    hops;
    logic [ENGINE_W-1:0]  engine;
    logic [ALPHA_W-1:0]   alpha;
    logic [WIN_SMP_W-1:0] samples;
    bit                   res_valid;
    logic [RES_LLR_W-1:0] llr;
    logic [COUNT_W-1:0]   wraps;
    logic [COUNT_W-1:0]   res_errors;
  } command_t;

  typedef struct {
    int                   cycle;
    byte                  kind;
    logic [HOPS_W-1:0]    hops;
    logic [ENGINE_W-1:0]  engine;
    logic [ALPHA_W-1:0]   alpha;
    logic [WIN_SMP_W-1:0] samples;
    logic [RES_LLR_W-1:0] llr;
    logic [COUNT_W-1:0]   wraps;
    logic [COUNT_W-1:0]   res_errors;
  } event_t;

  command_t stim[$];
  event_t forwards[$];
  event_t results[$];
  int stim_cycles = 0;

  task automatic load_cases(string name);
    string path;
    string line;
    int fd;
    int count;
    int number;
    command_t command;
    event_t expected;

    path = {case_dir, "/tile_", name, ".stim"};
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
      command.cycles = 1;
      case (line[0])
        "I": count = $sscanf(line, "I %d", command.cycles) == 1;
        "R": begin
          count = $sscanf(line, "R %d", command.cycles) == 1;
          command.reset = 1'b1;
        end
        "W": begin
          count = $sscanf(line, "W %h %h %h %h", command.hops, command.engine, command.alpha, command.samples) == 4;
          command.win_valid = 1'b1;
        end
        "P": begin
          count = $sscanf(line, "P %h %h %h", command.llr, command.wraps, command.res_errors) == 3;
          command.res_valid = 1'b1;
        end
        "B": begin
          count = $sscanf(line, "B %h %h %h %h %h %h %h", command.hops, command.engine, command.alpha, command.samples,
                          command.llr, command.wraps, command.res_errors) == 7;
          command.win_valid = 1'b1;
          command.res_valid = 1'b1;
        end
        "X": count = $sscanf(line, "X %h %h %h %h %h %h %h %h %h %h", command.reset, command.win_valid, command.hops,
                             command.engine, command.alpha, command.samples, command.res_valid, command.llr,
                             command.wraps, command.res_errors) == 10;
        default: count = 0;
      endcase
      if (count != 1 || command.cycles < 1)
        fail($sformatf("%s line %0d is not a command: %s", path, number, line));
      else begin
        stim.push_back(command);
        stim_cycles += command.cycles;
      end
    end
    $fclose(fd);

    path = {case_dir, "/tile_", name, ".exp"};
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
      expected = '{default: '0};
      expected.kind = line[0];
      case (line[0])
        "F": count = $sscanf(line, "F %d %h %h %h %h", expected.cycle, expected.hops, expected.engine, expected.alpha,
                             expected.samples) == 5;
        "E", "T": count = $sscanf(line.substr(1, line.len() - 1), " %d %h %h %h", expected.cycle, expected.llr,
                                  expected.wraps, expected.res_errors) == 4;
        default: count = 0;
      endcase
      if (count != 1)
        fail($sformatf("%s line %0d is not an output: %s", path, number, line));
      else if (expected.kind == "F")
        forwards.push_back(expected);
      else
        results.push_back(expected);
    end
    $fclose(fd);

    if (stim.size() == 0)
      fail($sformatf("%s/tile_%s.stim holds no command", case_dir, name));
    if (results.size() == 0)
      fail($sformatf("%s/tile_%s.exp holds no result", case_dir, name));
  endtask

  // LANE DRIVER
  // Idle window fields carry random junk, which the tile must ignore. The virus run holds them
  // instead, as the distributor's launch register does, so that its power is the tile's in the top.
  function automatic logic [WIN_SMP_W-1:0] junk_samples();
    logic [32*((WIN_SMP_W+31)/32)-1:0] value;
    for (int i = 0; i < WIN_SMP_W; i += 32)
      value[i +: 32] = $urandom;
    return value[WIN_SMP_W-1:0];
  endfunction

  task automatic drive(command_t command);
    rst_n = !command.reset;
    win_in_valid = command.win_valid;
    if (command.win_valid) begin
      win_in_hops = command.hops;
      win_in_engine = command.engine;
      win_in_alpha = command.alpha;
      win_in_samples = command.samples;
    end else if (test_name != "virus") begin
      win_in_hops = HOPS_W'($urandom);
      win_in_engine = ENGINE_W'($urandom);
      win_in_alpha = ALPHA_W'($urandom);
      win_in_samples = junk_samples();
    end
    res_in_valid = command.res_valid;
    res_in_llr = command.res_valid ? command.llr : '0;
    res_in_wraps = command.res_valid ? command.wraps : '0;
    res_in_errors = command.res_valid ? command.res_errors : '0;
  endtask

  // LANE CHECKER
  int cycle = 0;
  int checked_forwards = 0;
  int checked_results = 0;
  int engine_results = 0;
  int result_cycles[$];
  int worst_latency = -1;
  int captures[$];

  function automatic string result_text(logic [RES_LLR_W-1:0] llr, logic [COUNT_W-1:0] wraps,
                                        logic [COUNT_W-1:0] counted_errors);
    return $sformatf("llr %060h wraps %0d errors %0d", llr, wraps, counted_errors);
  endfunction

  function automatic void check_window_lane();
    event_t want;
    if (win_out_valid !== 1'b0 && win_out_valid !== 1'b1) begin
      fail($sformatf("win_out_valid is unknown in cycle %0d", cycle));
      return;
    end
    if (forwards.size() != 0 && forwards[0].cycle == cycle) begin
      want = forwards.pop_front();
      checked_forwards++;
      if (!win_out_valid)
        fail($sformatf("cycle %0d: the window for hops %0d engine %0d was not forwarded", cycle, want.hops, want.engine));
      else if (win_out_hops !== want.hops || win_out_engine !== want.engine || win_out_alpha !== want.alpha
               || win_out_samples !== want.samples)
        fail($sformatf("cycle %0d: forwarded hops %0d engine %0d alpha %0d samples %054h, expected %0d %0d %0d %054h",
                       cycle, win_out_hops, win_out_engine, win_out_alpha, win_out_samples, want.hops, want.engine,
                       want.alpha, want.samples));
    end else if (win_out_valid) begin
      fail($sformatf("cycle %0d: a window was forwarded (hops %0d engine %0d) where none may be", cycle, win_out_hops,
                     win_out_engine));
    end
  endfunction

  // A result that reaches the tile while its logic is in reset is not taken, but its data still
  // loads the lane register, so the slot after such a cycle is not judged for zeros.
  function automatic void check_result_lane(bit after_reset);
    event_t want;
    if (res_out_valid !== 1'b0 && res_out_valid !== 1'b1) begin
      fail($sformatf("res_out_valid is unknown in cycle %0d", cycle));
      return;
    end
    if (results.size() != 0 && results[0].cycle == cycle) begin
      want = results.pop_front();
      checked_results++;
      if (!res_out_valid) begin
        fail($sformatf("cycle %0d: the %s result did not come out", cycle, want.kind == "E" ? "engine" : "passed"));
      end else if (res_out_llr !== want.llr || res_out_wraps !== want.wraps || res_out_errors !== want.res_errors) begin
        fail($sformatf("cycle %0d: %s result %s, expected %s", cycle, want.kind == "E" ? "engine" : "passed",
                       result_text(res_out_llr, res_out_wraps, res_out_errors),
                       result_text(want.llr, want.wraps, want.res_errors)));
      end
      if (want.kind == "E")
        engine_result();
    end else if (res_out_valid) begin
      fail($sformatf("cycle %0d: a result came out where none may be: %s", cycle,
                     result_text(res_out_llr, res_out_wraps, res_out_errors)));
    end else if (!after_reset && (res_out_llr !== '0 || res_out_wraps !== '0 || res_out_errors !== '0)) begin
      fail($sformatf("cycle %0d: the empty result slot is not zero: %s", cycle,
                     result_text(res_out_llr, res_out_wraps, res_out_errors)));
    end
  endfunction

  function automatic void engine_result();
    int latency;
    engine_results++;
    result_cycles.push_back(cycle);
    if (captures.size() == 0) begin
      fail($sformatf("cycle %0d: an engine result with no window captured", cycle));
      return;
    end
    latency = cycle - captures.pop_front();
    if (latency > worst_latency)
      worst_latency = latency;
  endfunction

  // RUN
  // The design's assertions read registers that are random until the reset has acted, so
  // they are switched on only then.
  task automatic run_case();
    bit held;
    bit held_before;
    rst_n = 1'b0;
    repeat (BENCH_RESET) begin
      lane_step();
      drive('{cycles: 1, reset: 1'b1, default: '0});
    end
    $asserton;
    held = 1'b1;
    held_before = 1'b1;
    foreach (stim[i]) begin
      repeat (stim[i].cycles) begin
        lane_step();
        check_window_lane();
        check_result_lane(held_before);
        if (held)
          captures.delete();
        drive(stim[i]);
        if (!held && stim[i].win_valid && stim[i].hops == '0 && stim[i].engine < ENGINES_PER_TILE)
          captures.push_back(cycle);
        held_before = held;
        held = stim[i].reset;
        cycle++;
      end
    end
    if (forwards.size() != 0)
      fail($sformatf("%0d expected forwarded windows never came, the first due in cycle %0d", forwards.size(),
                     forwards[0].cycle));
    if (results.size() != 0)
      fail($sformatf("%0d expected results never came, the first due in cycle %0d", results.size(), results[0].cycle));
  endtask

  // The rate is taken over whole rounds of the engines, from the second round on.
  function automatic void print_figures();
    real rate;
    int first;
    int last;
    if (test_name == "virus")
      return;
    if (test_name == "workload" && engine_results > 4 * ENGINES_PER_TILE) begin
      first = ENGINES_PER_TILE;
      last = first + ENGINES_PER_TILE * ((engine_results - 1 - first) / ENGINES_PER_TILE);
      rate = real'(WIN_PAYLOAD * (last - first)) / real'(result_cycles[last] - result_cycles[first]);
      $display("FIGURE sustained_symbols_per_cycle %.3f", rate);
    end
    if (worst_latency >= 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
  endfunction

  initial begin : main
    string name;
    realtime limit;
    $assertoff;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = tree_cases();
    if (!$value$plusargs("period_ns=%f", lane_period))
      lane_period = 0.941176;
    void'($urandom(seed));
    $display("run %s, seed %0d, lane_clk %.6f ns", name, seed, lane_period);

    load_cases(name);
    limit = lane_period * (2 * (stim_cycles + BENCH_RESET) + 1000);
    if (errors == 0) begin
      test_name = name;
      fork
        run_case();
        begin
          #(limit);
          fail($sformatf("watchdog: the run did not end within %.0f ns", limit));
        end
      join_any
    end

    $display("%s: %0d cycles, %0d forwarded windows and %0d results checked (%0d from the engines)", name, cycle,
             checked_forwards, checked_results, engine_results);
    if (errors == 0)
      print_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
