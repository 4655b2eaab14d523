// Sample input register with the two previous beats kept for the window cut.
module smp_in
  import mlse_pkg::*;
#(
  // Only the last symbols of the older beat can fall inside a window.
  localparam int TAIL_W = (mlse_pkg::WIN_LEN - 1 - mlse_pkg::BEAT_SAMPLES) * mlse_pkg::SAMPLE_W
)
(
  input  logic              lane_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ready,
  input  logic              smp_valid,
  input  logic [SMP_W-1:0]  smp_data,
  output logic              beat_valid,
  output logic [SMP_W-1:0]  beat_data,
  output logic [SMP_W-1:0]  newer_beat,
  output logic [TAIL_W-1:0] older_tail
);

  logic accept;
  logic history_load;
  logic beat_clk;
  logic history_clk;

  assign accept       = smp_valid && ready;
  assign history_load = beat_valid || !rst_n;

  // CLOCK GATES
  clock_gate u_beat_gate (
    .clk         (lane_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  clock_gate u_history_gate (
    .clk         (lane_clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= smp_data;
  end

  // HISTORY
  // The newer beat is cleared in reset although it is data, because the first
  // window reads it (one beat later, as the older beat) for its zero head symbols.
  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      newer_beat <= '0;
    end else begin
      newer_beat <= beat_data;
    end
  end

  always_ff @(posedge history_clk) begin
    older_tail <= newer_beat[SMP_W-1 -: TAIL_W];
  end

endmodule
