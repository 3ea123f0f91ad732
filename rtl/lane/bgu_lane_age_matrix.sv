// Entry age matrix

module bgu_lane_age_matrix #(
  parameter int ENTRIES = 8
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [ENTRIES-1:0]              insert,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // One bit per pair i < j, set when entry i was inserted ahead of entry j.
  // Entries inserted on the same edge are ordered by index, lower first, so
  // a caller that inserts several at once must lay them out in that order.
  logic [PAIRS-1:0] ahead;
  logic [PAIRS-1:0] ahead_next;
  logic             gated_clk;

  // Update the pairs of inserted entries
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        ahead_next[pair(i, j)] = insert[j] | (ahead[pair(i, j)] & ~insert[i]);
      end
    end
  end

  bgu_clock_gate u_gate (
    .clk         (clk),
    .enable      (|insert),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ahead <= ahead_next;
  end

  // Expand to the full matrix
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = ahead[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~ahead[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
