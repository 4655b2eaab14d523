// Sending side of a four-phase request/acknowledge crossing with held data.
module handshake_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,            // launch a word once idle
  input  logic [WIDTH-1:0] word,
  output logic             launch,          // word taken this cycle
  output logic             idle,
  output logic             request,
  output logic [WIDTH-1:0] held,
  input  logic             acknowledge      // receiving clock
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  // SYNCHRONIZER
  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // HANDSHAKE
  assign idle = (state == IDLE);
  assign launch = idle && send && rst_n;

  // Leave reset through RELEASE, so that an acknowledge still on its way back
  // from before the reset is waited out before the held word can change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RELEASE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (send) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end

        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD WORD
  always_ff @(posedge clk) begin
    if (launch) begin
      held <= word;
    end
  end

endmodule
