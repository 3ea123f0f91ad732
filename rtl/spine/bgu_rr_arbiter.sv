// Four-way round-robin arbiter
module bgu_rr_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);
  // Lanes numbered above the last winner, all zero after reset so that lane 0 leads
  logic [3:0] above_last;

  // Lane m goes ahead of lane l, decoded from the register alone
  logic [3:0][3:0] ahead;

  // Decode the order as a priority matrix, so that a request passes only two
  // gates to its grant. Of two lanes on the same side of the last winner the
  // lower goes first, and a lane above the last winner goes before one below.
  for (genvar m = 0; m < 4; m++) begin : g_ahead_row
    for (genvar l = 0; l < 4; l++) begin : g_ahead_column
      if (m < l) begin : g_lower
        assign ahead[m][l] = above_last[m] | ~above_last[l];
      end else if (m > l) begin : g_higher
        assign ahead[m][l] = above_last[m] & ~above_last[l];
      end else begin : g_same
        assign ahead[m][l] = 1'b0;
      end
    end
  end

  // Grant a request that no lane ahead of it contends with
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = request[l];
      for (int m = 0; m < 4; m++) begin
        grant[l] &= ~(request[m] & ahead[m][l]);
      end
    end
  end

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 4'b0000;
    end else if (grant != 4'b0000) begin
      above_last <= {grant[2:0], 1'b0} | {grant[1:0], 2'b0} | {grant[0], 3'b0};
    end
  end
endmodule
