// In-order merge of the row results, LLR scaling and regrouping into output beats.
module llr_reasm
  import mlse_pkg::*;
(
  input  logic                             lane_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [ROWS-1:0]                  res_valid,
  input  logic [ROWS-1:0][RES_LLR_W-1:0]   res_llr,
  input  logic [ROWS-1:0]                  slot_drop,
  input  logic [SCALE_W-1:0]               slot_scale,

  output logic                             llr_valid,
  output logic [LLR_BUS_W-1:0]             llr_data
);

  localparam int SLOTS      = 2 * ROWS;
  localparam int SYMBOL_W   = 2 * LLR_W;
  localparam int PRODUCT_W  = LLR_W + SCALE_W;
  localparam int ROTATIONS  = WIN_PAYLOAD + 1;   // windows per 24 beats
  localparam int INDEX_W    = $clog2(ROTATIONS);
  localparam int LAST_BEAT  = BEAT_SAMPLES - 1;

  // min(15, (|raw| * scale + 4) >> 3) with the sign of raw. Negative values round
  // with 3 in place of 4, which gives the same magnitude without taking |raw|.
  function automatic logic [LLR_W-1:0] scale_llr(input logic [LLR_W-1:0] raw, input logic [SCALE_W-1:0] scale);
    logic signed [PRODUCT_W-1:0] product;
    logic signed [PRODUCT_W-4:0] rounded;

    product = $signed(PRODUCT_W'(signed'(raw))) * $signed(PRODUCT_W'(scale));
    rounded = (PRODUCT_W-3)'((product + PRODUCT_W'(4) - PRODUCT_W'(raw[LLR_W-1])) >>> 3);
    if (rounded > 15) begin
      return LLR_W'(15);
    end
    if (rounded < -15) begin
      return LLR_W'(-15);
    end
    return LLR_W'(rounded);
  endfunction

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(ROTATIONS - 1)) ? '0 : index + 1'b1;
  endfunction

  // LANDING ORDER
  // Window m is rotated by m mod 25 (24 counts as 0) as it lands. Every output
  // symbol then sits at its own position, or one above it, in its window's slot.
  logic [ROWS-1:0]    arrive;
  logic [INDEX_W-1:0] land_index;   // m mod 25 of the next window to land
  logic               land_row;     // row of the next window to land

  assign arrive = res_valid | slot_drop;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      land_index <= '0;
      land_row   <= 1'b0;
    end else if (arrive == '1) begin
      land_index <= next_index(next_index(land_index));
    end else if (arrive != '0) begin
      land_index <= next_index(land_index);
      land_row   <= !land_row;
    end
  end

  // WINDOW SLOTS
  // Window m lands in slot m mod 4, so each row alternates between its own two slots.
  logic [SLOTS-1:0][RES_LLR_W-1:0] slot;
  logic [SLOTS-1:0][SCALE_W-1:0]   slot_scales;
  logic [ROWS-1:0]                 row_phase;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [INDEX_W-1:0]   index;
    logic [INDEX_W-1:0]   rotation;
    logic [RES_LLR_W-1:0] rotated;

    assign index    = (land_row == 1'(row)) ? land_index : next_index(land_index);
    assign rotation = (index == INDEX_W'(ROTATIONS - 1)) ? '0 : index;

    symbol_rotator #(
      .SYMBOL_W (SYMBOL_W),
      .SYMS     (WIN_PAYLOAD),
      .AMOUNT_W (INDEX_W)
    ) u_rotate (
      .data_in  (res_llr[row]),
      .amount   (rotation),
      .data_out (rotated)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        row_phase[row] <= 1'b0;
      end else if (arrive[row]) begin
        row_phase[row] <= !row_phase[row];
      end
    end

    for (genvar phase = 0; phase < 2; phase++) begin : g_slot
      logic                 slot_clk;
      logic [RES_LLR_W-1:0] llrs;
      logic [SCALE_W-1:0]   scale;

      clock_gate u_slot_gate (
        .clk         (lane_clk),
        .enable      (arrive[row] && row_phase[row] == 1'(phase)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // A dropped window keeps whatever LLRs the slot held and takes scale 0,
      // which puts out zeros.
      always_ff @(posedge slot_clk) begin
        llrs  <= rotated;
        scale <= slot_drop[row] ? '0 : slot_scale;
      end

      assign slot[ROWS*phase+row]        = llrs;
      assign slot_scales[ROWS*phase+row] = scale;
    end
  end

  // BEAT ASSEMBLY
  // Beat k starts at symbol k mod 24 of window n. Position 0 always comes from
  // window n and position 24 always from window n+1.
  logic [2:0]             ahead;        // windows held from window n on, 3 at most
  logic [SLOTS-1:0]       first_slot;   // one-hot slot of window n
  logic [SLOTS-1:0]       second_slot;
  logic [LAST_BEAT-1:1]   from_first;   // positions taken from window n
  logic                   emit;
  logic                   last_use;     // the beat also finishes window n+1
  logic [1:0]             consumed;
  logic [1:0]             arrived;
  logic [SCALE_W-1:0]     first_scale;
  logic [SCALE_W-1:0]     second_scale;
  logic [LLR_BUS_W-1:0]   scaled_beat;

  assign emit        = ahead >= 3'd2;
  assign last_use    = !from_first[1];
  assign consumed    = !emit ? 2'd0 : (last_use ? 2'd2 : 2'd1);
  assign arrived     = 2'(arrive[0]) + 2'(arrive[1]);
  assign second_slot = {first_slot[SLOTS-2:0], first_slot[SLOTS-1]};

  always_comb begin
    first_scale  = '0;
    second_scale = '0;
    for (int index = 0; index < SLOTS; index++) begin
      first_scale  = first_scale | (first_slot[index] ? slot_scales[index] : '0);
      second_scale = second_scale | (second_slot[index] ? slot_scales[index] : '0);
    end
  end

  for (genvar position = 0; position < BEAT_SAMPLES; position++) begin : g_position
    logic                first;
    logic [SYMBOL_W-1:0] from_window_n;
    logic [SYMBOL_W-1:0] from_window_next;
    logic [SYMBOL_W-1:0] symbol;
    logic [SCALE_W-1:0]  scale;

    if (position == 0) begin : g_head
      assign first            = 1'b1;
      assign from_window_next = '0;
    end else begin : g_next
      always_comb begin
        from_window_next = '0;
        for (int index = 0; index < SLOTS; index++) begin
          from_window_next = from_window_next | (second_slot[index] ? slot[index][(position-1)*SYMBOL_W +: SYMBOL_W] : '0);
        end
      end
    end

    if (position == LAST_BEAT) begin : g_tail
      assign first         = 1'b0;
      assign from_window_n = '0;
    end else begin : g_own
      always_comb begin
        from_window_n = '0;
        for (int index = 0; index < SLOTS; index++) begin
          from_window_n = from_window_n | (first_slot[index] ? slot[index][position*SYMBOL_W +: SYMBOL_W] : '0);
        end
      end
    end

    if (position > 0 && position < LAST_BEAT) begin : g_middle
      assign first = from_first[position];
    end

    assign symbol = first ? from_window_n : from_window_next;
    assign scale = first ? first_scale : second_scale;

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_llr
      localparam int BASE = position * SYMBOL_W + bit_index * LLR_W;

      assign scaled_beat[BASE +: LLR_W] = scale_llr(symbol[bit_index*LLR_W +: LLR_W], scale);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      ahead      <= '0;
      first_slot <= SLOTS'(1);
      from_first <= '1;
    end else begin
      ahead <= ahead + 3'(arrived) - 3'(consumed);
      if (emit && last_use) begin
        first_slot <= {first_slot[SLOTS-3:0], first_slot[SLOTS-1:SLOTS-2]};
        from_first <= '1;
      end else if (emit) begin
        first_slot <= second_slot;
        from_first <= from_first >> 1;
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= emit;
    end
  end

  clock_gate u_output_gate (
    .clk         (lane_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    llr_data <= scaled_beat;
  end

endmodule
