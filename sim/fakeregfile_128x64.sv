// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        write_hit;

  // Write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Flag a write to the row being read
  assign write_hit = (wen_in !== 1'b0) && ($isunknown(waddr_in) || waddr_in == raddr_in);

  // Read port. A read of the row written on the same edge returns X, so a
  // design that depends on either read-old or read-new behaviour fails in
  // simulation. Both clocks are expected to be one net, as in the wrapper.
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || !ren_in || $isunknown(raddr_in) || write_hit) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
