// Vector unit

module bgu_vector_unit
  import bgu_compute_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic run,

  // Operands of each column, three products a[k] * b[k], and what each pair slot makes of them
  input  logic [COLUMNS-1:0] column_valid,
  input  vector_t a [COLUMNS],
  input  vector_t b [COLUMNS],
  input  logic [1:0] slot_valid,
  input  slot_mode_t slot_mode [2],

  // Two cycles later: dot products (even column in 33:0, odd in 67:34) or three pair components
  output exact_t slot_result [2]
);

  localparam int PAIRS = 2;

  // Partial products of two byte slices of b, so that the operand mux fits before them
  logic signed [23:0] low [COLUMNS][3];
  logic signed [23:0] high [COLUMNS][3];
  slot_mode_t mode_r [PAIRS];
  logic [PAIRS-1:0] sum_valid;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic column_clk;
    logic signed [23:0] low_r [3];
    logic signed [23:0] high_r [3];

    bgu_clock_gate u_gate (
      .clk(clk), .enable(run && column_valid[column]), .test_enable(scan_en), .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      low_r[0] <= a[column].x * $signed({1'b0, b[column].x[7:0]});
      low_r[1] <= a[column].y * $signed({1'b0, b[column].y[7:0]});
      low_r[2] <= a[column].z * $signed({1'b0, b[column].z[7:0]});
      high_r[0] <= a[column].x * $signed(b[column].x[15:8]);
      high_r[1] <= a[column].y * $signed(b[column].y[15:8]);
      high_r[2] <= a[column].z * $signed(b[column].z[15:8]);
    end

    assign low[column] = low_r;
    assign high[column] = high_r;
  end

  logic mode_clk;

  bgu_clock_gate u_mode_gate (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(mode_clk));

  always_ff @(posedge mode_clk) begin
    sum_valid <= slot_valid;
    mode_r <= slot_mode;
  end

  // Slices of each product; a column beyond the count contributes nothing
  logic signed [33:0] low_slice [4][3];
  logic signed [33:0] high_slice [4][3];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int component = 0; component < 3; component++) begin
        low_slice[column][component] = (column < COLUMNS) ? 34'(low[column][component]) : '0;
        high_slice[column][component] = (column < COLUMNS) ? 34'(high[column][component]) <<< 8 : '0;
      end
    end
  end

  // Sums straight from the slices, so that each result is one adder tree; the odd column of a pair is
  // added or subtracted, slot 0 may add slot 1's pair (quad, four columns) or its own last result
  // (accumulate, three columns)
  logic signed [33:0] pair [PAIRS][3];
  logic signed [33:0] dot [4];
  exact_t result [PAIRS];

  always_comb begin
    for (int slot = 0; slot < PAIRS; slot++) begin
      for (int component = 0; component < 3; component++) begin
        logic signed [33:0] even;
        logic signed [33:0] odd;
        even = low_slice[2*slot][component] + high_slice[2*slot][component];
        odd = low_slice[2*slot+1][component] + high_slice[2*slot+1][component];
        pair[slot][component] = mode_r[slot].subtract ? even - odd : even + odd;
      end
    end
    for (int column = 0; column < 4; column++) begin
      dot[column] = low_slice[column][0] + high_slice[column][0] + low_slice[column][1] + high_slice[column][1]
                  + low_slice[column][2] + high_slice[column][2];
    end
    for (int slot = 0; slot < PAIRS; slot++) begin
      for (int component = 0; component < 3; component++) begin
        result[slot][component] = pair[slot][component];
      end
    end
    for (int component = 0; component < 3; component++) begin
      if (COLUMNS == 4 && mode_r[0].quad) begin
        result[0][component] = pair[0][component] + pair[1][component];
      end else if (COLUMNS == 3 && mode_r[0].accumulate) begin
        result[0][component] = pair[0][component] + slot_result[0][component];
      end
    end
    for (int slot = 0; slot < PAIRS; slot++) begin
      if (mode_r[slot].dot) begin
        result[slot][0] = dot[2*slot];
        result[slot][1] = dot[2*slot+1];
        result[slot][2] = '0;
      end
    end
  end

  for (genvar slot = 0; slot < PAIRS; slot++) begin : g_slot
    logic result_clk;
    exact_t result_r;

    bgu_clock_gate u_gate (
      .clk(clk), .enable(run && sum_valid[slot]), .test_enable(scan_en), .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_r <= result[slot];
    end

    assign slot_result[slot] = result_r;
  end

endmodule
