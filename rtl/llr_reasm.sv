// In-order merge of the row results, LLR scaling and regrouping into output beats.
module llr_reasm
  import mlse_pkg::*;
(
  input  logic                             lane_clk,
  input  logic                             rst_n,

  input  logic [ROWS-1:0]                  res_valid,
  input  logic [ROWS-1:0][RES_LLR_W-1:0]   res_llr,
  input  logic [ROWS-1:0]                  slot_drop,
  input  logic [SCALE_W-1:0]               slot_scale,

  output logic                             llr_valid,
  output logic [LLR_BUS_W-1:0]             llr_data
);

  localparam int SLOTS     = 2 * ROWS;
  localparam int LLRS      = 2 * WIN_PAYLOAD;
  localparam int SYMBOL_W  = 2 * LLR_W;
  localparam int MAG_W     = LLR_W - 1;
  localparam int PRODUCT_W = MAG_W + SCALE_W;
  localparam int ROUNDED_W = PRODUCT_W - 3;

  // mag = min(15, (|raw| * scale + 4) >> 3), sign kept
  function automatic logic [LLR_W-1:0] scale_llr(input logic [LLR_W-1:0] raw, input logic [SCALE_W-1:0] scale);
    logic [MAG_W-1:0]     magnitude;
    logic [ROUNDED_W-1:0] rounded;
    logic [MAG_W-1:0]     scaled;

    magnitude = raw[LLR_W-1] ? MAG_W'(-raw) : raw[MAG_W-1:0];
    rounded   = ROUNDED_W'((PRODUCT_W'(magnitude) * PRODUCT_W'(scale) + PRODUCT_W'(4)) >> 3);
    scaled    = (rounded > ROUNDED_W'(15)) ? MAG_W'(15) : MAG_W'(rounded);
    return raw[LLR_W-1] ? -{1'b0, scaled} : {1'b0, scaled};
  endfunction

  // WINDOW SLOTS
  // Window n lands in slot n mod 4, so each row alternates between its own two slots.
  logic [SLOTS-1:0][RES_LLR_W-1:0] slot;
  logic [ROWS-1:0]                 arrive;
  logic [ROWS-1:0]                 row_phase;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [RES_LLR_W-1:0] scaled;

    assign arrive[row] = res_valid[row] || slot_drop[row];

    for (genvar index = 0; index < LLRS; index++) begin : g_llr
      assign scaled[index*LLR_W +: LLR_W] = scale_llr(res_llr[row][index*LLR_W +: LLR_W], slot_scale);
    end

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        row_phase[row] <= 1'b0;
      end else if (arrive[row]) begin
        row_phase[row] <= !row_phase[row];
      end
    end

    // dropped windows stored as zeros
    for (genvar phase = 0; phase < 2; phase++) begin : g_slot
      always_ff @(posedge lane_clk) begin
        if (arrive[row] && row_phase[row] == 1'(phase)) begin
          slot[ROWS*phase+row] <= slot_drop[row] ? '0 : scaled;
        end
      end
    end
  end

  // GEARBOX
  // ahead counts windows in the slots from window n on; it reaches 3 at most,
  // and 4 is the most that leaves window n and n+1 untouched.
  logic [2:0]                 ahead;
  logic [1:0]                 first_slot;   // slot of window n
  logic [4:0]                 offset;       // first symbol of the beat within window n
  logic                       emit;
  logic                       last_use;     // the beat takes the rest of window n+1 too
  logic [1:0]                 consumed;
  logic [1:0]                 arrived;
  logic [2*RES_LLR_W-1:0]     pair;
  logic [LLR_BUS_W-1:0]       beat;

  assign emit     = ahead >= 3'd2;
  assign last_use = offset == 5'(WIN_PAYLOAD - 1);
  assign consumed = !emit ? 2'd0 : (last_use ? 2'd2 : 2'd1);
  assign arrived  = 2'(arrive[0]) + 2'(arrive[1]);
  assign pair     = {slot[first_slot + 2'd1], slot[first_slot]};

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

  always_ff @(posedge lane_clk) begin
    if (emit) begin
      llr_data <= beat;
    end
  end

  // CHECKS
  property no_slot_overrun;
    @(posedge lane_clk) disable iff (!rst_n) ahead <= 3'd4;
  endproperty

  assert property (no_slot_overrun);

  property results_in_empty_slots;
    @(posedge lane_clk) disable iff (!rst_n) (res_valid & slot_drop) == '0;
  endproperty

  assert property (results_in_empty_slots);

endmodule
