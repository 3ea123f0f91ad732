// Lane operand store

module bgu_lane_operands #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [SLOTS-1:0][3:0] filed,
  input  logic [95:0]           file_data,
  input  logic [SLOTS-1:0][3:0] read_select,
  output logic [3:0][95:0]      read_positions
);

  logic [SLOTS-1:0][3:0][95:0] positions;

  // One gated register per slot and atom position
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar p = 0; p < 4; p++) begin : g_position
      logic        position_clk;
      logic [95:0] position;

      bgu_clock_gate u_gate (
        .clk         (clk),
        .enable      (filed[s][p]),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
      );

      always_ff @(posedge position_clk) begin
        position <= file_data;
      end

      assign positions[s][p] = position;
    end
  end

  // Read the issued slot
  // Positions that the term does not use read as zero.
  always_comb begin
    read_positions = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        read_positions[p] = read_positions[p] | ({96{read_select[s][p]}} & positions[s][p]);
      end
    end
  end

endmodule
