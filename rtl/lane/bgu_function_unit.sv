// Function unit

module bgu_function_unit
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Entry, one term at most every other cycle
  input  logic in_valid,
  input  logic [1:0] in_type,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  input  logic [31:0] in_z_magnitude,
  input  logic in_z_negative,
  input  logic [47:0] in_param,
  input  logic [5:0] in_shift_m,
  input  logic [5:0] in_shift_n,

  // Bond: scale of r, after stage 13, and energy after stage 15
  output logic signed [15:0] bond_scale,
  output logic signed [EXPONENT_BITS-1:0] bond_exponent,
  output logic [31:0] bond_energy,

  // Angle: coefficients A, B, C after stage 19, energy after stage 22
  output logic signed [15:0] angle_coefficient [3],
  output logic signed [EXPONENT_BITS-1:0] angle_exponent,
  output logic [31:0] angle_energy,

  // Dihedral: coefficients Am, Bm, An, Cn after stage 18, energy after stage 16
  output logic signed [15:0] dihedral_coefficient [4],
  output logic signed [EXPONENT_BITS-1:0] dihedral_exponent,
  output logic signed [31:0] dihedral_energy
);

  localparam int STAGES = 22;
  localparam logic [15:0] PI_MANTISSA = 16'd51472;
  localparam logic [15:0] PI_SQUARED_MANTISSA = 16'd40426;

  // Stage occupancy
  logic stage_valid [1:STAGES];
  logic [1:0] stage_type [1:STAGES];
  logic valid_r [1:STAGES-1];
  logic [1:0] type_r [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        valid_r[stage] <= 1'b0;
      end
    end else begin
      valid_r[1] <= in_valid;
      for (int stage = 2; stage < STAGES; stage++) begin
        valid_r[stage] <= valid_r[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    type_r[1] <= in_type;
    for (int stage = 2; stage < STAGES; stage++) begin
      type_r[stage] <= type_r[stage-1];
    end
  end

  always_comb begin
    stage_valid[1] = in_valid;
    stage_type[1] = in_type;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_valid[stage] = valid_r[stage-1];
      stage_type[stage] = type_r[stage-1];
    end
  end

  function automatic logic is_type(input logic [1:0] actual, input logic [1:0] expected);
    return actual == expected;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stage 1: clamp and normalize the dot products and k

  logic [15:0] nx_mantissa;
  logic [15:0] ny_mantissa;
  logic [15:0] nz_mantissa;
  logic [15:0] nk_mantissa;
  logic signed [EXPONENT_BITS-1:0] nx_exponent;
  logic signed [EXPONENT_BITS-1:0] ny_exponent;
  logic signed [EXPONENT_BITS-1:0] nz_exponent;
  logic signed [EXPONENT_BITS-1:0] nk_exponent;
  logic x_floor;
  logic y_floor;
  scalar_t floor_value;

  // Floors: 1 for bond and angle, 2^28 for a dihedral normal that was not narrowed. The floor is chosen
  // beside the normalization, so that the compare is not in series with it.
  always_comb begin
    if (in_type == TYPE_DIHEDRAL) begin
      x_floor = in_shift_m == 6'd0 && in_x < 32'h1000_0000;
      y_floor = in_shift_n == 6'd0 && in_y < 32'h1000_0000;
      floor_value = '{sign: 1'b0, mantissa: 16'h8000, exponent: EXPONENT_BITS'(13)};
    end else begin
      x_floor = in_x == 32'd0;
      y_floor = in_y == 32'd0;
      floor_value = '{sign: 1'b0, mantissa: 16'h8000, exponent: -EXPONENT_BITS'(15)};
    end
  end

  bgu_normalize #(.WIDTH(32)) u_normalize_x (.value(in_x), .mantissa(nx_mantissa), .exponent(nx_exponent));
  bgu_normalize #(.WIDTH(32)) u_normalize_y (.value(in_y), .mantissa(ny_mantissa), .exponent(ny_exponent));
  bgu_normalize #(.WIDTH(32)) u_normalize_z (.value(in_z_magnitude), .mantissa(nz_mantissa), .exponent(nz_exponent));
  bgu_normalize #(.WIDTH(16)) u_normalize_k (.value(in_param[15:0]), .mantissa(nk_mantissa), .exponent(nk_exponent));

  scalar_t nx_r [1:11];
  scalar_t ny_r [1:11];
  scalar_t nz_r [1:9];
  scalar_t nk_r [1:12];
  logic [47:0] param_r [1:14];
  logic [5:0] shift_m_r [1:17];
  logic [5:0] shift_n_r [1:17];

  always_ff @(posedge clk) begin
    nx_r[1] <= x_floor ? floor_value : '{sign: 1'b0, mantissa: nx_mantissa, exponent: nx_exponent};
    ny_r[1] <= y_floor ? floor_value : '{sign: 1'b0, mantissa: ny_mantissa, exponent: ny_exponent};
    nz_r[1] <= '{sign: in_z_negative, mantissa: nz_mantissa, exponent: nz_exponent};
    nk_r[1] <= '{sign: 1'b0, mantissa: nk_mantissa, exponent: nk_exponent};
    param_r[1] <= in_param;
    shift_m_r[1] <= in_shift_m;
    shift_n_r[1] <= in_shift_n;
    for (int stage = 2; stage <= 11; stage++) begin
      nx_r[stage] <= nx_r[stage-1];
      ny_r[stage] <= ny_r[stage-1];
    end
    for (int stage = 2; stage <= 12; stage++) begin
      nk_r[stage] <= nk_r[stage-1];
    end
    for (int stage = 2; stage <= 9; stage++) begin
      nz_r[stage] <= nz_r[stage-1];
    end
    for (int stage = 2; stage <= 14; stage++) begin
      param_r[stage] <= param_r[stage-1];
    end
    for (int stage = 2; stage <= 17; stage++) begin
      shift_m_r[stage] <= shift_m_r[stage-1];
      shift_n_r[stage] <= shift_n_r[stage-1];
    end
  end

  // Parameters of the dihedral, signed, with their magnitudes
  function automatic logic [15:0] magnitude16(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Multipliers, each shared by two neighbouring stages

  logic [15:0] mul_a [1:17];
  logic [15:0] mul_b [1:17];
  logic [31:0] mul_product [1:17];
  logic [15:0] mul_mantissa [1:17];
  logic mul_high [1:17];

  for (genvar index = 1; index <= 17; index++) begin : g_multiplier
    bgu_fu_multiplier u_multiplier (
      .clk(clk),
      .a(mul_a[index]),
      .b(mul_b[index]),
      .product(mul_product[index]),
      .mantissa(mul_mantissa[index]),
      .high(mul_high[index])
    );
  end

  // Constant multipliers for k*pi and k*pi^2
  logic [15:0] kpi_mantissa;
  logic kpi_high;
  logic [15:0] kpi2_mantissa;
  logic kpi2_high;

  bgu_fu_multiplier u_kpi (
    .clk(clk), .a(nk_r[1].mantissa), .b(PI_MANTISSA),
    .product(), .mantissa(kpi_mantissa), .high(kpi_high)
  );

  bgu_fu_multiplier u_kpi2 (
    .clk(clk), .a(nk_r[1].mantissa), .b(PI_SQUARED_MANTISSA),
    .product(), .mantissa(kpi2_mantissa), .high(kpi2_high)
  );

  // ---------------------------------------------------------------------------------------------
  // Stage 2: P = x y, Q = z^2

  always_comb begin
    mul_a[1] = nx_r[1].mantissa;
    mul_b[1] = ny_r[1].mantissa;
    mul_a[2] = nz_r[1].mantissa;
    mul_b[2] = nz_r[1].mantissa;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 4: products, residue D = P - Q and the first reciprocal square root

  scalar_t product_p;
  scalar_t square_q;
  logic signed [EXPONENT_BITS-1:0] q_shift;
  logic signed [32:0] residue_difference;
  logic [31:0] residue;

  always_comb begin
    if (is_type(stage_type[4], TYPE_BOND)) begin
      product_p = nx_r[3];
    end else begin
      product_p = scalar_of(mul_mantissa[1], mul_high[1], 1'b0, nx_r[3].exponent + ny_r[3].exponent);
    end
    square_q = scalar_of(mul_mantissa[2], mul_high[2], 1'b0, nz_r[3].exponent + nz_r[3].exponent);
    q_shift = product_p.exponent - square_q.exponent;
    if (q_shift < 0) begin
      residue_difference = '0;
    end else if (q_shift > EXPONENT_BITS'(31)) begin
      residue_difference = 33'({product_p.mantissa, 16'd0}) - 33'({square_q.mantissa, 16'd0} >> 31);
    end else begin
      residue_difference = 33'({product_p.mantissa, 16'd0}) - 33'({square_q.mantissa, 16'd0} >> q_shift);
    end
    if (residue_difference < $signed(33'({product_p.mantissa, 2'd0}))) begin
      residue = 32'({product_p.mantissa, 2'd0});
    end else begin
      residue = residue_difference[31:0];
    end
  end

  scalar_t reciprocal_p;

  bgu_rsqrt u_rsqrt_p (.clk(clk), .value(product_p), .result(reciprocal_p));

  scalar_t product_p_r [4:5];
  scalar_t square_q_r [4:5];
  scalar_t kpi_r [4:11];
  scalar_t kpi2_r [4:19];
  logic [31:0] residue_r;
  logic signed [EXPONENT_BITS-1:0] residue_exponent_r;

  always_ff @(posedge clk) begin
    product_p_r[4] <= product_p;
    product_p_r[5] <= product_p_r[4];
    square_q_r[4] <= square_q;
    square_q_r[5] <= square_q_r[4];
    kpi_r[4] <= scalar_of(kpi_mantissa, kpi_high, 1'b0, nk_r[3].exponent - EXPONENT_BITS'(14));
    kpi2_r[4] <= scalar_of(kpi2_mantissa, kpi2_high, 1'b0, nk_r[3].exponent - EXPONENT_BITS'(12));
    for (int stage = 5; stage <= 11; stage++) begin
      kpi_r[stage] <= kpi_r[stage-1];
    end
    for (int stage = 5; stage <= 19; stage++) begin
      kpi2_r[stage] <= kpi2_r[stage-1];
    end
    residue_r <= residue;
    residue_exponent_r <= product_p.exponent - EXPONENT_BITS'(16);
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 5: normalize D

  logic [15:0] residue_mantissa;
  logic signed [EXPONENT_BITS-1:0] residue_exponent;
  scalar_t residue_r5;

  bgu_normalize #(.WIDTH(32)) u_normalize_residue (
    .value(residue_r), .mantissa(residue_mantissa), .exponent(residue_exponent)
  );

  scalar_t nd_r [5:9];

  always_ff @(posedge clk) begin
    nd_r[5] <= '{sign: 1'b0, mantissa: residue_mantissa, exponent: residue_exponent + residue_exponent_r};
    for (int stage = 6; stage <= 9; stage++) begin
      nd_r[stage] <= nd_r[stage-1];
    end
  end

  assign residue_r5 = nd_r[5];

  // ---------------------------------------------------------------------------------------------
  // Stage 6: sqrt(P) = P r, cos = z r (bond: |r| s and k r), second reciprocal square roots

  scalar_t r_r [6:17];
  logic sine_larger_r [6:14];

  always_ff @(posedge clk) begin
    r_r[6] <= reciprocal_p;
    for (int stage = 7; stage <= 17; stage++) begin
      r_r[stage] <= r_r[stage-1];
    end
    sine_larger_r[6] <= (residue_r5.exponent > square_q_r[5].exponent)
                        || (residue_r5.exponent == square_q_r[5].exponent
                            && residue_r5.mantissa >= square_q_r[5].mantissa);
    for (int stage = 7; stage <= 14; stage++) begin
      sine_larger_r[stage] <= sine_larger_r[stage-1];
    end
  end

  scalar_t reciprocal_d;
  scalar_t reciprocal_q;

  bgu_rsqrt u_rsqrt_d (.clk(clk), .value(residue_r5), .result(reciprocal_d));
  bgu_rsqrt u_rsqrt_q (.clk(clk), .value(square_q_r[5]), .result(reciprocal_q));

  // Multipliers 3 and 4: stage 6 (P r, z r; bond s r, k r) or stage 7 (r^2)
  always_comb begin
    if (stage_valid[6]) begin
      mul_a[3] = is_type(stage_type[6], TYPE_BOND) ? nx_r[5].mantissa : product_p_r[5].mantissa;
      mul_b[3] = reciprocal_p.mantissa;
      mul_a[4] = is_type(stage_type[6], TYPE_BOND) ? nk_r[5].mantissa : nz_r[5].mantissa;
      mul_b[4] = reciprocal_p.mantissa;
    end else begin
      mul_a[3] = r_r[6].mantissa;
      mul_b[3] = r_r[6].mantissa;
      mul_a[4] = '0;
      mul_b[4] = '0;
    end
  end

  scalar_t product_p_exponent_r [6:7];

  always_ff @(posedge clk) begin
    product_p_exponent_r[6] <= product_p_r[5];
    product_p_exponent_r[7] <= product_p_exponent_r[6];
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 8: results of stage 6, cosine in Q0.16, bond length; multipliers 5 and 6 start

  scalar_t root_p;
  scalar_t cosine;
  scalar_t bond_krs;
  logic signed [EXPONENT_BITS-1:0] length_shift;
  logic [31:0] bond_length;

  always_comb begin
    root_p = scalar_of(mul_mantissa[3], mul_high[3], 1'b0, product_p_exponent_r[7].exponent + r_r[7].exponent);
    cosine = scalar_of(mul_mantissa[4], mul_high[4], nz_r[7].sign, nz_r[7].exponent + r_r[7].exponent);
    bond_krs = scalar_of(mul_mantissa[4], mul_high[4], 1'b0, nk_r[7].exponent + r_r[7].exponent);
    length_shift = nx_r[7].exponent + r_r[7].exponent + EXPONENT_BITS'(4);
    if (length_shift >= 0) begin
      bond_length = mul_product[3];
    end else if (length_shift < -EXPONENT_BITS'(31)) begin
      bond_length = '0;
    end else begin
      bond_length = mul_product[3] >> (-length_shift);
    end
  end

  scalar_t cosine_r [8:14];
  logic [15:0] c16_r [8:11];
  scalar_t root_p_r [8:9];
  scalar_t reciprocal_d_r [8:9];
  scalar_t reciprocal_q_r [8:9];
  scalar_t krs_bond_r [8:12];
  logic [31:0] bond_length_r;

  always_ff @(posedge clk) begin
    cosine_r[8] <= cosine;
    for (int stage = 9; stage <= 14; stage++) begin
      cosine_r[stage] <= cosine_r[stage-1];
    end
    c16_r[8] <= fixed16(cosine);
    for (int stage = 9; stage <= 11; stage++) begin
      c16_r[stage] <= c16_r[stage-1];
    end
    root_p_r[8] <= root_p;
    root_p_r[9] <= root_p_r[8];
    reciprocal_d_r[8] <= reciprocal_d;
    reciprocal_d_r[9] <= reciprocal_d_r[8];
    reciprocal_q_r[8] <= reciprocal_q;
    reciprocal_q_r[9] <= reciprocal_q_r[8];
    krs_bond_r[8] <= bond_krs;
    for (int stage = 9; stage <= 12; stage++) begin
      krs_bond_r[stage] <= krs_bond_r[stage-1];
    end
    bond_length_r <= bond_length;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 9: r^2; bond deviation

  scalar_t r_squared;
  logic signed [23:0] bond_delta;
  logic [23:0] bond_delta_magnitude;

  assign r_squared = scalar_of(mul_mantissa[3], mul_high[3], 1'b0, r_r[8].exponent + r_r[8].exponent);

  always_comb begin
    bond_delta = 24'(bond_length_r) - 24'({param_r[8][31:16], 4'd0});
    bond_delta_magnitude = bond_delta[23] ? 24'(-bond_delta) : 24'(bond_delta);
  end

  scalar_t r_squared_r [9:11];
  logic [23:0] bond_delta_magnitude_r;
  logic bond_delta_positive_r [9:12];

  always_ff @(posedge clk) begin
    r_squared_r[9] <= r_squared;
    r_squared_r[10] <= r_squared_r[9];
    r_squared_r[11] <= r_squared_r[10];
    bond_delta_magnitude_r <= bond_delta_magnitude;
    bond_delta_positive_r[9] <= !bond_delta[23] && bond_delta != 24'd0;
    for (int stage = 10; stage <= 12; stage++) begin
      bond_delta_positive_r[stage] <= bond_delta_positive_r[stage-1];
    end
  end

  // Multipliers 5 and 6: stage 8 (angle 1/sin = rD sqrt(P), sqrt(D) = D rD) or stage 9
  // (angle 1/x = y r^2, 1/y = x r^2; dihedral c^2, |k2| c)
  always_comb begin
    if (stage_valid[8]) begin
      mul_a[5] = reciprocal_d.mantissa;
      mul_b[5] = root_p.mantissa;
      mul_a[6] = nd_r[7].mantissa;
      mul_b[6] = reciprocal_d.mantissa;
    end else if (is_type(stage_type[9], TYPE_ANGLE)) begin
      mul_a[5] = ny_r[8].mantissa;
      mul_b[5] = r_squared.mantissa;
      mul_a[6] = nx_r[8].mantissa;
      mul_b[6] = r_squared.mantissa;
    end else begin
      mul_a[5] = c16_r[8];
      mul_b[5] = c16_r[8];
      mul_a[6] = magnitude16(param_r[8][31:16]);
      mul_b[6] = c16_r[8];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 10: 1/sin and sqrt(D); tangent operands; bond deviation normalized

  scalar_t reciprocal_sine;
  scalar_t root_d;
  logic [15:0] tangent_numerator;
  logic [15:0] tangent_denominator;
  logic signed [EXPONENT_BITS-1:0] tangent_exponent;
  logic [15:0] bond_nd_mantissa;
  logic signed [EXPONENT_BITS-1:0] bond_nd_exponent;

  always_comb begin
    reciprocal_sine = scalar_of(mul_mantissa[5], mul_high[5], 1'b0,
                                reciprocal_d_r[9].exponent + root_p_r[9].exponent);
    root_d = scalar_of(mul_mantissa[6], mul_high[6], 1'b0, nd_r[9].exponent + reciprocal_d_r[9].exponent);
    if (sine_larger_r[9]) begin
      tangent_numerator = nz_r[9].mantissa;
      tangent_denominator = reciprocal_d_r[9].mantissa;
      tangent_exponent = nz_r[9].exponent + reciprocal_d_r[9].exponent;
    end else begin
      tangent_numerator = root_d.mantissa;
      tangent_denominator = reciprocal_q_r[9].mantissa;
      tangent_exponent = root_d.exponent + reciprocal_q_r[9].exponent;
    end
  end

  bgu_normalize #(.WIDTH(24)) u_normalize_bond_delta (
    .value(bond_delta_magnitude_r), .mantissa(bond_nd_mantissa), .exponent(bond_nd_exponent)
  );

  scalar_t reciprocal_sine_r [10:11];
  logic signed [EXPONENT_BITS-1:0] tangent_exponent_r [10:11];
  scalar_t bond_nd_r [10:14];

  always_ff @(posedge clk) begin
    reciprocal_sine_r[10] <= reciprocal_sine;
    reciprocal_sine_r[11] <= reciprocal_sine_r[10];
    tangent_exponent_r[10] <= tangent_exponent;
    tangent_exponent_r[11] <= tangent_exponent_r[10];
    bond_nd_r[10] <= '{sign: 1'b0, mantissa: bond_nd_mantissa, exponent: bond_nd_exponent};
    for (int stage = 11; stage <= 14; stage++) begin
      bond_nd_r[stage] <= bond_nd_r[stage-1];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 11: 1/x and 1/y (angle), c^2 and k2 c (dihedral)

  scalar_t inverse_x;
  scalar_t inverse_y;
  logic [15:0] c2;
  logic signed [32:0] k2c;

  always_comb begin
    inverse_x = scalar_of(mul_mantissa[5], mul_high[5], 1'b0, ny_r[10].exponent + r_squared_r[10].exponent);
    inverse_y = scalar_of(mul_mantissa[6], mul_high[6], 1'b0, nx_r[10].exponent + r_squared_r[10].exponent);
    c2 = mul_product[5][31:16];
    k2c = (param_r[10][31] ^ cosine_r[10].sign) ? -33'(mul_product[6]) : 33'(mul_product[6]);
  end

  logic signed [32:0] k2c_r;

  always_ff @(posedge clk) begin
    k2c_r <= k2c;
  end

  // Multipliers 7, 8 and 9: stage 10 (angle tangent and k pi/sin; dihedral 1/x, 1/y) or stage 11
  // (angle c/x, c/y; dihedral c^3, |k2| c^2, |k3| c^2; bond g, k delta)
  always_comb begin
    mul_a[9] = '0;
    mul_b[9] = '0;
    if (stage_valid[10]) begin
      if (is_type(stage_type[10], TYPE_ANGLE)) begin
        mul_a[7] = tangent_numerator;
        mul_b[7] = tangent_denominator;
        mul_a[8] = kpi_r[9].mantissa;
        mul_b[8] = reciprocal_sine.mantissa;
      end else begin
        mul_a[7] = ny_r[9].mantissa;
        mul_b[7] = r_squared_r[9].mantissa;
        mul_a[8] = nx_r[9].mantissa;
        mul_b[8] = r_squared_r[9].mantissa;
      end
    end else if (is_type(stage_type[11], TYPE_ANGLE)) begin
      mul_a[7] = cosine_r[10].mantissa;
      mul_b[7] = inverse_x.mantissa;
      mul_a[8] = cosine_r[10].mantissa;
      mul_b[8] = inverse_y.mantissa;
    end else if (is_type(stage_type[11], TYPE_DIHEDRAL)) begin
      mul_a[7] = c2;
      mul_b[7] = c16_r[10];
      mul_a[8] = magnitude16(param_r[10][31:16]);
      mul_b[8] = c2;
      mul_a[9] = magnitude16(param_r[10][47:32]);
      mul_b[9] = c2;
    end else begin
      mul_a[7] = krs_bond_r[10].mantissa;
      mul_b[7] = bond_nd_r[10].mantissa;
      mul_a[8] = nk_r[10].mantissa;
      mul_b[8] = bond_nd_r[10].mantissa;
    end
  end

  scalar_t inverse_x_r [11:12];
  scalar_t inverse_y_r [11:12];

  always_ff @(posedge clk) begin
    inverse_x_r[11] <= inverse_x;
    inverse_x_r[12] <= inverse_x_r[11];
    inverse_y_r[11] <= inverse_y;
    inverse_y_r[12] <= inverse_y_r[11];
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 12: tangent in Q0.16 and k pi/sin (angle); 1/x, 1/y (dihedral); first slope sum

  scalar_t tangent;
  scalar_t krs_angle;
  scalar_t dihedral_inverse_x;
  scalar_t dihedral_inverse_y;
  logic signed [39:0] slope_partial;
  logic signed [15:0] k1;
  logic signed [15:0] k3;

  always_comb begin
    tangent = scalar_of(mul_mantissa[7], mul_high[7], 1'b0, tangent_exponent_r[11]);
    krs_angle = scalar_of(mul_mantissa[8], mul_high[8], 1'b0, kpi_r[11].exponent + reciprocal_sine_r[11].exponent);
    dihedral_inverse_x = scalar_of(mul_mantissa[7], mul_high[7], 1'b0, ny_r[11].exponent + r_squared_r[11].exponent);
    dihedral_inverse_y = scalar_of(mul_mantissa[8], mul_high[8], 1'b0, nx_r[11].exponent + r_squared_r[11].exponent);
    k1 = $signed(param_r[11][15:0]);
    k3 = $signed(param_r[11][47:32]);
    slope_partial = ((40'(k1) - 40'(k3) - 40'(k3) - 40'(k3)) <<< 16) + (40'(k2c_r) <<< 2);
  end

  logic [15:0] tangent16_r;
  scalar_t krs_r [12:14];
  scalar_t dihedral_inverse_x_r [12:14];
  scalar_t dihedral_inverse_y_r [12:14];
  logic signed [39:0] slope_partial_r;

  always_ff @(posedge clk) begin
    tangent16_r <= fixed16(tangent);
    krs_r[12] <= krs_angle;
    krs_r[13] <= krs_r[12];
    krs_r[14] <= krs_r[13];
    dihedral_inverse_x_r[12] <= dihedral_inverse_x;
    dihedral_inverse_y_r[12] <= dihedral_inverse_y;
    for (int stage = 13; stage <= 14; stage++) begin
      dihedral_inverse_x_r[stage] <= dihedral_inverse_x_r[stage-1];
      dihedral_inverse_y_r[stage] <= dihedral_inverse_y_r[stage-1];
    end
    slope_partial_r <= slope_partial;
  end

  // Multipliers 10, 11 and 12: stage 12 (angle k pi r/sin; dihedral |k1| c, |k3| c) or stage 13
  // (angle h c/x, h c/y; dihedral |k3| c^3, c/x, c/y; bond k delta^2)
  scalar_t cix;
  scalar_t ciy;
  scalar_t bond_g;
  scalar_t bond_kd;
  logic [15:0] c3;

  always_comb begin
    cix = scalar_of(mul_mantissa[7], mul_high[7], cosine_r[12].sign, cosine_r[12].exponent + inverse_x_r[12].exponent);
    ciy = scalar_of(mul_mantissa[8], mul_high[8], cosine_r[12].sign, cosine_r[12].exponent + inverse_y_r[12].exponent);
    bond_g = scalar_of(mul_mantissa[7], mul_high[7], bond_delta_positive_r[12],
                       krs_bond_r[12].exponent + bond_nd_r[12].exponent - EXPONENT_BITS'(7));
    bond_kd = scalar_of(mul_mantissa[8], mul_high[8], 1'b0, nk_r[12].exponent + bond_nd_r[12].exponent);
    c3 = mul_product[7][31:16];
  end

  always_comb begin
    mul_a[12] = '0;
    mul_b[12] = '0;
    if (stage_valid[12]) begin
      if (is_type(stage_type[12], TYPE_ANGLE)) begin
        mul_a[10] = krs_angle.mantissa;
        mul_b[10] = r_r[11].mantissa;
        mul_a[11] = '0;
        mul_b[11] = '0;
      end else begin
        mul_a[10] = magnitude16(param_r[11][15:0]);
        mul_b[10] = c16_r[11];
        mul_a[11] = magnitude16(param_r[11][47:32]);
        mul_b[11] = c16_r[11];
      end
    end else if (is_type(stage_type[13], TYPE_ANGLE)) begin
      mul_a[10] = krs_r[12].mantissa;
      mul_b[10] = cix.mantissa;
      mul_a[11] = krs_r[12].mantissa;
      mul_b[11] = ciy.mantissa;
    end else if (is_type(stage_type[13], TYPE_DIHEDRAL)) begin
      mul_a[10] = magnitude16(param_r[12][47:32]);
      mul_b[10] = c3;
      mul_a[11] = cosine_r[12].mantissa;
      mul_b[11] = dihedral_inverse_x_r[12].mantissa;
      mul_a[12] = cosine_r[12].mantissa;
      mul_b[12] = dihedral_inverse_y_r[12].mantissa;
    end else begin
      mul_a[10] = bond_kd.mantissa;
      mul_b[10] = bond_nd_r[12].mantissa;
      mul_a[11] = '0;
      mul_b[11] = '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 13: c/x, c/y (angle); slope of the series (dihedral); bond scale out

  logic signed [32:0] k2c2;
  logic signed [32:0] k3c2;
  logic signed [39:0] slope;
  logic [39:0] slope_magnitude;

  always_comb begin
    k2c2 = param_r[12][31] ? -33'(mul_product[8]) : 33'(mul_product[8]);
    k3c2 = param_r[12][47] ? -33'(mul_product[9]) : 33'(mul_product[9]);
    slope = slope_partial_r + (40'(k3c2) <<< 3) + (40'(k3c2) <<< 2);
    slope_magnitude = slope[39] ? 40'(-slope) : 40'(slope);
  end

  scalar_t cix_r [13:14];
  scalar_t ciy_r [13:14];
  logic signed [32:0] k2c2_r;
  logic [39:0] slope_magnitude_r;
  logic slope_negative_r [13:17];
  scalar_t bond_kd_r [13:14];

  always_ff @(posedge clk) begin
    cix_r[13] <= cix;
    cix_r[14] <= cix_r[13];
    ciy_r[13] <= ciy;
    ciy_r[14] <= ciy_r[13];
    k2c2_r <= k2c2;
    slope_magnitude_r <= slope_magnitude;
    slope_negative_r[13] <= slope[39];
    for (int stage = 14; stage <= 17; stage++) begin
      slope_negative_r[stage] <= slope_negative_r[stage-1];
    end
    bond_kd_r[13] <= bond_kd;
    bond_kd_r[14] <= bond_kd_r[13];
  end

  logic bond_scale_clk;

  bgu_clock_gate u_bond_scale_gate (
    .clk(clk), .enable(stage_valid[13] && is_type(stage_type[13], TYPE_BOND)), .test_enable(scan_en),
    .gated_clk(bond_scale_clk)
  );

  always_ff @(posedge bond_scale_clk) begin
    bond_scale <= bond_g.sign ? -16'(bond_g.mantissa >> 1) : 16'(bond_g.mantissa >> 1);
    bond_exponent <= (bond_g.mantissa != 16'd0) ? bond_g.exponent + EXPONENT_BITS'(1) : EXPONENT_BITS'(1);
  end

  // Arctangent
  logic [18:0] phi;

  bgu_arctangent u_arctangent (.clk(clk), .tangent(tangent16_r), .angle(phi));

  // ---------------------------------------------------------------------------------------------
  // Stage 14: h r (angle); k1 c, k3 c and the series' slope normalized (dihedral)

  scalar_t hr;
  logic signed [32:0] k1c;
  logic signed [32:0] k3c;
  logic [15:0] slope_mantissa;
  logic signed [EXPONENT_BITS-1:0] slope_exponent;
  logic signed [39:0] energy_partial;

  bgu_normalize #(.WIDTH(40)) u_normalize_slope (
    .value(slope_magnitude_r), .mantissa(slope_mantissa), .exponent(slope_exponent)
  );

  always_comb begin
    hr = scalar_of(mul_mantissa[10], mul_high[10], 1'b0, krs_r[13].exponent + r_r[13].exponent);
    k1c = (param_r[13][15] ^ cosine_r[13].sign) ? -33'(mul_product[10]) : 33'(mul_product[10]);
    k3c = (param_r[13][47] ^ cosine_r[13].sign) ? -33'(mul_product[11]) : 33'(mul_product[11]);
    energy_partial = ((40'($signed(param_r[13][15:0])) + 40'($signed(param_r[13][47:32]))) <<< 16)
                   + 40'(k1c) + (40'(k2c2_r) <<< 1) - (40'(k3c) <<< 1) - 40'(k3c);
  end

  scalar_t hr_r [14:18];
  scalar_t slope_scalar_r [14:17];
  logic signed [39:0] energy_partial_r;

  always_ff @(posedge clk) begin
    hr_r[14] <= hr;
    for (int stage = 15; stage <= 18; stage++) begin
      hr_r[stage] <= hr_r[stage-1];
    end
    slope_scalar_r[14] <= '{sign: 1'b0, mantissa: slope_mantissa, exponent: slope_exponent};
    for (int stage = 15; stage <= 17; stage++) begin
      slope_scalar_r[stage] <= slope_scalar_r[stage-1];
    end
    energy_partial_r <= energy_partial;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 15: h c/x, h c/y and the deviation (angle); k3 c^3 and c/x, c/y (dihedral); bond energy

  scalar_t hb;
  scalar_t hc;
  scalar_t dihedral_cix;
  scalar_t dihedral_ciy;
  logic signed [32:0] k3c3;
  logic signed [39:0] energy_sum;
  scalar_t bond_energy_scalar;
  logic phi_negated;
  logic signed [22:0] phi_offset;
  logic signed [23:0] angle_delta;
  logic [23:0] angle_delta_magnitude;

  always_comb begin
    hb = scalar_of(mul_mantissa[10], mul_high[10], cix_r[14].sign, krs_r[14].exponent + cix_r[14].exponent);
    hc = scalar_of(mul_mantissa[11], mul_high[11], ciy_r[14].sign, krs_r[14].exponent + ciy_r[14].exponent);
    dihedral_cix = scalar_of(mul_mantissa[11], mul_high[11], cosine_r[14].sign,
                             cosine_r[14].exponent + dihedral_inverse_x_r[14].exponent);
    dihedral_ciy = scalar_of(mul_mantissa[12], mul_high[12], cosine_r[14].sign,
                             cosine_r[14].exponent + dihedral_inverse_y_r[14].exponent);
    k3c3 = (param_r[14][47] ^ cosine_r[14].sign) ? -33'(mul_product[10]) : 33'(mul_product[10]);
    energy_sum = energy_partial_r + (40'(k3c3) <<< 2);
    bond_energy_scalar = scalar_of(mul_mantissa[10], mul_high[10], 1'b0,
                                   bond_kd_r[14].exponent + bond_nd_r[14].exponent);

    // theta = phi, pi/2 - phi, pi - phi or pi/2 + phi in pi 2^-21 units, less 64 theta0
    phi_negated = sine_larger_r[14] ^ cosine_r[14].sign;
    case ({cosine_r[14].sign, sine_larger_r[14]})
      2'b00: phi_offset = 23'sd0;
      2'b01: phi_offset = 23'sd1048576;
      2'b10: phi_offset = 23'sd2097152;
      default: phi_offset = 23'sd1048576;
    endcase
    angle_delta = (phi_negated ? -24'(phi) : 24'(phi)) + 24'(phi_offset) - 24'({param_r[14][31:16], 6'd0});
    angle_delta_magnitude = angle_delta[23] ? 24'(-angle_delta) : 24'(angle_delta);
  end

  scalar_t hb_r [15:18];
  scalar_t hc_r [15:18];
  scalar_t dihedral_cix_r [15:17];
  scalar_t dihedral_ciy_r [15:17];
  logic signed [39:0] energy_sum_r;
  logic [23:0] angle_delta_magnitude_r;
  logic angle_delta_negative_r [15:18];

  always_ff @(posedge clk) begin
    hb_r[15] <= hb;
    hc_r[15] <= hc;
    for (int stage = 16; stage <= 18; stage++) begin
      hb_r[stage] <= hb_r[stage-1];
      hc_r[stage] <= hc_r[stage-1];
    end
    dihedral_cix_r[15] <= dihedral_cix;
    dihedral_ciy_r[15] <= dihedral_ciy;
    for (int stage = 16; stage <= 17; stage++) begin
      dihedral_cix_r[stage] <= dihedral_cix_r[stage-1];
      dihedral_ciy_r[stage] <= dihedral_ciy_r[stage-1];
    end
    energy_sum_r <= energy_sum;
    angle_delta_magnitude_r <= angle_delta_magnitude;
    angle_delta_negative_r[15] <= angle_delta[23];
    for (int stage = 16; stage <= 18; stage++) begin
      angle_delta_negative_r[stage] <= angle_delta_negative_r[stage-1];
    end
  end

  logic bond_energy_clk;

  bgu_clock_gate u_bond_energy_gate (
    .clk(clk), .enable(stage_valid[15] && is_type(stage_type[15], TYPE_BOND)), .test_enable(scan_en),
    .gated_clk(bond_energy_clk)
  );

  always_ff @(posedge bond_energy_clk) begin
    bond_energy <= fixed_saturated(bond_energy_scalar.mantissa, bond_energy_scalar.exponent - EXPONENT_BITS'(24));
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 16: deviation normalized (angle); dihedral energy

  logic [15:0] angle_nd_mantissa;
  logic signed [EXPONENT_BITS-1:0] angle_nd_exponent;
  logic signed [39:0] energy_shifted;

  bgu_normalize #(.WIDTH(24)) u_normalize_angle_delta (
    .value(angle_delta_magnitude_r), .mantissa(angle_nd_mantissa), .exponent(angle_nd_exponent)
  );

  assign energy_shifted = energy_sum_r >>> 14;

  logic dihedral_energy_clk;

  bgu_clock_gate u_dihedral_energy_gate (
    .clk(clk), .enable(stage_valid[16] && is_type(stage_type[16], TYPE_DIHEDRAL)), .test_enable(scan_en),
    .gated_clk(dihedral_energy_clk)
  );

  always_ff @(posedge dihedral_energy_clk) begin
    if (energy_shifted > 40'sh7FFF_FFFF) begin
      dihedral_energy <= 32'sh7FFF_FFFF;
    end else if (energy_shifted < -40'sh7FFF_FFFF) begin
      dihedral_energy <= -32'sh7FFF_FFFF;
    end else begin
      dihedral_energy <= 32'(energy_shifted);
    end
  end

  scalar_t angle_nd_r [16:19];

  always_ff @(posedge clk) begin
    angle_nd_r[16] <= '{sign: 1'b0, mantissa: angle_nd_mantissa, exponent: angle_nd_exponent};
    for (int stage = 17; stage <= 19; stage++) begin
      angle_nd_r[stage] <= angle_nd_r[stage-1];
    end
  end

  // Multipliers 13, 14 and 15: stage 16 (dihedral coefficients) or stage 17 (angle coefficients)
  always_comb begin
    if (stage_valid[16]) begin
      mul_a[13] = slope_scalar_r[15].mantissa;
      mul_b[13] = r_r[15].mantissa;
      mul_a[14] = slope_scalar_r[15].mantissa;
      mul_b[14] = dihedral_cix_r[15].mantissa;
      mul_a[15] = slope_scalar_r[15].mantissa;
      mul_b[15] = dihedral_ciy_r[15].mantissa;
    end else begin
      mul_a[13] = hr_r[16].mantissa;
      mul_b[13] = angle_nd_r[16].mantissa;
      mul_a[14] = hb_r[16].mantissa;
      mul_b[14] = angle_nd_r[16].mantissa;
      mul_a[15] = hc_r[16].mantissa;
      mul_b[15] = angle_nd_r[16].mantissa;
    end
  end

  // Multiplier 16: stage 18 (angle delta^2); multiplier 17: stage 20 (angle energy)
  always_comb begin
    mul_a[16] = angle_nd_r[17].mantissa;
    mul_b[16] = angle_nd_r[17].mantissa;
  end

  // ---------------------------------------------------------------------------------------------
  // Common exponent of the coefficients

  function automatic logic signed [EXPONENT_BITS-1:0] top_exponent(input scalar_t value [4], input int count);
    logic signed [EXPONENT_BITS-1:0] top;
    logic found;
    top = '0;
    found = 1'b0;
    for (int index = 0; index < count; index++) begin
      if (value[index].mantissa != 16'd0 && (!found || value[index].exponent > top)) begin
        top = value[index].exponent;
        found = 1'b1;
      end
    end
    return top;
  endfunction

  function automatic logic signed [15:0] aligned(input scalar_t value, input logic signed [EXPONENT_BITS-1:0] top);
    logic signed [EXPONENT_BITS-1:0] amount;
    logic [15:0] magnitude;
    amount = top - value.exponent + EXPONENT_BITS'(1);
    if (value.mantissa == 16'd0 || amount > EXPONENT_BITS'(31)) begin
      magnitude = '0;
    end else begin
      magnitude = value.mantissa >> amount;
    end
    return value.sign ? -16'(magnitude) : 16'(magnitude);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stage 18: dihedral coefficients out

  scalar_t dihedral_terms [4];
  logic signed [EXPONENT_BITS-1:0] dihedral_top;

  always_comb begin
    scalar_t slope_r;
    slope_r = scalar_of(mul_mantissa[13], mul_high[13], slope_negative_r[17],
                        slope_scalar_r[17].exponent + r_r[17].exponent);
    dihedral_terms[0] = '{sign: !slope_r.sign, mantissa: slope_r.mantissa,
                          exponent: slope_r.exponent - EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_m_r[17])};
    dihedral_terms[1] = scalar_of(mul_mantissa[14], mul_high[14], slope_negative_r[17] ^ dihedral_cix_r[17].sign,
                                  slope_scalar_r[17].exponent + dihedral_cix_r[17].exponent
                                  - EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_m_r[17]));
    dihedral_terms[2] = '{sign: !slope_r.sign, mantissa: slope_r.mantissa,
                          exponent: slope_r.exponent - EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_n_r[17])};
    dihedral_terms[3] = scalar_of(mul_mantissa[15], mul_high[15], slope_negative_r[17] ^ dihedral_ciy_r[17].sign,
                                  slope_scalar_r[17].exponent + dihedral_ciy_r[17].exponent
                                  - EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_n_r[17]));
    dihedral_top = top_exponent(dihedral_terms, 4);
  end

  logic dihedral_out_clk;

  bgu_clock_gate u_dihedral_out_gate (
    .clk(clk), .enable(stage_valid[18] && is_type(stage_type[18], TYPE_DIHEDRAL)), .test_enable(scan_en),
    .gated_clk(dihedral_out_clk)
  );

  always_ff @(posedge dihedral_out_clk) begin
    for (int index = 0; index < 4; index++) begin
      dihedral_coefficient[index] <= aligned(dihedral_terms[index], dihedral_top);
    end
    dihedral_exponent <= dihedral_top + EXPONENT_BITS'(1);
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 19: angle coefficients out

  scalar_t angle_terms [4];
  logic signed [EXPONENT_BITS-1:0] angle_top;
  logic delta_sign;

  always_comb begin
    delta_sign = angle_delta_negative_r[18];
    angle_terms[0] = scalar_of(mul_mantissa[13], mul_high[13], delta_sign,
                               hr_r[18].exponent + angle_nd_r[18].exponent - EXPONENT_BITS'(2));
    angle_terms[1] = scalar_of(mul_mantissa[14], mul_high[14], !(hb_r[18].sign ^ delta_sign),
                               hb_r[18].exponent + angle_nd_r[18].exponent - EXPONENT_BITS'(2));
    angle_terms[2] = scalar_of(mul_mantissa[15], mul_high[15], !(hc_r[18].sign ^ delta_sign),
                               hc_r[18].exponent + angle_nd_r[18].exponent - EXPONENT_BITS'(2));
    angle_terms[3] = '0;
    angle_top = top_exponent(angle_terms, 3);
  end

  logic angle_out_clk;

  bgu_clock_gate u_angle_out_gate (
    .clk(clk), .enable(stage_valid[19] && is_type(stage_type[19], TYPE_ANGLE)), .test_enable(scan_en),
    .gated_clk(angle_out_clk)
  );

  always_ff @(posedge angle_out_clk) begin
    for (int index = 0; index < 3; index++) begin
      angle_coefficient[index] <= aligned(angle_terms[index], angle_top);
    end
    angle_exponent <= angle_top + EXPONENT_BITS'(1);
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 20: angle energy product; stage 22: energy out

  scalar_t delta_squared;

  assign delta_squared = scalar_of(mul_mantissa[16], mul_high[16], 1'b0,
                                   angle_nd_r[19].exponent + angle_nd_r[19].exponent);
  assign mul_a[17] = kpi2_r[19].mantissa;
  assign mul_b[17] = delta_squared.mantissa;

  logic signed [EXPONENT_BITS-1:0] energy_exponent_r [20:21];

  always_ff @(posedge clk) begin
    energy_exponent_r[20] <= kpi2_r[19].exponent + delta_squared.exponent;
    energy_exponent_r[21] <= energy_exponent_r[20];
  end

  scalar_t angle_energy_scalar;

  assign angle_energy_scalar = scalar_of(mul_mantissa[17], mul_high[17], 1'b0, energy_exponent_r[21]);

  logic angle_energy_clk;

  bgu_clock_gate u_angle_energy_gate (
    .clk(clk), .enable(stage_valid[22] && is_type(stage_type[22], TYPE_ANGLE)), .test_enable(scan_en),
    .gated_clk(angle_energy_clk)
  );

  always_ff @(posedge angle_energy_clk) begin
    angle_energy <= fixed_saturated(angle_energy_scalar.mantissa, angle_energy_scalar.exponent - EXPONENT_BITS'(36));
  end

endmodule
