// AHB-Lite slave holding the detector's register file.
module ahb_regs
  import mlse_pkg::*;
(
  input  logic               hclk,
  input  logic               ahb_hresetn,

  // AHB-LITE
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,

  // CONFIGURATION
  output logic [ALPHA_W-1:0] cfg_alpha,
  output logic [SCALE_W-1:0] cfg_scale,
  output logic [ENGINES-1:0] cfg_enable,
  output logic               cfg_update,
  output logic               cfg_clear,

  // STATUS AND COUNTERS
  input  logic               status_lane_ready,
  input  logic               status_config_busy,
  input  logic               status_snapshot_valid,
  input  logic [31:0]        snapshot_wraps,
  input  logic [31:0]        snapshot_errors,
  input  logic [31:0]        snapshot_overruns
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5345;

  typedef enum logic [3:0] {
    SEL_NONE,
    SEL_ID,
    SEL_CONFIG,
    SEL_ENABLE_SOUTH,
    SEL_ENABLE_NORTH,
    SEL_STATUS,
    SEL_COUNTER_CLEAR,
    SEL_WRAP_COUNT,
    SEL_ERROR_COUNT,
    SEL_OVERRUN_COUNT
  } select_t;

  select_t     address_select;
  logic [2:0]  address_strobe;                    // lane 3 holds no writable bit
  logic        misaligned;
  logic        accept;
  logic        bad;

  logic        data_valid;
  logic        data_write;
  select_t     data_select;
  logic [2:0]  data_strobe;
  logic        error_first;
  logic        error_second;

  logic                   write_enable;
  logic [ROW_ENGINES-1:0] enable_mask;
  logic [31:0]            read_word;

  // ADDRESS DECODE
  always_comb begin
    case (ahb_haddr[11:2])
      10'h000: address_select = SEL_ID;
      10'h001: address_select = SEL_CONFIG;
      10'h002: address_select = SEL_ENABLE_SOUTH;
      10'h003: address_select = SEL_ENABLE_NORTH;
      10'h004: address_select = SEL_STATUS;
      10'h005: address_select = SEL_COUNTER_CLEAR;
      10'h008: address_select = SEL_WRAP_COUNT;
      10'h009: address_select = SEL_ERROR_COUNT;
      10'h00A: address_select = SEL_OVERRUN_COUNT;
      default: address_select = SEL_NONE;
    endcase
  end

  // BYTE LANES
  always_comb begin
    case (ahb_hsize[1:0])
      2'd0: address_strobe = 3'(4'b0001 << ahb_haddr[1:0]);
      2'd1: address_strobe = ahb_haddr[1] ? 3'b100 : 3'b011;
      default: address_strobe = 3'b111;
    endcase
  end

  assign misaligned = (ahb_hsize == 3'd1 && ahb_haddr[0]) || (ahb_hsize == 3'd2 && ahb_haddr[1:0] != 2'd0);
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad = (ahb_hsize > 3'd2) || misaligned || (address_select == SEL_NONE);

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      data_valid <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (ahb_hready) begin
        data_valid <= accept && !bad;
      end
      error_first <= accept && bad;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      data_write <= ahb_hwrite;
      data_select <= address_select;
      data_strobe <= address_strobe;
    end
  end

  // RESPONSE
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // REGISTER WRITES
  assign write_enable = data_valid && data_write;

  always_comb begin
    for (int i = 0; i < ROW_ENGINES; i++) begin
      enable_mask[i] = data_strobe[i / 8];
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      cfg_alpha <= '0;
      cfg_scale <= SCALE_W'(8);
      cfg_enable <= '1;
    end else if (write_enable) begin
      if (data_select == SEL_CONFIG && data_strobe[0]) begin
        cfg_alpha <= ahb_hwdata[ALPHA_W-1:0];
      end

      if (data_select == SEL_CONFIG && data_strobe[1]) begin
        cfg_scale <= ahb_hwdata[8 +: SCALE_W];
      end

      if (data_select == SEL_ENABLE_SOUTH) begin
        cfg_enable[ROW_ENGINES-1:0] <= (cfg_enable[ROW_ENGINES-1:0] & ~enable_mask)
                                     | (ahb_hwdata[ROW_ENGINES-1:0] & enable_mask);
      end

      if (data_select == SEL_ENABLE_NORTH) begin
        cfg_enable[ENGINES-1:ROW_ENGINES] <= (cfg_enable[ENGINES-1:ROW_ENGINES] & ~enable_mask)
                                           | (ahb_hwdata[ROW_ENGINES-1:0] & enable_mask);
      end
    end
  end

  assign cfg_clear = write_enable && data_select == SEL_COUNTER_CLEAR && data_strobe[0] && ahb_hwdata[0];

  assign cfg_update = cfg_clear
                   || (write_enable && data_select inside {SEL_CONFIG, SEL_ENABLE_SOUTH, SEL_ENABLE_NORTH});

  // READ DATA
  always_comb begin
    case (data_select)
      SEL_ID:            read_word = ID_VALUE;
      SEL_CONFIG:        read_word = {20'd0, cfg_scale, 1'b0, cfg_alpha};
      SEL_ENABLE_SOUTH:  read_word = {12'd0, cfg_enable[ROW_ENGINES-1:0]};
      SEL_ENABLE_NORTH:  read_word = {12'd0, cfg_enable[ENGINES-1:ROW_ENGINES]};
      SEL_STATUS:        read_word = {29'd0, status_snapshot_valid, status_config_busy, status_lane_ready};
      SEL_WRAP_COUNT:    read_word = status_snapshot_valid ? snapshot_wraps : '0;
      SEL_ERROR_COUNT:   read_word = status_snapshot_valid ? snapshot_errors : '0;
      SEL_OVERRUN_COUNT: read_word = status_snapshot_valid ? snapshot_overruns : '0;
      default:           read_word = '0;
    endcase
  end

  assign ahb_hrdata = (data_valid && !data_write) ? read_word : '0;

endmodule
