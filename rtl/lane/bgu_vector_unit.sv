// Vector unit

module bgu_vector_unit
  import bgu_compute_pkg::*;
#(
  parameter int MUL_COLUMNS = 6,
  parameter logic [MUL_COLUMNS-1:0] DOT_COLUMNS = '1
) (
  input  logic clk,

  // Operands of each column, three products a[k] * b[k]
  input  vector_t a [MUL_COLUMNS],
  input  vector_t b [MUL_COLUMNS],

  // Pair slot controls: subtract the odd column (cross product), or leave it out
  input  logic [MUL_COLUMNS/2-1:0] pair_subtract,
  input  logic [MUL_COLUMNS/2-1:0] pair_single,

  output logic signed [33:0] dot [MUL_COLUMNS],
  output logic [31:0] dot_magnitude [MUL_COLUMNS],
  output logic dot_negative [MUL_COLUMNS],
  output logic signed [32:0] pair [MUL_COLUMNS/2][3],
  output logic signed [33:0] quad [3]
);

  localparam int SLOTS = MUL_COLUMNS / 2;

  logic signed [22:0] low [MUL_COLUMNS][3];
  logic signed [22:0] middle [MUL_COLUMNS][3];
  logic signed [19:0] high [MUL_COLUMNS][3];
  logic signed [31:0] product [MUL_COLUMNS][3];
  logic [SLOTS-1:0] subtract_pipe [2];
  logic [SLOTS-1:0] single_pipe [2];

  // Partial products of three short slices of b, so that the operand mux fits before them
  always_ff @(posedge clk) begin
    for (int column = 0; column < MUL_COLUMNS; column++) begin
      low[column][0] <= a[column].x * $signed({1'b0, b[column].x[5:0]});
      low[column][1] <= a[column].y * $signed({1'b0, b[column].y[5:0]});
      low[column][2] <= a[column].z * $signed({1'b0, b[column].z[5:0]});
      middle[column][0] <= a[column].x * $signed({1'b0, b[column].x[11:6]});
      middle[column][1] <= a[column].y * $signed({1'b0, b[column].y[11:6]});
      middle[column][2] <= a[column].z * $signed({1'b0, b[column].z[11:6]});
      high[column][0] <= a[column].x * $signed(b[column].x[15:12]);
      high[column][1] <= a[column].y * $signed(b[column].y[15:12]);
      high[column][2] <= a[column].z * $signed(b[column].z[15:12]);
    end
    subtract_pipe[0] <= pair_subtract;
    single_pipe[0] <= pair_single;
  end

  // Products
  always_ff @(posedge clk) begin
    for (int column = 0; column < MUL_COLUMNS; column++) begin
      for (int component = 0; component < 3; component++) begin
        product[column][component] <= 32'(low[column][component]) + (32'(middle[column][component]) <<< 6)
                                       + (32'(high[column][component]) <<< 12);
      end
    end
    subtract_pipe[1] <= subtract_pipe[0];
    single_pipe[1] <= single_pipe[0];
  end

  // Dot sums, with the magnitude formed beside the sum
  for (genvar column = 0; column < MUL_COLUMNS; column++) begin : g_dot
    if (DOT_COLUMNS[column]) begin : g_used
      logic signed [33:0] sum;
      logic signed [33:0] negated;

      assign sum = 34'(product[column][0]) + 34'(product[column][1]) + 34'(product[column][2]);
      assign negated = -34'(product[column][0]) - 34'(product[column][1]) - 34'(product[column][2]);

      always_ff @(posedge clk) begin
        dot[column] <= sum;
        dot_negative[column] <= sum[33];
        dot_magnitude[column] <= sum[33] ? negated[31:0] : sum[31:0];
      end
    end else begin : g_unused
      assign dot[column] = '0;
      assign dot_negative[column] = 1'b0;
      assign dot_magnitude[column] = '0;
    end
  end

  // Pair sums and the quad sum of slots 0 and 1: a subtracted product enters inverted, with a carry in
  logic signed [32:0] odd_term [SLOTS][3];
  logic odd_carry [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      odd_carry[slot] = subtract_pipe[1][slot] && !single_pipe[1][slot];
      for (int component = 0; component < 3; component++) begin
        if (single_pipe[1][slot]) begin
          odd_term[slot][component] = '0;
        end else if (subtract_pipe[1][slot]) begin
          odd_term[slot][component] = ~33'(product[2*slot+1][component]);
        end else begin
          odd_term[slot][component] = 33'(product[2*slot+1][component]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int component = 0; component < 3; component++) begin
        pair[slot][component] <= 33'(product[2*slot][component]) + odd_term[slot][component] + 33'(odd_carry[slot]);
      end
    end
  end

  if (SLOTS >= 2) begin : g_quad
    always_ff @(posedge clk) begin
      for (int component = 0; component < 3; component++) begin
        quad[component] <= 34'(product[0][component]) + 34'(odd_term[0][component])
                         + 34'(product[2][component]) + 34'(odd_term[1][component])
                         + 34'(odd_carry[0]) + 34'(odd_carry[1]);
      end
    end
  end else begin : g_no_quad
    assign quad[0] = '0;
    assign quad[1] = '0;
    assign quad[2] = '0;
  end

endmodule
