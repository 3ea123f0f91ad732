// Nearest-image displacements, one per cycle

module bgu_displacement
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic [31:0] box_x,
  input  logic [31:0] box_y,
  input  logic [31:0] box_z,

  // A new term, taken when load is 1
  output logic ready,
  input  logic load,
  input  logic [1:0] load_type,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic [383:0] positions,

  // One displacement of the term in each cycle after the load
  output logic out_valid,
  output logic [1:0] out_index,
  output logic out_last,
  output logic [1:0] out_type,
  output logic [SLOT_BITS-1:0] out_slot,
  output vector_t out_operand,
  output logic out_of_range
);

  logic [31:0] box [3];
  logic [383:0] held;
  logic busy;
  logic [1:0] term_type;
  logic [SLOT_BITS-1:0] slot;
  logic [1:0] index;
  logic [1:0] last_index;
  logic control_clk;
  logic held_clk;

  assign box[0] = box_x;
  assign box[1] = box_y;
  assign box[2] = box_z;

  bgu_clock_gate u_control_gate (.clk(clk), .enable(run || !rst_n), .test_enable(scan_en), .gated_clk(control_clk));
  bgu_clock_gate u_held_gate (.clk(clk), .enable(run && load), .test_enable(scan_en), .gated_clk(held_clk));

  always_ff @(posedge held_clk) begin
    held <= positions;
    term_type <= load_type;
    slot <= load_slot;
  end

  // A bond has one displacement, an angle two and a dihedral three
  assign last_index = (term_type == TYPE_BOND) ? 2'd0 : (term_type == TYPE_ANGLE) ? 2'd1 : 2'd2;
  assign out_last = index == last_index;
  assign ready = !busy || out_last;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= '0;
    end else if (load) begin
      busy <= 1'b1;
      index <= '0;
    end else if (busy) begin
      busy <= !out_last;
      index <= index + 2'd1;
    end
  end

  // Atoms of this displacement: p1 - p0 (p0 - p1 for an angle), p2 - p1, p3 - p2
  logic [95:0] to_atom;
  logic [95:0] from_atom;

  always_comb begin
    case (index)
      2'd0: begin
        to_atom = (term_type == TYPE_ANGLE) ? held[95:0] : held[191:96];
        from_atom = (term_type == TYPE_ANGLE) ? held[191:96] : held[95:0];
      end
      2'd1: begin
        to_atom = held[287:192];
        from_atom = held[191:96];
      end
      default: begin
        to_atom = held[383:288];
        from_atom = held[287:192];
      end
    endcase
  end

  // Correct to the nearest image, narrow and check the range
  logic [2:0] axis_range;
  logic signed [15:0] narrowed [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [33:0] difference;
      logic signed [33:0] length;
      logic signed [33:0] half;
      logic signed [33:0] above;
      logic signed [33:0] below;
      logic signed [33:0] corrected;
      difference = 34'(to_atom[32*axis +: 32]) - 34'(from_atom[32*axis +: 32]);
      length = 34'(box[axis]);
      half = 34'(box[axis] >> 1);
      above = difference - half;
      below = difference + half;
      if (!above[33]) begin
        corrected = difference - length;
      end else if (below[33]) begin
        corrected = difference + length;
      end else begin
        corrected = difference;
      end
      narrowed[axis] = corrected[19:4];
      axis_range[axis] = (corrected[33:19] != {15{1'b0}}) && (corrected[33:19] != {15{1'b1}});
    end
  end

  assign out_valid = busy;
  assign out_index = index;
  assign out_type = term_type;
  assign out_slot = slot;
  assign out_operand.x = narrowed[0];
  assign out_operand.y = narrowed[1];
  assign out_operand.z = narrowed[2];
  assign out_of_range = |axis_range;

endmodule
