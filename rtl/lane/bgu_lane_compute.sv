// Lane compute core

module bgu_lane_compute
  import bgu_compute_pkg::*;
#(
  parameter int MUL_COLUMNS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold,
  input  logic [31:0] box_x,
  input  logic [31:0] box_y,
  input  logic [31:0] box_z,
  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_type,
  input  logic [3:0] in_tag,
  input  logic [63:0] in_param,
  input  logic [383:0] in_pos,
  output logic out_valid,
  output logic [3:0] out_tag,
  output logic out_cancel,
  output logic [511:0] out_update
);

  localparam int M = MUL_COLUMNS;

  // Hold freezes every register of the core, reset excepted
  logic core_clk;

  bgu_clock_gate u_run_gate (.clk(clk), .enable(!hold || !rst_n), .test_enable(scan_en), .gated_clk(core_clk));
  localparam int SLOTS = pair_slots(M);
  localparam int ANGLE_DONE = angle_done(M);
  localparam int DIHEDRAL_DOT = dihedral_dot_cycle(M);
  localparam int DIHEDRAL_ENTRY = dihedral_fu_entry(M);
  localparam int DIHEDRAL_SCALE = dihedral_scale_cycle(M);
  localparam int DIHEDRAL_CROSS = dihedral_cross_cycle(M);
  localparam int DIHEDRAL_DONE = dihedral_done(M);
  localparam int HORIZON = horizon(M);
  localparam int DIHEDRAL_SCALE_LAST = DIHEDRAL_SCALE + pair_cycles(2, M) - 1;
  localparam int DIHEDRAL_NARROW = DIHEDRAL_SCALE_LAST + 3;
  localparam int DIHEDRAL_N_DELAY = dihedral_n_delay(M);
  localparam int BOND_SHIFT = BOND_DONE - 3;
  localparam int ANGLE_SHIFT = ANGLE_DONE - 3;
  localparam int DIHEDRAL_SHIFT = DIHEDRAL_DONE - 3;
  localparam int RESOURCES = M + 2;
  localparam int FU_BIT = M;
  localparam int OUT_BIT = M + 1;

  // -----------------------------------------------------------------------------------------------
  // Placement of the vector-unit groups

  function automatic int slot_of(input int base, input int pair);
    return (base + pair) % SLOTS;
  endfunction

  function automatic int cycle_of(input int first, input int pair);
    return first + pair / SLOTS;
  endfunction

  typedef logic [HORIZON-1:0][RESOURCES-1:0] usage_t;

  function automatic usage_t pattern(input int term_type);
    usage_t usage;
    usage = '0;
    case (term_type)
      0: begin
        usage[OPERAND_CYCLE][BOND_DOT_COLUMN] = 1'b1;
        usage[BOND_SCALE_CYCLE][BOND_SCALE_COLUMN] = 1'b1;
        usage[BOND_FU_ENTRY][FU_BIT] = 1'b1;
        usage[BOND_FU_ENTRY+1][FU_BIT] = 1'b1;
        usage[BOND_DONE][OUT_BIT] = 1'b1;
      end
      1: begin
        for (int index = 0; index < 3; index++) begin
          usage[OPERAND_CYCLE][(ANGLE_DOT_COLUMN + index) % M] = 1'b1;
        end
        for (int pair = 0; pair < 2; pair++) begin
          usage[cycle_of(ANGLE_SCALE_CYCLE, pair)][2*slot_of(ANGLE_SCALE_SLOT, pair)] = 1'b1;
          usage[cycle_of(ANGLE_SCALE_CYCLE, pair)][2*slot_of(ANGLE_SCALE_SLOT, pair)+1] = 1'b1;
        end
        usage[ANGLE_FU_ENTRY][FU_BIT] = 1'b1;
        usage[ANGLE_FU_ENTRY+1][FU_BIT] = 1'b1;
        usage[ANGLE_DONE][OUT_BIT] = 1'b1;
      end
      default: begin
        for (int pair = 0; pair < 2; pair++) begin
          usage[cycle_of(OPERAND_CYCLE, pair)][2*slot_of(DIHEDRAL_CROSS_SLOT, pair)] = 1'b1;
          usage[cycle_of(OPERAND_CYCLE, pair)][2*slot_of(DIHEDRAL_CROSS_SLOT, pair)+1] = 1'b1;
          usage[cycle_of(DIHEDRAL_SCALE, pair)][2*slot_of(DIHEDRAL_SCALE_SLOT, pair)] = 1'b1;
          usage[cycle_of(DIHEDRAL_SCALE, pair)][2*slot_of(DIHEDRAL_SCALE_SLOT, pair)+1] = 1'b1;
        end
        for (int index = 0; index < 3; index++) begin
          usage[DIHEDRAL_DOT][(DIHEDRAL_DOT_COLUMN + index) % M] = 1'b1;
        end
        for (int pair = 0; pair < 4; pair++) begin
          usage[cycle_of(DIHEDRAL_CROSS, pair)][2*slot_of(0, pair)] = 1'b1;
          usage[cycle_of(DIHEDRAL_CROSS, pair)][2*slot_of(0, pair)+1] = 1'b1;
        end
        usage[DIHEDRAL_ENTRY][FU_BIT] = 1'b1;
        usage[DIHEDRAL_ENTRY+1][FU_BIT] = 1'b1;
        usage[DIHEDRAL_DONE][OUT_BIT] = 1'b1;
      end
    endcase
    return usage;
  endfunction

  localparam usage_t BOND_USAGE = pattern(0);
  localparam usage_t ANGLE_USAGE = pattern(1);
  localparam usage_t DIHEDRAL_USAGE = pattern(2);

  // -----------------------------------------------------------------------------------------------
  // Reservation table and admission, with one waiting term

  usage_t reserved;
  logic waiting_valid;
  logic [1:0] waiting_type;
  logic [3:0] waiting_tag;
  logic [47:0] waiting_param;
  logic [383:0] waiting_pos;
  logic fits [3];
  logic waiting_fits;
  logic input_fits;
  logic start_waiting;
  logic start_input;
  logic load_waiting;
  logic start_valid;
  logic [1:0] start_type;

  function automatic logic pattern_fits(input usage_t usage, input usage_t table_now);
    return (usage & table_now) == '0;
  endfunction

  assign fits[0] = pattern_fits(BOND_USAGE, reserved);
  assign fits[1] = pattern_fits(ANGLE_USAGE, reserved);
  assign fits[2] = pattern_fits(DIHEDRAL_USAGE, reserved);
  assign waiting_fits = fits[waiting_type];
  assign input_fits = (in_type <= TYPE_DIHEDRAL) ? fits[in_type] : 1'b0;

  // The waiting term starts first; a new term starts beside it only if the waiting one cannot
  assign start_waiting = waiting_valid && waiting_fits;
  assign start_input = in_valid && in_ready && !start_waiting && input_fits;
  assign load_waiting = in_valid && in_ready && !start_input && (!waiting_valid || start_waiting);
  assign in_ready = !hold && (!waiting_valid || start_waiting || input_fits);
  assign start_valid = start_waiting || start_input;
  assign start_type = start_waiting ? waiting_type : in_type;

  usage_t start_usage;

  always_comb begin
    case (start_type)
      TYPE_BOND: start_usage = BOND_USAGE;
      TYPE_ANGLE: start_usage = ANGLE_USAGE;
      default: start_usage = DIHEDRAL_USAGE;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int offset = 0; offset < HORIZON - 1; offset++) begin
        reserved[offset] <= reserved[offset+1] | (start_valid ? start_usage[offset+1] : '0);
      end
      reserved[HORIZON-1] <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (load_waiting) begin
      waiting_valid <= 1'b1;
    end else if (start_waiting) begin
      waiting_valid <= 1'b0;
    end
  end

  // Waiting term storage
  logic waiting_clk;

  bgu_clock_gate u_waiting_gate (.clk(core_clk), .enable(load_waiting), .test_enable(scan_en), .gated_clk(waiting_clk));

  always_ff @(posedge waiting_clk) begin
    waiting_type <= in_type;
    waiting_tag <= in_tag;
    waiting_param <= in_param[47:0];
    waiting_pos <= in_pos;
  end

  // -----------------------------------------------------------------------------------------------
  // Started terms: control pipeline, one term per cycle at most

  typedef struct packed {
    logic valid;
    logic [1:0] term_type;
    logic [3:0] tag;
    logic cancel;
  } control_t;

  logic started [1:HORIZON];
  logic [1:0] started_type [1:HORIZON];
  logic [3:0] started_tag [1:HORIZON];
  logic started_cancel [1:HORIZON];
  control_t control [1:HORIZON];
  logic [1:0] start_type_r;
  logic [47:0] start_param;
  logic [383:0] start_pos;
  logic range_error;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= HORIZON; stage++) begin
        started[stage] <= 1'b0;
      end
    end else begin
      started[1] <= start_valid;
      for (int stage = 2; stage <= HORIZON; stage++) begin
        started[stage] <= started[stage-1];
      end
    end
  end

  // The cancel flag joins once the displacements are known
  always_ff @(posedge core_clk) begin
    started_type[1] <= start_type;
    started_tag[1] <= start_waiting ? waiting_tag : in_tag;
    started_cancel[1] <= 1'b0;
    for (int stage = 2; stage <= HORIZON; stage++) begin
      started_type[stage] <= started_type[stage-1];
      started_tag[stage] <= started_tag[stage-1];
      started_cancel[stage] <= (stage == OPERAND_CYCLE + 1) ? range_error : started_cancel[stage-1];
    end
    start_type_r <= start_type;
    start_param <= start_waiting ? waiting_param : in_param[47:0];
    start_pos <= start_waiting ? waiting_pos : in_pos;
  end

  always_comb begin
    for (int stage = 1; stage <= HORIZON; stage++) begin
      control[stage].valid = started[stage];
      control[stage].term_type = started_type[stage];
      control[stage].tag = started_tag[stage];
      control[stage].cancel = started_cancel[stage];
    end
  end

  // Decoded copy of the pipeline: a term of each type, k cycles after its start
  logic active [1:HORIZON][3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= HORIZON; stage++) begin
        for (int term_type = 0; term_type < 3; term_type++) begin
          active[stage][term_type] <= 1'b0;
        end
      end
    end else begin
      for (int term_type = 0; term_type < 3; term_type++) begin
        active[1][term_type] <= start_valid && start_type == 2'(term_type);
        for (int stage = 2; stage <= HORIZON; stage++) begin
          active[stage][term_type] <= active[stage-1][term_type];
        end
      end
    end
  end

  // -----------------------------------------------------------------------------------------------
  // Displacements, stages 1 and 2

  vector_t operand [3];
  logic [47:0] param_delayed [2];

  bgu_displacement u_displacement (
    .clk(core_clk),
    .term_type(start_type_r),
    .positions(start_pos),
    .box_x(box_x),
    .box_y(box_y),
    .box_z(box_z),
    .operand(operand),
    .out_of_range(range_error)
  );

  always_ff @(posedge core_clk) begin
    param_delayed[0] <= start_param;
    param_delayed[1] <= param_delayed[0];
  end

  // -----------------------------------------------------------------------------------------------
  // Context store

  vector_t normal_m;
  vector_t normal_n;
  vector_t normal [2];
  logic [5:0] shift_m;
  logic [5:0] shift_n;
  logic [3:0] param_tag [2];
  logic [47:0] param_read [2];
  logic [3:0] operand_tag_read [3];
  vector_t operand_read [3][3];
  vector_t normal_read [2];

  assign normal[0] = normal_m;
  assign normal[1] = normal_n;
  assign param_tag[0] = control[BOND_FU_ENTRY-1].tag;
  assign param_tag[1] = control[DIHEDRAL_ENTRY-1].tag;
  assign operand_tag_read[0] = control[BOND_SCALE_CYCLE-1].tag;
  assign operand_tag_read[1] = control[ANGLE_SCALE_CYCLE-1].tag;
  assign operand_tag_read[2] = control[DIHEDRAL_CROSS-1].tag;

  bgu_context_store u_store (
    .clk(core_clk),
    .scan_en(scan_en),
    .operand_write(control[OPERAND_CYCLE].valid),
    .operand_tag(control[OPERAND_CYCLE].tag),
    .operand(operand),
    .param(param_delayed[1]),
    .normal_write(active[DIHEDRAL_DOT][TYPE_DIHEDRAL]),
    .normal_tag(control[DIHEDRAL_DOT].tag),
    .normal(normal),
    .param_tag(param_tag),
    .param_read(param_read),
    .operand_tag_read(operand_tag_read),
    .operand_read(operand_read),
    .normal_tag_read(control[DIHEDRAL_SCALE-1].tag),
    .normal_read(normal_read)
  );

  // -----------------------------------------------------------------------------------------------
  // Group operands held over the cycles of their group

  vector_t bond_r;
  vector_t angle_a;
  vector_t angle_b;
  vector_t dihedral_m;
  vector_t dihedral_n;
  vector_t dihedral_b [3];
  vector_t dihedral_g [2];
  vector_t late_operand [3];
  logic signed [15:0] bond_scale;
  logic signed [EXPONENT_BITS-1:0] bond_exponent;
  logic [31:0] bond_energy;
  logic signed [15:0] angle_coefficient [3];
  logic signed [EXPONENT_BITS-1:0] angle_exponent;
  logic [31:0] angle_energy;
  logic signed [15:0] dihedral_coefficient [4];
  logic signed [EXPONENT_BITS-1:0] dihedral_exponent;
  logic signed [31:0] dihedral_energy;

  logic bond_group_clk;
  logic angle_group_clk;
  logic dihedral_scale_clk;
  logic dihedral_cross_clk;

  bgu_clock_gate u_bond_group_gate (
    .clk(core_clk), .enable(active[BOND_SCALE_CYCLE-1][TYPE_BOND]), .test_enable(scan_en), .gated_clk(bond_group_clk)
  );
  bgu_clock_gate u_angle_group_gate (
    .clk(core_clk), .enable(active[ANGLE_SCALE_CYCLE-1][TYPE_ANGLE]), .test_enable(scan_en), .gated_clk(angle_group_clk)
  );
  bgu_clock_gate u_dihedral_scale_gate (
    .clk(core_clk), .enable(active[DIHEDRAL_SCALE-1][TYPE_DIHEDRAL]), .test_enable(scan_en),
    .gated_clk(dihedral_scale_clk)
  );
  bgu_clock_gate u_dihedral_cross_gate (
    .clk(core_clk), .enable(active[DIHEDRAL_CROSS-1][TYPE_DIHEDRAL]), .test_enable(scan_en),
    .gated_clk(dihedral_cross_clk)
  );

  always_ff @(posedge bond_group_clk) begin
    bond_r <= operand_read[0][0];
  end

  always_ff @(posedge angle_group_clk) begin
    angle_a <= operand_read[1][0];
    angle_b <= operand_read[1][1];
  end

  always_ff @(posedge dihedral_scale_clk) begin
    dihedral_m <= normal_read[0];
    dihedral_n <= normal_read[1];
  end

  always_ff @(posedge dihedral_cross_clk) begin
    dihedral_b <= operand_read[2];
  end

  // Operands of stage 3 one cycle later, for a dihedral's second cross pair with one pair slot
  always_ff @(posedge core_clk) begin
    late_operand <= operand;
  end

  // -----------------------------------------------------------------------------------------------
  // Vector unit issue

  vector_t column_a [M];
  vector_t column_b [M];
  logic [SLOTS-1:0] pair_subtract;
  logic [SLOTS-1:0] pair_single;

  function automatic vector_t splat(input logic signed [15:0] value);
    vector_t result;
    result.x = value;
    result.y = value;
    result.z = value;
    return result;
  endfunction

  // Cross product halves: even column u.y v.z, u.z v.x, u.x v.y; odd column u.z v.y, u.x v.z, u.y v.x
  function automatic vector_t rotate_up(input vector_t value);
    vector_t result;
    result.x = value.y;
    result.y = value.z;
    result.z = value.x;
    return result;
  endfunction

  function automatic vector_t rotate_down(input vector_t value);
    vector_t result;
    result.x = value.z;
    result.y = value.x;
    result.z = value.y;
    return result;
  endfunction

  // Pair operands: {even a, even b, odd a, odd b}, and whether the odd product is subtracted
  typedef struct packed {
    vector_t even_a;
    vector_t even_b;
    vector_t odd_a;
    vector_t odd_b;
    logic subtract;
    logic single;
  } pair_op_t;

  function automatic pair_op_t cross_pair(input vector_t u, input vector_t v);
    pair_op_t op;
    op.even_a = rotate_up(u);
    op.even_b = rotate_down(v);
    op.odd_a = rotate_down(u);
    op.odd_b = rotate_up(v);
    op.subtract = 1'b1;
    op.single = 1'b0;
    return op;
  endfunction

  function automatic pair_op_t scale_pair(input logic signed [15:0] s, input vector_t u,
                                          input logic signed [15:0] t, input vector_t v);
    pair_op_t op;
    op.even_a = splat(s);
    op.even_b = u;
    op.odd_a = splat(t);
    op.odd_b = v;
    op.subtract = 1'b0;
    op.single = 1'b0;
    return op;
  endfunction

  pair_op_t angle_pairs [2];
  pair_op_t dihedral_first_pairs [2];
  pair_op_t dihedral_scale_pairs [2];
  pair_op_t dihedral_cross_pairs [4];
  vector_t dihedral_second_u;
  vector_t dihedral_second_v;

  always_comb begin
    angle_pairs[0] = scale_pair(angle_coefficient[0], angle_b, angle_coefficient[1], angle_a);
    angle_pairs[1] = scale_pair(angle_coefficient[0], angle_a, angle_coefficient[2], angle_b);
    dihedral_second_u = (DIHEDRAL_N_DELAY != 0) ? late_operand[1] : operand[1];
    dihedral_second_v = (DIHEDRAL_N_DELAY != 0) ? late_operand[2] : operand[2];
    dihedral_first_pairs[0] = cross_pair(operand[0], operand[1]);
    dihedral_first_pairs[1] = cross_pair(dihedral_second_u, dihedral_second_v);
    dihedral_scale_pairs[0] = scale_pair(dihedral_coefficient[0], dihedral_n, dihedral_coefficient[1], dihedral_m);
    dihedral_scale_pairs[1] = scale_pair(dihedral_coefficient[2], dihedral_m, dihedral_coefficient[3], dihedral_n);
    dihedral_cross_pairs[0] = cross_pair(dihedral_g[0], dihedral_b[0]);
    dihedral_cross_pairs[1] = cross_pair(dihedral_b[2], dihedral_g[1]);
    dihedral_cross_pairs[2] = cross_pair(dihedral_b[1], dihedral_g[0]);
    dihedral_cross_pairs[3] = cross_pair(dihedral_g[1], dihedral_b[1]);
  end

  // Column operands: the reservation table leaves at most one group on a column in a cycle
  always_comb begin
    for (int column = 0; column < M; column++) begin
      column_a[column] = '0;
      column_b[column] = '0;
    end
    pair_subtract = '0;
    pair_single = '0;

    if (active[OPERAND_CYCLE][TYPE_BOND]) begin
      column_a[BOND_DOT_COLUMN] = operand[0];
      column_b[BOND_DOT_COLUMN] = operand[0];
    end

    if (active[OPERAND_CYCLE][TYPE_ANGLE]) begin
      column_a[ANGLE_DOT_COLUMN % M] = operand[0];
      column_b[ANGLE_DOT_COLUMN % M] = operand[0];
      column_a[(ANGLE_DOT_COLUMN + 1) % M] = operand[1];
      column_b[(ANGLE_DOT_COLUMN + 1) % M] = operand[1];
      column_a[(ANGLE_DOT_COLUMN + 2) % M] = operand[0];
      column_b[(ANGLE_DOT_COLUMN + 2) % M] = operand[1];
    end

    if (active[DIHEDRAL_DOT][TYPE_DIHEDRAL]) begin
      column_a[DIHEDRAL_DOT_COLUMN % M] = normal_m;
      column_b[DIHEDRAL_DOT_COLUMN % M] = normal_m;
      column_a[(DIHEDRAL_DOT_COLUMN + 1) % M] = normal_n;
      column_b[(DIHEDRAL_DOT_COLUMN + 1) % M] = normal_n;
      column_a[(DIHEDRAL_DOT_COLUMN + 2) % M] = normal_m;
      column_b[(DIHEDRAL_DOT_COLUMN + 2) % M] = normal_n;
    end

    if (active[BOND_SCALE_CYCLE][TYPE_BOND]) begin
      column_a[BOND_SCALE_COLUMN] = splat(bond_scale);
      column_b[BOND_SCALE_COLUMN] = bond_r;
      pair_single[BOND_SCALE_COLUMN / 2] = 1'b1;
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (active[cycle_of(ANGLE_SCALE_CYCLE, pair)][TYPE_ANGLE]) begin
        column_a[2*slot_of(ANGLE_SCALE_SLOT, pair)] = angle_pairs[pair].even_a;
        column_b[2*slot_of(ANGLE_SCALE_SLOT, pair)] = angle_pairs[pair].even_b;
        column_a[2*slot_of(ANGLE_SCALE_SLOT, pair)+1] = angle_pairs[pair].odd_a;
        column_b[2*slot_of(ANGLE_SCALE_SLOT, pair)+1] = angle_pairs[pair].odd_b;
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (active[cycle_of(OPERAND_CYCLE, pair)][TYPE_DIHEDRAL]) begin
        column_a[2*slot_of(DIHEDRAL_CROSS_SLOT, pair)] = dihedral_first_pairs[pair].even_a;
        column_b[2*slot_of(DIHEDRAL_CROSS_SLOT, pair)] = dihedral_first_pairs[pair].even_b;
        column_a[2*slot_of(DIHEDRAL_CROSS_SLOT, pair)+1] = dihedral_first_pairs[pair].odd_a;
        column_b[2*slot_of(DIHEDRAL_CROSS_SLOT, pair)+1] = dihedral_first_pairs[pair].odd_b;
        pair_subtract[slot_of(DIHEDRAL_CROSS_SLOT, pair)] = 1'b1;
      end
      if (active[cycle_of(DIHEDRAL_SCALE, pair)][TYPE_DIHEDRAL]) begin
        column_a[2*slot_of(DIHEDRAL_SCALE_SLOT, pair)] = dihedral_scale_pairs[pair].even_a;
        column_b[2*slot_of(DIHEDRAL_SCALE_SLOT, pair)] = dihedral_scale_pairs[pair].even_b;
        column_a[2*slot_of(DIHEDRAL_SCALE_SLOT, pair)+1] = dihedral_scale_pairs[pair].odd_a;
        column_b[2*slot_of(DIHEDRAL_SCALE_SLOT, pair)+1] = dihedral_scale_pairs[pair].odd_b;
        pair_subtract[slot_of(DIHEDRAL_SCALE_SLOT, pair)] = 1'b0;
      end
    end

    for (int pair = 0; pair < 4; pair++) begin
      if (active[cycle_of(DIHEDRAL_CROSS, pair)][TYPE_DIHEDRAL]) begin
        column_a[2*slot_of(0, pair)] = dihedral_cross_pairs[pair].even_a;
        column_b[2*slot_of(0, pair)] = dihedral_cross_pairs[pair].even_b;
        column_a[2*slot_of(0, pair)+1] = dihedral_cross_pairs[pair].odd_a;
        column_b[2*slot_of(0, pair)+1] = dihedral_cross_pairs[pair].odd_b;
        pair_subtract[slot_of(0, pair)] = 1'b1;
      end
    end
  end

  // Columns whose dot sums are read
  function automatic logic [M-1:0] dot_columns();
    logic [M-1:0] used;
    used = '0;
    used[BOND_DOT_COLUMN] = 1'b1;
    for (int index = 0; index < 3; index++) begin
      used[(ANGLE_DOT_COLUMN + index) % M] = 1'b1;
      used[(DIHEDRAL_DOT_COLUMN + index) % M] = 1'b1;
    end
    return used;
  endfunction

  logic signed [33:0] dot [M];
  logic [31:0] dot_magnitude [M];
  logic dot_negative [M];
  logic signed [32:0] pair [SLOTS][3];
  logic signed [33:0] quad [3];

  bgu_vector_unit #(
    .MUL_COLUMNS(M),
    .DOT_COLUMNS(dot_columns())
  ) u_vector_unit (
    .clk(core_clk),
    .a(column_a),
    .b(column_b),
    .pair_subtract(pair_subtract),
    .pair_single(pair_single),
    .dot(dot),
    .dot_magnitude(dot_magnitude),
    .dot_negative(dot_negative),
    .pair(pair),
    .quad(quad)
  );

  // -----------------------------------------------------------------------------------------------
  // Dihedral narrowing of m and n, after the first cross pairs

  logic signed [32:0] cross_m [1][3];
  logic signed [32:0] cross_n [1][3];
  vector_t narrowed_m [1];
  vector_t narrowed_n [1];
  logic [5:0] amount_m;
  logic [5:0] amount_n;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      cross_m[0][component] = pair[slot_of(DIHEDRAL_CROSS_SLOT, 0)][component];
      cross_n[0][component] = pair[slot_of(DIHEDRAL_CROSS_SLOT, 1)][component];
    end
  end

  bgu_narrow #(.WIDTH(33), .VECTORS(1)) u_narrow_m (
    .clk(core_clk), .scan_en(scan_en), .enable(active[OPERAND_CYCLE+3][TYPE_DIHEDRAL]),
    .value(cross_m), .narrowed(narrowed_m), .amount(amount_m)
  );
  bgu_narrow #(.WIDTH(33), .VECTORS(1)) u_narrow_n (
    .clk(core_clk), .scan_en(scan_en), .enable(active[OPERAND_CYCLE+3+DIHEDRAL_N_DELAY][TYPE_DIHEDRAL]),
    .value(cross_n), .narrowed(narrowed_n), .amount(amount_n)
  );

  assign normal_m = narrowed_m[0];
  assign normal_n = narrowed_n[0];

  // Shifts travel to the function unit entry
  bgu_delay #(.WIDTH(12), .DEPTH(DIHEDRAL_ENTRY - DIHEDRAL_DOT)) u_shift_delay (
    .clk(core_clk), .in({amount_m, amount_n}), .out({shift_m, shift_n})
  );

  // -----------------------------------------------------------------------------------------------
  // Function unit

  logic fu_valid;
  logic [1:0] fu_type;
  logic [31:0] fu_x;
  logic [31:0] fu_y;
  logic [31:0] fu_z_magnitude;
  logic fu_z_negative;
  logic [47:0] param_bond_angle;
  logic [47:0] param_dihedral;

  always_ff @(posedge core_clk) begin
    param_bond_angle <= param_read[0];
    param_dihedral <= param_read[1];
  end

  always_comb begin
    fu_valid = 1'b0;
    fu_type = TYPE_BOND;
    fu_x = '0;
    fu_y = '0;
    fu_z_magnitude = '0;
    fu_z_negative = 1'b0;
    if (active[BOND_FU_ENTRY][TYPE_BOND]) begin
      fu_valid = 1'b1;
      fu_type = TYPE_BOND;
      fu_x = dot[BOND_DOT_COLUMN][31:0];
    end
    if (active[ANGLE_FU_ENTRY][TYPE_ANGLE]) begin
      fu_valid = 1'b1;
      fu_type = TYPE_ANGLE;
      fu_x = dot[ANGLE_DOT_COLUMN % M][31:0];
      fu_y = dot[(ANGLE_DOT_COLUMN + 1) % M][31:0];
      fu_z_magnitude = dot_magnitude[(ANGLE_DOT_COLUMN + 2) % M];
      fu_z_negative = dot_negative[(ANGLE_DOT_COLUMN + 2) % M];
    end
    if (active[DIHEDRAL_ENTRY][TYPE_DIHEDRAL]) begin
      fu_valid = 1'b1;
      fu_type = TYPE_DIHEDRAL;
      fu_x = dot[DIHEDRAL_DOT_COLUMN % M][31:0];
      fu_y = dot[(DIHEDRAL_DOT_COLUMN + 1) % M][31:0];
      fu_z_magnitude = dot_magnitude[(DIHEDRAL_DOT_COLUMN + 2) % M];
      fu_z_negative = dot_negative[(DIHEDRAL_DOT_COLUMN + 2) % M];
    end
  end

  bgu_function_unit u_function_unit (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fu_valid),
    .in_type(fu_type),
    .in_x(fu_x),
    .in_y(fu_y),
    .in_z_magnitude(fu_z_magnitude),
    .in_z_negative(fu_z_negative),
    .in_param(fu_type == TYPE_DIHEDRAL ? param_dihedral : param_bond_angle),
    .in_shift_m(shift_m),
    .in_shift_n(shift_n),
    .bond_scale(bond_scale),
    .bond_exponent(bond_exponent),
    .bond_energy(bond_energy),
    .angle_coefficient(angle_coefficient),
    .angle_exponent(angle_exponent),
    .angle_energy(angle_energy),
    .dihedral_coefficient(dihedral_coefficient),
    .dihedral_exponent(dihedral_exponent),
    .dihedral_energy(dihedral_energy)
  );

  // -----------------------------------------------------------------------------------------------
  // Dihedral narrowing of the scaled gradients G'm and G'n, with one shift for both

  logic signed [32:0] gradient [2][3];
  logic [5:0] amount_g;
  logic signed [32:0] gradient_first [3];

  // With one pair slot the G'm pair comes a cycle before the G'n pair
  if (SLOTS == 1) begin : g_gradient_late
    always_ff @(posedge core_clk) begin
      gradient_first <= pair[0];
    end
  end else begin : g_gradient_same
    assign gradient_first = pair[slot_of(DIHEDRAL_SCALE_SLOT, 0)];
  end

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      gradient[0][component] = gradient_first[component];
      gradient[1][component] = pair[slot_of(DIHEDRAL_SCALE_SLOT, 1)][component];
    end
  end

  bgu_narrow #(.WIDTH(33), .VECTORS(2)) u_narrow_g (
    .clk(core_clk), .scan_en(scan_en), .enable(active[DIHEDRAL_NARROW][TYPE_DIHEDRAL]),
    .value(gradient), .narrowed(dihedral_g), .amount(amount_g)
  );

  // -----------------------------------------------------------------------------------------------
  // Exponents and energies carried to the shift and combine stages

  logic signed [EXPONENT_BITS-1:0] bond_exponent_late;
  logic signed [EXPONENT_BITS-1:0] angle_exponent_late;
  logic signed [EXPONENT_BITS-1:0] dihedral_exponent_late;
  logic signed [EXPONENT_BITS-1:0] dihedral_exponent_at_narrow;
  logic [31:0] bond_energy_late;
  logic [31:0] angle_energy_late;
  logic signed [31:0] dihedral_energy_late;

  bgu_delay #(.WIDTH(EXPONENT_BITS), .DEPTH(BOND_SHIFT - BOND_SCALE_CYCLE)) u_bond_exponent (
    .clk(core_clk), .in(bond_exponent), .out(bond_exponent_late)
  );
  bgu_delay #(.WIDTH(EXPONENT_BITS), .DEPTH(ANGLE_SHIFT - ANGLE_SCALE_CYCLE)) u_angle_exponent (
    .clk(core_clk), .in(angle_exponent), .out(angle_exponent_late)
  );
  bgu_delay #(.WIDTH(EXPONENT_BITS), .DEPTH(DIHEDRAL_CROSS - DIHEDRAL_SCALE)) u_dihedral_exponent (
    .clk(core_clk), .in(dihedral_exponent), .out(dihedral_exponent_at_narrow)
  );
  bgu_delay #(.WIDTH(EXPONENT_BITS), .DEPTH(DIHEDRAL_SHIFT - DIHEDRAL_CROSS)) u_dihedral_exponent_late (
    .clk(core_clk), .in(dihedral_exponent_at_narrow + EXPONENT_BITS'(amount_g)), .out(dihedral_exponent_late)
  );
  bgu_delay #(.WIDTH(32), .DEPTH(BOND_DONE - 1 - (BOND_FU_ENTRY + 15))) u_bond_energy (
    .clk(core_clk), .in(bond_energy), .out(bond_energy_late)
  );
  bgu_delay #(.WIDTH(32), .DEPTH(ANGLE_DONE - 1 - (ANGLE_FU_ENTRY + 22))) u_angle_energy (
    .clk(core_clk), .in(angle_energy), .out(angle_energy_late)
  );
  bgu_delay #(.WIDTH(32), .DEPTH(DIHEDRAL_DONE - 1 - (DIHEDRAL_ENTRY + 16))) u_dihedral_energy (
    .clk(core_clk), .in(dihedral_energy), .out(dihedral_energy_late)
  );

  // -----------------------------------------------------------------------------------------------
  // Results into the force former

  logic signed [33:0] angle_first [3];
  logic signed [33:0] dihedral_u1 [3];
  logic signed [33:0] dihedral_u2 [3];
  logic signed [33:0] dihedral_u3 [3];

  // The F0 pair of an angle comes a cycle before F2 with one pair slot
  if (SLOTS == 1) begin : g_angle_late
    always_ff @(posedge core_clk) begin
      for (int component = 0; component < 3; component++) begin
        angle_first[component] <= 34'(pair[0][component]);
      end
    end
  end else begin : g_angle_same
    always_comb begin
      for (int component = 0; component < 3; component++) begin
        angle_first[component] = 34'(pair[slot_of(ANGLE_SCALE_SLOT, 0)][component]);
      end
    end
  end

  // Dihedral: u2 from the quad sum of slots 0 and 1, or summed over two cycles with one slot
  if (SLOTS == 1) begin : g_dihedral_serial
    logic signed [32:0] u2_first [3];
    logic signed [33:0] u2_sum [3];
    logic signed [33:0] u1_held [3];

    always_ff @(posedge core_clk) begin
      u2_first <= pair[0];
      for (int component = 0; component < 3; component++) begin
        u2_sum[component] <= 34'(u2_first[component]) + 34'(pair[0][component]);
        u1_held[component] <= 34'(pair[0][component]);
      end
    end

    // Pairs arrive as u2a, u2b, u1, u3: u2 is two cycles old and u1 one cycle old when u3 arrives
    logic signed [33:0] u2_late [3];

    always_ff @(posedge core_clk) begin
      u2_late <= u2_sum;
    end

    assign dihedral_u2 = u2_late;
    assign dihedral_u1 = u1_held;
    always_comb begin
      for (int component = 0; component < 3; component++) begin
        dihedral_u3[component] = 34'(pair[0][component]);
      end
    end
  end else begin : g_dihedral_parallel
    logic signed [33:0] u2_held [3];

    // u2 (quad) arrives one cycle before u3, and u1 too with three pair slots
    always_ff @(posedge core_clk) begin
      u2_held <= quad;
    end

    assign dihedral_u2 = u2_held;
    if (cycle_of(0, 2) == cycle_of(0, 3)) begin : g_u1_with_u3
      always_comb begin
        for (int component = 0; component < 3; component++) begin
          dihedral_u1[component] = 34'(pair[slot_of(0, 2)][component]);
        end
      end
    end else begin : g_u1_before_u3
      logic signed [33:0] u1_held [3];

      always_ff @(posedge core_clk) begin
        for (int component = 0; component < 3; component++) begin
          u1_held[component] <= 34'(pair[slot_of(0, 2)][component]);
        end
      end

      assign dihedral_u1 = u1_held;
    end
    always_comb begin
      for (int component = 0; component < 3; component++) begin
        dihedral_u3[component] = 34'(pair[slot_of(0, 3)][component]);
      end
    end
  end

  logic signed [33:0] lane [3][3];
  logic signed [EXPONENT_BITS-1:0] shift_exponent;
  logic signed [31:0] combine_energy;
  control_t combine_control;

  always_comb begin
    shift_exponent = bond_exponent_late;
    for (int index = 0; index < 3; index++) begin
      for (int component = 0; component < 3; component++) begin
        lane[index][component] = '0;
      end
    end
    if (active[BOND_SHIFT][TYPE_BOND]) begin
      shift_exponent = bond_exponent_late;
      for (int component = 0; component < 3; component++) begin
        lane[0][component] = 34'(pair[BOND_SCALE_COLUMN / 2][component]);
      end
    end
    if (active[ANGLE_SHIFT][TYPE_ANGLE]) begin
      shift_exponent = angle_exponent_late;
      for (int component = 0; component < 3; component++) begin
        lane[0][component] = angle_first[component];
        lane[1][component] = 34'(pair[slot_of(ANGLE_SCALE_SLOT, 1)][component]);
      end
    end
    if (active[DIHEDRAL_SHIFT][TYPE_DIHEDRAL]) begin
      shift_exponent = dihedral_exponent_late;
      lane[0] = dihedral_u1;
      lane[1] = dihedral_u2;
      lane[2] = dihedral_u3;
    end
  end

  always_comb begin
    combine_control = '0;
    combine_energy = '0;
    if (active[BOND_DONE-1][TYPE_BOND]) begin
      combine_control = control[BOND_DONE-1];
      combine_energy = bond_energy_late;
    end
    if (active[ANGLE_DONE-1][TYPE_ANGLE]) begin
      combine_control = control[ANGLE_DONE-1];
      combine_energy = angle_energy_late;
    end
    if (active[DIHEDRAL_DONE-1][TYPE_DIHEDRAL]) begin
      combine_control = control[DIHEDRAL_DONE-1];
      combine_energy = dihedral_energy_late;
    end
  end

  bgu_force_former u_force_former (
    .clk(core_clk),
    .rst_n(rst_n),
    .lane(lane),
    .exponent(shift_exponent),
    .combine_valid(combine_control.valid),
    .combine_type(combine_control.term_type),
    .combine_tag(combine_control.tag),
    .combine_cancel(combine_control.cancel),
    .combine_energy(combine_energy),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_cancel(out_cancel),
    .out_update(out_update)
  );

endmodule
