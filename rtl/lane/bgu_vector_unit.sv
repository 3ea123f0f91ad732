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

  // Three cycles later: dot products (even column in 33:0, odd in 67:34) or three pair components
  output exact_t slot_result [2]
);

  localparam int PAIRS = 2;

  // Partial products of two byte slices of b
  logic signed [23:0] low [COLUMNS][3];
  logic signed [23:0] high [COLUMNS][3];
  slot_mode_t mode_r [PAIRS][3];
  logic [PAIRS-1:0] sum_valid;

  logic mode_clk;
  logic [COLUMNS-1:0] product_valid;
  logic [PAIRS-1:0] product_slot_valid;
  slot_mode_t product_mode [PAIRS];

  bgu_clock_gate u_mode_gate (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(mode_clk));

  // Keep a copy of the mode for each component, to keep the load on each small
  always_ff @(posedge mode_clk) begin
    product_valid <= column_valid;
    product_slot_valid <= slot_valid;
    product_mode <= slot_mode;
    sum_valid <= product_slot_valid;
    for (int slot = 0; slot < PAIRS; slot++) begin
      mode_r[slot] <= '{default: product_mode[slot]};
    end
  end

  // The operands are taken first, so that the multipliers start from registers
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic operand_clk;
    logic product_clk;
    vector_t a_r;
    vector_t b_r;
    logic signed [23:0] low_r [3];
    logic signed [23:0] high_r [3];

    bgu_clock_gate u_operand_gate (
      .clk(clk), .enable(run && column_valid[column]), .test_enable(scan_en), .gated_clk(operand_clk)
    );
    bgu_clock_gate u_product_gate (
      .clk(clk), .enable(run && product_valid[column]), .test_enable(scan_en), .gated_clk(product_clk)
    );

    always_ff @(posedge operand_clk) begin
      a_r <= a[column];
      b_r <= b[column];
    end

    always_ff @(posedge product_clk) begin
      low_r[0] <= a_r.x * $signed({1'b0, b_r.x[7:0]});
      low_r[1] <= a_r.y * $signed({1'b0, b_r.y[7:0]});
      low_r[2] <= a_r.z * $signed({1'b0, b_r.z[7:0]});
      high_r[0] <= a_r.x * $signed(b_r.x[15:8]);
      high_r[1] <= a_r.y * $signed(b_r.y[15:8]);
      high_r[2] <= a_r.z * $signed(b_r.z[15:8]);
    end

    assign low[column] = low_r;
    assign high[column] = high_r;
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

  // Each result is one adder tree over the slices: the odd column of a pair enters negated when it is
  // subtracted, and slot 0 may add slot 1's pair (quad, four columns) or its own last result (accumulate,
  // three columns)
  logic signed [33:0] even [PAIRS][3];
  logic signed [33:0] odd [PAIRS][3];
  logic signed [33:0] dot [4];
  exact_t result [PAIRS];

  always_comb begin
    for (int slot = 0; slot < PAIRS; slot++) begin
      for (int component = 0; component < 3; component++) begin
        even[slot][component] = low_slice[2*slot][component] + high_slice[2*slot][component];
        odd[slot][component] = low_slice[2*slot+1][component] + high_slice[2*slot+1][component];
      end
    end
    for (int column = 0; column < 4; column++) begin
      dot[column] = low_slice[column][0] + high_slice[column][0] + low_slice[column][1] + high_slice[column][1]
                  + low_slice[column][2] + high_slice[column][2];
    end
    for (int slot = 0; slot < PAIRS; slot++) begin
      for (int component = 0; component < 3; component++) begin
        logic signed [33:0] extra;
        extra = '0;
        if (slot == 0 && COLUMNS == 4 && mode_r[0][component].quad) begin
          extra = even[1][component] - odd[1][component];
        end else if (slot == 0 && COLUMNS == 3 && mode_r[0][component].accumulate) begin
          extra = slot_result[0][component];
        end
        result[slot][component] = even[slot][component]
                                + (mode_r[slot][component].subtract ? -odd[slot][component] : odd[slot][component])
                                + extra;
      end
      if (mode_r[slot][0].dot) begin
        result[slot][0] = dot[2*slot];
      end
      if (mode_r[slot][1].dot) begin
        result[slot][1] = dot[2*slot+1];
      end
      if (mode_r[slot][2].dot) begin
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
