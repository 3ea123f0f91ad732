// Reset synchronizers and core run flag
module bgu_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic [3:0] bank_ready,

  output logic core_rst_n,
  output logic core_rst_sync_n,
  output logic run,
  output logic run_next,
  output logic core_up,
  output logic cfg_rst_sync_n
);
  logic core_rst_stage;

  bgu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  bgu_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_pin_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_rst_sync_n)
  );

  // Re-time the core reset once for its fan-out into the spine and the partitions
  always_ff @(posedge clk) begin
    core_rst_stage <= core_rst_sync_n;
  end

  assign core_rst_n = test_mode ? core_rst_sync_n : core_rst_stage;

  // Run once out of reset and every bank has finished its clearing sweep. The
  // synchronizer output also takes part, so that run falls at the edge after
  // the reset is asserted, before the spine state is cleared. The stream ports
  // register their ready from run_next and gate it with the synchronizer
  // output, so they take nothing from the first edge of a reset until the
  // sweep ends.
  assign run_next = core_rst_sync_n & core_rst_n & (bank_ready == 4'b1111);

  always_ff @(posedge clk) begin
    run <= run_next;
    core_up <= core_rst_sync_n & core_rst_n;
  end
endmodule
