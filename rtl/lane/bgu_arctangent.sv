// Arctangent on [0, 1)

module bgu_arctangent (
  input  logic clk,
  input  logic [15:0] tangent,
  output logic [18:0] angle
);

  logic [18:0] start;
  logic [12:0] slope;
  logic [18:0] table_start;
  logic [12:0] table_slope;
  logic [8:0] fraction;
  logic [21:0] step;

  bgu_atan_table u_table (
    .index(tangent[15:9]),
    .start(table_start),
    .slope(table_slope)
  );

  // Look up
  always_ff @(posedge clk) begin
    start <= table_start;
    slope <= table_slope;
    fraction <= tangent[8:0];
  end

  // Interpolate
  assign step = slope * fraction;

  always_ff @(posedge clk) begin
    angle <= start + 19'(step >> 9);
  end

endmodule
