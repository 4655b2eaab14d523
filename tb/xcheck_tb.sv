module xcheck_tb;
  import mlse_pkg::*;

  localparam int LANE_RESET_CYCLES = 40;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;           // both resets have acted by then
  localparam int WATCH_CYCLES = 400;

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
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
  logic [SCAN_TOP_CHAINS-1:0] scan_out;
  bit watching = 1'b0;
  int unknowns = 0;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.470588 lane_clk = ~lane_clk;

  initial begin
    #0.9;
    forever #1.25 hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  always @(negedge lane_clk) begin
    if (watching && $isunknown({llr_valid, scan_out})) begin
      unknowns++;
      $error("llr_valid %b or scan_out %b is unknown at %.3f ns", llr_valid, scan_out, $realtime);
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknowns++;
      $error("ahb_hreadyout %b or ahb_hresp %b is unknown at %.3f ns", ahb_hreadyout, ahb_hresp, $realtime);
    end
  end

  // AHB TRANSFER
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= addr;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        ahb_hresetn <= 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge lane_clk);
        watching = 1'b1;
        repeat (LANE_RESET_CYCLES - SETTLE_CYCLES) @(posedge lane_clk);
        #0.2 lane_rst_n = 1'b1;
      end
    join

    transfer(1'b1, 12'h004, 32'h0000_0840);
    transfer(1'b0, 12'h000, 32'h0);
    transfer(1'b0, 12'h018, 32'h0);
    repeat (WATCH_CYCLES) @(posedge lane_clk);

    if (unknowns == 0)
      $display("XCHECK PASS: control outputs known for %0d lane cycles from reset", WATCH_CYCLES + LANE_RESET_CYCLES);
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
