// Compute core types and arithmetic steps

package bgu_compute_pkg;

  localparam int EXPONENT_BITS = 10;

  // Function unit scalar: (-1)^sign * mantissa * 2^exponent, mantissa bit 15 set or zero
  typedef struct packed {
    logic sign;
    logic [15:0] mantissa;
    logic signed [EXPONENT_BITS-1:0] exponent;
  } scalar_t;

  typedef logic signed [15:0] operand_t;

  typedef struct packed {
    operand_t z;
    operand_t y;
    operand_t x;
  } vector_t;

  // Exact vector-unit result, three components
  typedef logic signed [33:0] exact_t [3];

  // What a pair slot makes of its two columns: dot products, their sum or difference, and for slot 0 the
  // sum with slot 1 (quad) or with its own last result (accumulate)
  typedef struct packed {
    logic dot;
    logic subtract;
    logic quad;
    logic accumulate;
  } slot_mode_t;

  localparam logic [1:0] TYPE_BOND = 2'd0;
  localparam logic [1:0] TYPE_ANGLE = 2'd1;
  localparam logic [1:0] TYPE_DIHEDRAL = 2'd2;

  // Term slots and function unit queue
  // On the top-level workload run at commit 4319f6f (0.7860 terms per cycle),
  // 10 slots gave 0.7822, 9 gave 0.7768 and a queue of 2 gave 0.7015. The
  // queue pointers wrap, so its depth must be a power of two.
  localparam int SLOTS = 11;
  localparam int SLOT_BITS = 4;
  localparam int QUEUE_DEPTH = 4;

  // Function unit inputs: normalized dot products and the parameter fields of the type. A dihedral's param
  // holds |k3|, |k2|, |k1| and k_negative their signs, so that no multiplier operand needs a negation.
  typedef struct packed {
    logic [1:0] term_type;
    logic [SLOT_BITS-1:0] slot;
    scalar_t x;
    scalar_t y;
    scalar_t z;
    scalar_t k;
    logic [47:0] param;
    logic [2:0] k_negative;
    logic [5:0] shift_m;
    logic [5:0] shift_n;
  } fu_input_t;

  // Function unit latencies: coefficients are valid from COEF to COEF + 2 after entry, energies from
  // COEF + 2 to COEF + 4, because entries are three cycles apart
  localparam int BOND_COEF = 12;
  localparam int ANGLE_COEF = 19;
  localparam int DIHEDRAL_COEF = 17;

  // 16x16 unit result: the product, its sign, and the exponent of its renormalized mantissa
  typedef struct packed {
    logic [31:0] product;
    logic sign;
    logic signed [EXPONENT_BITS-1:0] exponent;
  } unit_result_t;

  // Scalar from a unit result: the product is renormalized by at most one bit
  function automatic scalar_t product_scalar(input unit_result_t value);
    scalar_t result;
    result.sign = value.sign;
    result.mantissa = value.product[31] ? value.product[31:16] : value.product[30:15];
    result.exponent = value.exponent;
    return result;
  endfunction

  // a + b + carry_in with a Sklansky carry network, for sums that must not be built as ripple chains
  function automatic logic [33:0] prefix_sum(input logic [33:0] a, input logic [33:0] b, input logic carry_in);
    logic [33:0] generate_bits;
    logic [33:0] propagate_bits;
    logic [33:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int index = 0; index < 34; index++) begin
        int last;
        last = ((index >> level) << level) - 1;
        if ((index >> level) % 2 == 1) begin
          generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[last]);
          propagate_bits[index] = propagate_bits[index] & propagate_bits[last];
        end
      end
    end
    return half_sum ^ {generate_bits[32:0], carry_in};
  endfunction

  // Leading-zero normalization of up to 40 bits, keeping the top 16 (truncation)
  function automatic scalar_t normalized(input logic [39:0] value);
    scalar_t result;
    logic [5:0] length;
    logic [39:0] shifted;
    length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    shifted = value << (6'd40 - length);
    result.sign = 1'b0;
    result.mantissa = shifted[39:24];
    result.exponent = EXPONENT_BITS'(length) - EXPONENT_BITS'(16);
    return result;
  endfunction

  // Magnitude in Q0.16, at most 65,535
  function automatic logic [15:0] fixed16(input scalar_t value);
    logic signed [EXPONENT_BITS-1:0] amount;
    logic [15:0] result;
    amount = value.exponent + EXPONENT_BITS'(16);
    if (amount > 0) begin
      result = (value.mantissa != 16'd0) ? 16'hFFFF : 16'd0;
    end else if (amount < -EXPONENT_BITS'(31)) begin
      result = 16'd0;
    end else begin
      result = value.mantissa >> (-amount);
    end
    return result;
  endfunction

  // Magnitude times 2^amount, floor, at most 2^31 - 1
  function automatic logic [31:0] fixed_saturated(input logic [15:0] mantissa,
                                                  input logic signed [EXPONENT_BITS-1:0] amount);
    logic [46:0] widened;
    logic [31:0] result;
    if (amount > EXPONENT_BITS'(31)) begin
      result = (mantissa != 16'd0) ? 32'h7FFF_FFFF : 32'd0;
    end else if (amount >= 0) begin
      widened = 47'(mantissa) << amount;
      result = (widened > 47'h7FFF_FFFF) ? 32'h7FFF_FFFF : widened[31:0];
    end else if (amount < -EXPONENT_BITS'(31)) begin
      result = 32'd0;
    end else begin
      result = 32'(mantissa >> (-amount));
    end
    return result;
  endfunction

  // Bond deviation from the full product of |r|^2 and 1/|r|: length in 2^-16 A less 16 r0. The shift is
  // -27 to -11 for every |r|^2 from 1 to 2^32, so only right shifts are built.
  function automatic logic signed [24:0] bond_deviation(input unit_result_t value, input logic [15:0] r0);
    logic [4:0] amount;
    logic [31:0] length;
    amount = 5'(-(value.exponent - (value.product[31] ? EXPONENT_BITS'(16) : EXPONENT_BITS'(15))
                  + EXPONENT_BITS'(4)));
    length = value.product >> amount;
    return 25'(length[23:0]) - 25'({r0, 4'd0});
  endfunction

  // D = P - Q on the exponent of P (32 bits, floor alignment of Q), at least P 2^-14
  function automatic logic [31:0] sine_residue(input scalar_t product, input scalar_t square);
    logic signed [EXPONENT_BITS-1:0] difference;
    logic signed [32:0] residue;
    difference = product.exponent - square.exponent;
    if (difference < 0) begin
      residue = '0;
    end else if (difference > EXPONENT_BITS'(31)) begin
      residue = 33'({product.mantissa, 16'd0}) - 33'({square.mantissa, 16'd0} >> 31);
    end else begin
      residue = 33'({product.mantissa, 16'd0}) - 33'({square.mantissa, 16'd0} >> difference);
    end
    if (residue < $signed(33'({product.mantissa, 2'd0}))) begin
      return 32'({product.mantissa, 2'd0});
    end
    return residue[31:0];
  endfunction

  function automatic logic sine_larger(input scalar_t residue, input scalar_t square);
    return residue.exponent > square.exponent
        || (residue.exponent == square.exponent && residue.mantissa >= square.mantissa);
  endfunction

  // theta = phi, pi/2 - phi, pi - phi or pi/2 + phi in pi 2^-21 units, less 64 theta0
  function automatic logic signed [24:0] angle_deviation(input logic [18:0] phi, input logic larger,
                                                         input logic negative, input logic [15:0] theta0);
    logic signed [24:0] offset;
    logic signed [24:0] folded;
    case ({negative, larger})
      2'b00: offset = 25'sd0;
      2'b01: offset = 25'sd1048576;
      2'b10: offset = 25'sd2097152;
      default: offset = 25'sd1048576;
    endcase
    folded = (larger ^ negative) ? -25'(phi) : 25'(phi);
    return folded + offset - 25'({theta0, 6'd0});
  endfunction

  function automatic logic [39:0] magnitude40(input logic signed [40:0] value);
    return value[40] ? 40'(-value) : 40'(value);
  endfunction

  function automatic logic [15:0] magnitude16(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Signed exact product from a magnitude product
  function automatic logic signed [32:0] signed_product(input logic [31:0] product, input logic negative);
    return negative ? -33'(product) : 33'(product);
  endfunction

  // Dihedral series: dE/dc and E in 2^-26 kcal/mol, with every k c product exact
  function automatic logic signed [17:0] signed_k(input logic [15:0] magnitude, input logic negative);
    return negative ? -18'(magnitude) : 18'(magnitude);
  endfunction

  function automatic logic signed [40:0] series_slope(input logic signed [17:0] k1, input logic signed [17:0] k3,
                                                      input logic signed [32:0] k2c, input logic signed [32:0] k3c2);
    logic signed [40:0] linear;
    linear = 41'(k1) - 41'(k3) - 41'(k3) - 41'(k3);
    return (linear <<< 16) + (41'(k2c) <<< 2) + (41'(k3c2) <<< 3) + (41'(k3c2) <<< 2);
  endfunction

  function automatic logic signed [40:0] series_partial(input logic signed [17:0] k1, input logic signed [17:0] k3,
                                                        input logic signed [32:0] k1c, input logic signed [32:0] k3c,
                                                        input logic signed [32:0] k2c2);
    return ((41'(k1) + 41'(k3)) <<< 16) + 41'(k1c) + (41'(k2c2) <<< 1) - (41'(k3c) <<< 1) - 41'(k3c);
  endfunction

  function automatic logic signed [31:0] series_energy(input logic signed [40:0] partial, input logic signed [32:0] k3c3);
    logic signed [40:0] shifted;
    shifted = (partial + (41'(k3c3) <<< 2)) >>> 14;
    if (shifted > 41'sh7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (shifted < -41'sh7FFF_FFFF) begin
      return -32'sh7FFF_FFFF;
    end
    return 32'(shifted);
  endfunction

  // Common exponent of the scalars that feed one vector-unit result, and the right shift of each mantissa
  // to 15 bits on it; a shift of 32 stands for a zero
  typedef struct packed {
    logic signed [EXPONENT_BITS-1:0] exponent;
    logic [3:0][5:0] amount;
  } block_shift_t;

  function automatic block_shift_t block_shifts(input scalar_t value [4], input int count);
    logic signed [EXPONENT_BITS-1:0] top;
    logic signed [EXPONENT_BITS-1:0] difference;
    logic found;
    block_shift_t result;
    top = '0;
    found = 1'b0;
    for (int index = 0; index < count; index++) begin
      if (value[index].mantissa != 16'd0 && (!found || value[index].exponent > top)) begin
        top = value[index].exponent;
        found = 1'b1;
      end
    end
    result.exponent = top + EXPONENT_BITS'(1);
    for (int index = 0; index < 4; index++) begin
      difference = top - value[index].exponent + EXPONENT_BITS'(1);
      if (index >= count || value[index].mantissa == 16'd0 || difference > EXPONENT_BITS'(31)) begin
        result.amount[index] = 6'd32;
      end else begin
        result.amount[index] = 6'(difference);
      end
    end
    return result;
  endfunction

  function automatic logic signed [15:0] aligned(input scalar_t value, input logic [5:0] amount);
    logic [15:0] magnitude;
    magnitude = amount[5] ? 16'd0 : value.mantissa >> amount[4:0];
    return value.sign ? -16'(magnitude) : 16'(magnitude);
  endfunction

  // Coefficients with their common exponent, as the vector unit takes them
  typedef struct packed {
    logic signed [15:0] value;
    logic signed [EXPONENT_BITS-1:0] exponent;
  } bond_coef_t;

  typedef struct packed {
    logic signed [15:0] c;
    logic signed [15:0] b;
    logic signed [15:0] a;
    logic signed [EXPONENT_BITS-1:0] exponent;
  } angle_coef_t;

  typedef struct packed {
    logic signed [15:0] cn;
    logic signed [15:0] an;
    logic signed [15:0] bm;
    logic signed [15:0] am;
    logic signed [EXPONENT_BITS-1:0] exponent;
  } dihedral_coef_t;

  function automatic scalar_t scaled(input scalar_t value, input logic sign, input logic signed [EXPONENT_BITS-1:0] amount);
    scalar_t result;
    result.sign = sign;
    result.mantissa = value.mantissa;
    result.exponent = value.exponent + amount;
    return result;
  endfunction

  // Bond: the scale of r from g, with the sign of -delta
  function automatic bond_coef_t bond_block(input scalar_t g);
    scalar_t term [4];
    block_shift_t shifts;
    bond_coef_t result;
    term[0] = scaled(g, g.sign, -EXPONENT_BITS'(7));
    term[1] = '0;
    term[2] = '0;
    term[3] = '0;
    shifts = block_shifts(term, 1);
    result.value = aligned(term[0], shifts.amount[0]);
    result.exponent = shifts.exponent;
    return result;
  endfunction

  // Angle: A = h r delta / 4, B = -h (c/x) delta / 4, C = -h (c/y) delta / 4
  function automatic void angle_terms(input scalar_t ca, input scalar_t cb, input scalar_t cc, output scalar_t term [4]);
    term[0] = scaled(ca, ca.sign, -EXPONENT_BITS'(2));
    term[1] = scaled(cb, !cb.sign, -EXPONENT_BITS'(2));
    term[2] = scaled(cc, !cc.sign, -EXPONENT_BITS'(2));
    term[3] = '0;
  endfunction

  function automatic block_shift_t angle_shifts(input scalar_t ca, input scalar_t cb, input scalar_t cc);
    scalar_t term [4];
    angle_terms(ca, cb, cc, term);
    return block_shifts(term, 3);
  endfunction

  function automatic angle_coef_t angle_block(input scalar_t ca, input scalar_t cb, input scalar_t cc,
                                              input block_shift_t shifts);
    scalar_t term [4];
    angle_coef_t result;
    angle_terms(ca, cb, cc, term);
    result.a = aligned(term[0], shifts.amount[0]);
    result.b = aligned(term[1], shifts.amount[1]);
    result.c = aligned(term[2], shifts.amount[2]);
    result.exponent = shifts.exponent;
    return result;
  endfunction

  // Dihedral: Am = -(dE/dc) r 2^(-2-sm), Bm = (dE/dc)(c/x) 2^(-2-sm), An and Cn likewise with sn
  function automatic void dihedral_terms(input scalar_t sr, input scalar_t bm, input scalar_t cn,
                                         input logic [5:0] shift_m, input logic [5:0] shift_n, output scalar_t term [4]);
    term[0] = scaled(sr, !sr.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_m));
    term[1] = scaled(bm, bm.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_m));
    term[2] = scaled(sr, !sr.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_n));
    term[3] = scaled(cn, cn.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'(shift_n));
  endfunction

  function automatic block_shift_t dihedral_shifts(input scalar_t sr, input scalar_t bm, input scalar_t cn,
                                                   input logic [5:0] shift_m, input logic [5:0] shift_n);
    scalar_t term [4];
    dihedral_terms(sr, bm, cn, shift_m, shift_n, term);
    return block_shifts(term, 4);
  endfunction

  // Signs and mantissas of the terms, which do not depend on the shifts of the normals
  function automatic dihedral_coef_t dihedral_block(input scalar_t sr, input scalar_t bm, input scalar_t cn,
                                                    input block_shift_t shifts);
    scalar_t term [4];
    dihedral_coef_t result;
    dihedral_terms(sr, bm, cn, 6'd0, 6'd0, term);
    result.am = aligned(term[0], shifts.amount[0]);
    result.bm = aligned(term[1], shifts.amount[1]);
    result.an = aligned(term[2], shifts.amount[2]);
    result.cn = aligned(term[3], shifts.amount[3]);
    result.exponent = shifts.exponent;
    return result;
  endfunction

  // Scalar of a normalized magnitude with a given sign
  function automatic scalar_t signed_scalar(input logic [39:0] magnitude, input logic sign);
    scalar_t result;
    result = normalized(magnitude);
    result.sign = sign;
    return result;
  endfunction

endpackage
