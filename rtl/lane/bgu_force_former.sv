// Force formation and completion

module bgu_force_former
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Exact results with their exponent, two cycles before the combine stage
  input  logic signed [33:0] lane [3][3],
  input  logic signed [EXPONENT_BITS-1:0] exponent,

  // Combine stage
  input  logic combine_valid,
  input  logic [1:0] combine_type,
  input  logic [3:0] combine_tag,
  input  logic combine_cancel,
  input  logic signed [31:0] combine_energy,

  output logic out_valid,
  output logic [3:0] out_tag,
  output logic out_cancel,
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

  function automatic logic signed [31:0] saturated(input logic signed [32:0] value);
    logic signed [31:0] result;
    if (value > 33'sh0_7FFF_FFFF) begin
      result = 32'sh7FFF_FFFF;
    end else if (value < -33'sh0_7FFF_FFFF) begin
      result = -32'sh7FFF_FFFF;
    end else begin
      result = 32'(value);
    end
    return result;
  endfunction

  // Take the results, then shift and saturate
  logic signed [33:0] lane_r [3][3];
  logic signed [EXPONENT_BITS-1:0] exponent_r;
  logic signed [31:0] force_lane [3][3];

  always_ff @(posedge clk) begin
    lane_r <= lane;
    exponent_r <= exponent;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      for (int component = 0; component < 3; component++) begin
        force_lane[index][component] <= scaled_force(lane_r[index][component], exponent_r);
      end
    end
  end

  // Combine into the updates of each atom
  logic signed [31:0] atom_force [4][3];
  logic signed [31:0] atom_energy [4];
  logic signed [31:0] half_energy;

  assign half_energy = combine_energy >>> 1;

  always_comb begin
    for (int atom = 0; atom < 4; atom++) begin
      atom_energy[atom] = '0;
      for (int component = 0; component < 3; component++) begin
        atom_force[atom][component] = '0;
      end
    end
    case (combine_type)
      TYPE_BOND: begin
        for (int component = 0; component < 3; component++) begin
          atom_force[0][component] = -force_lane[0][component];
          atom_force[1][component] = force_lane[0][component];
        end
        atom_energy[0] = combine_energy - half_energy;
        atom_energy[1] = half_energy;
      end
      TYPE_ANGLE: begin
        for (int component = 0; component < 3; component++) begin
          atom_force[0][component] = force_lane[0][component];
          atom_force[1][component] = saturated(-33'(force_lane[0][component]) - 33'(force_lane[1][component]));
          atom_force[2][component] = force_lane[1][component];
        end
        atom_energy[1] = combine_energy;
      end
      default: begin
        for (int component = 0; component < 3; component++) begin
          atom_force[0][component] = -force_lane[0][component];
          atom_force[1][component] = saturated(33'(force_lane[0][component]) - 33'(force_lane[1][component]));
          atom_force[2][component] = saturated(33'(force_lane[1][component]) - 33'(force_lane[2][component]));
          atom_force[3][component] = force_lane[2][component];
        end
        atom_energy[1] = combine_energy - half_energy;
        atom_energy[2] = half_energy;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int atom = 0; atom < 4; atom++) begin
      out_update[128*atom +: 32] <= atom_force[atom][0];
      out_update[128*atom + 32 +: 32] <= atom_force[atom][1];
      out_update[128*atom + 64 +: 32] <= atom_force[atom][2];
      out_update[128*atom + 96 +: 32] <= atom_energy[atom];
    end
    out_tag <= combine_tag;
    out_cancel <= combine_cancel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= combine_valid;
    end
  end

endmodule
