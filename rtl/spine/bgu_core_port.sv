// Register port, core side
module bgu_core_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,

  input  logic request_level,
  output logic acknowledge_level,

  output logic notice,
  output logic access,
  input  logic [31:0] read_value,
  output logic [31:0] read_hold
);
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_NOTICE = 2'd1;
  localparam logic [1:0] STATE_ACCESS = 2'd2;
  localparam logic [1:0] STATE_FINISH = 2'd3;

  logic request_sync;
  logic [1:0] state;
  logic start;
  logic finish;

  // Keep the request synchronizer and the acknowledge level out of the core
  // reset, so that an acknowledge raised before the reset stays up until the
  // register port drops the request. Cleared early, it let the port take the
  // same access again. Both settle from the register port reset at power-up.
  bgu_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  // Start once per request level. An access cut short by a core reset before
  // its acknowledge runs again after the sweep.
  assign start = (state == STATE_IDLE) & request_sync & ~acknowledge_level & run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: if (start) state <= STATE_NOTICE;
        STATE_NOTICE: state <= STATE_ACCESS;
        STATE_ACCESS: state <= STATE_FINISH;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign notice = state == STATE_NOTICE;
  assign access = state == STATE_ACCESS;
  assign finish = state == STATE_FINISH;

  always_ff @(posedge clk) begin
    if (finish) acknowledge_level <= 1'b1;
    else if (!request_sync) acknowledge_level <= 1'b0;
  end

  // Hold the read data while the acknowledge level is up. It has no reset, so
  // that a read acknowledged across a core reset still returns its data.
  bgu_gated_register #(.WIDTH(32), .RESETTABLE(1'b0)) u_read_hold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(finish),
    .d(read_value),
    .q(read_hold)
  );
endmodule
