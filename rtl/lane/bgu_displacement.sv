// Nearest-image displacements

module bgu_displacement
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic [1:0] term_type,
  input  logic [383:0] positions,
  input  logic [31:0] box_x,
  input  logic [31:0] box_y,
  input  logic [31:0] box_z,
  output vector_t operand [3],
  output logic out_of_range
);

  logic [31:0] box [3];
  logic [31:0] coordinate [4][3];
  logic signed [33:0] difference [3][3];
  logic signed [15:0] narrowed [3][3];
  logic [2:0] lane_range [3];

  assign box[0] = box_x;
  assign box[1] = box_y;
  assign box[2] = box_z;

  always_comb begin
    for (int atom = 0; atom < 4; atom++) begin
      for (int axis = 0; axis < 3; axis++) begin
        coordinate[atom][axis] = positions[96*atom + 32*axis +: 32];
      end
    end
  end

  // Subtract: lane 0 is p1 - p0 (p0 - p1 for an angle), lane 1 is p2 - p1, lane 2 is p3 - p2
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (term_type == TYPE_ANGLE) begin
        difference[0][axis] <= 34'(coordinate[0][axis]) - 34'(coordinate[1][axis]);
      end else begin
        difference[0][axis] <= 34'(coordinate[1][axis]) - 34'(coordinate[0][axis]);
      end
      difference[1][axis] <= 34'(coordinate[2][axis]) - 34'(coordinate[1][axis]);
      difference[2][axis] <= 34'(coordinate[3][axis]) - 34'(coordinate[2][axis]);
    end
  end

  // Correct to the nearest image, narrow and check the range
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic signed [33:0] half;
        logic signed [33:0] length;
        logic signed [33:0] above;
        logic signed [33:0] below;
        logic signed [33:0] corrected;
        length = 34'(box[axis]);
        half = 34'(box[axis] >> 1);
        above = difference[lane][axis] - half;
        below = difference[lane][axis] + half;
        if (!above[33]) begin
          corrected = difference[lane][axis] - length;
        end else if (below[33]) begin
          corrected = difference[lane][axis] + length;
        end else begin
          corrected = difference[lane][axis];
        end
        narrowed[lane][axis] = corrected[19:4];
        lane_range[lane][axis] = (corrected[33:19] != {15{1'b0}}) && (corrected[33:19] != {15{1'b1}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      operand[lane].x <= narrowed[lane][0];
      operand[lane].y <= narrowed[lane][1];
      operand[lane].z <= narrowed[lane][2];
    end
  end

  // Lanes that the type uses count for the range check
  logic [1:0] range_type;

  always_ff @(posedge clk) begin
    range_type <= term_type;
  end

  always_ff @(posedge clk) begin
    case (range_type)
      TYPE_BOND: out_of_range <= |lane_range[0];
      TYPE_ANGLE: out_of_range <= |lane_range[0] || |lane_range[1];
      default: out_of_range <= |lane_range[0] || |lane_range[1] || |lane_range[2];
    endcase
  end

endmodule
