// Block narrowing of exact vectors to 16-bit operands

module bgu_narrow
  import bgu_compute_pkg::*;
(
  input  exact_t value [2],
  input  logic joint,
  output vector_t narrowed [2],
  output logic [5:0] amount [2]
);

  logic [5:0] length [2];
  logic [5:0] shift [2];
  logic [5:0] joint_shift;

  // Significant length of the widest component, sign bits excluded
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [33:0] magnitude_bits;

    always_comb begin
      magnitude_bits = '0;
      for (int component = 0; component < 3; component++) begin
        magnitude_bits = magnitude_bits | (value[lane][component] ^ {34{value[lane][component][33]}});
      end
      length[lane] = '0;
      for (int bit_index = 0; bit_index < 34; bit_index++) begin
        if (magnitude_bits[bit_index]) begin
          length[lane] = 6'(bit_index + 1);
        end
      end
      shift[lane] = (length[lane] > 6'd15) ? length[lane] - 6'd15 : 6'd0;
    end
  end

  // One shift for both vectors when they feed one scale of the forces
  assign joint_shift = (shift[0] > shift[1]) ? shift[0] : shift[1];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      amount[lane] = joint ? joint_shift : shift[lane];
      narrowed[lane].x = 16'(value[lane][0] >>> amount[lane]);
      narrowed[lane].y = 16'(value[lane][1] >>> amount[lane]);
      narrowed[lane].z = 16'(value[lane][2] >>> amount[lane]);
    end
  end

endmodule
