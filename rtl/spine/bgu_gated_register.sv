// Clock-gated register group
module bgu_gated_register #(
  parameter int WIDTH = 8,
  parameter bit RESETTABLE = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  // Unused when RESETTABLE is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic enable;
  logic gated_clk;

  // Open the gate during reset too, or a synchronous reset never reaches the group
  if (RESETTABLE) begin : g_reset_enable
    assign enable = load | ~rst_n;
  end else begin : g_load_enable
    assign enable = load;
  end

  bgu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  if (RESETTABLE) begin : g_reset
    always_ff @(posedge gated_clk) begin
      if (!rst_n) q <= RESET_VALUE;
      else q <= d;
    end
  end else begin : g_no_reset
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end
endmodule
