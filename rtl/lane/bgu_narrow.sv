// Block narrowing of exact vectors to 16-bit operands

module bgu_narrow
  import bgu_compute_pkg::*;
#(
  parameter int WIDTH = 33,
  parameter int VECTORS = 1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic signed [WIDTH-1:0] value [VECTORS][3],
  output vector_t narrowed [VECTORS],
  output logic [5:0] amount
);

  logic [WIDTH-1:0] magnitude_bits;
  logic [5:0] length;
  logic [5:0] shift;

  // Significant length of the widest component, sign bits excluded
  always_comb begin
    magnitude_bits = '0;
    for (int vector = 0; vector < VECTORS; vector++) begin
      for (int component = 0; component < 3; component++) begin
        magnitude_bits = magnitude_bits | (value[vector][component] ^ {WIDTH{value[vector][component][WIDTH-1]}});
      end
    end
    length = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  assign shift = (length > 6'd15) ? length - 6'd15 : 6'd0;

  // Results are held until the next vector is narrowed
  logic narrow_clk;

  bgu_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(narrow_clk));

  always_ff @(posedge narrow_clk) begin
    for (int vector = 0; vector < VECTORS; vector++) begin
      narrowed[vector].x <= 16'(value[vector][0] >>> shift);
      narrowed[vector].y <= 16'(value[vector][1] >>> shift);
      narrowed[vector].z <= 16'(value[vector][2] >>> shift);
    end
    amount <= shift;
  end

endmodule
