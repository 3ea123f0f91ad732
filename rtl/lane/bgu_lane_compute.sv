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

  // Stop elaboration on a column count that the schedule was not built for
  if (MUL_COLUMNS != 3 && MUL_COLUMNS != 4) begin : g_columns_check
    $fatal(1, "MUL_COLUMNS is %0d, but the compute core is built for 3 or 4 columns only", MUL_COLUMNS);
  end

  localparam int COLUMNS = (MUL_COLUMNS == 4) ? 4 : 3;
  localparam bit WIDE = COLUMNS == 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Reservation table: a row for this cycle and each later one, a bit for each resource
  localparam int RES_NARROW = 4;
  localparam int RES_NORMAL = 5;
  localparam int RES_OUT = 6;
  localparam int RES_LAST = 7;
  localparam int RES_GRADIENT = 8;
  localparam int RES_QUEUE = 9;
  localparam int RES_FIRST = 10;
  localparam int RES_AUX = 11;
  localparam int RESOURCES = 12;

  // A pass that takes its columns in row r has its result in row r + VECTOR_LATENCY
  localparam int VECTOR_LATENCY = 3;
  localparam int ROWS = DIHEDRAL_COEF + 13 + VECTOR_LATENCY;

  // Dihedral late pipeline stages: G' pass, narrowing, a gap of up to two cycles, crosses and forces
  localparam int CROSS_STAGE = (WIDE ? 2 : 3) + VECTOR_LATENCY;
  localparam int DIHEDRAL_STAGES = 2 * VECTOR_LATENCY + (WIDE ? 7 : 9);

  typedef logic [ROWS-1:0][RESOURCES-1:0] pattern_t;

  // Hold freezes every register of the core, reset excepted
  logic run;
  logic control_clk;

  assign run = !hold;

  bgu_clock_gate u_control_gate (.clk(clk), .enable(run || !rst_n), .test_enable(scan_en), .gated_clk(control_clk));

  // -----------------------------------------------------------------------------------------------
  // Patterns

  // Columns past the column count do not exist and are never marked
  function automatic pattern_t mark(input pattern_t value, input int row, input int resource);
    pattern_t result;
    result = value;
    if (row < ROWS && (resource >= 4 || resource < COLUMNS)) begin
      result[row][resource] = 1'b1;
    end
    return result;
  endfunction

  function automatic pattern_t mark_slot(input pattern_t value, input int row, input int slot);
    pattern_t result;
    result = mark(value, row, 2 * slot);
    return mark(result, row, 2 * slot + 1);
  endfunction

  function automatic pattern_t mark_all(input pattern_t value, input int row);
    return mark_slot(mark_slot(value, row, 0), row, 1);
  endfunction

  // Column of the dot z when x and y take the pair slot s
  function automatic int z_column(input int slot, input int choice);
    return WIDE ? 2 * (1 - slot) + choice : 2;
  endfunction

  // Early passes. The variant of a bond is its column, of an angle and a dihedral the pair slot of the dot
  // products x, y and the column of z
  function automatic pattern_t early_pattern(input int term_type, input int variant);
    pattern_t p;
    int slot;
    int dot_row;
    p = '0;
    slot = variant / 2;
    p = mark(p, 0, RES_AUX);
    if (term_type < 3) begin
      p = mark(p, 0, RES_FIRST);
    end
    case (term_type)
      0: begin
        p = mark(p, 1, variant);
        p = mark(p, 1 + VECTOR_LATENCY, RES_QUEUE);
      end
      1: begin
        p = mark_slot(p, 1, slot);
        p = mark(p, 1, z_column(slot, variant % 2));
        p = mark(p, 1 + VECTOR_LATENCY, RES_QUEUE);
      end
      2: begin
        if (WIDE) begin
          p = mark_all(p, 1);
          p = mark(p, 1 + VECTOR_LATENCY, RES_NARROW);
          p = mark(p, 1 + VECTOR_LATENCY, RES_NORMAL);
          dot_row = 2 + VECTOR_LATENCY;
        end else begin
          p = mark(p, 1, RES_FIRST);
          p = mark_slot(p, 1, 0);
          p = mark_slot(p, 2, 0);
          p = mark(p, 1 + VECTOR_LATENCY, RES_NARROW);
          p = mark(p, 2 + VECTOR_LATENCY, RES_NARROW);
          p = mark(p, 1 + VECTOR_LATENCY, RES_NORMAL);
          p = mark(p, 2 + VECTOR_LATENCY, RES_NORMAL);
          dot_row = 3 + VECTOR_LATENCY;
        end
        p = mark_slot(p, dot_row, slot);
        p = mark(p, dot_row, z_column(slot, variant % 2));
        p = mark(p, dot_row + VECTOR_LATENCY, RES_QUEUE);
      end
      default: begin
        p = mark(p, 2, RES_OUT);
      end
    endcase
    return p;
  endfunction

  // Late passes, from the cycle before the function unit starts: the variant is the delay d and, for a bond
  // the pair slot, for a dihedral the gap g before its crosses
  function automatic int late_start(input int term_type, input int delay);
    case (term_type)
      0: return BOND_COEF + delay;
      1: return ANGLE_COEF + delay;
      default: return DIHEDRAL_COEF + delay;
    endcase
  endfunction

  function automatic int cross_start(input int late, input int gap);
    return late + CROSS_STAGE + gap;
  endfunction

  function automatic pattern_t late_pattern(input int term_type, input int delay, input int choice);
    pattern_t p;
    int l;
    int b;
    p = '0;
    l = late_start(term_type, delay);
    case (term_type)
      0: begin
        p = mark(p, l, RES_LAST);
        p = mark_slot(p, l + 1, choice);
        p = mark(p, l + 1 + VECTOR_LATENCY, RES_OUT);
      end
      1: begin
        p = mark(p, l, RES_LAST);
        p = mark(p, l + 1 + VECTOR_LATENCY, RES_OUT);
        p = mark(p, l + 2 + VECTOR_LATENCY, RES_OUT);
        if (WIDE) begin
          p = mark_all(p, l + 1);
        end else begin
          p = mark(p, l + 1, RES_LAST);
          p = mark_slot(p, l + 1, 0);
          p = mark_slot(p, l + 2, 0);
        end
      end
      default: begin
        b = cross_start(l, choice);
        p = mark(p, l, RES_AUX);
        p = mark(p, l, RES_NORMAL);
        // The energy is taken in row l + 3, the gradients when the G' pass ends
        if (WIDE) begin
          p = mark_all(p, l + 1);
          p = mark(p, l + 1 + VECTOR_LATENCY, RES_NARROW);
          for (int row = 0; row < ROWS; row++) begin
            if (row >= l + 3 && row <= b + 1 + VECTOR_LATENCY) begin
              p = mark(p, row, RES_GRADIENT);
            end
          end
          p = mark(p, b - 1, RES_LAST);
          p = mark(p, b, RES_LAST);
          p = mark_all(p, b);
          p = mark_all(p, b + 1);
          for (int row = 0; row < ROWS; row++) begin
            if (row >= b + VECTOR_LATENCY && row <= b + 2 + VECTOR_LATENCY) begin
              p = mark(p, row, RES_OUT);
            end
          end
        end else begin
          p = mark(p, l + 1, RES_NORMAL);
          p = mark_slot(p, l + 1, 0);
          p = mark_slot(p, l + 2, 0);
          p = mark(p, l + 1 + VECTOR_LATENCY, RES_NARROW);
          p = mark(p, l + 2 + VECTOR_LATENCY, RES_NARROW);
          for (int row = 0; row < ROWS; row++) begin
            if (row >= l + 3 && row <= b + 2 + VECTOR_LATENCY) begin
              p = mark(p, row, RES_GRADIENT);
            end
            if (row >= b - 1 && row <= b + 2) begin
              p = mark(p, row, RES_LAST);
            end
            if (row >= b && row <= b + 3) begin
              p = mark_slot(p, row, 0);
            end
            if (row >= b + 1 + VECTOR_LATENCY && row <= b + 3 + VECTOR_LATENCY) begin
              p = mark(p, row, RES_OUT);
            end
          end
        end
      end
    endcase
    return p;
  endfunction

  // Pattern tables
  // Every use takes its pattern from these constants. Called from processes, the functions were expanded into
  // decision trees that took a synthesis frontend minutes and gigabytes to read.
  typedef pattern_t [3:0][3:0] early_table_t;
  typedef pattern_t [3:0][3:0][3:0] late_table_t;

  function automatic early_table_t early_patterns();
    early_table_t patterns;
    for (int term_type = 0; term_type < 4; term_type++) begin
      for (int variant = 0; variant < 4; variant++) begin
        patterns[term_type][variant] = early_pattern(term_type, variant);
      end
    end
    return patterns;
  endfunction

  function automatic late_table_t late_patterns();
    late_table_t patterns;
    for (int term_type = 0; term_type < 4; term_type++) begin
      for (int delay = 0; delay < 4; delay++) begin
        for (int choice = 0; choice < 4; choice++) begin
          patterns[term_type][delay][choice] = late_pattern(term_type, delay, choice);
        end
      end
    end
    return patterns;
  endfunction

  localparam early_table_t EARLY_PATTERNS = early_patterns();
  localparam late_table_t LATE_PATTERNS = late_patterns();

  // Variant counts: the coefficients hold three cycles, and the sequential passes of three columns use two
  localparam int BOND_VARIANTS = COLUMNS;
  localparam int PAIR_VARIANTS = WIDE ? 4 : 1;
  localparam int DELAYS = WIDE ? 3 : 2;
  localparam int GAPS = 3;
  localparam int ANGLE_LATE = WIDE ? 3 : 2;
  localparam int DIHEDRAL_LATE = DELAYS * GAPS;

  // -----------------------------------------------------------------------------------------------
  // Reservation table

  pattern_t reserved;
  pattern_t early_taken;
  pattern_t late_taken;

  // Only the bits that can hold a mark are built: a row's bit is needed when some pattern marks a later row
  function automatic pattern_t used_bits();
    pattern_t used;
    pattern_t below;
    used = early_pattern(3, 0);
    for (int variant = 0; variant < 4; variant++) begin
      used = used | early_pattern(0, variant) | early_pattern(1, variant) | early_pattern(2, variant);
    end
    for (int delay = 0; delay < 3; delay++) begin
      for (int choice = 0; choice < 3; choice++) begin
        used = used | late_pattern(0, delay, choice % 2) | late_pattern(1, delay, 0) | late_pattern(2, delay, choice);
      end
    end
    below = '0;
    for (int row = ROWS - 2; row >= 0; row--) begin
      below[row] = below[row+1] | used[row+1];
    end
    return below;
  endfunction

  localparam pattern_t USED = used_bits();

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar resource = 0; resource < RESOURCES; resource++) begin : g_resource
      if (row < ROWS - 1 && USED[row][resource]) begin : g_bit
        logic busy;

        always_ff @(posedge control_clk) begin
          if (!rst_n) begin
            busy <= 1'b0;
          end else begin
            busy <= reserved[row+1][resource] | early_taken[row+1][resource] | late_taken[row+1][resource];
          end
        end

        assign reserved[row][resource] = busy;
      end else begin : g_none
        assign reserved[row][resource] = 1'b0;
      end
    end
  end

  function automatic logic fits(input pattern_t pattern, input pattern_t table_now);
    return (pattern & table_now) == '0;
  endfunction

  // -----------------------------------------------------------------------------------------------
  // Term slots and intake

  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_released;
  logic [SLOT_BITS-1:0] new_slot;
  logic intake_ready;
  logic intake_open;
  logic accept;

  always_comb begin
    new_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        new_slot = SLOT_BITS'(slot);
      end
    end
  end

  // Everything that accept drives is behind a gate that hold closes
  assign intake_open = intake_ready && |slot_free && in_type != 2'd3;
  assign in_ready = run && intake_open;
  assign accept = in_valid && intake_open;

  always_comb begin
    slot_taken = '0;
    if (accept) begin
      slot_taken[new_slot] = 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~slot_taken) | slot_released;
    end
  end

  // Displacements, one per cycle after the term is taken
  logic formed_valid;
  logic [1:0] formed_index;
  logic formed_last;
  logic [1:0] formed_type;
  logic [SLOT_BITS-1:0] formed_slot;
  vector_t formed_operand;
  logic formed_range;
  logic range_seen;

  bgu_displacement u_displacement (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .box_x(box_x),
    .box_y(box_y),
    .box_z(box_z),
    .ready(intake_ready),
    .load(accept),
    .load_type(in_type),
    .load_slot(new_slot),
    .positions(in_pos),
    .out_valid(formed_valid),
    .out_index(formed_index),
    .out_last(formed_last),
    .out_type(formed_type),
    .out_slot(formed_slot),
    .out_operand(formed_operand),
    .out_of_range(formed_range)
  );

  // A term is cancelled when any displacement is out of range
  always_ff @(posedge control_clk) begin
    if (formed_valid) begin
      range_seen <= !formed_last && (formed_range || (formed_index != 2'd0 && range_seen));
    end
  end

  // Context store
  logic [SLOT_BITS-1:0] first_slot;
  vector_t first_operand [3];
  logic [95:0] first_aux;
  logic [47:0] first_param;
  logic [3:0] first_tag;
  logic [SLOT_BITS-1:0] last_slot;
  vector_t last_operand [3];
  logic [3:0] last_tag;
  logic normal_write;
  logic [SLOT_BITS-1:0] normal_write_slot;
  vector_t normal_value [2];
  vector_t normal_read [2];
  logic [3:0] normal_tag;

  bgu_context_store u_store (
    .clk(clk),
    .scan_en(scan_en),
    .run(run),
    .term_write(accept),
    .term_slot(new_slot),
    .term_tag(in_tag),
    .term_param(in_param[47:0]),
    .operand_write(formed_valid),
    .operand_slot(formed_slot),
    .operand_index(formed_index),
    .operand(formed_operand),
    .normal_write(normal_write),
    .normal_slot(normal_write_slot),
    .normal(normal_value),
    .first_slot(first_slot),
    .first_operand(first_operand),
    .first_aux(first_aux),
    .first_tag(first_tag),
    .last_slot(last_slot),
    .last_operand(last_operand),
    .last_tag(last_tag)
  );

  // The first-pass port also reads the normals for a dihedral's G' pass; the table keeps the two apart
  assign first_param = first_aux[47:0];
  assign normal_read[0] = first_aux[47:0];
  assign normal_read[1] = first_aux[95:48];
  assign normal_tag = first_tag;

  // -----------------------------------------------------------------------------------------------
  // Formed terms in intake order, of which the two oldest may start

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] term_type;
    logic cancel;
  } ready_t;

  ready_t ready_entry [SLOTS];
  logic [SLOT_BITS:0] ready_count;
  logic push;
  ready_t pushed;
  logic issue;
  logic issue_index;

  assign push = formed_valid && formed_last;
  assign pushed = '{slot: formed_slot, term_type: formed_type,
                    cancel: formed_range || (formed_index != 2'd0 && range_seen)};

  logic ready_clk;

  bgu_clock_gate u_ready_gate (.clk(clk), .enable(run && (push || issue)), .test_enable(scan_en), .gated_clk(ready_clk));

  // The issued entry leaves and the younger ones move up; the pushed one joins at the end
  always_ff @(posedge ready_clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (issue && index >= int'(issue_index) && index < SLOTS - 1) begin
        ready_entry[index] <= ready_entry[index+1];
      end
      if (push && index == int'(ready_count) - ((issue) ? 1 : 0)) begin
        ready_entry[index] <= pushed;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(issue);
    end
  end

  // -----------------------------------------------------------------------------------------------
  // Early issue: the oldest of two formed terms whose first passes fit

  logic [QUEUE_BITS:0] queue_count;
  logic queue_space;
  logic [BOND_VARIANTS-1:0] bond_early_fit;
  logic [PAIR_VARIANTS-1:0] angle_early_fit;
  logic [PAIR_VARIANTS-1:0] dihedral_early_fit;
  logic cancel_fit;
  logic candidate_fit [2];
  logic [1:0] candidate_variant [2];

  assign queue_space = queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign cancel_fit = fits(EARLY_PATTERNS[3][0], reserved);

  always_comb begin
    for (int variant = 0; variant < BOND_VARIANTS; variant++) begin
      bond_early_fit[variant] = fits(EARLY_PATTERNS[0][variant], reserved);
    end
    for (int variant = 0; variant < PAIR_VARIANTS; variant++) begin
      angle_early_fit[variant] = fits(EARLY_PATTERNS[1][variant], reserved);
      dihedral_early_fit[variant] = fits(EARLY_PATTERNS[2][variant], reserved);
    end
  end

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    for (int index = 0; index < 4; index++) begin
      if (bits[index]) begin
        return 2'(index);
      end
    end
    return 2'd0;
  endfunction

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      candidate_variant[candidate] = '0;
      if (int'(ready_count) <= candidate) begin
        candidate_fit[candidate] = 1'b0;
      end else if (ready_entry[candidate].cancel) begin
        candidate_fit[candidate] = cancel_fit;
      end else begin
        case (ready_entry[candidate].term_type)
          TYPE_BOND: begin
            candidate_fit[candidate] = queue_space && |bond_early_fit;
            candidate_variant[candidate] = first_set(4'(bond_early_fit));
          end
          TYPE_ANGLE: begin
            candidate_fit[candidate] = queue_space && |angle_early_fit;
            candidate_variant[candidate] = first_set(4'(angle_early_fit));
          end
          default: begin
            candidate_fit[candidate] = queue_space && |dihedral_early_fit;
            candidate_variant[candidate] = first_set(4'(dihedral_early_fit));
          end
        endcase
      end
    end
  end

  ready_t issued;
  logic [1:0] issued_variant;

  assign issue = candidate_fit[0] || candidate_fit[1];
  assign issue_index = !candidate_fit[0];
  assign issued = issue_index ? ready_entry[1] : ready_entry[0];
  assign issued_variant = candidate_variant[issue_index];
  assign first_slot = dihedral_launch ? dihedral_beat.slot : issued.slot;

  always_comb begin
    early_taken = '0;
    if (issue) begin
      early_taken = EARLY_PATTERNS[issued.cancel ? 2'd3 : issued.term_type][issued_variant];
    end
  end

  // Early control, one stage for each cycle after the issue
  typedef struct packed {
    logic valid;
    logic cancel;
    logic [1:0] term_type;
    logic [1:0] variant;
    logic [SLOT_BITS-1:0] slot;
    logic [3:0] tag;
    logic [QUEUE_BITS-1:0] entry;
  } early_t;

  localparam int EARLY_STAGES = 2 * VECTOR_LATENCY + (WIDE ? 2 : 3);

  early_t early [1:EARLY_STAGES];
  logic [QUEUE_BITS-1:0] queue_tail;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= EARLY_STAGES; stage++) begin
        early[stage].valid <= 1'b0;
      end
    end else begin
      early[1].valid <= issue;
      for (int stage = 2; stage <= EARLY_STAGES; stage++) begin
        early[stage].valid <= early[stage-1].valid;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    early[1].cancel <= issued.cancel;
    early[1].term_type <= issued.term_type;
    early[1].variant <= issued_variant;
    early[1].slot <= issued.slot;
    early[1].tag <= first_tag;
    early[1].entry <= queue_tail;
    for (int stage = 2; stage <= EARLY_STAGES; stage++) begin
      early[stage].cancel <= early[stage-1].cancel;
      early[stage].term_type <= early[stage-1].term_type;
      early[stage].variant <= early[stage-1].variant;
      early[stage].slot <= early[stage-1].slot;
      early[stage].tag <= early[stage-1].tag;
      early[stage].entry <= early[stage-1].entry;
    end
  end

  function automatic logic early_is(input early_t stage, input logic [1:0] term_type);
    return stage.valid && !stage.cancel && stage.term_type == term_type;
  endfunction

  // First-pass operands
  vector_t first [3];
  logic first_clk;

  bgu_clock_gate u_first_gate (
    .clk(clk), .enable(run && issue && !issued.cancel), .test_enable(scan_en), .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= first_operand;
  end

  // -----------------------------------------------------------------------------------------------
  // Function unit queue

  fu_input_t queue_entry [QUEUE_DEPTH];
  scalar_t prepared_k;
  logic [47:0] prepared_param;
  logic [2:0] prepared_negative;
  logic [QUEUE_DEPTH-1:0] queue_complete;
  logic [QUEUE_BITS-1:0] queue_head;
  logic queue_allocate;
  logic queue_pop;
  logic dots_write;
  logic [QUEUE_BITS-1:0] dots_entry;
  logic shifts_write;
  logic [QUEUE_BITS-1:0] shifts_entry;
  scalar_t dot_x;
  scalar_t dot_y;
  scalar_t dot_z;
  logic [5:0] new_shift_m;
  logic [5:0] new_shift_n;

  assign queue_allocate = issue && !issued.cancel;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_complete <= '0;
    end else begin
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_allocate) - (QUEUE_BITS+1)'(queue_pop);
      if (queue_allocate) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_pop && queue_head == QUEUE_BITS'(entry)) begin
          queue_complete[entry] <= 1'b0;
        end else if (dots_write && dots_entry == QUEUE_BITS'(entry)) begin
          queue_complete[entry] <= 1'b1;
        end
      end
    end
  end

  // The parameter record in the function unit's form: k normalized, or the magnitudes and signs of k1 to k3
  function automatic void prepare(input logic [1:0] term_type, input logic [47:0] param, output scalar_t k,
                                  output logic [47:0] fields, output logic [2:0] negative);
    k = normalized(40'(param[15:0]));
    fields = param;
    negative = '0;
    if (term_type == TYPE_DIHEDRAL) begin
      k = '0;
      for (int index = 0; index < 3; index++) begin
        fields[16*index +: 16] = magnitude16(param[16*index +: 16]);
        negative[index] = param[16*index + 15];
      end
    end
  endfunction

  always_comb begin
    prepare(issued.term_type, first_param, prepared_k, prepared_param, prepared_negative);
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic allocate_here;
    logic dots_here;
    logic shifts_here;
    logic allocate_clk;
    logic dots_clk;
    logic shifts_clk;

    logic [1:0] queue_type;
    logic [SLOT_BITS-1:0] queue_slot;
    scalar_t queue_k;
    logic [47:0] queue_param;
    logic [2:0] queue_negative;
    scalar_t queue_x;
    scalar_t queue_y;
    scalar_t queue_z;
    logic [5:0] queue_shift_m;
    logic [5:0] queue_shift_n;

    assign allocate_here = queue_allocate && queue_tail == QUEUE_BITS'(entry);
    assign dots_here = dots_write && dots_entry == QUEUE_BITS'(entry);
    assign shifts_here = shifts_write && shifts_entry == QUEUE_BITS'(entry);

    bgu_clock_gate u_allocate_gate (.clk(clk), .enable(run && allocate_here), .test_enable(scan_en), .gated_clk(allocate_clk));
    bgu_clock_gate u_dots_gate (.clk(clk), .enable(run && dots_here), .test_enable(scan_en), .gated_clk(dots_clk));
    bgu_clock_gate u_shifts_gate (.clk(clk), .enable(run && (allocate_here || shifts_here)), .test_enable(scan_en),
                                  .gated_clk(shifts_clk));

    always_ff @(posedge allocate_clk) begin
      queue_type <= issued.term_type;
      queue_slot <= issued.slot;
      queue_k <= prepared_k;
      queue_param <= prepared_param;
      queue_negative <= prepared_negative;
    end

    always_ff @(posedge dots_clk) begin
      queue_x <= dot_x;
      queue_y <= dot_y;
      queue_z <= dot_z;
    end

    // Bonds and angles have no normals and take shifts of zero
    always_ff @(posedge shifts_clk) begin
      queue_shift_m <= shifts_here ? new_shift_m : '0;
      queue_shift_n <= shifts_here ? new_shift_n : '0;
    end

    assign queue_entry[entry] = '{term_type: queue_type, slot: queue_slot, x: queue_x,
                                  y: queue_y, z: queue_z, k: queue_k, param: queue_param,
                                  k_negative: queue_negative, shift_m: queue_shift_m,
                                  shift_n: queue_shift_n};
  end

  // -----------------------------------------------------------------------------------------------
  // Function unit entry, decided in the last phase of the three-cycle count

  logic [1:0] phase;
  fu_input_t head;
  logic head_ready;
  logic [DELAYS*2-1:0] bond_late_fit;
  logic [ANGLE_LATE-1:0] angle_late_fit;
  logic [DIHEDRAL_LATE-1:0] dihedral_late_fit;
  logic start;
  logic [1:0] start_delay;
  logic [1:0] start_choice;
  logic [2:0] start_next;
  fu_input_t fu_entry;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  assign head = queue_entry[queue_head];
  assign head_ready = queue_count != '0 && queue_complete[queue_head] && phase == 2'd2;

  always_comb begin
    for (int delay = 0; delay < DELAYS; delay++) begin
      for (int choice = 0; choice < 2; choice++) begin
        bond_late_fit[2*delay+choice] = (choice < COLUMNS / 2 || !WIDE) && fits(LATE_PATTERNS[0][delay][choice], reserved);
      end
      for (int gap = 0; gap < GAPS; gap++) begin
        dihedral_late_fit[GAPS*delay+gap] = fits(LATE_PATTERNS[2][delay][gap], reserved);
      end
    end
    for (int delay = 0; delay < ANGLE_LATE; delay++) begin
      angle_late_fit[delay] = fits(LATE_PATTERNS[1][delay][0], reserved);
    end
  end

  always_comb begin
    start = 1'b0;
    start_delay = '0;
    start_choice = '0;
    if (head_ready) begin
      case (head.term_type)
        TYPE_BOND: begin
          for (int index = DELAYS * 2 - 1; index >= 0; index--) begin
            if (bond_late_fit[index]) begin
              start = 1'b1;
              start_delay = 2'(index / 2);
              start_choice = 2'(index % 2);
            end
          end
        end
        TYPE_ANGLE: begin
          for (int index = ANGLE_LATE - 1; index >= 0; index--) begin
            if (angle_late_fit[index]) begin
              start = 1'b1;
              start_delay = 2'(index);
            end
          end
        end
        default: begin
          for (int index = DIHEDRAL_LATE - 1; index >= 0; index--) begin
            if (dihedral_late_fit[index]) begin
              start = 1'b1;
              start_delay = 2'(index / GAPS);
              start_choice = 2'(index % GAPS);
            end
          end
        end
      endcase
    end
  end

  assign queue_pop = start;
  assign start_next = start ? 3'b001 << head.term_type : 3'b000;

  always_comb begin
    late_taken = '0;
    if (start) begin
      late_taken = LATE_PATTERNS[head.term_type][start_delay][start_choice];
    end
  end

  logic fu_entry_clk;

  bgu_clock_gate u_fu_entry_gate (.clk(clk), .enable(run && start), .test_enable(scan_en), .gated_clk(fu_entry_clk));

  always_ff @(posedge fu_entry_clk) begin
    fu_entry <= head;
  end

  bond_coef_t bond_coef;
  logic [31:0] bond_energy;
  angle_coef_t angle_coef;
  logic [31:0] angle_energy;
  dihedral_coef_t dihedral_coef;
  logic signed [31:0] dihedral_energy;

  bgu_function_unit u_function_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .start_next(start_next),
    .entry(fu_entry),
    .bond_coef(bond_coef),
    .bond_energy(bond_energy),
    .angle_coef(angle_coef),
    .angle_energy(angle_energy),
    .dihedral_coef(dihedral_coef),
    .dihedral_energy(dihedral_energy)
  );

  // Terms in the function unit, one for each three cycles, with the variant of their late passes
  typedef struct packed {
    logic valid;
    logic [1:0] term_type;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] delay;
    logic [1:0] choice;
  } beat_t;

  localparam int BEATS = (ANGLE_COEF + 2) / 3 + 1;

  beat_t beat [BEATS];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int index = 0; index < BEATS; index++) begin
        beat[index].valid <= 1'b0;
      end
    end else if (phase == 2'd2) begin
      beat[0].valid <= start;
      for (int index = 1; index < BEATS; index++) begin
        beat[index].valid <= beat[index-1].valid;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (phase == 2'd2) begin
      beat[0].term_type <= head.term_type;
      beat[0].slot <= head.slot;
      beat[0].delay <= start_delay;
      beat[0].choice <= start_choice;
      for (int index = 1; index < BEATS; index++) begin
        beat[index].term_type <= beat[index-1].term_type;
        beat[index].slot <= beat[index-1].slot;
        beat[index].delay <= beat[index-1].delay;
        beat[index].choice <= beat[index-1].choice;
      end
    end
  end

  // A term decided j beats before the last decision starts its late passes 1 + phase + 3j cycles after it
  function automatic logic launch_of(input beat_t beats [BEATS], input logic [1:0] now, input logic [1:0] term_type,
                                     input int coef, output beat_t found);
    logic hit;
    hit = 1'b0;
    found = '0;
    for (int index = 0; index < BEATS; index++) begin
      int delay;
      delay = 1 + int'(now) + 3 * index - coef;
      if (delay >= 0 && delay <= 2 && beats[index].valid && beats[index].term_type == term_type
          && int'(beats[index].delay) == delay) begin
        hit = 1'b1;
        found = beats[index];
      end
    end
    return hit;
  endfunction

  logic bond_launch;
  logic angle_launch;
  logic dihedral_launch;
  beat_t bond_beat;
  beat_t angle_beat;
  beat_t dihedral_beat;

  always_comb begin
    bond_launch = launch_of(beat, phase, TYPE_BOND, BOND_COEF, bond_beat);
    angle_launch = launch_of(beat, phase, TYPE_ANGLE, ANGLE_COEF, angle_beat);
    dihedral_launch = launch_of(beat, phase, TYPE_DIHEDRAL, DIHEDRAL_COEF, dihedral_beat);
  end

  // -----------------------------------------------------------------------------------------------
  // Late control: bonds and angles, and dihedrals

  typedef struct packed {
    logic valid;
    logic angle;
    logic slot_choice;
    logic [3:0] tag;
  } late_t;

  localparam int LATE_STAGES = 3 + VECTOR_LATENCY;

  late_t late [1:LATE_STAGES-1];
  late_t late_start_stage;
  logic late_launch;
  beat_t late_beat;

  assign late_launch = bond_launch || angle_launch;
  assign late_beat = bond_launch ? bond_beat : angle_beat;
  assign late_start_stage = '{valid: late_launch, angle: angle_launch, slot_choice: late_beat.choice[0],
                              tag: last_tag};

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < LATE_STAGES; stage++) begin
        late[stage].valid <= 1'b0;
      end
    end else begin
      late[1].valid <= late_start_stage.valid;
      for (int stage = 2; stage < LATE_STAGES; stage++) begin
        late[stage].valid <= late[stage-1].valid;
      end
    end
  end

  // The exponent is taken while the coefficients are valid, in the cycle of the first scale pass, and the
  // energy in stage 3, before the function unit overwrites it
  logic signed [EXPONENT_BITS-1:0] late_exponent [1+VECTOR_LATENCY:LATE_STAGES-1];
  logic signed [31:0] late_energy;
  logic signed [31:0] late_bond_energy;

  bgu_delay #(.WIDTH(EXPONENT_BITS), .DEPTH(VECTOR_LATENCY)) u_late_exponent (
    .clk(control_clk), .in(late[1].angle ? angle_coef.exponent : bond_coef.exponent),
    .out(late_exponent[1+VECTOR_LATENCY])
  );

  always_ff @(posedge control_clk) begin
    late[1].angle <= late_start_stage.angle;
    late[1].slot_choice <= late_start_stage.slot_choice;
    late[1].tag <= late_start_stage.tag;
    for (int stage = 2; stage < LATE_STAGES; stage++) begin
      late[stage].angle <= late[stage-1].angle;
      late[stage].slot_choice <= late[stage-1].slot_choice;
      late[stage].tag <= late[stage-1].tag;
    end
    late_exponent[2+VECTOR_LATENCY] <= late_exponent[1+VECTOR_LATENCY];
  end

  always_ff @(posedge control_clk) begin
    if (late[3].valid && late[3].angle) begin
      late_energy <= angle_energy;
    end
    if (late[3].valid && !late[3].angle) begin
      late_bond_energy <= bond_energy;
    end
  end

  typedef struct packed {
    logic valid;
    logic [1:0] gap;
  } dihedral_stage_t;

  dihedral_stage_t dihedral [DIHEDRAL_STAGES];
  dihedral_stage_t dihedral_stages [1:DIHEDRAL_STAGES-1];
  localparam int GRADIENT_STAGE = (WIDE ? 1 : 2) + VECTOR_LATENCY;

  logic [SLOT_BITS-1:0] dihedral_slot [1:GRADIENT_STAGE];
  logic [3:0] dihedral_tag [1:GRADIENT_STAGE];
  logic signed [EXPONENT_BITS-1:0] dihedral_exponent [2:GRADIENT_STAGE];

  always_comb begin
    dihedral[0] = '{valid: dihedral_launch, gap: dihedral_beat.choice};
    for (int stage = 1; stage < DIHEDRAL_STAGES; stage++) begin
      dihedral[stage] = dihedral_stages[stage];
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < DIHEDRAL_STAGES; stage++) begin
        dihedral_stages[stage].valid <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage < DIHEDRAL_STAGES; stage++) begin
        dihedral_stages[stage].valid <= dihedral[stage-1].valid;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    for (int stage = 1; stage < DIHEDRAL_STAGES; stage++) begin
      dihedral_stages[stage].gap <= dihedral[stage-1].gap;
    end
    dihedral_slot[1] <= dihedral_beat.slot;
    dihedral_tag[1] <= normal_tag;
    for (int stage = 2; stage <= GRADIENT_STAGE; stage++) begin
      dihedral_slot[stage] <= dihedral_slot[stage-1];
      dihedral_tag[stage] <= dihedral_tag[stage-1];
    end
    dihedral_exponent[2] <= dihedral_coef.exponent;
    for (int stage = 3; stage <= GRADIENT_STAGE; stage++) begin
      dihedral_exponent[stage] <= dihedral_exponent[stage-1];
    end
  end

  // Stage of a dihedral counted from the start of its crosses, b
  function automatic logic cross_at(input dihedral_stage_t stages [DIHEDRAL_STAGES], input int offset);
    logic hit;
    hit = 1'b0;
    for (int gap = 0; gap < GAPS; gap++) begin
      int stage;
      stage = CROSS_STAGE + gap + offset;
      if (stage >= 0 && stage < DIHEDRAL_STAGES && stages[stage].valid && int'(stages[stage].gap) == gap) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // -----------------------------------------------------------------------------------------------
  // Last-pass operands, normals and gradients

  logic last_read;
  vector_t last [3];
  logic last_clk;
  logic [SLOT_BITS-1:0] gradient_slot;

  // With no gap the read is in the cycle that loads the gradients, so the slot comes from the pipeline
  logic dihedral_read;
  logic [SLOT_BITS-1:0] dihedral_read_slot;

  assign dihedral_read = cross_at(dihedral, -1);
  assign dihedral_read_slot = dihedral[GRADIENT_STAGE].valid && dihedral[GRADIENT_STAGE].gap == 2'd0
                            ? dihedral_slot[GRADIENT_STAGE] : gradient_slot;
  assign last_read = late_launch || dihedral_read;
  assign last_slot = late_launch ? late_beat.slot : dihedral_read_slot;

  bgu_clock_gate u_last_gate (.clk(clk), .enable(run && last_read), .test_enable(scan_en), .gated_clk(last_clk));

  always_ff @(posedge last_clk) begin
    last <= last_operand;
  end

  // Slots are free once the last pass has its operands, or at once when cancelled
  always_comb begin
    slot_released = '0;
    if (last_read) begin
      slot_released[last_slot] = 1'b1;
    end
    if (issue && issued.cancel) begin
      slot_released[issued.slot] = 1'b1;
    end
  end

  // Normals: m, n from the narrowing of the first pass, or from the store for the G' pass
  vector_t normal_m;
  vector_t normal_n;
  logic early_normal;
  logic early_normal_second;
  vector_t narrowed [2];
  logic [5:0] narrow_amount [2];
  exact_t narrow_input [2];
  logic narrow_joint;

  assign early_normal = early_is(early[1+VECTOR_LATENCY], TYPE_DIHEDRAL);
  assign early_normal_second = !WIDE && early_is(early[2+VECTOR_LATENCY], TYPE_DIHEDRAL);

  logic normal_m_clk;
  logic normal_n_clk;

  bgu_clock_gate u_normal_m_gate (
    .clk(clk), .enable(run && (early_normal || dihedral_launch)), .test_enable(scan_en), .gated_clk(normal_m_clk)
  );
  bgu_clock_gate u_normal_n_gate (
    .clk(clk), .enable(run && ((WIDE && early_normal) || early_normal_second || dihedral_launch)),
    .test_enable(scan_en), .gated_clk(normal_n_clk)
  );

  always_ff @(posedge normal_m_clk) begin
    normal_m <= dihedral_launch ? normal_read[0] : narrowed[0];
  end

  always_ff @(posedge normal_n_clk) begin
    normal_n <= dihedral_launch ? normal_read[1] : (WIDE ? narrowed[1] : narrowed[0]);
  end

  // The normals replace the parameter record in the store once both are narrowed
  assign normal_write = WIDE ? early_normal : early_normal_second;
  assign normal_write_slot = WIDE ? early[1+VECTOR_LATENCY].slot : early[2+VECTOR_LATENCY].slot;
  assign normal_value[0] = WIDE ? narrowed[0] : normal_m;
  assign normal_value[1] = WIDE ? narrowed[1] : narrowed[0];

  // Gradients G'm, G'n, with their exponent, energy and tag until the forces are formed
  logic gradient_load;
  vector_t gradient_m;
  vector_t gradient_n;
  logic signed [EXPONENT_BITS-1:0] gradient_exponent;
  logic signed [31:0] gradient_energy;
  logic [3:0] gradient_tag;
  logic gradient_clk;

  assign gradient_load = dihedral[GRADIENT_STAGE].valid;

  bgu_clock_gate u_gradient_gate (.clk(clk), .enable(run && gradient_load), .test_enable(scan_en), .gated_clk(gradient_clk));

  always_ff @(posedge gradient_clk) begin
    gradient_m <= narrowed[0];
    gradient_n <= narrowed[1];
    gradient_exponent <= dihedral_exponent[GRADIENT_STAGE] + EXPONENT_BITS'(narrow_amount[0]);
    gradient_tag <= dihedral_tag[GRADIENT_STAGE];
    gradient_slot <= dihedral_slot[GRADIENT_STAGE];
  end

  always_ff @(posedge control_clk) begin
    if (dihedral[3].valid) begin
      gradient_energy <= dihedral_energy;
    end
  end

  // With three columns G'm waits a cycle for G'n, so that both take one shift
  exact_t slot_result [2];
  exact_t gradient_first;

  if (!WIDE) begin : g_gradient_hold
    logic hold_clk;

    bgu_clock_gate u_gate (
      .clk(clk), .enable(run && dihedral[1+VECTOR_LATENCY].valid), .test_enable(scan_en), .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      gradient_first <= slot_result[0];
    end
  end else begin : g_gradient_pair
    assign gradient_first = slot_result[0];
  end

  always_comb begin
    narrow_joint = gradient_load;
    if (WIDE) begin
      narrow_input[0] = slot_result[0];
      narrow_input[1] = slot_result[1];
    end else begin
      narrow_input[0] = gradient_load ? gradient_first : slot_result[0];
      narrow_input[1] = slot_result[0];
    end
  end

  bgu_narrow u_narrow (
    .value(narrow_input),
    .joint(narrow_joint),
    .narrowed(narrowed),
    .amount(narrow_amount)
  );

  // Shifts of the normals go to the queue entry
  assign shifts_write = early_normal || early_normal_second;
  assign shifts_entry = early_normal_second ? early[2+VECTOR_LATENCY].entry : early[1+VECTOR_LATENCY].entry;

  logic [5:0] held_shift_m;

  always_ff @(posedge control_clk) begin
    if (early_normal) begin
      held_shift_m <= narrow_amount[0];
    end
  end

  assign new_shift_m = WIDE ? narrow_amount[0] : (early_normal_second ? held_shift_m : narrow_amount[0]);
  assign new_shift_n = WIDE ? narrow_amount[1] : narrow_amount[0];

  // -----------------------------------------------------------------------------------------------
  // Dot products into the queue entry, normalized, with the floors of each type

  logic [1:0] dots_type;
  logic [1:0] dots_variant;
  logic [5:0] dots_shift_m;
  logic [5:0] dots_shift_n;
  early_t pair_stage;
  early_t dots_stage;

  assign pair_stage = early[1+VECTOR_LATENCY];
  assign dots_stage = early[EARLY_STAGES];
  assign dots_write = early_is(pair_stage, TYPE_BOND) || early_is(pair_stage, TYPE_ANGLE)
                   || early_is(dots_stage, TYPE_DIHEDRAL);
  assign dots_entry = early_is(dots_stage, TYPE_DIHEDRAL) ? dots_stage.entry : pair_stage.entry;
  assign dots_type = early_is(dots_stage, TYPE_DIHEDRAL) ? TYPE_DIHEDRAL : pair_stage.term_type;
  assign dots_variant = early_is(dots_stage, TYPE_DIHEDRAL) ? dots_stage.variant : pair_stage.variant;
  assign dots_shift_m = queue_entry[dots_entry].shift_m;
  assign dots_shift_n = queue_entry[dots_entry].shift_n;

  function automatic logic signed [33:0] column_dot(input exact_t results [2], input int column);
    return results[column / 2][column % 2];
  endfunction

  logic [31:0] floored_x;
  logic [31:0] floored_y;
  logic [31:0] z_magnitude;
  logic z_negative;

  always_comb begin
    logic [31:0] x;
    logic [31:0] y;
    logic signed [33:0] z;
    int slot;
    slot = int'(dots_variant) / 2;
    if (dots_type == TYPE_BOND) begin
      x = 32'(column_dot(slot_result, int'(dots_variant)));
      y = '0;
      z = '0;
    end else begin
      x = 32'(column_dot(slot_result, 2 * slot));
      y = 32'(column_dot(slot_result, 2 * slot + 1));
      z = column_dot(slot_result, z_column(slot, int'(dots_variant) % 2));
    end
    if (dots_type == TYPE_DIHEDRAL) begin
      if (dots_shift_m == '0 && x < 32'h1000_0000) x = 32'h1000_0000;
      if (dots_shift_n == '0 && y < 32'h1000_0000) y = 32'h1000_0000;
    end else begin
      if (x == '0) x = 32'd1;
      if (y == '0) y = 32'd1;
    end
    floored_x = x;
    floored_y = y;
    z_negative = z[33];
    z_magnitude = 32'(z[33] ? -z : z);
  end

  bgu_normalize #(.WIDTH(32)) u_normalize_x (.value(floored_x), .mantissa(dot_x.mantissa), .exponent(dot_x.exponent));
  bgu_normalize #(.WIDTH(32)) u_normalize_y (.value(floored_y), .mantissa(dot_y.mantissa), .exponent(dot_y.exponent));
  bgu_normalize #(.WIDTH(32)) u_normalize_z (.value(z_magnitude), .mantissa(dot_z.mantissa), .exponent(dot_z.exponent));

  assign dot_x.sign = 1'b0;
  assign dot_y.sign = 1'b0;
  assign dot_z.sign = z_negative;

  // -----------------------------------------------------------------------------------------------
  // Vector unit issue: the operand pair of each column is planned a cycle ahead and held as one-hot
  // selects, so that the operand registers load through a plain AND-OR

  localparam int SOURCE_XX = 0;
  localparam int SOURCE_YY = 1;
  localparam int SOURCE_XY = 2;
  localparam int SOURCE_CROSS_M = 3;
  localparam int SOURCE_CROSS_N = 4;
  localparam int SOURCE_MM = 5;
  localparam int SOURCE_NN = 6;
  localparam int SOURCE_MN = 7;
  localparam int SOURCE_BOND = 8;
  localparam int SOURCE_A_B = 9;
  localparam int SOURCE_B_A = 10;
  localparam int SOURCE_A_A = 11;
  localparam int SOURCE_C_B = 12;
  localparam int SOURCE_AM = 13;
  localparam int SOURCE_BM = 14;
  localparam int SOURCE_AN = 15;
  localparam int SOURCE_CN = 16;
  localparam int SOURCE_U2A = 17;
  localparam int SOURCE_U2B = 18;
  localparam int SOURCE_U1 = 19;
  localparam int SOURCE_U3 = 20;
  localparam int SOURCES = 21;

  typedef struct packed {
    logic [COLUMNS-1:0][SOURCES-1:0] select;
    logic [COLUMNS-1:0] claimed;
    logic [1:0] slot_valid;
    slot_mode_t [1:0] slot_mode;
  } plan_t;

  localparam slot_mode_t DOT = '{dot: 1'b1, subtract: 1'b0, quad: 1'b0, accumulate: 1'b0};
  localparam slot_mode_t ADD = '{dot: 1'b0, subtract: 1'b0, quad: 1'b0, accumulate: 1'b0};
  localparam slot_mode_t SUBTRACT = '{dot: 1'b0, subtract: 1'b1, quad: 1'b0, accumulate: 1'b0};
  localparam slot_mode_t QUAD = '{dot: 1'b0, subtract: 1'b1, quad: 1'b1, accumulate: 1'b0};
  localparam slot_mode_t ACCUMULATE = '{dot: 1'b0, subtract: 1'b1, quad: 1'b0, accumulate: 1'b1};

  function automatic plan_t take(input plan_t value, input int column, input int source);
    plan_t result;
    result = value;
    if (column < COLUMNS) begin
      result.select[column][source] = 1'b1;
      result.claimed[column] = 1'b1;
    end
    return result;
  endfunction

  function automatic plan_t take_slot(input plan_t value, input int slot, input int even, input int odd,
                                      input slot_mode_t mode);
    plan_t result;
    result = take(take(value, 2 * slot, even), 2 * slot + 1, odd);
    result.slot_valid[slot] = 1'b1;
    result.slot_mode[slot] = mode;
    return result;
  endfunction

  // Dot products x, y on the pair slot of the variant and z on its column
  function automatic plan_t take_dots(input plan_t value, input logic [1:0] variant, input int xx, input int yy,
                                      input int xy);
    plan_t result;
    int slot;
    slot = int'(variant) / 2;
    result = take_slot(value, slot, xx, yy, DOT);
    result = take(result, z_column(slot, int'(variant) % 2), xy);
    result.slot_valid[1 - slot] = 1'b1;
    result.slot_mode[1 - slot] = DOT;
    return result;
  endfunction

  // Passes in a cycle: first passes, dots of the normals, scale passes and the dihedral's crosses
  function automatic plan_t plan(input early_t first_pass, input early_t second_cross, input early_t normal_dots,
                                 input late_t scale, input late_t second_scale, input logic gradient_scale,
                                 input logic second_gradient, input logic [3:0] crossing);
    plan_t p;
    p = '0;
    if (first_pass.valid && !first_pass.cancel) begin
      case (first_pass.term_type)
        TYPE_BOND: begin
          p = take(p, int'(first_pass.variant), SOURCE_XX);
          p.slot_valid[int'(first_pass.variant) / 2] = 1'b1;
          p.slot_mode[int'(first_pass.variant) / 2] = DOT;
        end
        TYPE_ANGLE: p = take_dots(p, first_pass.variant, SOURCE_XX, SOURCE_YY, SOURCE_XY);
        default: begin
          p = take_slot(p, 0, SOURCE_CROSS_M, SOURCE_CROSS_M, SUBTRACT);
          if (WIDE) begin
            p = take_slot(p, 1, SOURCE_CROSS_N, SOURCE_CROSS_N, SUBTRACT);
          end
        end
      endcase
    end
    if (!WIDE && second_cross.valid && !second_cross.cancel && second_cross.term_type == TYPE_DIHEDRAL) begin
      p = take_slot(p, 0, SOURCE_CROSS_N, SOURCE_CROSS_N, SUBTRACT);
    end
    if (normal_dots.valid && !normal_dots.cancel && normal_dots.term_type == TYPE_DIHEDRAL) begin
      p = take_dots(p, normal_dots.variant, SOURCE_MM, SOURCE_NN, SOURCE_MN);
    end

    // Bond scale: the odd column of the slot is claimed with zero operands
    if (scale.valid && !scale.angle) begin
      p = take(p, 2 * int'(scale.slot_choice), SOURCE_BOND);
      if (2 * int'(scale.slot_choice) + 1 < COLUMNS) begin
        p.claimed[2 * int'(scale.slot_choice) + 1] = 1'b1;
      end
      p.slot_valid[scale.slot_choice] = 1'b1;
      p.slot_mode[scale.slot_choice] = ADD;
    end
    // Angle scale: F0 = A b + B a, F2 = A a + C b
    if (scale.valid && scale.angle) begin
      p = take_slot(p, 0, SOURCE_A_B, SOURCE_B_A, ADD);
      if (WIDE) begin
        p = take_slot(p, 1, SOURCE_A_A, SOURCE_C_B, ADD);
      end
    end
    if (!WIDE && second_scale.valid && second_scale.angle) begin
      p = take_slot(p, 0, SOURCE_A_A, SOURCE_C_B, ADD);
    end
    // Dihedral scale: G'm = Am n + Bm m, G'n = An m + Cn n
    if (gradient_scale) begin
      p = take_slot(p, 0, SOURCE_AM, SOURCE_BM, ADD);
      if (WIDE) begin
        p = take_slot(p, 1, SOURCE_AN, SOURCE_CN, ADD);
      end
    end
    if (!WIDE && second_gradient) begin
      p = take_slot(p, 0, SOURCE_AN, SOURCE_CN, ADD);
    end
    // Crosses: u2 = G'm x b1 + b3 x G'n, u1 = b2 x G'm, u3 = G'n x b2
    if (WIDE) begin
      if (crossing[0]) begin
        p = take_slot(p, 0, SOURCE_U2A, SOURCE_U2A, QUAD);
        p = take_slot(p, 1, SOURCE_U2B, SOURCE_U2B, SUBTRACT);
      end
      if (crossing[1]) begin
        p = take_slot(p, 0, SOURCE_U1, SOURCE_U1, SUBTRACT);
        p = take_slot(p, 1, SOURCE_U3, SOURCE_U3, SUBTRACT);
      end
    end else begin
      if (crossing[0]) p = take_slot(p, 0, SOURCE_U2A, SOURCE_U2A, SUBTRACT);
      if (crossing[1]) p = take_slot(p, 0, SOURCE_U2B, SOURCE_U2B, ACCUMULATE);
      if (crossing[2]) p = take_slot(p, 0, SOURCE_U1, SOURCE_U1, SUBTRACT);
      if (crossing[3]) p = take_slot(p, 0, SOURCE_U3, SOURCE_U3, SUBTRACT);
    end
    return p;
  endfunction

  // The plan of the next cycle, from the passes that start now and the stages that move up
  plan_t plan_next;
  early_t issuing;
  logic [3:0] cross_next;

  assign issuing = '{valid: issue, cancel: issued.cancel, term_type: issued.term_type, variant: issued_variant,
                     slot: issued.slot, tag: first_tag, entry: queue_tail};

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      cross_next[step] = cross_at(dihedral, step - 1);
    end
    plan_next = plan(issuing, early[1], early[(WIDE ? 1 : 2) + VECTOR_LATENCY], late_start_stage, late[1],
                     dihedral[0].valid, dihedral[1].valid, cross_next);
  end

  // Only the selects that some pass uses are built
  function automatic plan_t used_selects();
    plan_t used;
    early_t e;
    late_t l;
    used = '0;
    for (int term_type = 0; term_type < 3; term_type++) begin
      for (int variant = 0; variant < 4; variant++) begin
        e = '{valid: 1'b1, cancel: 1'b0, term_type: 2'(term_type), variant: 2'(variant), slot: '0, tag: '0, entry: '0};
        used = used | plan(e, e, e, '0, '0, 1'b0, 1'b0, '0);
      end
    end
    for (int choice = 0; choice < 2; choice++) begin
      for (int angle = 0; angle < 2; angle++) begin
        l = '{valid: 1'b1, angle: 1'(angle), slot_choice: 1'(choice), tag: '0};
        used = used | plan('0, '0, '0, l, l, 1'b1, 1'b1, '1);
      end
    end
    return used;
  endfunction

  localparam plan_t USED_SELECTS = used_selects();

  logic [COLUMNS-1:0][SOURCES-1:0] planned_select;
  logic [COLUMNS-1:0] planned_claimed;
  logic [1:0] planned_slot_valid;
  slot_mode_t [1:0] planned_slot_mode;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_select
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      if (USED_SELECTS.select[column][source]) begin : g_used
        logic selected;

        always_ff @(posedge control_clk) begin
          if (!rst_n) begin
            selected <= 1'b0;
          end else begin
            selected <= plan_next.select[column][source];
          end
        end

        assign planned_select[column][source] = selected;
      end else begin : g_unused
        assign planned_select[column][source] = 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      planned_claimed <= '0;
      planned_slot_valid <= '0;
    end else begin
      planned_claimed <= plan_next.claimed;
      planned_slot_valid <= plan_next.slot_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    planned_slot_mode <= plan_next.slot_mode;
  end

  function automatic vector_t splat(input logic signed [15:0] value);
    return '{z: value, y: value, x: value};
  endfunction

  // Cross product halves: even column u.y v.z, u.z v.x, u.x v.y; odd column u.z v.y, u.x v.z, u.y v.x
  function automatic vector_t rotate_up(input vector_t value);
    return '{z: value.x, y: value.z, x: value.y};
  endfunction

  function automatic vector_t rotate_down(input vector_t value);
    return '{z: value.y, y: value.x, x: value.z};
  endfunction

  function automatic void cross_half(input vector_t u, input vector_t v, input bit odd, output vector_t a,
                                     output vector_t b);
    a = odd ? rotate_down(u) : rotate_up(u);
    b = odd ? rotate_up(v) : rotate_down(v);
  endfunction

  vector_t column_a [COLUMNS];
  vector_t column_b [COLUMNS];
  logic [COLUMNS-1:0] column_valid;
  logic [1:0] slot_valid;
  slot_mode_t slot_mode [2];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      vector_t a [SOURCES];
      vector_t b [SOURCES];
      bit odd;
      odd = column % 2 == 1;
      a = '{default: '0};
      b = '{default: '0};
      a[SOURCE_XX] = first[0];
      b[SOURCE_XX] = first[0];
      a[SOURCE_YY] = first[1];
      b[SOURCE_YY] = first[1];
      a[SOURCE_XY] = first[0];
      b[SOURCE_XY] = first[1];
      cross_half(first[0], first[1], odd, a[SOURCE_CROSS_M],
                 b[SOURCE_CROSS_M]);
      cross_half(first[1], first[2], odd, a[SOURCE_CROSS_N], b[SOURCE_CROSS_N]);
      a[SOURCE_MM] = normal_m;
      b[SOURCE_MM] = normal_m;
      a[SOURCE_NN] = normal_n;
      b[SOURCE_NN] = normal_n;
      a[SOURCE_MN] = normal_m;
      b[SOURCE_MN] = normal_n;
      a[SOURCE_BOND] = splat(bond_coef.value);
      b[SOURCE_BOND] = last[0];
      a[SOURCE_A_B] = splat(angle_coef.a);
      b[SOURCE_A_B] = last[1];
      a[SOURCE_B_A] = splat(angle_coef.b);
      b[SOURCE_B_A] = last[0];
      a[SOURCE_A_A] = splat(angle_coef.a);
      b[SOURCE_A_A] = last[0];
      a[SOURCE_C_B] = splat(angle_coef.c);
      b[SOURCE_C_B] = last[1];
      a[SOURCE_AM] = splat(dihedral_coef.am);
      b[SOURCE_AM] = normal_n;
      a[SOURCE_BM] = splat(dihedral_coef.bm);
      b[SOURCE_BM] = normal_m;
      a[SOURCE_AN] = splat(dihedral_coef.an);
      b[SOURCE_AN] = normal_m;
      a[SOURCE_CN] = splat(dihedral_coef.cn);
      b[SOURCE_CN] = normal_n;
      cross_half(gradient_m, last[0], odd, a[SOURCE_U2A], b[SOURCE_U2A]);
      cross_half(last[2], gradient_n, odd, a[SOURCE_U2B], b[SOURCE_U2B]);
      cross_half(last[1], gradient_m, odd, a[SOURCE_U1], b[SOURCE_U1]);
      cross_half(gradient_n, last[1], odd, a[SOURCE_U3], b[SOURCE_U3]);
      column_a[column] = '0;
      column_b[column] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        column_a[column] = column_a[column] | ({48{planned_select[column][source]}} & a[source]);
        column_b[column] = column_b[column] | ({48{planned_select[column][source]}} & b[source]);
      end
    end
    column_valid = planned_claimed;
    slot_valid = planned_slot_valid;
    slot_mode[0] = planned_slot_mode[0];
    slot_mode[1] = planned_slot_mode[1];
  end

  bgu_vector_unit #(
    .COLUMNS(COLUMNS)
  ) u_vector_unit (
    .clk(clk),
    .scan_en(scan_en),
    .run(run),
    .column_valid(column_valid),
    .a(column_a),
    .b(column_b),
    .slot_valid(slot_valid),
    .slot_mode(slot_mode),
    .slot_result(slot_result)
  );

  // -----------------------------------------------------------------------------------------------
  // Forces and completion

  // One vector is shifted in each cycle. Angles and dihedrals give two in one cycle on four columns: slot 1's
  // waits a cycle, and the term takes one more cycle of the former.
  logic keep_second;
  logic shift_valid;
  logic [1:0] shift_source;
  logic [1:0] shift_target;
  logic shift_negate;
  logic [2:0] clear;
  logic signed [EXPONENT_BITS-1:0] force_exponent;
  logic complete;
  logic [1:0] complete_type;
  logic signed [31:0] complete_energy;
  logic [3:0] complete_tag;
  logic complete_cancel;
  late_t first_shift;

  assign first_shift = late[1+VECTOR_LATENCY];

  always_comb begin
    keep_second = 1'b0;
    shift_valid = 1'b0;
    shift_source = 2'd0;
    shift_target = 2'd0;
    shift_negate = 1'b0;
    clear = '0;
    force_exponent = late_exponent[1+VECTOR_LATENCY];
    complete = 1'b0;
    complete_type = TYPE_BOND;
    complete_energy = '0;
    complete_tag = first_shift.tag;
    complete_cancel = 1'b0;

    // Bond F1, 0, 0
    if (first_shift.valid && !first_shift.angle) begin
      shift_valid = 1'b1;
      shift_source = 2'(first_shift.slot_choice);
      clear[2:1] = '1;
      complete = 1'b1;
      complete_energy = late_bond_energy;
    end

    // Angle -F0, F2, 0
    if (first_shift.valid && first_shift.angle) begin
      shift_valid = 1'b1;
      shift_negate = 1'b1;
      clear[2] = 1'b1;
      keep_second = WIDE;
    end
    if (late[2+VECTOR_LATENCY].valid && late[2+VECTOR_LATENCY].angle) begin
      shift_valid = 1'b1;
      shift_source = WIDE ? 2'd2 : 2'd0;
      shift_target = 2'd1;
      force_exponent = late_exponent[2+VECTOR_LATENCY];
      complete = 1'b1;
      complete_type = TYPE_ANGLE;
      complete_energy = late_energy;
      complete_tag = late[2+VECTOR_LATENCY].tag;
    end

    // Dihedral u2, then u1 and u3
    if (cross_at(dihedral, (WIDE ? 0 : 1) + VECTOR_LATENCY)) begin
      shift_valid = 1'b1;
      shift_target = 2'd1;
      force_exponent = gradient_exponent;
    end
    if (cross_at(dihedral, (WIDE ? 1 : 2) + VECTOR_LATENCY)) begin
      shift_valid = 1'b1;
      force_exponent = gradient_exponent;
      keep_second = WIDE;
    end
    if (cross_at(dihedral, (WIDE ? 2 : 3) + VECTOR_LATENCY)) begin
      shift_valid = 1'b1;
      shift_source = WIDE ? 2'd2 : 2'd0;
      shift_target = 2'd2;
      force_exponent = gradient_exponent;
      complete = 1'b1;
      complete_type = TYPE_DIHEDRAL;
      complete_energy = gradient_energy;
      complete_tag = gradient_tag;
    end

    // Cancelled terms complete without forces
    if (early[2].valid && early[2].cancel) begin
      complete = 1'b1;
      complete_cancel = 1'b1;
      complete_tag = early[2].tag;
    end
  end

  bgu_force_former u_force_former (
    .clk(clk),
    .scan_en(scan_en),
    .run(run),
    .slot_result(slot_result),
    .keep_second(keep_second),
    .shift_valid(shift_valid),
    .shift_source(shift_source),
    .shift_target(shift_target),
    .shift_negate(shift_negate),
    .clear(clear),
    .exponent(force_exponent),
    .complete(complete && !complete_cancel),
    .complete_type(complete_type),
    .complete_energy(complete_energy),
    .out_update(out_update)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= complete;
    end
  end

  always_ff @(posedge control_clk) begin
    if (complete) begin
      out_tag <= complete_tag;
      out_cancel <= complete_cancel;
    end
  end

endmodule
