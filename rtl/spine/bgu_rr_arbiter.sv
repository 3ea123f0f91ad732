// Four-way round-robin arbiter
module bgu_rr_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);
  // Lanes numbered above the last winner, all zero after reset so that lane 0 leads
  logic [3:0] above_last;
  logic [3:0] masked;
  logic [3:0] first_masked;
  logic [3:0] first_any;

  // Pick the lowest requester above the last winner, else the lowest of all
  assign masked = request & above_last;
  assign first_masked = masked & ~{masked[2:0], 1'b0} & ~{masked[1:0], 2'b0} & ~{masked[0], 3'b0};
  assign first_any = request & ~{request[2:0], 1'b0} & ~{request[1:0], 2'b0} & ~{request[0], 3'b0};
  assign grant = (masked != 4'b0000) ? first_masked : first_any;

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 4'b0000;
    end else if (grant != 4'b0000) begin
      above_last <= {grant[2:0], 1'b0} | {grant[1:0], 2'b0} | {grant[0], 3'b0};
    end
  end
endmodule
