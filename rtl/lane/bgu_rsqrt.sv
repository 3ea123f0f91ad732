// Reciprocal square root

module bgu_rsqrt
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  scalar_t value,
  output scalar_t result
);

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
  always_ff @(posedge clk) begin
    start <= table_start;
    slope <= table_slope;
    fraction <= value.mantissa[8:0];
    half_exponent <= value.exponent[0] ? odd_half : even_half;
  end

  // Interpolate
  assign step = slope * fraction;

  always_ff @(posedge clk) begin
    result.sign <= 1'b0;
    result.mantissa <= start - 16'(step >> 9);
    result.exponent <= -EXPONENT_BITS'(16) - half_exponent;
  end

endmodule
