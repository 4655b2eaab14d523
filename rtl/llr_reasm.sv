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

  localparam int SLOTS     = 2 * ROWS;
  localparam int SYMBOL_W  = 2 * LLR_W;
  localparam int PRODUCT_W = LLR_W + SCALE_W;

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

  // WINDOW SLOTS
  // Window n lands in slot n mod 4, so each row alternates between its own two slots.
  logic [SLOTS-1:0][RES_LLR_W-1:0] slot;
  logic [SLOTS-1:0][SCALE_W-1:0]   slot_scales;
  logic [ROWS-1:0]                 arrive;
  logic [ROWS-1:0]                 row_phase;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign arrive[row] = res_valid[row] || slot_drop[row];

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
        llrs  <= res_llr[row];
        scale <= slot_drop[row] ? '0 : slot_scale;
      end

      assign slot[ROWS*phase+row]        = llrs;
      assign slot_scales[ROWS*phase+row] = scale;
    end
  end

  // GEARBOX
  // ahead counts the windows held from window n on. It reaches 3 at full rate,
  // and up to 4 a landing window still misses windows n and n+1.
  logic [2:0]                 ahead;
  logic [1:0]                 first_slot;   // slot of window n
  logic [4:0]                 offset;       // first symbol of the beat within window n
  logic                       emit;
  logic                       last_use;     // the beat takes the rest of window n+1 too
  logic [1:0]                 consumed;
  logic [1:0]                 arrived;
  logic [2*RES_LLR_W-1:0]     pair;
  logic [LLR_BUS_W-1:0]       beat;
  logic [LLR_BUS_W-1:0]       scaled_beat;
  logic [SCALE_W-1:0]         first_scale;
  logic [SCALE_W-1:0]         second_scale;

  assign emit     = ahead >= 3'd2;
  assign last_use = offset == 5'(WIN_PAYLOAD - 1);
  assign consumed = !emit ? 2'd0 : (last_use ? 2'd2 : 2'd1);
  assign arrived  = 2'(arrive[0]) + 2'(arrive[1]);
  assign pair     = {slot[first_slot + 2'd1], slot[first_slot]};

  assign first_scale  = slot_scales[first_slot];
  assign second_scale = slot_scales[first_slot + 2'd1];

  symbol_shifter #(
    .SYMBOL_W (SYMBOL_W),
    .IN_SYMS  (2 * WIN_PAYLOAD),
    .OUT_SYMS (BEAT_SAMPLES),
    .OFFSET_W (5)
  ) u_gearbox (
    .data_in  (pair),
    .offset   (offset),
    .data_out (beat)
  );

  // scale of each symbol's window
  for (genvar index = 0; index < 2 * BEAT_SAMPLES; index++) begin : g_scale
    localparam int SYMBOL = index / 2;

    logic [SCALE_W-1:0] scale;

    assign scale = (6'(SYMBOL) + 6'(offset) < 6'(WIN_PAYLOAD)) ? first_scale : second_scale;
    assign scaled_beat[index*LLR_W +: LLR_W] = scale_llr(beat[index*LLR_W +: LLR_W], scale);
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      ahead      <= '0;
      first_slot <= '0;
      offset     <= '0;
    end else begin
      ahead <= ahead + 3'(arrived) - 3'(consumed);
      if (emit) begin
        first_slot <= first_slot + consumed;
        offset     <= last_use ? 5'd0 : offset + 5'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= emit;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (lane_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    llr_data <= scaled_beat;
  end

  // CHECKS
  // The checks wait for a known reset, which a four-state simulation lacks in the first cycles.
  property no_slot_overrun;
    @(posedge lane_clk) disable iff (rst_n !== 1'b1) ahead <= 3'd4;
  endproperty

  assert property (no_slot_overrun);

  property no_result_on_drop;
    @(posedge lane_clk) disable iff (rst_n !== 1'b1) (res_valid & slot_drop) == '0;
  endproperty

  assert property (no_result_on_drop);

endmodule
