// Simulation model of fakeram_256x128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Corrupt the whole array when a write may happen at an unknown row, as the
  // macro gives no guarantee then. A write leaves the read data unknown, and
  // an idle cycle holds the data of the last read.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0 && ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in))) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end

      if (we_in !== 1'b0 || $isunknown(ce_in) || $isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
