// Receiving side of a four-phase request/acknowledge crossing with held data.
module handshake_receive #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,         // sending clock
  input  logic [WIDTH-1:0] held,            // sending clock, stable while requested
  output logic             acknowledge,
  output logic [WIDTH-1:0] word,
  output logic             loaded           // word updated in the previous cycle
);

  logic request_sync;
  logic take;

  // SYNCHRONIZER
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  assign take = rst_n && !acknowledge && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end

      loaded <= take;
    end
  end

  // RECEIVED WORD
  always_ff @(posedge clk) begin
    if (take) begin
      word <= held;
    end
  end

endmodule
