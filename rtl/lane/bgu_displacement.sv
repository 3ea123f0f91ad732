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

  // One displacement of the term in each cycle from the second cycle after the load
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
  logic last;
  logic control_clk;
  logic held_clk;
  logic term_clk;

  bgu_clock_gate u_control_gate (.clk(clk), .enable(run || !rst_n), .test_enable(scan_en), .gated_clk(control_clk));

  // Copy the box lengths, which are static while terms flow, so that they need not cross the partition in the
  // same cycle as the correction
  logic box_clk;

  bgu_clock_gate u_box_gate (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(box_clk));

  always_ff @(posedge box_clk) begin
    box[0] <= box_x;
    box[1] <= box_y;
    box[2] <= box_z;
  end

  bgu_clock_gate u_held_gate (.clk(clk), .enable(run && (load || busy)), .test_enable(scan_en), .gated_clk(held_clk));
  bgu_clock_gate u_term_gate (.clk(clk), .enable(run && load), .test_enable(scan_en), .gated_clk(term_clk));

  always_ff @(posedge term_clk) begin
    term_type <= load_type;
    slot <= load_slot;
  end

  // Each displacement is held[191:96] - held[95:0]. An angle is loaded as {p2, p1, p0, p1} and moves on by
  // two atoms, the others move on by one.
  always_ff @(posedge held_clk) begin
    if (load) begin
      held <= (load_type == TYPE_ANGLE) ? {positions[287:96], positions[95:0], positions[191:96]} : positions;
    end else if (term_type == TYPE_ANGLE) begin
      held[191:0] <= held[383:192];
    end else begin
      held[287:0] <= held[383:96];
    end
  end

  // A bond has one displacement, an angle two and a dihedral three
  assign last = index == ((term_type == TYPE_BOND) ? 2'd0 : (term_type == TYPE_ANGLE) ? 2'd1 : 2'd2);
  assign ready = !busy || last;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= '0;
    end else if (load) begin
      busy <= 1'b1;
      index <= '0;
    end else if (busy) begin
      busy <= !last;
      index <= index + 2'd1;
    end
  end

  // Difference of the raw positions
  logic difference_clk;
  logic signed [32:0] difference [3];

  bgu_clock_gate u_difference_gate (.clk(clk), .enable(run && busy), .test_enable(scan_en), .gated_clk(difference_clk));

  always_ff @(posedge difference_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      difference[axis] <= 33'(prefix_sum(34'(held[96 + 32*axis +: 32]), ~34'(held[32*axis +: 32]), 1'b1));
    end
    out_index <= index;
    out_last <= last;
    out_type <= term_type;
    out_slot <= slot;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy;
    end
  end

  // Correct to the nearest image, narrow and check the range
  logic [2:0] axis_range;
  logic signed [15:0] narrowed [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [33:0] length;
      logic signed [33:0] half;
      logic signed [33:0] corrected;
      length = 34'(box[axis]);
      half = 34'(box[axis] >> 1);
      if (34'(difference[axis]) >= half) begin
        corrected = 34'(difference[axis]) - length;
      end else if (34'(difference[axis]) < -half) begin
        corrected = 34'(difference[axis]) + length;
      end else begin
        corrected = 34'(difference[axis]);
      end
      narrowed[axis] = corrected[19:4];
      axis_range[axis] = (corrected[33:19] != {15{1'b0}}) && (corrected[33:19] != {15{1'b1}});
    end
  end

  assign out_operand.x = narrowed[0];
  assign out_operand.y = narrowed[1];
  assign out_operand.z = narrowed[2];
  assign out_of_range = |axis_range;

endmodule
