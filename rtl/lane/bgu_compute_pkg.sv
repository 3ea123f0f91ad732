// Compute core types and schedule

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

  localparam logic [1:0] TYPE_BOND = 2'd0;
  localparam logic [1:0] TYPE_ANGLE = 2'd1;
  localparam logic [1:0] TYPE_DIHEDRAL = 2'd2;

  // Scalar from a function unit multiplier's normalized output
  function automatic scalar_t scalar_of(input logic [15:0] mantissa, input logic high, input logic sign,
                                        input logic signed [EXPONENT_BITS-1:0] exponent_sum);
    scalar_t result;
    result.sign = sign;
    result.mantissa = mantissa;
    result.exponent = exponent_sum + (high ? EXPONENT_BITS'(16) : EXPONENT_BITS'(15));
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

  // Magnitude times 2^shift, floor, at most 2^31 - 1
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

  // Pair slots and cycles of the vector unit for a column count
  function automatic int pair_slots(input int columns);
    return columns / 2;
  endfunction

  function automatic int pair_cycles(input int pairs, input int columns);
    return (pairs + pair_slots(columns) - 1) / pair_slots(columns);
  endfunction

  // Column bases of the groups, chosen by simulation of the reservation table
  localparam int BOND_DOT_COLUMN = 0;
  localparam int BOND_SCALE_COLUMN = 0;
  localparam int ANGLE_DOT_COLUMN = 2;
  localparam int DIHEDRAL_DOT_COLUMN = 2;
  localparam int ANGLE_SCALE_SLOT = 1;
  localparam int DIHEDRAL_CROSS_SLOT = 1;
  localparam int DIHEDRAL_SCALE_SLOT = 1;

  // Offsets from the start cycle
  localparam int OPERAND_CYCLE = 3;
  localparam int BOND_FU_ENTRY = 6;
  localparam int BOND_SCALE_CYCLE = 19;
  localparam int BOND_DONE = 25;
  localparam int ANGLE_FU_ENTRY = 6;
  localparam int ANGLE_SCALE_CYCLE = 25;

  function automatic int angle_done(input int columns);
    return 30 + pair_cycles(2, columns);
  endfunction

  // Dihedral: the cross products of n follow those of m by one cycle with one pair slot
  function automatic int dihedral_n_delay(input int columns);
    return 1 / pair_slots(columns);
  endfunction

  function automatic int dihedral_dot_cycle(input int columns);
    return 7 + dihedral_n_delay(columns);
  endfunction

  function automatic int dihedral_fu_entry(input int columns);
    return dihedral_dot_cycle(columns) + 3;
  endfunction

  function automatic int dihedral_scale_cycle(input int columns);
    return dihedral_fu_entry(columns) + 18;
  endfunction

  function automatic int dihedral_cross_cycle(input int columns);
    return dihedral_scale_cycle(columns) + pair_cycles(2, columns) + 3;
  endfunction

  function automatic int dihedral_done(input int columns);
    return dihedral_cross_cycle(columns) + 3 / pair_slots(columns) + 6;
  endfunction

  function automatic int horizon(input int columns);
    return dihedral_done(columns) + 1;
  endfunction

endpackage
