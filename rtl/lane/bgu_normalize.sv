// Leading-zero normalization

module bgu_normalize #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0] mantissa,
  output logic signed [bgu_compute_pkg::EXPONENT_BITS-1:0] exponent
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [COUNT_BITS-1:0] zeros;
  logic [WIDTH-1:0] shifted;

  // Count leading zeros
  always_comb begin
    zeros = COUNT_BITS'(WIDTH);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        zeros = COUNT_BITS'(WIDTH - 1 - bit_index);
      end
    end
  end

  // Shift the leading one to the top and keep 16 bits
  assign shifted = value << zeros;
  assign mantissa = shifted[WIDTH-1 -: 16];
  assign exponent = bgu_compute_pkg::EXPONENT_BITS'(WIDTH - 16) - bgu_compute_pkg::EXPONENT_BITS'(zeros);

endmodule
