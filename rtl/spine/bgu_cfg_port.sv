// Register port, cfg_clk side
module bgu_cfg_port (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_en,

  input  logic cfg_req,
  input  logic cfg_we,
  // The two low address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic core_up,
  output logic request_level,
  input  logic acknowledge_level,
  output logic held_write,
  output logic [13:0] held_address,
  output logic [31:0] held_wdata,
  input  logic [31:0] core_read_hold
);
  logic core_up_sync;
  logic acknowledge_sync;
  logic open;
  logic capture;
  logic complete;
  logic ack_pulse;

  bgu_sync #(.WIDTH(1)) u_core_up_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .async_in(core_up),
    .sync_out(core_up_sync)
  );

  bgu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_sync)
  );

  // Capture only with both domains up and the core half idle
  assign capture = cfg_req & ~open & core_up_sync & ~acknowledge_sync & cfg_rst_n;
  assign complete = open & acknowledge_sync;

  // A register port reset drops the request level, which by then has been up
  // for at least two cfg_clk cycles, long enough for the core to take the access.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      open <= 1'b0;
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      if (capture) begin
        open <= 1'b1;
        request_level <= 1'b1;
      end else if (complete) begin
        open <= 1'b0;
        request_level <= 1'b0;
      end
      ack_pulse <= complete;
    end
  end

  // Access fields have no reset, so a register port reset cannot change them
  // under an access the core is performing
  bgu_gated_register #(.WIDTH(47), .RESETTABLE(1'b0)) u_held_access (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .load(capture),
    .d({cfg_we, cfg_addr[15:2], cfg_wdata}),
    .q({held_write, held_address, held_wdata})
  );

  bgu_gated_register #(.WIDTH(32), .RESETTABLE(1'b0)) u_read_data (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .load(complete),
    .d(core_read_hold),
    .q(cfg_rdata)
  );

  assign cfg_ack = ack_pulse & cfg_rst_n;
endmodule
