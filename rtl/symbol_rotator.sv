// Log rotator that turns a word of symbols by a variable number of symbols.
module symbol_rotator #(
  parameter int SYMBOL_W = 10,
  parameter int SYMS     = 24,
  parameter int AMOUNT_W = 5
) (
  input  logic [SYMS*SYMBOL_W-1:0] data_in,
  input  logic [AMOUNT_W-1:0]      amount,     // below SYMS
  output logic [SYMS*SYMBOL_W-1:0] data_out
);

  // STAGES, SMALLEST STEP FIRST
  for (genvar stage = 0; stage <= AMOUNT_W; stage++) begin : g_stage
    logic [SYMS*SYMBOL_W-1:0] data;

    if (stage == 0) begin : g_input
      assign data = data_in;
    end else begin : g_rotate
      localparam int STEP = (1 << (stage - 1)) % SYMS;

      for (genvar symbol = 0; symbol < SYMS; symbol++) begin : g_symbol
        localparam int SOURCE = (symbol + STEP) % SYMS;

        assign data[symbol*SYMBOL_W +: SYMBOL_W] = amount[stage-1]
          ? g_stage[stage-1].data[SOURCE*SYMBOL_W +: SYMBOL_W]
          : g_stage[stage-1].data[symbol*SYMBOL_W +: SYMBOL_W];
      end
    end
  end

  assign data_out = g_stage[AMOUNT_W].data;

endmodule
