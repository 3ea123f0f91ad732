// Oldest-entry select

module bgu_lane_oldest #(
  parameter int ENTRIES = 8
) (
  input  logic [ENTRIES-1:0]              request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              oldest
);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = request[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~request[j] | older[i][j]);
        end
      end
    end
  end

endmodule
