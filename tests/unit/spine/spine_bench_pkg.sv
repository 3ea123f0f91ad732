// Spine bench functions
package spine_bench_pkg;
  localparam logic [15:0] CANCEL_MARK = 16'hCA7C;

  // Position of an atom in a frame, inside a 64 A box
  function automatic logic [95:0] position_of(int atom, int frame);
    logic [31:0] mix;
    mix = (atom * 32'h9E37_79B1) ^ (frame * 32'h85EB_CA6B);
    return {10'd0, mix[21:0], 10'd0, ~mix[21:0], 10'd0, 22'(atom * 977 + frame)};
  endfunction

  // Atoms that a term type uses
  function automatic int atoms_used(logic [2:0] kind);
    case (kind)
      3'd0: return 2;
      3'd1: return 3;
      3'd2: return 4;
      default: return 0;
    endcase
  endfunction

  // Update that the lane model scatters to atom k of a term, from the fields that reach a lane
  function automatic logic [127:0] update_of(logic [41:0] term, logic [47:0] param, int k);
    logic [31:0] fx;
    logic [31:0] fy;
    logic [31:0] fz;
    logic [31:0] energy;
    fx = 32'(k + 1);
    fy = param[31:0] ^ {term[31:0]};
    fz = 32'(param[47:32]) + 32'(term[41:40]);
    energy = {22'd0, term[10 * k +: 10]} * 32'd3 + 32'(k);
    return {energy, fz, fy, fx};
  endfunction

  // Add two records field by field, wrapping each 32-bit field
  function automatic logic [127:0] add_fields(logic [127:0] a, logic [127:0] b);
    logic [127:0] sum;
    for (int field = 0; field < 4; field++) sum[32 * field +: 32] = a[32 * field +: 32] + b[32 * field +: 32];
    return sum;
  endfunction
endpackage
