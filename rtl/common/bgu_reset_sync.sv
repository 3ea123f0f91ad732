// Reset synchronizer

module bgu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // Synchronize assertion and release alike
  always_ff @(posedge clk) begin
    meta_q <= rst_pin_n;
    sync_q <= meta_q;
  end

  // Hand the raw pin to the logic in test mode
  assign rst_sync_n = test_mode ? rst_pin_n : sync_q;

endmodule
