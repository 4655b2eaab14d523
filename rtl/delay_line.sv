// Fixed-length shift register for flags that must keep pace with the engines.
module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2,
  parameter bit CLEAR = 1'b0   // clear every stage in reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    if (CLEAR && !rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[DEPTH-2:0], data_in};
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
