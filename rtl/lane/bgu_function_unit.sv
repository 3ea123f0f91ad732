// Function unit

module bgu_function_unit
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,

  // One bit for each type in the cycle before the entry register loads, and the entry, which holds from offset
  // 0 to 2
  input  logic [2:0] start_next,
  input  fu_input_t entry,

  output bond_coef_t bond_coef,
  output logic [31:0] bond_energy,
  output angle_coef_t angle_coef,
  output logic [31:0] angle_energy,
  output dihedral_coef_t dihedral_coef,
  output logic signed [31:0] dihedral_energy
);

  localparam int OFFSETS = 22;
  localparam int UNITS = 8;

  localparam scalar_t PI = '{sign: 1'b0, mantissa: 16'd51472, exponent: -EXPONENT_BITS'(14)};
  localparam scalar_t PI_SQUARED = '{sign: 1'b0, mantissa: 16'd40426, exponent: -EXPONENT_BITS'(12)};
  localparam logic signed [EXPONENT_BITS-1:0] QUARTER = -EXPONENT_BITS'(2);

  // Operands of one multiplier issue
  typedef struct packed {
    logic sign;
    logic [15:0] a;
    logic [15:0] b;
    logic signed [EXPONENT_BITS-1:0] exponent_a;
    logic signed [EXPONENT_BITS-1:0] exponent_b;
  } unit_operands_t;

  function automatic unit_operands_t scalar_operands(input scalar_t a, input scalar_t b);
    unit_operands_t result;
    result.sign = a.sign ^ b.sign;
    result.a = a.mantissa;
    result.b = b.mantissa;
    result.exponent_a = a.exponent;
    result.exponent_b = b.exponent;
    return result;
  endfunction

  function automatic unit_operands_t magnitude_operands(input scalar_t a, input scalar_t b);
    unit_operands_t result;
    result = scalar_operands(a, b);
    result.sign = 1'b0;
    return result;
  endfunction

  // Q0.16 magnitudes and parameter fields, exponent 0
  function automatic unit_operands_t fixed_operands(input logic [15:0] a, input logic [15:0] b, input logic sign);
    unit_operands_t result;
    result.sign = sign;
    result.a = a;
    result.b = b;
    result.exponent_a = '0;
    result.exponent_b = '0;
    return result;
  endfunction

  // Offset control
  logic control_clk;
  logic [2:0] term_at [OFFSETS];
  logic [OFFSETS-1:0] bond_at;
  logic [OFFSETS-1:0] angle_at;
  logic [OFFSETS-1:0] dihedral_at;
  logic [OFFSETS-1:0] front_at;
  logic [OFFSETS-1:0] any_at;

  // Multipliers, reciprocal square root and arctangent
  logic [UNITS-1:0] unit_issue;
  logic [UNITS-1:0] unit_finish;
  unit_operands_t unit_operands [UNITS];
  unit_result_t unit_result [UNITS];
  scalar_t unit_scalar [UNITS];
  logic signed [32:0] unit_signed [UNITS];
  logic [4:0] unit_select_0;
  logic [2:0] unit_select_1;
  logic [3:0] unit_select_2;
  logic [5:0] unit_select_3;
  logic [6:0] unit_select_4;
  logic [4:0] unit_select_5;
  logic [4:0] unit_select_6;
  logic [3:0] unit_select_7;

  logic rsqrt_issue;
  logic rsqrt_finish;
  logic [3:0] rsqrt_select;
  scalar_t rsqrt_value;
  scalar_t rsqrt_result;
  logic atan_issue;
  logic atan_finish;
  logic [0:0] atan_select;
  logic [15:0] atan_tangent;
  logic [18:0] atan_result;

  // Shared one-cycle circuits
  logic [39:0] normalize_value;
  logic normalize_sign;
  logic signed [EXPONENT_BITS-1:0] normalize_exponent;
  scalar_t normalize_result;
  logic [39:0] slope_magnitude;
  logic slope_sign;
  scalar_t slope_scalar;
  scalar_t fixed16_value;
  logic [15:0] fixed16_result;
  scalar_t shift_terms [4];
  logic shift_four_terms;
  block_shift_t shift_result;
  logic signed [EXPONENT_BITS-1:0] scale_m;
  logic signed [EXPONENT_BITS-1:0] scale_n;
  scalar_t align_terms [4];
  block_shift_t align_shift;
  dihedral_coef_t align_result;
  logic [15:0] energy_mantissa;
  logic signed [EXPONENT_BITS-1:0] energy_amount;
  logic [31:0] energy_saturated;

  // One-cycle steps
  logic [31:0] angle_d_r;
  scalar_t angle_dn_r;
  logic angle_larger_r;
  logic [15:0] angle_t16_r;
  logic signed [24:0] angle_delta_r;
  scalar_t angle_nd_r;
  block_shift_t angle_top_r;
  angle_coef_t angle_coef_r;
  logic [31:0] angle_energy_r;
  logic [15:0] dihedral_c16_r;
  logic signed [40:0] dihedral_slope_r;
  scalar_t dihedral_ns_r;
  block_shift_t dihedral_top_r;
  dihedral_coef_t dihedral_coef_r;
  logic signed [40:0] dihedral_esum_r;
  logic signed [31:0] dihedral_energy_r;
  logic signed [24:0] bond_delta_r;
  scalar_t bond_nd_r;
  bond_coef_t bond_coef_r;
  logic [31:0] bond_energy_r;

  // Copies, named copy_VALUE_LAST_N: copy N holds the value from offset LAST + 3N + 1 to LAST + 3N + 3, where
  // LAST is the last offset at which its source (the entry, a unit or a step register) holds it
  scalar_t copy_k_2_0;
  scalar_t copy_k_2_1;
  scalar_t copy_k_2_2;
  scalar_t copy_k_2_3;
  logic [2:0] copy_kneg_2_0;
  logic [2:0] copy_kneg_2_1;
  logic [2:0] copy_kneg_2_2;
  logic [2:0] copy_kneg_2_3;
  logic [2:0] copy_kneg_2_4;
  logic [15:0] copy_p0_2_0;
  logic [15:0] copy_p0_2_1;
  logic [15:0] copy_p0_2_2;
  logic [15:0] copy_p0_2_3;
  logic [15:0] copy_p0_2_4;
  logic [15:0] copy_p1_2_0;
  logic [15:0] copy_p1_2_1;
  logic [15:0] copy_p1_2_2;
  logic [15:0] copy_p1_2_3;
  logic [15:0] copy_p2_2_0;
  logic [15:0] copy_p2_2_1;
  logic [15:0] copy_p2_2_2;
  logic [15:0] copy_p2_2_3;
  logic [15:0] copy_p2_2_4;
  logic [5:0] copy_shift_m_2_0;
  logic [5:0] copy_shift_m_2_1;
  logic [5:0] copy_shift_m_2_2;
  logic [5:0] copy_shift_m_2_3;
  logic signed [EXPONENT_BITS-1:0] scale_m_r;
  logic [5:0] copy_shift_n_2_0;
  logic [5:0] copy_shift_n_2_1;
  logic [5:0] copy_shift_n_2_2;
  logic [5:0] copy_shift_n_2_3;
  logic signed [EXPONENT_BITS-1:0] scale_n_r;
  scalar_t copy_x_2_0;
  scalar_t copy_x_2_1;
  scalar_t copy_y_2_0;
  scalar_t copy_y_2_1;
  scalar_t copy_z_2_0;
  scalar_t copy_z_2_1;
  logic copy_zneg_2_0;
  logic copy_zneg_2_1;
  logic copy_zneg_2_2;
  logic copy_zneg_2_3;
  logic copy_zneg_2_4;

  // Values of two types share a chain where they come from the same unit at the same offset
  scalar_t copy_p_2_0;
  scalar_t copy_q_2_0;
  scalar_t copy_q_2_1;
  scalar_t copy_r_rs_4_0;
  scalar_t copy_r_rs_4_1;
  scalar_t copy_r_rs_4_2;
  scalar_t copy_cos_6_0;
  scalar_t copy_cos_6_1;
  scalar_t copy_rd_6_0;
  scalar_t copy_kpi_7_0;
  scalar_t copy_krs_r2_7_0;
  logic copy_larger_7_0;
  logic copy_larger_7_1;
  logic [15:0] copy_c16_9_0;
  logic [15:0] copy_c16_9_1;
  logic [15:0] copy_c2_9_0;
  logic [15:0] copy_c2_9_1;
  scalar_t copy_iy_9_0;
  scalar_t copy_g_ix_10_0;
  logic signed [32:0] copy_k2c_10_0;
  scalar_t copy_krs_11_0;
  scalar_t copy_ciy_e_12_0;
  logic [15:0] copy_c3_13_0;
  scalar_t copy_hr_13_0;
  scalar_t copy_bm_15_0;
  scalar_t copy_cn_15_0;
  scalar_t copy_sr_15_0;
  logic signed [32:0] copy_k2c2_16_0;
  scalar_t copy_kpi2_16_0;
  scalar_t copy_ca_17_0;
  scalar_t copy_cb_17_0;
  scalar_t copy_cc_17_0;
  logic signed [32:0] copy_k3c3_17_0;

  // Offset shift register, one bit for each type at each offset
  bgu_clock_gate u_control_gate (.clk(clk), .enable(run || !rst_n), .test_enable(scan_en), .gated_clk(control_clk));

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        term_at[offset] <= '0;
      end
    end else begin
      term_at[0] <= start_next;
      for (int offset = 1; offset < OFFSETS; offset++) begin
        term_at[offset] <= term_at[offset-1];
      end
    end
  end

  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      bond_at[offset] = term_at[offset][TYPE_BOND];
      angle_at[offset] = term_at[offset][TYPE_ANGLE];
      dihedral_at[offset] = term_at[offset][TYPE_DIHEDRAL];
      front_at[offset] = angle_at[offset] || dihedral_at[offset];
      any_at[offset] = bond_at[offset] || front_at[offset];
    end
  end

  // Multipliers
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    bgu_fu_multiplier u_multiplier (
      .clk(clk),
      .scan_en(scan_en),
      .issue(run && unit_issue[unit]),
      .finish(run && unit_finish[unit]),
      .a(unit_operands[unit].a),
      .b(unit_operands[unit].b),
      .sign(unit_operands[unit].sign),
      .exponent_sum(unit_operands[unit].exponent_a + unit_operands[unit].exponent_b),
      .result(unit_result[unit])
    );
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_scalar[unit] = product_scalar(unit_result[unit]);
      unit_signed[unit] = signed_product(unit_result[unit].product, unit_result[unit].sign);
    end
  end

  assign unit_issue[0] = |unit_select_0;
  assign unit_issue[1] = |unit_select_1;
  assign unit_issue[2] = |unit_select_2;
  assign unit_issue[3] = |unit_select_3;
  assign unit_issue[4] = |unit_select_4;
  assign unit_issue[5] = |unit_select_5;
  assign unit_issue[6] = |unit_select_6;
  assign unit_issue[7] = |unit_select_7;

  bgu_rsqrt u_rsqrt (
    .clk(clk),
    .scan_en(scan_en),
    .issue(run && rsqrt_issue),
    .finish(run && rsqrt_finish),
    .value(rsqrt_value),
    .result(rsqrt_result)
  );

  bgu_arctangent u_arctangent (
    .clk(clk),
    .scan_en(scan_en),
    .issue(run && atan_issue),
    .finish(run && atan_finish),
    .tangent(atan_tangent),
    .angle(atan_result)
  );

  assign rsqrt_issue = |rsqrt_select;
  assign atan_issue = atan_select[0];

  // Finish a unit in the cycle after its issue
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      unit_finish <= '0;
      rsqrt_finish <= 1'b0;
      atan_finish <= 1'b0;
    end else begin
      unit_finish <= unit_issue;
      rsqrt_finish <= rsqrt_issue;
      atan_finish <= atan_issue;
    end
  end

  // Load each select a cycle ahead of its slot
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      unit_select_0 <= '0;
      unit_select_1 <= '0;
      unit_select_2 <= '0;
      unit_select_3 <= '0;
      unit_select_4 <= '0;
      unit_select_5 <= '0;
      unit_select_6 <= '0;
      unit_select_7 <= '0;
      rsqrt_select <= '0;
      atan_select <= '0;
    end else begin
      unit_select_0[0] <= start_next[TYPE_ANGLE] || start_next[TYPE_DIHEDRAL];
      unit_select_0[1] <= front_at[3];
      unit_select_0[2] <= front_at[4];
      unit_select_0[3] <= bond_at[3];
      unit_select_0[4] <= bond_at[4];

      unit_select_1[0] <= front_at[6];
      unit_select_1[1] <= start_next[TYPE_ANGLE];
      unit_select_1[2] <= angle_at[4];

      unit_select_2[0] <= angle_at[4];
      unit_select_2[1] <= angle_at[5];
      unit_select_2[2] <= angle_at[6];
      unit_select_2[3] <= dihedral_at[6];

      unit_select_3[0] <= front_at[7];
      unit_select_3[1] <= front_at[9];
      unit_select_3[2] <= angle_at[8];
      unit_select_3[3] <= dihedral_at[8];
      unit_select_3[4] <= bond_at[7];
      unit_select_3[5] <= bond_at[9];

      unit_select_4[0] <= angle_at[7];
      unit_select_4[1] <= angle_at[12];
      unit_select_4[2] <= angle_at[14];
      unit_select_4[3] <= dihedral_at[7];
      unit_select_4[4] <= dihedral_at[12];
      unit_select_4[5] <= dihedral_at[14];
      unit_select_4[6] <= bond_at[7];

      unit_select_5[0] <= front_at[10];
      unit_select_5[1] <= angle_at[12];
      unit_select_5[2] <= angle_at[14];
      unit_select_5[3] <= dihedral_at[12];
      unit_select_5[4] <= dihedral_at[14];

      unit_select_6[0] <= angle_at[10];
      unit_select_6[1] <= angle_at[14];
      unit_select_6[2] <= dihedral_at[10];
      unit_select_6[3] <= dihedral_at[12];
      unit_select_6[4] <= dihedral_at[14];

      unit_select_7[0] <= angle_at[13];
      unit_select_7[1] <= angle_at[15];
      unit_select_7[2] <= angle_at[17];
      unit_select_7[3] <= dihedral_at[13];

      rsqrt_select[0] <= front_at[1];
      rsqrt_select[1] <= angle_at[3];
      rsqrt_select[2] <= angle_at[5];
      rsqrt_select[3] <= bond_at[1];

      atan_select[0] <= angle_at[10];
    end
  end

  // Operands of every slot. The slots of one multiplier fall in different phases, so at most one select is set
  // and the operands are ORed without priority.
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_operands[unit] = '0;
    end

    // Multiplier 0: P, cos, r2 at 0, 4, 5 (angle, dihedral) and len, krs at 4, 5 (bond)
    if (unit_select_0[0]) unit_operands[0] |= scalar_operands(entry.x, entry.y);
    if (unit_select_0[1]) unit_operands[0] |= scalar_operands(copy_z_2_0, rsqrt_result);
    if (unit_select_0[2]) unit_operands[0] |= scalar_operands(copy_r_rs_4_0, copy_r_rs_4_0);
    if (unit_select_0[3]) unit_operands[0] |= scalar_operands(copy_x_2_0, rsqrt_result);
    if (unit_select_0[4]) unit_operands[0] |= scalar_operands(copy_k_2_0, copy_r_rs_4_0);

    // Multiplier 1: iy at 7 (angle, dihedral), Q at 0 and kpi at 5 (angle)
    if (unit_select_1[0]) unit_operands[1] |= scalar_operands(copy_x_2_1, unit_scalar[0]);
    if (unit_select_1[1]) unit_operands[1] |= scalar_operands(entry.z, entry.z);
    if (unit_select_1[2]) unit_operands[1] |= scalar_operands(copy_k_2_0, PI);

    // Multiplier 2: rootP, rootD, rsin at 5, 6, 7 (angle) and c2 at 7 (dihedral)
    if (unit_select_2[0]) unit_operands[2] |= scalar_operands(copy_p_2_0, copy_r_rs_4_0);
    if (unit_select_2[1]) unit_operands[2] |= scalar_operands(angle_dn_r, rsqrt_result);
    if (unit_select_2[2]) unit_operands[2] |= scalar_operands(copy_rd_6_0, unit_scalar[2]);
    if (unit_select_2[3]) unit_operands[2] |= fixed_operands(dihedral_c16_r, dihedral_c16_r, 1'b0);

    // Multiplier 3: ix, ciy at 8, 10 (angle, dihedral), krs at 9 (angle), k3c2 at 9 (dihedral), g, e at 8, 10
    // (bond)
    if (unit_select_3[0]) unit_operands[3] |= scalar_operands(copy_y_2_1, copy_krs_r2_7_0);
    if (unit_select_3[1]) unit_operands[3] |= scalar_operands(copy_cos_6_1, copy_iy_9_0);
    if (unit_select_3[2]) unit_operands[3] |= scalar_operands(copy_kpi_7_0, unit_scalar[2]);
    if (unit_select_3[3]) unit_operands[3] |= fixed_operands(copy_p2_2_2, unit_result[2].product[31:16],
                                                             copy_kneg_2_2[2]);
    if (unit_select_3[4]) unit_operands[3] |= scalar_operands(copy_krs_r2_7_0, bond_nd_r);
    if (unit_select_3[5]) unit_operands[3] |= scalar_operands(unit_scalar[4], bond_nd_r);

    // Multiplier 4: tan, hb, ca at 8, 13, 15 (angle), k2c, bm, k1c at 8, 13, 15 (dihedral) and kd at 8 (bond).
    // The tangent of the octant is |z| rd or sqrt(D) rq.
    if (unit_select_4[0]) unit_operands[4] |= magnitude_operands(copy_larger_7_0 ? copy_z_2_1 : unit_scalar[2],
                                                                 copy_larger_7_0 ? copy_rd_6_0 : rsqrt_result);
    if (unit_select_4[1]) unit_operands[4] |= scalar_operands(copy_krs_11_0, unit_scalar[5]);
    if (unit_select_4[2]) unit_operands[4] |= scalar_operands(copy_hr_13_0, angle_nd_r);
    if (unit_select_4[3]) unit_operands[4] |= fixed_operands(copy_p1_2_1, dihedral_c16_r,
                                                             copy_kneg_2_1[1] ^ copy_zneg_2_1);
    if (unit_select_4[4]) unit_operands[4] |= scalar_operands(dihedral_ns_r, unit_scalar[5]);
    if (unit_select_4[5]) unit_operands[4] |= fixed_operands(copy_p0_2_4, copy_c16_9_1,
                                                             copy_kneg_2_4[0] ^ copy_zneg_2_4);
    if (unit_select_4[6]) unit_operands[4] |= scalar_operands(copy_k_2_1, bond_nd_r);

    // Multiplier 5: cix at 11 (angle, dihedral), hc, cb at 13, 15 (angle), cn, k3c at 13, 15 (dihedral)
    if (unit_select_5[0]) unit_operands[5] |= scalar_operands(copy_cos_6_1, copy_g_ix_10_0);
    if (unit_select_5[1]) unit_operands[5] |= scalar_operands(copy_krs_11_0, copy_ciy_e_12_0);
    if (unit_select_5[2]) unit_operands[5] |= scalar_operands(unit_scalar[4], angle_nd_r);
    if (unit_select_5[3]) unit_operands[5] |= scalar_operands(dihedral_ns_r, copy_ciy_e_12_0);
    if (unit_select_5[4]) unit_operands[5] |= fixed_operands(copy_p2_2_4, copy_c16_9_1,
                                                             copy_kneg_2_4[2] ^ copy_zneg_2_4);

    // Multiplier 6: hr, cc at 11, 15 (angle), c3, sr, k3c3 at 11, 13, 15 (dihedral)
    if (unit_select_6[0]) unit_operands[6] |= scalar_operands(unit_scalar[3], copy_r_rs_4_2);
    if (unit_select_6[1]) unit_operands[6] |= scalar_operands(unit_scalar[5], angle_nd_r);
    if (unit_select_6[2]) unit_operands[6] |= fixed_operands(copy_c2_9_0, copy_c16_9_0, 1'b0);
    if (unit_select_6[3]) unit_operands[6] |= scalar_operands(dihedral_ns_r, copy_r_rs_4_2);
    if (unit_select_6[4]) unit_operands[6] |= fixed_operands(copy_p2_2_4, copy_c3_13_0,
                                                             copy_kneg_2_4[2] ^ copy_zneg_2_4);

    // Multiplier 7: kpi2, dd, E at 14, 16, 18 (angle) and k2c2 at 14 (dihedral)
    if (unit_select_7[0]) unit_operands[7] |= scalar_operands(copy_k_2_3, PI_SQUARED);
    if (unit_select_7[1]) unit_operands[7] |= scalar_operands(angle_nd_r, angle_nd_r);
    if (unit_select_7[2]) unit_operands[7] |= scalar_operands(copy_kpi2_16_0, unit_scalar[7]);
    if (unit_select_7[3]) unit_operands[7] |= fixed_operands(copy_p1_2_3, copy_c2_9_1, copy_kneg_2_3[1]);
  end

  // Reciprocal square root: r at 2 (angle, dihedral), rd, rq at 4, 6 (angle) and rs at 2 (bond)
  always_comb begin
    rsqrt_value = '0;
    if (rsqrt_select[0]) rsqrt_value |= unit_scalar[0];
    if (rsqrt_select[1]) rsqrt_value |= angle_dn_r;
    if (rsqrt_select[2]) rsqrt_value |= copy_q_2_1;
    if (rsqrt_select[3]) rsqrt_value |= entry.x;
  end

  // Arctangent: phi at 11 (angle)
  assign atan_tangent = atan_select[0] ? angle_t16_r : '0;

  // Shared normalize: Dn, nd at 3, 14 (angle) and nd at 7 (bond)
  always_comb begin
    normalize_value = '0;
    normalize_sign = 1'b0;
    normalize_exponent = '0;
    if (angle_at[3]) begin
      normalize_value |= 40'(angle_d_r);
      normalize_exponent |= copy_p_2_0.exponent - EXPONENT_BITS'(16);
    end
    if (angle_at[14]) begin
      normalize_value |= magnitude40(41'(angle_delta_r));
      normalize_sign |= angle_delta_r[24];
    end
    if (bond_at[7]) begin
      normalize_value |= magnitude40(41'(bond_delta_r));
      normalize_sign |= !bond_delta_r[24] && bond_delta_r != '0;
    end
  end

  assign normalize_result = scaled(normalized(normalize_value), normalize_sign, normalize_exponent);

  // Shared normalize: ns at 12 (dihedral)
  assign slope_magnitude = dihedral_at[12] ? magnitude40(dihedral_slope_r) : '0;
  assign slope_sign = dihedral_at[12] && dihedral_slope_r[40];
  assign slope_scalar = scaled(normalized(slope_magnitude), slope_sign, '0);

  // Shared fixed16: t16 at 10 (angle) and c16 at 6 (dihedral)
  always_comb begin
    fixed16_value = '0;
    if (angle_at[10]) fixed16_value |= unit_scalar[4];
    if (dihedral_at[6]) fixed16_value |= unit_scalar[0];
  end

  assign fixed16_result = fixed16(fixed16_value);

  // Exponent steps of the dihedral terms, subtracted as the last copy of the shifts loads, so that the
  // subtraction stays off the path into the block shift's register
  assign scale_m = scale_m_r;
  assign scale_n = scale_n_r;

  // Shared block shifts: top at 17 (angle) and 15 (dihedral)
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      shift_terms[index] = '0;
    end
    if (angle_at[17]) begin
      shift_terms[0] |= scaled(unit_scalar[4], unit_scalar[4].sign, QUARTER);
      shift_terms[1] |= scaled(unit_scalar[5], !unit_scalar[5].sign, QUARTER);
      shift_terms[2] |= scaled(unit_scalar[6], !unit_scalar[6].sign, QUARTER);
    end
    if (dihedral_at[15]) begin
      shift_terms[0] |= scaled(unit_scalar[6], !unit_scalar[6].sign, scale_m);
      shift_terms[1] |= scaled(unit_scalar[4], unit_scalar[4].sign, scale_m);
      shift_terms[2] |= scaled(unit_scalar[6], !unit_scalar[6].sign, scale_n);
      shift_terms[3] |= scaled(unit_scalar[5], unit_scalar[5].sign, scale_n);
    end
  end

  // Give block_shifts a constant count. With a count that is a signal, a frontend unrolls its loop up to its
  // unroll limit.
  assign shift_four_terms = dihedral_at[15];
  assign shift_result = shift_four_terms ? block_shifts(shift_terms, 4) : block_shifts(shift_terms, 3);

  // Shared align: coef at 18 (angle) and 16 (dihedral), the same terms from their copies
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      align_terms[index] = '0;
    end
    align_shift = '0;
    if (angle_at[18]) begin
      align_terms[0] |= scaled(copy_ca_17_0, copy_ca_17_0.sign, QUARTER);
      align_terms[1] |= scaled(copy_cb_17_0, !copy_cb_17_0.sign, QUARTER);
      align_terms[2] |= scaled(copy_cc_17_0, !copy_cc_17_0.sign, QUARTER);
      align_shift |= angle_top_r;
    end
    if (dihedral_at[16]) begin
      align_terms[0] |= scaled(copy_sr_15_0, !copy_sr_15_0.sign, scale_m);
      align_terms[1] |= scaled(copy_bm_15_0, copy_bm_15_0.sign, scale_m);
      align_terms[2] |= scaled(copy_sr_15_0, !copy_sr_15_0.sign, scale_n);
      align_terms[3] |= scaled(copy_cn_15_0, copy_cn_15_0.sign, scale_n);
      align_shift |= dihedral_top_r;
    end
  end

  always_comb begin
    align_result.am = aligned(align_terms[0], align_shift.amount[0]);
    align_result.bm = aligned(align_terms[1], align_shift.amount[1]);
    align_result.an = aligned(align_terms[2], align_shift.amount[2]);
    align_result.cn = aligned(align_terms[3], align_shift.amount[3]);
    align_result.exponent = align_shift.exponent;
  end

  // Shared saturate: energy at 20 (angle) and 13 (bond)
  always_comb begin
    energy_mantissa = '0;
    energy_amount = '0;
    if (angle_at[20]) begin
      energy_mantissa |= unit_scalar[7].mantissa;
      energy_amount |= unit_scalar[7].exponent - EXPONENT_BITS'(36);
    end
    if (bond_at[13]) begin
      energy_mantissa |= copy_ciy_e_12_0.mantissa;
      energy_amount |= copy_ciy_e_12_0.exponent - EXPONENT_BITS'(24);
    end
  end

  assign energy_saturated = fixed_saturated(energy_mantissa, energy_amount);

  // Each register below loads through a clock gate of its own, opened by the offsets at which it loads

  // Angle steps
  logic angle_d_r_clk;
  logic angle_dn_r_clk;
  logic angle_larger_r_clk;
  logic angle_t16_r_clk;
  logic angle_delta_r_clk;
  logic angle_nd_r_clk;
  logic angle_top_r_clk;
  logic angle_coef_r_clk;
  logic angle_energy_r_clk;

  bgu_clock_gate u_angle_d_r_gate (
    .clk(clk), .enable(run && angle_at[2]), .test_enable(scan_en), .gated_clk(angle_d_r_clk)
  );
  bgu_clock_gate u_angle_dn_r_gate (
    .clk(clk), .enable(run && angle_at[3]), .test_enable(scan_en), .gated_clk(angle_dn_r_clk)
  );
  bgu_clock_gate u_angle_larger_r_gate (
    .clk(clk), .enable(run && angle_at[4]), .test_enable(scan_en), .gated_clk(angle_larger_r_clk)
  );
  bgu_clock_gate u_angle_t16_r_gate (
    .clk(clk), .enable(run && angle_at[10]), .test_enable(scan_en), .gated_clk(angle_t16_r_clk)
  );
  bgu_clock_gate u_angle_delta_r_gate (
    .clk(clk), .enable(run && angle_at[13]), .test_enable(scan_en), .gated_clk(angle_delta_r_clk)
  );
  bgu_clock_gate u_angle_nd_r_gate (
    .clk(clk), .enable(run && angle_at[14]), .test_enable(scan_en), .gated_clk(angle_nd_r_clk)
  );
  bgu_clock_gate u_angle_top_r_gate (
    .clk(clk), .enable(run && angle_at[17]), .test_enable(scan_en), .gated_clk(angle_top_r_clk)
  );
  bgu_clock_gate u_angle_coef_r_gate (
    .clk(clk), .enable(run && angle_at[18]), .test_enable(scan_en), .gated_clk(angle_coef_r_clk)
  );
  bgu_clock_gate u_angle_energy_r_gate (
    .clk(clk), .enable(run && angle_at[20]), .test_enable(scan_en), .gated_clk(angle_energy_r_clk)
  );

  // D = P - Q, at least P 2^-14
  always_ff @(posedge angle_d_r_clk) begin
    angle_d_r <= sine_residue(unit_scalar[0], unit_scalar[1]);
  end

  always_ff @(posedge angle_dn_r_clk) begin
    angle_dn_r <= normalize_result;
  end

  // Sine at least |cosine|
  always_ff @(posedge angle_larger_r_clk) begin
    angle_larger_r <= sine_larger(angle_dn_r, copy_q_2_0);
  end

  always_ff @(posedge angle_t16_r_clk) begin
    angle_t16_r <= fixed16_result;
  end

  // Theta less 64 theta0
  always_ff @(posedge angle_delta_r_clk) begin
    angle_delta_r <= angle_deviation(atan_result, copy_larger_7_1, copy_zneg_2_3, copy_p1_2_3);
  end

  always_ff @(posedge angle_nd_r_clk) begin
    angle_nd_r <= normalize_result;
  end

  always_ff @(posedge angle_top_r_clk) begin
    angle_top_r <= shift_result;
  end

  always_ff @(posedge angle_coef_r_clk) begin
    angle_coef_r <= '{c: align_result.an, b: align_result.bm, a: align_result.am, exponent: align_result.exponent};
  end

  always_ff @(posedge angle_energy_r_clk) begin
    angle_energy_r <= energy_saturated;
  end

  // Dihedral steps
  logic dihedral_c16_r_clk;
  logic dihedral_slope_r_clk;
  logic dihedral_ns_r_clk;
  logic dihedral_top_r_clk;
  logic dihedral_coef_r_clk;
  logic dihedral_esum_r_clk;
  logic dihedral_energy_r_clk;

  bgu_clock_gate u_dihedral_c16_r_gate (
    .clk(clk), .enable(run && dihedral_at[6]), .test_enable(scan_en), .gated_clk(dihedral_c16_r_clk)
  );
  bgu_clock_gate u_dihedral_slope_r_gate (
    .clk(clk), .enable(run && dihedral_at[11]), .test_enable(scan_en), .gated_clk(dihedral_slope_r_clk)
  );
  bgu_clock_gate u_dihedral_ns_r_gate (
    .clk(clk), .enable(run && dihedral_at[12]), .test_enable(scan_en), .gated_clk(dihedral_ns_r_clk)
  );
  bgu_clock_gate u_dihedral_top_r_gate (
    .clk(clk), .enable(run && dihedral_at[15]), .test_enable(scan_en), .gated_clk(dihedral_top_r_clk)
  );
  bgu_clock_gate u_dihedral_coef_r_gate (
    .clk(clk), .enable(run && dihedral_at[16]), .test_enable(scan_en), .gated_clk(dihedral_coef_r_clk)
  );
  bgu_clock_gate u_dihedral_esum_r_gate (
    .clk(clk), .enable(run && dihedral_at[17]), .test_enable(scan_en), .gated_clk(dihedral_esum_r_clk)
  );
  bgu_clock_gate u_dihedral_energy_r_gate (
    .clk(clk), .enable(run && dihedral_at[18]), .test_enable(scan_en), .gated_clk(dihedral_energy_r_clk)
  );

  always_ff @(posedge dihedral_c16_r_clk) begin
    dihedral_c16_r <= fixed16_result;
  end

  // dE/dc
  always_ff @(posedge dihedral_slope_r_clk) begin
    dihedral_slope_r <= series_slope(signed_k(copy_p0_2_2, copy_kneg_2_2[0]), signed_k(copy_p2_2_2, copy_kneg_2_2[2]),
                                     copy_k2c_10_0, unit_signed[3]);
  end

  always_ff @(posedge dihedral_ns_r_clk) begin
    dihedral_ns_r <= slope_scalar;
  end

  always_ff @(posedge dihedral_top_r_clk) begin
    dihedral_top_r <= shift_result;
  end

  always_ff @(posedge dihedral_coef_r_clk) begin
    dihedral_coef_r <= align_result;
  end

  // Energy less 4 k3 c3
  always_ff @(posedge dihedral_esum_r_clk) begin
    dihedral_esum_r <= series_partial(signed_k(copy_p0_2_4, copy_kneg_2_4[0]), signed_k(copy_p2_2_4, copy_kneg_2_4[2]),
                                      unit_signed[4], unit_signed[5], copy_k2c2_16_0);
  end

  always_ff @(posedge dihedral_energy_r_clk) begin
    dihedral_energy_r <= series_energy(dihedral_esum_r, copy_k3c3_17_0);
  end

  // Bond steps
  logic bond_delta_r_clk;
  logic bond_nd_r_clk;
  logic bond_coef_r_clk;
  logic bond_energy_r_clk;

  bgu_clock_gate u_bond_delta_r_gate (
    .clk(clk), .enable(run && bond_at[6]), .test_enable(scan_en), .gated_clk(bond_delta_r_clk)
  );
  bgu_clock_gate u_bond_nd_r_gate (
    .clk(clk), .enable(run && bond_at[7]), .test_enable(scan_en), .gated_clk(bond_nd_r_clk)
  );
  bgu_clock_gate u_bond_coef_r_gate (
    .clk(clk), .enable(run && bond_at[11]), .test_enable(scan_en), .gated_clk(bond_coef_r_clk)
  );
  bgu_clock_gate u_bond_energy_r_gate (
    .clk(clk), .enable(run && bond_at[13]), .test_enable(scan_en), .gated_clk(bond_energy_r_clk)
  );

  // |r| less 16 r0
  always_ff @(posedge bond_delta_r_clk) begin
    bond_delta_r <= bond_deviation(unit_result[0], copy_p1_2_1);
  end

  always_ff @(posedge bond_nd_r_clk) begin
    bond_nd_r <= normalize_result;
  end

  always_ff @(posedge bond_coef_r_clk) begin
    bond_coef_r <= bond_block(copy_g_ix_10_0);
  end

  always_ff @(posedge bond_energy_r_clk) begin
    bond_energy_r <= energy_saturated;
  end

  // Entry field copies, loaded every third offset from 2
  logic copy_k_2_0_clk;
  logic copy_k_2_1_clk;
  logic copy_k_2_2_clk;
  logic copy_k_2_3_clk;

  bgu_clock_gate u_copy_k_2_0_gate (
    .clk(clk), .enable(run && (bond_at[2] || angle_at[2])), .test_enable(scan_en), .gated_clk(copy_k_2_0_clk)
  );
  bgu_clock_gate u_copy_k_2_1_gate (
    .clk(clk), .enable(run && (bond_at[5] || angle_at[5])), .test_enable(scan_en), .gated_clk(copy_k_2_1_clk)
  );
  bgu_clock_gate u_copy_k_2_2_gate (
    .clk(clk), .enable(run && (bond_at[8] || angle_at[8])), .test_enable(scan_en), .gated_clk(copy_k_2_2_clk)
  );
  bgu_clock_gate u_copy_k_2_3_gate (
    .clk(clk), .enable(run && (bond_at[11] || angle_at[11])), .test_enable(scan_en), .gated_clk(copy_k_2_3_clk)
  );

  always_ff @(posedge copy_k_2_0_clk) copy_k_2_0 <= entry.k;
  always_ff @(posedge copy_k_2_1_clk) copy_k_2_1 <= copy_k_2_0;
  always_ff @(posedge copy_k_2_2_clk) copy_k_2_2 <= copy_k_2_1;
  always_ff @(posedge copy_k_2_3_clk) copy_k_2_3 <= copy_k_2_2;

  logic copy_p1_2_0_clk;
  logic copy_p1_2_1_clk;
  logic copy_p1_2_2_clk;
  logic copy_p1_2_3_clk;

  bgu_clock_gate u_copy_p1_2_0_gate (
    .clk(clk), .enable(run && any_at[2]), .test_enable(scan_en), .gated_clk(copy_p1_2_0_clk)
  );
  bgu_clock_gate u_copy_p1_2_1_gate (
    .clk(clk), .enable(run && any_at[5]), .test_enable(scan_en), .gated_clk(copy_p1_2_1_clk)
  );
  bgu_clock_gate u_copy_p1_2_2_gate (
    .clk(clk), .enable(run && any_at[8]), .test_enable(scan_en), .gated_clk(copy_p1_2_2_clk)
  );
  bgu_clock_gate u_copy_p1_2_3_gate (
    .clk(clk), .enable(run && any_at[11]), .test_enable(scan_en), .gated_clk(copy_p1_2_3_clk)
  );

  always_ff @(posedge copy_p1_2_0_clk) copy_p1_2_0 <= entry.param[31:16];
  always_ff @(posedge copy_p1_2_1_clk) copy_p1_2_1 <= copy_p1_2_0;
  always_ff @(posedge copy_p1_2_2_clk) copy_p1_2_2 <= copy_p1_2_1;
  always_ff @(posedge copy_p1_2_3_clk) copy_p1_2_3 <= copy_p1_2_2;

  logic copy_x_2_0_clk;
  logic copy_x_2_1_clk;
  logic copy_y_2_0_clk;
  logic copy_y_2_1_clk;
  logic copy_z_2_0_clk;
  logic copy_z_2_1_clk;

  bgu_clock_gate u_copy_x_2_0_gate (
    .clk(clk), .enable(run && any_at[2]), .test_enable(scan_en), .gated_clk(copy_x_2_0_clk)
  );
  bgu_clock_gate u_copy_x_2_1_gate (
    .clk(clk), .enable(run && any_at[5]), .test_enable(scan_en), .gated_clk(copy_x_2_1_clk)
  );
  bgu_clock_gate u_copy_y_2_0_gate (
    .clk(clk), .enable(run && front_at[2]), .test_enable(scan_en), .gated_clk(copy_y_2_0_clk)
  );
  bgu_clock_gate u_copy_y_2_1_gate (
    .clk(clk), .enable(run && front_at[5]), .test_enable(scan_en), .gated_clk(copy_y_2_1_clk)
  );
  bgu_clock_gate u_copy_z_2_0_gate (
    .clk(clk), .enable(run && front_at[2]), .test_enable(scan_en), .gated_clk(copy_z_2_0_clk)
  );
  bgu_clock_gate u_copy_z_2_1_gate (
    .clk(clk), .enable(run && front_at[5]), .test_enable(scan_en), .gated_clk(copy_z_2_1_clk)
  );

  always_ff @(posedge copy_x_2_0_clk) copy_x_2_0 <= entry.x;
  always_ff @(posedge copy_x_2_1_clk) copy_x_2_1 <= copy_x_2_0;
  always_ff @(posedge copy_y_2_0_clk) copy_y_2_0 <= entry.y;
  always_ff @(posedge copy_y_2_1_clk) copy_y_2_1 <= copy_y_2_0;
  always_ff @(posedge copy_z_2_0_clk) copy_z_2_0 <= entry.z;
  always_ff @(posedge copy_z_2_1_clk) copy_z_2_1 <= copy_z_2_0;

  logic copy_zneg_2_0_clk;
  logic copy_zneg_2_1_clk;
  logic copy_zneg_2_2_clk;
  logic copy_zneg_2_3_clk;
  logic copy_zneg_2_4_clk;

  bgu_clock_gate u_copy_zneg_2_0_gate (
    .clk(clk), .enable(run && front_at[2]), .test_enable(scan_en), .gated_clk(copy_zneg_2_0_clk)
  );
  bgu_clock_gate u_copy_zneg_2_1_gate (
    .clk(clk), .enable(run && front_at[5]), .test_enable(scan_en), .gated_clk(copy_zneg_2_1_clk)
  );
  bgu_clock_gate u_copy_zneg_2_2_gate (
    .clk(clk), .enable(run && front_at[8]), .test_enable(scan_en), .gated_clk(copy_zneg_2_2_clk)
  );
  bgu_clock_gate u_copy_zneg_2_3_gate (
    .clk(clk), .enable(run && front_at[11]), .test_enable(scan_en), .gated_clk(copy_zneg_2_3_clk)
  );
  bgu_clock_gate u_copy_zneg_2_4_gate (
    .clk(clk), .enable(run && front_at[14]), .test_enable(scan_en), .gated_clk(copy_zneg_2_4_clk)
  );

  always_ff @(posedge copy_zneg_2_0_clk) copy_zneg_2_0 <= entry.z.sign;
  always_ff @(posedge copy_zneg_2_1_clk) copy_zneg_2_1 <= copy_zneg_2_0;
  always_ff @(posedge copy_zneg_2_2_clk) copy_zneg_2_2 <= copy_zneg_2_1;
  always_ff @(posedge copy_zneg_2_3_clk) copy_zneg_2_3 <= copy_zneg_2_2;
  always_ff @(posedge copy_zneg_2_4_clk) copy_zneg_2_4 <= copy_zneg_2_3;

  // Dihedral parameter fields, signs and normal shifts
  logic copy_kneg_2_0_clk;
  logic copy_kneg_2_1_clk;
  logic copy_kneg_2_2_clk;
  logic copy_kneg_2_3_clk;
  logic copy_kneg_2_4_clk;
  logic copy_p0_2_0_clk;
  logic copy_p0_2_1_clk;
  logic copy_p0_2_2_clk;
  logic copy_p0_2_3_clk;
  logic copy_p0_2_4_clk;
  logic copy_p2_2_0_clk;
  logic copy_p2_2_1_clk;
  logic copy_p2_2_2_clk;
  logic copy_p2_2_3_clk;
  logic copy_p2_2_4_clk;
  logic copy_shift_m_2_0_clk;
  logic copy_shift_m_2_1_clk;
  logic copy_shift_m_2_2_clk;
  logic copy_shift_m_2_3_clk;
  logic copy_shift_m_2_4_clk;
  logic copy_shift_n_2_0_clk;
  logic copy_shift_n_2_1_clk;
  logic copy_shift_n_2_2_clk;
  logic copy_shift_n_2_3_clk;
  logic copy_shift_n_2_4_clk;

  bgu_clock_gate u_copy_kneg_2_0_gate (
    .clk(clk), .enable(run && dihedral_at[2]), .test_enable(scan_en), .gated_clk(copy_kneg_2_0_clk)
  );
  bgu_clock_gate u_copy_kneg_2_1_gate (
    .clk(clk), .enable(run && dihedral_at[5]), .test_enable(scan_en), .gated_clk(copy_kneg_2_1_clk)
  );
  bgu_clock_gate u_copy_kneg_2_2_gate (
    .clk(clk), .enable(run && dihedral_at[8]), .test_enable(scan_en), .gated_clk(copy_kneg_2_2_clk)
  );
  bgu_clock_gate u_copy_kneg_2_3_gate (
    .clk(clk), .enable(run && dihedral_at[11]), .test_enable(scan_en), .gated_clk(copy_kneg_2_3_clk)
  );
  bgu_clock_gate u_copy_kneg_2_4_gate (
    .clk(clk), .enable(run && dihedral_at[14]), .test_enable(scan_en), .gated_clk(copy_kneg_2_4_clk)
  );
  bgu_clock_gate u_copy_p0_2_0_gate (
    .clk(clk), .enable(run && dihedral_at[2]), .test_enable(scan_en), .gated_clk(copy_p0_2_0_clk)
  );
  bgu_clock_gate u_copy_p0_2_1_gate (
    .clk(clk), .enable(run && dihedral_at[5]), .test_enable(scan_en), .gated_clk(copy_p0_2_1_clk)
  );
  bgu_clock_gate u_copy_p0_2_2_gate (
    .clk(clk), .enable(run && dihedral_at[8]), .test_enable(scan_en), .gated_clk(copy_p0_2_2_clk)
  );
  bgu_clock_gate u_copy_p0_2_3_gate (
    .clk(clk), .enable(run && dihedral_at[11]), .test_enable(scan_en), .gated_clk(copy_p0_2_3_clk)
  );
  bgu_clock_gate u_copy_p0_2_4_gate (
    .clk(clk), .enable(run && dihedral_at[14]), .test_enable(scan_en), .gated_clk(copy_p0_2_4_clk)
  );
  bgu_clock_gate u_copy_p2_2_0_gate (
    .clk(clk), .enable(run && dihedral_at[2]), .test_enable(scan_en), .gated_clk(copy_p2_2_0_clk)
  );
  bgu_clock_gate u_copy_p2_2_1_gate (
    .clk(clk), .enable(run && dihedral_at[5]), .test_enable(scan_en), .gated_clk(copy_p2_2_1_clk)
  );
  bgu_clock_gate u_copy_p2_2_2_gate (
    .clk(clk), .enable(run && dihedral_at[8]), .test_enable(scan_en), .gated_clk(copy_p2_2_2_clk)
  );
  bgu_clock_gate u_copy_p2_2_3_gate (
    .clk(clk), .enable(run && dihedral_at[11]), .test_enable(scan_en), .gated_clk(copy_p2_2_3_clk)
  );
  bgu_clock_gate u_copy_p2_2_4_gate (
    .clk(clk), .enable(run && dihedral_at[14]), .test_enable(scan_en), .gated_clk(copy_p2_2_4_clk)
  );
  bgu_clock_gate u_copy_shift_m_2_0_gate (
    .clk(clk), .enable(run && dihedral_at[2]), .test_enable(scan_en), .gated_clk(copy_shift_m_2_0_clk)
  );
  bgu_clock_gate u_copy_shift_m_2_1_gate (
    .clk(clk), .enable(run && dihedral_at[5]), .test_enable(scan_en), .gated_clk(copy_shift_m_2_1_clk)
  );
  bgu_clock_gate u_copy_shift_m_2_2_gate (
    .clk(clk), .enable(run && dihedral_at[8]), .test_enable(scan_en), .gated_clk(copy_shift_m_2_2_clk)
  );
  bgu_clock_gate u_copy_shift_m_2_3_gate (
    .clk(clk), .enable(run && dihedral_at[11]), .test_enable(scan_en), .gated_clk(copy_shift_m_2_3_clk)
  );
  bgu_clock_gate u_copy_shift_m_2_4_gate (
    .clk(clk), .enable(run && dihedral_at[14]), .test_enable(scan_en), .gated_clk(copy_shift_m_2_4_clk)
  );
  bgu_clock_gate u_copy_shift_n_2_0_gate (
    .clk(clk), .enable(run && dihedral_at[2]), .test_enable(scan_en), .gated_clk(copy_shift_n_2_0_clk)
  );
  bgu_clock_gate u_copy_shift_n_2_1_gate (
    .clk(clk), .enable(run && dihedral_at[5]), .test_enable(scan_en), .gated_clk(copy_shift_n_2_1_clk)
  );
  bgu_clock_gate u_copy_shift_n_2_2_gate (
    .clk(clk), .enable(run && dihedral_at[8]), .test_enable(scan_en), .gated_clk(copy_shift_n_2_2_clk)
  );
  bgu_clock_gate u_copy_shift_n_2_3_gate (
    .clk(clk), .enable(run && dihedral_at[11]), .test_enable(scan_en), .gated_clk(copy_shift_n_2_3_clk)
  );
  bgu_clock_gate u_copy_shift_n_2_4_gate (
    .clk(clk), .enable(run && dihedral_at[14]), .test_enable(scan_en), .gated_clk(copy_shift_n_2_4_clk)
  );

  always_ff @(posedge copy_kneg_2_0_clk) copy_kneg_2_0 <= entry.k_negative;
  always_ff @(posedge copy_kneg_2_1_clk) copy_kneg_2_1 <= copy_kneg_2_0;
  always_ff @(posedge copy_kneg_2_2_clk) copy_kneg_2_2 <= copy_kneg_2_1;
  always_ff @(posedge copy_kneg_2_3_clk) copy_kneg_2_3 <= copy_kneg_2_2;
  always_ff @(posedge copy_kneg_2_4_clk) copy_kneg_2_4 <= copy_kneg_2_3;

  always_ff @(posedge copy_p0_2_0_clk) copy_p0_2_0 <= entry.param[15:0];
  always_ff @(posedge copy_p0_2_1_clk) copy_p0_2_1 <= copy_p0_2_0;
  always_ff @(posedge copy_p0_2_2_clk) copy_p0_2_2 <= copy_p0_2_1;
  always_ff @(posedge copy_p0_2_3_clk) copy_p0_2_3 <= copy_p0_2_2;
  always_ff @(posedge copy_p0_2_4_clk) copy_p0_2_4 <= copy_p0_2_3;

  always_ff @(posedge copy_p2_2_0_clk) copy_p2_2_0 <= entry.param[47:32];
  always_ff @(posedge copy_p2_2_1_clk) copy_p2_2_1 <= copy_p2_2_0;
  always_ff @(posedge copy_p2_2_2_clk) copy_p2_2_2 <= copy_p2_2_1;
  always_ff @(posedge copy_p2_2_3_clk) copy_p2_2_3 <= copy_p2_2_2;
  always_ff @(posedge copy_p2_2_4_clk) copy_p2_2_4 <= copy_p2_2_3;

  always_ff @(posedge copy_shift_m_2_0_clk) copy_shift_m_2_0 <= entry.shift_m;
  always_ff @(posedge copy_shift_m_2_1_clk) copy_shift_m_2_1 <= copy_shift_m_2_0;
  always_ff @(posedge copy_shift_m_2_2_clk) copy_shift_m_2_2 <= copy_shift_m_2_1;
  always_ff @(posedge copy_shift_m_2_3_clk) copy_shift_m_2_3 <= copy_shift_m_2_2;
  always_ff @(posedge copy_shift_m_2_4_clk) scale_m_r <= QUARTER - EXPONENT_BITS'(copy_shift_m_2_3);

  always_ff @(posedge copy_shift_n_2_0_clk) copy_shift_n_2_0 <= entry.shift_n;
  always_ff @(posedge copy_shift_n_2_1_clk) copy_shift_n_2_1 <= copy_shift_n_2_0;
  always_ff @(posedge copy_shift_n_2_2_clk) copy_shift_n_2_2 <= copy_shift_n_2_1;
  always_ff @(posedge copy_shift_n_2_3_clk) copy_shift_n_2_3 <= copy_shift_n_2_2;
  always_ff @(posedge copy_shift_n_2_4_clk) scale_n_r <= QUARTER - EXPONENT_BITS'(copy_shift_n_2_3);

  // Result copies of the cosine front and the angle's first steps
  logic copy_p_2_0_clk;
  logic copy_q_2_0_clk;
  logic copy_q_2_1_clk;
  logic copy_r_rs_4_0_clk;
  logic copy_r_rs_4_1_clk;
  logic copy_r_rs_4_2_clk;
  logic copy_cos_6_0_clk;
  logic copy_cos_6_1_clk;
  logic copy_rd_6_0_clk;
  logic copy_kpi_7_0_clk;
  logic copy_krs_r2_7_0_clk;
  logic copy_larger_7_0_clk;
  logic copy_larger_7_1_clk;
  logic copy_iy_9_0_clk;
  logic copy_g_ix_10_0_clk;
  logic copy_krs_11_0_clk;
  logic copy_ciy_e_12_0_clk;
  logic copy_hr_13_0_clk;

  bgu_clock_gate u_copy_p_2_0_gate (
    .clk(clk), .enable(run && angle_at[2]), .test_enable(scan_en), .gated_clk(copy_p_2_0_clk)
  );
  bgu_clock_gate u_copy_q_2_0_gate (
    .clk(clk), .enable(run && angle_at[2]), .test_enable(scan_en), .gated_clk(copy_q_2_0_clk)
  );
  bgu_clock_gate u_copy_q_2_1_gate (
    .clk(clk), .enable(run && angle_at[5]), .test_enable(scan_en), .gated_clk(copy_q_2_1_clk)
  );
  bgu_clock_gate u_copy_r_rs_4_0_gate (
    .clk(clk), .enable(run && any_at[4]), .test_enable(scan_en), .gated_clk(copy_r_rs_4_0_clk)
  );
  bgu_clock_gate u_copy_r_rs_4_1_gate (
    .clk(clk), .enable(run && any_at[7]), .test_enable(scan_en), .gated_clk(copy_r_rs_4_1_clk)
  );
  bgu_clock_gate u_copy_r_rs_4_2_gate (
    .clk(clk), .enable(run && any_at[10]), .test_enable(scan_en), .gated_clk(copy_r_rs_4_2_clk)
  );
  bgu_clock_gate u_copy_cos_6_0_gate (
    .clk(clk), .enable(run && front_at[6]), .test_enable(scan_en), .gated_clk(copy_cos_6_0_clk)
  );
  bgu_clock_gate u_copy_cos_6_1_gate (
    .clk(clk), .enable(run && front_at[9]), .test_enable(scan_en), .gated_clk(copy_cos_6_1_clk)
  );
  bgu_clock_gate u_copy_rd_6_0_gate (
    .clk(clk), .enable(run && angle_at[6]), .test_enable(scan_en), .gated_clk(copy_rd_6_0_clk)
  );
  bgu_clock_gate u_copy_kpi_7_0_gate (
    .clk(clk), .enable(run && angle_at[7]), .test_enable(scan_en), .gated_clk(copy_kpi_7_0_clk)
  );
  bgu_clock_gate u_copy_krs_r2_7_0_gate (
    .clk(clk), .enable(run && any_at[7]), .test_enable(scan_en), .gated_clk(copy_krs_r2_7_0_clk)
  );
  bgu_clock_gate u_copy_larger_7_0_gate (
    .clk(clk), .enable(run && angle_at[7]), .test_enable(scan_en), .gated_clk(copy_larger_7_0_clk)
  );
  bgu_clock_gate u_copy_larger_7_1_gate (
    .clk(clk), .enable(run && angle_at[10]), .test_enable(scan_en), .gated_clk(copy_larger_7_1_clk)
  );
  bgu_clock_gate u_copy_iy_9_0_gate (
    .clk(clk), .enable(run && front_at[9]), .test_enable(scan_en), .gated_clk(copy_iy_9_0_clk)
  );
  bgu_clock_gate u_copy_g_ix_10_0_gate (
    .clk(clk), .enable(run && any_at[10]), .test_enable(scan_en), .gated_clk(copy_g_ix_10_0_clk)
  );
  bgu_clock_gate u_copy_krs_11_0_gate (
    .clk(clk), .enable(run && angle_at[11]), .test_enable(scan_en), .gated_clk(copy_krs_11_0_clk)
  );
  bgu_clock_gate u_copy_ciy_e_12_0_gate (
    .clk(clk), .enable(run && any_at[12]), .test_enable(scan_en), .gated_clk(copy_ciy_e_12_0_clk)
  );
  bgu_clock_gate u_copy_hr_13_0_gate (
    .clk(clk), .enable(run && angle_at[13]), .test_enable(scan_en), .gated_clk(copy_hr_13_0_clk)
  );

  always_ff @(posedge copy_p_2_0_clk) copy_p_2_0 <= unit_scalar[0];
  always_ff @(posedge copy_q_2_0_clk) copy_q_2_0 <= unit_scalar[1];
  always_ff @(posedge copy_q_2_1_clk) copy_q_2_1 <= copy_q_2_0;
  always_ff @(posedge copy_r_rs_4_0_clk) copy_r_rs_4_0 <= rsqrt_result;
  always_ff @(posedge copy_r_rs_4_1_clk) copy_r_rs_4_1 <= copy_r_rs_4_0;
  always_ff @(posedge copy_r_rs_4_2_clk) copy_r_rs_4_2 <= copy_r_rs_4_1;
  always_ff @(posedge copy_cos_6_0_clk) copy_cos_6_0 <= unit_scalar[0];
  always_ff @(posedge copy_cos_6_1_clk) copy_cos_6_1 <= copy_cos_6_0;
  always_ff @(posedge copy_rd_6_0_clk) copy_rd_6_0 <= rsqrt_result;
  always_ff @(posedge copy_kpi_7_0_clk) copy_kpi_7_0 <= unit_scalar[1];
  always_ff @(posedge copy_krs_r2_7_0_clk) copy_krs_r2_7_0 <= unit_scalar[0];
  always_ff @(posedge copy_larger_7_0_clk) copy_larger_7_0 <= angle_larger_r;
  always_ff @(posedge copy_larger_7_1_clk) copy_larger_7_1 <= copy_larger_7_0;
  always_ff @(posedge copy_iy_9_0_clk) copy_iy_9_0 <= unit_scalar[1];
  always_ff @(posedge copy_g_ix_10_0_clk) copy_g_ix_10_0 <= unit_scalar[3];
  always_ff @(posedge copy_krs_11_0_clk) copy_krs_11_0 <= unit_scalar[3];
  always_ff @(posedge copy_ciy_e_12_0_clk) copy_ciy_e_12_0 <= unit_scalar[3];
  always_ff @(posedge copy_hr_13_0_clk) copy_hr_13_0 <= unit_scalar[6];

  // Result copies of the dihedral's cosine powers and series
  logic copy_c16_9_0_clk;
  logic copy_c16_9_1_clk;
  logic copy_c2_9_0_clk;
  logic copy_c2_9_1_clk;
  logic copy_k2c_10_0_clk;
  logic copy_c3_13_0_clk;
  logic copy_k2c2_16_0_clk;
  logic copy_k3c3_17_0_clk;

  bgu_clock_gate u_copy_c16_9_0_gate (
    .clk(clk), .enable(run && dihedral_at[9]), .test_enable(scan_en), .gated_clk(copy_c16_9_0_clk)
  );
  bgu_clock_gate u_copy_c16_9_1_gate (
    .clk(clk), .enable(run && dihedral_at[12]), .test_enable(scan_en), .gated_clk(copy_c16_9_1_clk)
  );
  bgu_clock_gate u_copy_c2_9_0_gate (
    .clk(clk), .enable(run && dihedral_at[9]), .test_enable(scan_en), .gated_clk(copy_c2_9_0_clk)
  );
  bgu_clock_gate u_copy_c2_9_1_gate (
    .clk(clk), .enable(run && dihedral_at[12]), .test_enable(scan_en), .gated_clk(copy_c2_9_1_clk)
  );
  bgu_clock_gate u_copy_k2c_10_0_gate (
    .clk(clk), .enable(run && dihedral_at[10]), .test_enable(scan_en), .gated_clk(copy_k2c_10_0_clk)
  );
  bgu_clock_gate u_copy_c3_13_0_gate (
    .clk(clk), .enable(run && dihedral_at[13]), .test_enable(scan_en), .gated_clk(copy_c3_13_0_clk)
  );
  bgu_clock_gate u_copy_k2c2_16_0_gate (
    .clk(clk), .enable(run && dihedral_at[16]), .test_enable(scan_en), .gated_clk(copy_k2c2_16_0_clk)
  );
  bgu_clock_gate u_copy_k3c3_17_0_gate (
    .clk(clk), .enable(run && dihedral_at[17]), .test_enable(scan_en), .gated_clk(copy_k3c3_17_0_clk)
  );

  always_ff @(posedge copy_c16_9_0_clk) copy_c16_9_0 <= dihedral_c16_r;
  always_ff @(posedge copy_c16_9_1_clk) copy_c16_9_1 <= copy_c16_9_0;
  always_ff @(posedge copy_c2_9_0_clk) copy_c2_9_0 <= unit_result[2].product[31:16];
  always_ff @(posedge copy_c2_9_1_clk) copy_c2_9_1 <= copy_c2_9_0;
  always_ff @(posedge copy_k2c_10_0_clk) copy_k2c_10_0 <= unit_signed[4];
  always_ff @(posedge copy_c3_13_0_clk) copy_c3_13_0 <= unit_result[6].product[31:16];
  always_ff @(posedge copy_k2c2_16_0_clk) copy_k2c2_16_0 <= unit_signed[7];
  always_ff @(posedge copy_k3c3_17_0_clk) copy_k3c3_17_0 <= unit_signed[6];

  // Result copies of the coefficient blocks
  logic copy_bm_15_0_clk;
  logic copy_cn_15_0_clk;
  logic copy_sr_15_0_clk;
  logic copy_kpi2_16_0_clk;
  logic copy_ca_17_0_clk;
  logic copy_cb_17_0_clk;
  logic copy_cc_17_0_clk;

  bgu_clock_gate u_copy_bm_15_0_gate (
    .clk(clk), .enable(run && dihedral_at[15]), .test_enable(scan_en), .gated_clk(copy_bm_15_0_clk)
  );
  bgu_clock_gate u_copy_cn_15_0_gate (
    .clk(clk), .enable(run && dihedral_at[15]), .test_enable(scan_en), .gated_clk(copy_cn_15_0_clk)
  );
  bgu_clock_gate u_copy_sr_15_0_gate (
    .clk(clk), .enable(run && dihedral_at[15]), .test_enable(scan_en), .gated_clk(copy_sr_15_0_clk)
  );
  bgu_clock_gate u_copy_kpi2_16_0_gate (
    .clk(clk), .enable(run && angle_at[16]), .test_enable(scan_en), .gated_clk(copy_kpi2_16_0_clk)
  );
  bgu_clock_gate u_copy_ca_17_0_gate (
    .clk(clk), .enable(run && angle_at[17]), .test_enable(scan_en), .gated_clk(copy_ca_17_0_clk)
  );
  bgu_clock_gate u_copy_cb_17_0_gate (
    .clk(clk), .enable(run && angle_at[17]), .test_enable(scan_en), .gated_clk(copy_cb_17_0_clk)
  );
  bgu_clock_gate u_copy_cc_17_0_gate (
    .clk(clk), .enable(run && angle_at[17]), .test_enable(scan_en), .gated_clk(copy_cc_17_0_clk)
  );

  always_ff @(posedge copy_bm_15_0_clk) copy_bm_15_0 <= unit_scalar[4];
  always_ff @(posedge copy_cn_15_0_clk) copy_cn_15_0 <= unit_scalar[5];
  always_ff @(posedge copy_sr_15_0_clk) copy_sr_15_0 <= unit_scalar[6];
  always_ff @(posedge copy_kpi2_16_0_clk) copy_kpi2_16_0 <= unit_scalar[7];
  always_ff @(posedge copy_ca_17_0_clk) copy_ca_17_0 <= unit_scalar[4];
  always_ff @(posedge copy_cb_17_0_clk) copy_cb_17_0 <= unit_scalar[5];
  always_ff @(posedge copy_cc_17_0_clk) copy_cc_17_0 <= unit_scalar[6];

  // Outputs, each held for three cycles from the offset after its step
  assign bond_coef = bond_coef_r;
  assign bond_energy = bond_energy_r;
  assign angle_coef = angle_coef_r;
  assign angle_energy = angle_energy_r;
  assign dihedral_coef = dihedral_coef_r;
  assign dihedral_energy = dihedral_energy_r;

  // Check the package's coefficient latencies against this schedule
  if (BOND_COEF != 12) begin : g_bond_offsets
    $error("BOND_COEF does not match the function unit schedule");
  end
  if (ANGLE_COEF != 19) begin : g_angle_offsets
    $error("ANGLE_COEF does not match the function unit schedule");
  end
  if (DIHEDRAL_COEF != 17) begin : g_dihedral_offsets
    $error("DIHEDRAL_COEF does not match the function unit schedule");
  end

endmodule
