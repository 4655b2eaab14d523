// Two-flop synchronizer for simulation, with a first stage that resolves at random.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] resolved;
  realtime          changed = -1.0e6;
  real              window = 0.941176;    // ns, the max delay of the crossing paths

  initial begin
    void'($value$plusargs("sync_window_ns=%f", window));
  end

  always @(d) begin
    changed = $realtime;
  end

  // The simulated input changes at the launching edge, but a routed crossing may arrive up to
  // one window later. An edge inside that window therefore takes each bit's new value or keeps
  // its old one at random, which also stands for a first stage that goes metastable.
  always @(posedge clk) begin
    if ($realtime - changed < window) begin
      resolved = WIDTH'($urandom);
      first_stage <= (d & resolved) | (first_stage & ~resolved);
    end else begin
      first_stage <= d;
    end
    q <= first_stage;
  end

endmodule
