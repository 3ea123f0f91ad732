// Function unit multiplier

module bgu_fu_multiplier
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic issue,
  input  logic finish,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic sign,
  input  logic signed [EXPONENT_BITS-1:0] exponent_sum,
  output unit_result_t result
);

  logic issue_clk;
  logic finish_clk;
  logic [23:0] low_part;
  logic [23:0] high_part;
  logic sign_r;
  logic signed [EXPONENT_BITS-1:0] exponent_r;

  bgu_clock_gate u_issue_gate (.clk(clk), .enable(issue), .test_enable(scan_en), .gated_clk(issue_clk));
  bgu_clock_gate u_finish_gate (.clk(clk), .enable(finish), .test_enable(scan_en), .gated_clk(finish_clk));

  // Two 16x8 partial products, so that the operand mux fits before them
  always_ff @(posedge issue_clk) begin
    low_part <= a * b[7:0];
    high_part <= a * b[15:8];
    sign_r <= sign;
    exponent_r <= exponent_sum;
  end

  logic [31:0] product;

  assign product = 32'(low_part) + {high_part, 8'd0};

  always_ff @(posedge finish_clk) begin
    result.product <= product;
    result.sign <= sign_r;
    result.exponent <= exponent_r + (product[31] ? EXPONENT_BITS'(16) : EXPONENT_BITS'(15));
  end

endmodule
