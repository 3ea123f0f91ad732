// Function unit multiplier

module bgu_fu_multiplier (
  input  logic clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product,
  output logic [15:0] mantissa,
  output logic high
);

  logic [21:0] low_part;
  logic [21:0] middle_part;
  logic [19:0] high_part;
  logic [31:0] sum;

  // Split 16x16 into three short partial products, so that an operand mux fits before them
  always_ff @(posedge clk) begin
    low_part <= a * b[5:0];
    middle_part <= a * b[11:6];
    high_part <= a * b[15:12];
  end

  // Add, and renormalize by at most one bit
  assign sum = 32'(low_part) + (32'(middle_part) << 6) + (32'(high_part) << 12);

  always_ff @(posedge clk) begin
    product <= sum;
    high <= sum[31];
    mantissa <= sum[31] ? sum[31:16] : sum[30:15];
  end

endmodule
