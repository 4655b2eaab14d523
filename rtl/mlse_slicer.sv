// Nearest targets of each source state by the branch metrics, taken beside the compare.
module mlse_slicer
  import mlse_pkg::*;
#(
  localparam int METRIC_W = 9
) (
  input  logic                                        clk,
  input  logic [STATES-1:0][STATES-1:0][METRIC_W-1:0] branch_metric,   // [source][target]
  output logic [STATES-1:0][STATES-1:0]               nearest          // [source][target]
);

  // NEAREST TARGETS
  // A target is nearest when no other target from the same source has a smaller metric, so
  // every target of a tie is marked. The six pairwise compares run side by side.
  logic [STATES-1:0][STATES-1:0] nearest_next;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      for (int t = 0; t < STATES; t++) begin
        nearest_next[s][t] = 1'b1;
        for (int u = 0; u < STATES; u++) begin
          if (branch_metric[s][u] < branch_metric[s][t]) begin
            nearest_next[s][t] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    nearest <= nearest_next;
  end

endmodule
