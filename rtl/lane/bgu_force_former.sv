// Force formation and the update of each atom

module bgu_force_former
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic run,

  // Exact results of the two pair slots. One of them, or slot 1's result of the cycle before, is written as
  // a stored vector of the term; the others may be cleared.
  input  exact_t slot_result [2],
  input  logic keep_second,
  input  logic shift_valid,
  input  logic [1:0] shift_source,
  input  logic [1:0] shift_target,
  input  logic shift_negate,
  input  logic [2:0] clear,
  input  logic signed [EXPONENT_BITS-1:0] exponent,

  // Type and energy of the completing term, with its last forces
  input  logic complete,
  input  logic [1:0] complete_type,
  input  logic signed [31:0] complete_energy,

  output logic [511:0] out_update
);

  // floor(value * 2^exponent), saturated to +-(2^31 - 1). The overflow test uses the significant length
  // of the value beside the shift, instead of a compare after it.
  function automatic logic signed [31:0] scaled_force(input logic signed [33:0] value,
                                                      input logic signed [EXPONENT_BITS-1:0] amount);
    logic [33:0] magnitude_bits;
    logic [5:0] length;
    logic signed [EXPONENT_BITS:0] scaled_length;
    logic signed [33:0] shifted;
    logic signed [31:0] result;
    magnitude_bits = value ^ {34{value[33]}};
    length = '0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (magnitude_bits[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    scaled_length = (EXPONENT_BITS+1)'(length) + (EXPONENT_BITS+1)'(amount);
    if (amount >= 0) begin
      shifted = value <<< amount[4:0];
    end else if (amount < -EXPONENT_BITS'(33)) begin
      shifted = value >>> 33;
    end else begin
      shifted = value >>> (-amount);
    end
    if (length != 6'd0 && scaled_length > 31) begin
      result = value[33] ? -32'sh7FFF_FFFF : 32'sh7FFF_FFFF;
    end else if (shifted[31:0] == 32'h8000_0000) begin
      result = -32'sh7FFF_FFFF;
    end else begin
      result = shifted[31:0];
    end
    return result;
  endfunction

  // a - b saturated to +-(2^31 - 1), read from the top bits of the difference
  function automatic logic signed [31:0] saturated_difference(input logic signed [31:0] a, input logic signed [31:0] b);
    logic [32:0] difference;
    logic signed [31:0] result;
    difference = 33'(a) - 33'(b);
    if (!difference[32] && difference[31]) begin
      result = 32'sh7FFF_FFFF;
    end else if (difference[32] && (!difference[31] || difference[30:0] == '0)) begin
      result = -32'sh7FFF_FFFF;
    end else begin
      result = difference[31:0];
    end
    return result;
  endfunction

  // Slot 1's result waits a cycle when both slots give a vector in one cycle
  exact_t second;
  logic second_clk;

  bgu_clock_gate u_second_gate (.clk(clk), .enable(run && keep_second), .test_enable(scan_en), .gated_clk(second_clk));

  always_ff @(posedge second_clk) begin
    second <= slot_result[1];
  end

  // Shift and saturate one vector, and negate it where the term stores -F
  exact_t source;
  logic signed [31:0] shifted_force [3];

  always_comb begin
    case (shift_source)
      2'd0: source = slot_result[0];
      2'd1: source = slot_result[1];
      default: source = second;
    endcase
    for (int component = 0; component < 3; component++) begin
      shifted_force[component] = scaled_force(source[component], exponent);
      if (shift_negate) begin
        shifted_force[component] = -shifted_force[component];
      end
    end
  end

  // Stored vectors s0, s1, s2: a bond keeps F1, 0, 0, an angle -F0, F2, 0 and a dihedral u1, u2, u3, so that
  // every type takes the updates -s0, s0 - s1, s1 - s2, s2
  logic signed [31:0] stored [3][3];
  logic [1:0] term_type;
  logic signed [31:0] term_energy;

  for (genvar target = 0; target < 3; target++) begin : g_stored
    logic write;
    logic stored_clk;
    logic signed [31:0] stored_r [3];

    assign write = shift_valid && shift_target == 2'(target);

    bgu_clock_gate u_gate (
      .clk(clk), .enable(run && (write || clear[target])), .test_enable(scan_en), .gated_clk(stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      for (int component = 0; component < 3; component++) begin
        stored_r[component] <= write ? shifted_force[component] : '0;
      end
    end

    assign stored[target] = stored_r;
  end

  logic term_clk;

  bgu_clock_gate u_term_gate (.clk(clk), .enable(run && complete), .test_enable(scan_en), .gated_clk(term_clk));

  always_ff @(posedge term_clk) begin
    term_type <= complete_type;
    term_energy <= complete_energy;
  end

  // Updates of each atom
  logic signed [31:0] half_energy;

  assign half_energy = term_energy >>> 1;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      out_update[32*component +: 32] = -stored[0][component];
      out_update[128 + 32*component +: 32] = saturated_difference(stored[0][component], stored[1][component]);
      out_update[256 + 32*component +: 32] = saturated_difference(stored[1][component], stored[2][component]);
      out_update[384 + 32*component +: 32] = stored[2][component];
    end
    out_update[96 +: 32] = (term_type == TYPE_BOND) ? term_energy - half_energy : '0;
    out_update[224 +: 32] = (term_type == TYPE_BOND) ? half_energy
                          : (term_type == TYPE_ANGLE) ? term_energy : term_energy - half_energy;
    out_update[352 +: 32] = (term_type == TYPE_DIHEDRAL) ? half_energy : '0;
    out_update[480 +: 32] = '0;
  end

endmodule
