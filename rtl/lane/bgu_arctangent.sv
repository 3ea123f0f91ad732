// Arctangent on [0, 1)

module bgu_arctangent (
  input  logic clk,
  input  logic scan_en,
  input  logic issue,
  input  logic finish,
  input  logic [15:0] tangent,
  output logic [18:0] angle
);

  logic issue_clk;
  logic finish_clk;
  logic [18:0] start;
  logic [12:0] slope;
  logic [18:0] table_start;
  logic [12:0] table_slope;
  logic [8:0] fraction;
  logic [21:0] step;

  bgu_clock_gate u_issue_gate (.clk(clk), .enable(issue), .test_enable(scan_en), .gated_clk(issue_clk));
  bgu_clock_gate u_finish_gate (.clk(clk), .enable(finish), .test_enable(scan_en), .gated_clk(finish_clk));

  bgu_atan_table u_table (
    .index(tangent[15:9]),
    .start(table_start),
    .slope(table_slope)
  );

  // Look up
  always_ff @(posedge issue_clk) begin
    start <= table_start;
    slope <= table_slope;
    fraction <= tangent[8:0];
  end

  // Interpolate
  assign step = slope * fraction;

  always_ff @(posedge finish_clk) begin
    angle <= start + 19'(step >> 9);
  end

endmodule
