// Log shifter that selects OUT_SYMS consecutive symbols from a variable symbol offset.
module symbol_shifter #(
  parameter int SYMBOL_W = 6,
  parameter int IN_SYMS  = 60,
  parameter int OUT_SYMS = 36,
  parameter int OFFSET_W = 5
) (
  input  logic [IN_SYMS*SYMBOL_W-1:0]  data_in,
  input  logic [OFFSET_W-1:0]          offset,
  output logic [OUT_SYMS*SYMBOL_W-1:0] data_out
);

  // Each stage keeps only the symbols that the remaining offset bits can still reach.
  function automatic int stage_symbols(input int stage);
    if (stage == 0) begin
      return IN_SYMS;
    end
    return OUT_SYMS + (1 << (OFFSET_W - stage)) - 1;
  endfunction

  // STAGES, LARGEST STEP FIRST
  for (genvar stage = 0; stage <= OFFSET_W; stage++) begin : g_stage
    localparam int SYMS = stage_symbols(stage);

    logic [SYMS*SYMBOL_W-1:0] data;

    if (stage == 0) begin : g_input
      assign data = data_in;
    end else begin : g_shift
      localparam int STEP      = 1 << (OFFSET_W - stage);
      localparam int PREV_SYMS = stage_symbols(stage - 1);

      for (genvar symbol = 0; symbol < SYMS; symbol++) begin : g_symbol
        logic [SYMBOL_W-1:0] kept;
        logic [SYMBOL_W-1:0] moved;

        assign kept = g_stage[stage-1].data[symbol*SYMBOL_W +: SYMBOL_W];

        if (symbol + STEP < PREV_SYMS) begin : g_inside
          assign moved = g_stage[stage-1].data[(symbol+STEP)*SYMBOL_W +: SYMBOL_W];
        end else begin : g_outside
          assign moved = '0;
        end

        assign data[symbol*SYMBOL_W +: SYMBOL_W] = offset[OFFSET_W-stage] ? moved : kept;
      end
    end
  end

  assign data_out = g_stage[OFFSET_W].data;

endmodule
