// Reciprocal square root

module bgu_rsqrt
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic issue,
  input  logic finish,
  input  scalar_t value,
  output scalar_t result
);

  logic issue_clk;
  logic finish_clk;
  logic [6:0] index;
  logic [15:0] start;
  logic [9:0] slope;
  logic [15:0] table_start;
  logic [9:0] table_slope;
  logic [8:0] fraction;
  logic signed [EXPONENT_BITS-1:0] half_exponent;
  logic signed [EXPONENT_BITS-1:0] odd_half;
  logic signed [EXPONENT_BITS-1:0] even_half;
  logic [18:0] step;

  bgu_clock_gate u_issue_gate (.clk(clk), .enable(issue), .test_enable(scan_en), .gated_clk(issue_clk));
  bgu_clock_gate u_finish_gate (.clk(clk), .enable(finish), .test_enable(scan_en), .gated_clk(finish_clk));

  // Even normalization: an odd exponent maps to [1, 2), an even one to [2, 4)
  assign index = {~value.exponent[0], value.mantissa[14:9]};
  assign odd_half = (value.exponent + EXPONENT_BITS'(15)) >>> 1;
  assign even_half = (value.exponent + EXPONENT_BITS'(14)) >>> 1;

  bgu_rsqrt_table u_table (
    .index(index),
    .start(table_start),
    .slope(table_slope)
  );

  // Look up
  always_ff @(posedge issue_clk) begin
    start <= table_start;
    slope <= table_slope;
    fraction <= value.mantissa[8:0];
    half_exponent <= value.exponent[0] ? odd_half : even_half;
  end

  // Interpolate
  assign step = slope * fraction;

  always_ff @(posedge finish_clk) begin
    result.sign <= 1'b0;
    result.mantissa <= start - 16'(step >> 9);
    result.exponent <= -EXPONENT_BITS'(16) - half_exponent;
  end

endmodule
