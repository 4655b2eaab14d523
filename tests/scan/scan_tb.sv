module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WALK_BITS = 32;
  localparam int CHECK_BITS = 96;             // bits compared after the first one out
  localparam int REPORT_LIMIT = 4;            // mismatches reported a chain

  int flops = 0;                              // scan flops in the netlist
  int limit;                                  // cycles to wait for the first bit
  int seed = 1;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_TOP
  logic llr_valid;
  logic [249:0] llr_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  mlse_top dut (
    .lane_clk      (clock),
    .lane_rst_n    (1'b0),
    .smp_valid     (1'b0),
    .smp_data      (150'b0),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .hclk          (clock),
    .ahb_hresetn   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic win_out_valid;
  logic [1:0] win_out_hops;
  logic [2:0] win_out_engine;
  logic [6:0] win_out_alpha;
  logic [215:0] win_out_samples;
  logic res_out_valid;
  logic [239:0] res_out_llr;
  logic [4:0] res_out_wraps;
  logic [4:0] res_out_errors;

  mlse_tile dut (
    .lane_clk        (clock),
    .rst_n           (1'b0),
    .win_in_valid    (1'b0),
    .win_in_hops     (2'b0),
    .win_in_engine   (3'b0),
    .win_in_alpha    (7'b0),
    .win_in_samples  (216'b0),
    .win_out_valid   (win_out_valid),
    .win_out_hops    (win_out_hops),
    .win_out_engine  (win_out_engine),
    .win_out_alpha   (win_out_alpha),
    .win_out_samples (win_out_samples),
    .res_in_valid    (1'b0),
    .res_in_llr      (240'b0),
    .res_in_wraps    (5'b0),
    .res_in_errors   (5'b0),
    .res_out_valid   (res_out_valid),
    .res_out_llr     (res_out_llr),
    .res_out_wraps   (res_out_wraps),
    .res_out_errors  (res_out_errors),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // SHIFT CLOCK
  always #5 clock = ~clock;

  // STIMULUS
  // A walking one, at a different phase on each chain, then random bits, so that a chain
  // that delivers another chain's data shows up as a mismatch.
  bit stream [CHAINS][];

  function automatic bit stream_bit(int chain, int index);
    return index < WALK_BITS ? bit'(index % 8 == chain % 8) : bit'($urandom);
  endfunction

  // CHECK
  int length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures = 0;
  int total;
  int cycles;
  int edge_count;
  bit pending;

  initial begin
    void'($value$plusargs("flops=%d", flops));
    limit = flops + 1;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = limit + CHECK_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles + 1];
      length[chain] = 0;
    end
    for (int index = 0; index <= cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][index] = stream_bit(chain, index);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end

    // Bit k goes in before rising edge k. A chain of L flops shows it, inverted when L is
    // odd, from rising edge k + L - 1, so it is read at the falling edge after that one.
    edge_count = 0;
    pending = 1'b1;
    while (pending && edge_count < cycles) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        int index;
        bit expected;
        value = scan_out[chain];
        if (length[chain] == 0) begin
          if (!$isunknown(value)) begin
            length[chain] = edge_count + 1;
          end
        end
        if (length[chain] != 0) begin
          index = edge_count + 1 - length[chain];
          expected = stream[chain][index] ^ length[chain][0];
          if ($isunknown(value)) begin
            if (unknowns[chain] < REPORT_LIMIT) begin
              $display("SCAN chain %0d: scan_out is %b at bit %0d after the first bit came out (length %0d)", chain, value, index, length[chain]);
            end
            unknowns[chain]++;
          end else if (value !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT) begin
              $display("SCAN chain %0d: bit %0d came out %b, expected %b (length %0d, %s)", chain, index, value, expected, length[chain], length[chain][0] ? "inverting" : "not inverting");
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream[chain][edge_count + 1];
      end
      edge_count++;
      pending = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || edge_count - length[chain] < CHECK_BITS) begin
          pending = 1'b1;
        end
      end
    end

    // RESULT
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN chain %0d: BROKEN, no known bit came out in %0d cycles", chain, edge_count);
        failures++;
      end else if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        $display("SCAN chain %0d: length %0d, FAILED with %0d wrong and %0d unknown bits", chain, length[chain], mismatches[chain], unknowns[chain]);
        failures++;
      end else begin
        $display("SCAN chain %0d: length %0d, %0d bits in order", chain, length[chain], edge_count - length[chain] + 1);
      end
      total += length[chain];
    end
    if (total != flops) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, flops);
    end
    if (failures != 0 || total != flops) begin
      $error("SCAN FAIL: %0d of %0d chains failed, %0d of %0d scan flops on chains", failures, CHAINS, total, flops);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    end
    $finish;
  end

endmodule
