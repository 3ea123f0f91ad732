// Four-way arbiter with turn priority
module bgu_rr_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] request,
  input  logic [3:0] turn,
  output logic [3:0] grant
);
  // Lanes numbered above the last winner, all zero after reset so that lane 0 leads
  logic [3:0] above_last;

  // Lane m goes ahead of lane l in round robin, decoded from the register alone
  logic [3:0][3:0] ahead;

  // Lane m wins over lane l
  logic [3:0][3:0] beats;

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

  // Rank a turn request above every other request, and keep the round-robin
  // order between two requests of the same kind. The turn bits come from the
  // lanes' port registers with the requests, so the rank is decoded while the
  // requests are matched to their banks.
  for (genvar m = 0; m < 4; m++) begin : g_beats_row
    for (genvar l = 0; l < 4; l++) begin : g_beats_column
      if (m == l) begin : g_same
        assign beats[m][l] = 1'b0;
      end else begin : g_other
        assign beats[m][l] = turn[l] ? (turn[m] & ahead[m][l]) : (turn[m] | ahead[m][l]);
      end
    end
  end

  // Grant a request that no winning lane contends with
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = request[l];
      for (int m = 0; m < 4; m++) begin
        grant[l] &= ~(request[m] & beats[m][l]);
      end
    end
  end

  // Move the priority past the winner. Any request gives exactly one grant, so
  // the requests enable the register and the grant reaches only its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 4'b0000;
    end else if (request != 4'b0000) begin
      above_last <= {grant[2:0], 1'b0} | {grant[1:0], 2'b0} | {grant[0], 3'b0};
    end
  end
endmodule
