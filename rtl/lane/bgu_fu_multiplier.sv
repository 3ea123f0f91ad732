// Function unit multiplier

module bgu_fu_multiplier (
  input  logic clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product,
  output logic [15:0] mantissa,
  output logic high
);

  logic [23:0] low_part;
  logic [23:0] high_part;
  logic [31:0] sum;

  // Split 16x16 into two 16x8 partial products
  always_ff @(posedge clk) begin
    low_part <= a * b[7:0];
    high_part <= a * b[15:8];
  end

  // Add, and renormalize by at most one bit
  assign sum = {8'd0, low_part} + {high_part, 8'd0};

  always_ff @(posedge clk) begin
    product <= sum;
    high <= sum[31];
    mantissa <= sum[31] ? sum[31:16] : sum[30:15];
  end

endmodule
