// Parameter table
module bgu_param_table (
  input  logic clk,
  input  logic scan_en,

  input  logic stream_read,
  input  logic [7:0] stream_entry,

  input  logic port_stage,
  input  logic port_access,
  input  logic port_write,
  input  logic [7:0] port_entry,
  input  logic [31:0] port_wdata,

  output logic [63:0] rdata
);
  logic [31:0] staged_low;

  // The staging register keeps its value through every reset
  bgu_gated_register #(.WIDTH(32), .RESETTABLE(1'b0)) u_staging (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .load(port_stage),
    .d(port_wdata),
    .q(staged_low)
  );

  // The register port takes the table over the streamer, which never asks in that cycle
  bgu_sram_256x64 u_sram (
    .clk(clk),
    .ce(port_access | stream_read),
    .we(port_access & port_write),
    .addr(port_access ? port_entry : stream_entry),
    .wdata({port_wdata, staged_low}),
    .rdata(rdata)
  );
endmodule
