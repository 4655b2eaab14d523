// One-tap decision-feedback slicer run beside the trellis.
module mlse_slicer
  import mlse_pkg::*;
#(
  localparam int METRIC_W = 9
) (
  input  logic                                        clk,
  input  logic                                        first,
  input  logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] branch_metric,   // [source][target]
  output logic [1:0]                                  decision
);

  logic [1:0] prior;
  logic [1:0] decision_next;

  assign prior = first ? 2'd0 : decision;

  always_comb begin
    decision_next = 2'd0;
    for (int t = 1; t < STATES; t++) begin
      if (branch_metric[prior][t] < branch_metric[prior][decision_next]) begin
        decision_next = 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    decision <= decision_next;
  end

endmodule
