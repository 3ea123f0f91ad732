// Lane unit testbench

`timescale 1ns/1ps

module tb;

  localparam int LANE_ID = 2;

  // Grant models of the crossbar
  typedef enum int {
    GRANT_ALWAYS,
    GRANT_RANDOM,
    GRANT_CONTENDED,
    GRANT_NEVER
  } grant_mode_t;

  typedef struct {
    int          serial;
    logic [1:0]  kind;
    int          used;
    logic [9:0]  atom [4];
    logic [63:0] param;
    bit          cancelled;
    int          scatters_left;
    int          case_index;
  } term_t;

  typedef struct {
    int           serial;
    int           position;
    logic [9:0]   atom;
    logic [127:0] data;
  } entry_t;

  // Clock and lane
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         scan_en = 1'b0;
  logic [31:0]  box_x = 32'h0040_0000;
  logic [31:0]  box_y = 32'h0040_0000;
  logic [31:0]  box_z = 32'h0040_0000;
  logic         mon_clear = 1'b0;
  logic         lane_term_valid = 1'b0;
  logic         lane_term_ready;
  logic [89:0]  lane_term_data = '0;
  logic         lane_req_valid;
  logic [9:0]   lane_req_atom;
  logic         lane_req_grant = 1'b0;
  logic         lane_req_turn;
  logic         lane_rsp_valid = 1'b0;
  logic [95:0]  lane_rsp_data = '0;
  logic         lane_sct_valid;
  logic [9:0]   lane_sct_atom;
  logic [127:0] lane_sct_data;
  logic         lane_sct_grant = 1'b0;
  logic         lane_sct_turn;
  logic [63:0]  mon_latency;
  logic         mon_idle;
  logic         mon_retired;
  logic         mon_range;

  bgu_lane #(
    .MUL_COLUMNS (4)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_id         (2'(LANE_ID)),
    .box_x           (box_x),
    .box_y           (box_y),
    .box_z           (box_z),
    .mon_clear       (mon_clear),
    .lane_term_valid (lane_term_valid),
    .lane_term_ready (lane_term_ready),
    .lane_term_data  (lane_term_data),
    .lane_req_valid  (lane_req_valid),
    .lane_req_atom   (lane_req_atom),
    .lane_req_grant  (lane_req_grant),
    .lane_req_turn   (lane_req_turn),
    .lane_rsp_valid  (lane_rsp_valid),
    .lane_rsp_data   (lane_rsp_data),
    .lane_sct_valid  (lane_sct_valid),
    .lane_sct_atom   (lane_sct_atom),
    .lane_sct_data   (lane_sct_data),
    .lane_sct_grant  (lane_sct_grant),
    .lane_sct_turn   (lane_sct_turn),
    .mon_latency     (mon_latency),
    .mon_idle        (mon_idle),
    .mon_retired     (mon_retired),
    .mon_range       (mon_range)
  );

  // Compute core boundary, observed to map tags to terms
  wire         core_hold       = dut.u_compute.hold;
  wire         core_in_valid   = dut.u_compute.in_valid;
  wire         core_in_ready   = dut.u_compute.in_ready;
  wire [1:0]   core_in_type    = dut.u_compute.in_type;
  wire [3:0]   core_in_tag     = dut.u_compute.in_tag;
  wire [63:0]  core_in_param   = dut.u_compute.in_param;
  wire [383:0] core_in_pos     = dut.u_compute.in_pos;
  wire         core_out_valid  = dut.u_compute.out_valid;
  wire [3:0]   core_out_tag    = dut.u_compute.out_tag;
  wire         core_out_cancel = dut.u_compute.out_cancel;
  wire [511:0] core_out_update = dut.u_compute.out_update;

  // Bench state
  logic [95:0] position [1024];

  // Terms and updates of the reference model, when given
  localparam int CASE_LIMIT = 8192;

  bit           use_cases;
  string        case_dir;
  int           case_count;
  int           case_next;
  logic [127:0] case_term [CASE_LIMIT];
  logic [511:0] case_update [CASE_LIMIT];
  int           case_of_kind [3][$];
  int           kind_next [3];
  bit           use_mix;

  int          errors;
  int unsigned now;
  int unsigned release_cycle;
  bit          running;

  term_t       source [$];
  term_t       terms [int];
  int          unadmitted [$];
  entry_t      gathers [$];
  entry_t      scatters [$];
  int          tag_serial [16];
  int          tag_admitted [16];
  bit          tag_busy [16];
  int          core_time;
  int          compute_min [3];
  int          compute_max [3];
  int          windowed [4];
  bit          expect_hold;
  int          port_left_column;
  int          hold_cycles;
  int          blocked_cycles;
  int          scatter_busy_cycles;
  int          scatter_turn_cycles;
  longint      window_sum;
  int          starved_cycles;
  int          phase_cycles;
  int          outstanding;
  int          outstanding_history [3];
  int          next_serial;

  grant_mode_t gather_mode;
  grant_mode_t scatter_mode;
  int          source_percent;
  bit          check_choice;

  // Counters of a phase
  int          accepted_count;
  int          completed_count;
  int          cancelled_count;
  int          retired_pulses;
  int          range_pulses;
  int          gather_count;
  int          scatter_count;
  int          first_accept_cycle;
  int          last_accept_cycle;
  int          min_seen [4];
  int          max_seen [4];
  int          recent_latency [$];
  int          recent_bank [$];
  int          recent_cycle [$];

  // Port state of the previous cycle
  bit          req_load_last;
  bit          req_hold_last;
  logic [9:0]  req_atom_last;
  int unsigned req_load_cycle;
  bit          sct_load_last;
  bit          sct_hold_last;
  logic [137:0] sct_data_last;
  bit          expect_request_valid;
  entry_t      expect_request;
  bit          expect_scatter_valid;
  entry_t      expect_scatter;
  entry_t      port_scatter;
  bit          core_held_last;
  bit          core_refused_last;
  logic [453:0] core_offer_last;
  bit          core_frozen_last;
  logic [517:0] core_out_last;
  int          req_delay;
  int          req_waited;
  int          sct_delay;
  int          sct_waited;
  int          response_atom [int unsigned];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  function automatic int turn_of(input int unsigned cycle);
    return (LANE_ID + int'(cycle - release_cycle)) % 4;
  endfunction

  // Oldest entry in turn, else oldest on the bank of the next turn
  function automatic int choose(ref entry_t list [$], input int bank);
    for (int distance = 0; distance < 2; distance++) begin
      for (int i = 0; i < list.size(); i++) begin
        if (int'(list[i].atom[1:0]) == (bank + distance) % 4) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  // Oldest entry on the bank whose turn comes first
  function automatic int choose_nearest(ref entry_t list [$], input int bank);
    for (int distance = 0; distance < 4; distance++) begin
      for (int i = 0; i < list.size(); i++) begin
        if (int'(list[i].atom[1:0]) == (bank + distance) % 4) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  function automatic int draw_delay(input grant_mode_t mode);
    int roll;
    roll = $urandom_range(99);
    case (mode)
      GRANT_ALWAYS: return 0;
      GRANT_NEVER:  return 1 << 30;
      default: begin
        if (roll < 50) return 0;
        if (roll < 75) return 1;
        if (roll < 90) return 2;
        return 3;
      end
    endcase
  endfunction

  // Contended model: the spine's arbiters serve a request with its turn bit
  // first, and no other lane has the same turn bank in that cycle, so such a
  // request always wins. Any other request meets the turn lane of its bank
  // and the other lanes' fallbacks, and wins half of the time. A held
  // gather reaches its turn in the next cycle, a held scatter within three.
  function automatic bit contended_grant(input bit turn);
    return turn || $urandom_range(99) < 50;
  endfunction

  // Next term of the model's cases, with the bench serial in parameter bits
  // 63:48, which the term port does not carry. With the mix, the next case of the drawn type is
  // taken instead of the next in chain order.
  function automatic term_t case_term_next(input int kind);
    term_t        term;
    logic [127:0] word;
    int           index;
    index = case_next;
    if (kind >= 0) begin
      index = case_of_kind[kind][kind_next[kind]];
      kind_next[kind] = (kind_next[kind] + 1) % case_of_kind[kind].size();
    end else begin
      case_next = (case_next + 1) % case_count;
    end
    word = case_term[index];
    term.serial = next_serial;
    next_serial++;
    term.kind = word[41:40];
    term.used = int'(term.kind) + 2;
    for (int k = 0; k < 4; k++) begin
      term.atom[k] = word[10*k +: 10];
    end
    term.param = {16'(term.serial), word[111:64]};
    term.cancelled = word[63];
    term.scatters_left = 0;
    term.case_index = index;
    return term;
  endfunction

  // Terms of the 20/35/45 mix of bonds, angles and dihedrals
  function automatic term_t make_term();
    term_t term;
    int    roll;
    int    kind;
    roll = $urandom_range(99);
    kind = roll < 20 ? 0 : roll < 55 ? 1 : 2;
    if (use_cases) begin
      return case_term_next(use_mix ? kind : -1);
    end
    term.serial = next_serial;
    next_serial++;
    term.kind = 2'(kind);
    term.used = int'(term.kind) + 2;
    for (int k = 0; k < 4; k++) begin
      bit repeated;
      do begin
        term.atom[k] = 10'($urandom_range(1023));
        repeated = 1'b0;
        for (int j = 0; j < k; j++) begin
          repeated |= term.atom[j] == term.atom[k];
        end
      end while (repeated);
    end
    case (term.kind)
      2'd0: term.param = {16'(term.serial), 16'd0, 16'd6144, 16'($urandom_range(4000, 40000))};
      2'd1: term.param = {16'(term.serial), 16'd0, 16'd21845, 16'($urandom_range(2000, 9000))};
      default: term.param = {16'(term.serial), 16'($urandom_range(65535)), 16'($urandom_range(65535)), 16'($urandom_range(65535))};
    endcase
    term.cancelled = 1'b0;
    term.scatters_left = 0;
    term.case_index = -1;
    return term;
  endfunction

  // Positions: a cluster of 6 A around the box centre, with the top 16
  // atoms 20 A away so that their terms leave the 16-bit range.
  task automatic load_positions();
    if (use_cases) begin
      // Rows past the end read as all ones, an unknown type, in both simulators
      for (int i = 0; i < CASE_LIMIT; i++) begin
        case_term[i] = '1;
      end
      $readmemh({case_dir, "/positions.hex"}, position);
      $readmemh({case_dir, "/terms.hex"}, case_term);
      $readmemh({case_dir, "/updates.hex"}, case_update);
      case_count = 0;
      while (case_count < CASE_LIMIT && !$isunknown(case_term[case_count]) && case_term[case_count] != '1) begin
        case_count++;
      end
      $display("bench: %0d model terms from %s", case_count, case_dir);
      if (case_count == 0) begin
        $fatal(1, "no terms in %s/terms.hex", case_dir);
      end
      // Sort the cases by type. Verilator pushes into every queue of the
      // array when the queue is picked by a variable, so each is named.
      for (int i = 0; i < case_count; i++) begin
        case (case_term[i][41:40])
          2'd0:    case_of_kind[0].push_back(i);
          2'd1:    case_of_kind[1].push_back(i);
          default: case_of_kind[2].push_back(i);
        endcase
      end
      for (int k = 0; k < 3; k++) begin
        if (case_of_kind[k].size() == 0) begin
          $fatal(1, "no terms of type %0d in %s/terms.hex", k, case_dir);
        end
      end
      return;
    end
    for (int i = 0; i < 1024; i++) begin
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      x = 32'h0020_0000 + 32'($urandom_range(393216)) - 32'd196608;
      y = 32'h0020_0000 + 32'($urandom_range(393216)) - 32'd196608;
      z = 32'h0020_0000 + 32'($urandom_range(393216)) - 32'd196608;
      if (i >= 1008) begin
        x = x + 32'h0014_0000;
      end
      position[i] = {z, y, x};
    end
  endtask

  // Drive inputs between edges
  always @(negedge clk) begin
    if (!running) begin
      lane_term_valid <= 1'b0;
      lane_req_grant  <= 1'b0;
      lane_sct_grant  <= 1'b0;
      lane_rsp_valid  <= 1'b0;
    end else begin
      // Term source, which holds an offered term until it is taken
      if (!lane_term_valid && source.size() > 0 && $urandom_range(99) < source_percent) begin
        lane_term_valid <= 1'b1;
        lane_term_data  <= {source[0].param[47:0], source[0].kind, source[0].atom[3], source[0].atom[2],
                            source[0].atom[1], source[0].atom[0]};
      end

      // Gather grant, after a delay drawn for each new request
      if (req_load_last) begin
        req_delay  = draw_delay(gather_mode);
        req_waited = 0;
      end
      case (gather_mode)
        GRANT_CONTENDED: lane_req_grant <= lane_req_valid && contended_grant(lane_req_turn);
        default:         lane_req_grant <= lane_req_valid && req_waited >= req_delay;
      endcase

      // Scatter grant
      if (sct_load_last) begin
        sct_delay  = draw_delay(scatter_mode);
        sct_waited = 0;
      end
      case (scatter_mode)
        GRANT_CONTENDED: lane_sct_grant <= lane_sct_valid && contended_grant(lane_sct_turn);
        default:         lane_sct_grant <= lane_sct_valid && sct_waited >= sct_delay;
      endcase

      // Responses three cycles after the grant
      if (response_atom.exists(now)) begin
        lane_rsp_valid <= 1'b1;
        lane_rsp_data  <= position[response_atom[now]];
        response_atom.delete(now);
      end else begin
        lane_rsp_valid <= 1'b0;
        lane_rsp_data  <= {$urandom(), $urandom(), $urandom()};
      end
    end
  end

  // Check at each edge, on the values of the cycle that it ends
  always @(posedge clk) begin
    if (running) begin
      check_request_port();
      accept_term();
      check_scatter_port();
      check_compute_boundary();
      check_turn_bits();
      check_status();
      phase_cycles++;
    end
    now++;
  end

  task automatic check_request_port();
    // Hold without grant
    if (req_hold_last && !(lane_req_valid && lane_req_atom == req_atom_last)) begin
      fail($sformatf("request changed without grant (was %0d, now valid %0b atom %0d)", req_atom_last,
                     lane_req_valid, lane_req_atom));
    end

    // New request against the window model
    if (req_load_last) begin
      if (expect_request_valid != lane_req_valid) begin
        fail($sformatf("request valid %0b, expected %0b", lane_req_valid, expect_request_valid));
      end else if (lane_req_valid) begin
        if (check_choice && lane_req_atom != expect_request.atom) begin
          fail($sformatf("request atom %0d, expected %0d (turn bank %0d)", lane_req_atom, expect_request.atom,
                         turn_of(now)));
        end
        remove_gather(lane_req_atom);
        req_load_cycle = now;
      end
    end

    // Grant
    if (lane_req_valid && lane_req_grant) begin
      int latency;
      response_atom[now + 3] = int'(lane_req_atom);
      latency = int'(now - req_load_cycle) + 5;
      note_latency(int'(lane_req_atom[1:0]), latency);
      gather_count++;
    end else if (lane_req_valid) begin
      req_waited++;
    end

    // Choice for the next cycle, made from the window as the lane sees it now
    req_load_last = !lane_req_valid || lane_req_grant;
    req_hold_last = lane_req_valid && !lane_req_grant;
    req_atom_last = lane_req_atom;
    if (req_load_last) begin
      int index;
      index = choose(gathers, turn_of(now + 1));
      expect_request_valid = index >= 0;
      if (index >= 0) begin
        expect_request = gathers[index];
      end
    end
  endtask

  function automatic void remove_gather(input logic [9:0] atom);
    for (int i = 0; i < gathers.size(); i++) begin
      if (gathers[i].atom == atom) begin
        gathers.delete(i);
        return;
      end
    end
    fail($sformatf("request for atom %0d that no open term needs", atom));
  endfunction

  function automatic void note_latency(input int bank, input int latency);
    if (latency < min_seen[bank]) begin
      min_seen[bank] = latency;
    end
    if (latency > max_seen[bank]) begin
      max_seen[bank] = latency;
    end
    recent_latency.push_back(latency);
    recent_bank.push_back(bank);
    recent_cycle.push_back(int'(now));
    while (recent_cycle.size() > 0 && recent_cycle[0] + 8 < int'(now)) begin
      void'(recent_latency.pop_front());
      void'(recent_bank.pop_front());
      void'(recent_cycle.pop_front());
    end
  endfunction

  // A term's gathers can be offered from the cycle after the edge that takes it
  task automatic accept_term();
    if (lane_term_valid && lane_term_ready) begin
      term_t term;
      term = source.pop_front();
      terms[term.serial] = term;
      unadmitted.push_back(term.serial);
      for (int k = 0; k < term.used; k++) begin
        gathers.push_back('{serial: term.serial, position: k, atom: term.atom[k], data: '0});
      end
      outstanding++;
      accepted_count++;
      if (accepted_count == 1) begin
        first_accept_cycle = int'(now);
      end
      last_accept_cycle = int'(now);
      lane_term_valid <= 1'b0;
    end
  endtask

  task automatic check_compute_boundary();
    logic [517:0] core_out;

    // An offer that the core did not take stays, unless the core refused it
    // and the lane moves on to a term of another type
    if (core_held_last && !(core_in_valid && {core_in_type, core_in_tag, core_in_param, core_in_pos} == core_offer_last)) begin
      if (!core_refused_last || !core_in_valid || core_in_type == core_offer_last[453:452]) begin
        fail("term offered to the compute core changed before it was taken");
      end
    end
    core_held_last    = core_in_valid && !(core_in_ready && !core_hold);
    core_refused_last = core_in_valid && !core_in_ready && !core_hold;
    core_offer_last   = {core_in_type, core_in_tag, core_in_param, core_in_pos};

    // Hold: set exactly when a scatter column had no free entry after the
    // last edge while a term that uses it was in the core, and the core then
    // neither takes a term nor changes its outputs
    core_out = {core_out_valid, core_out_tag, core_out_cancel, core_out_update};
    if (core_hold !== expect_hold) begin
      fail($sformatf("hold %b, expected %b (columns hold %0d %0d %0d %0d)", core_hold, expect_hold, windowed[0],
                     windowed[1], windowed[2], windowed[3]));
    end
    if (core_hold && core_in_ready !== 1'b0) begin
      fail("compute core ready under hold");
    end
    if (core_frozen_last && core_out !== core_out_last) begin
      fail("compute core outputs changed under hold");
    end
    core_frozen_last = core_hold;
    core_out_last    = core_out;
    if (core_hold) begin
      hold_cycles++;
    end
    if (core_in_valid && !core_in_ready) begin
      blocked_cycles++;
    end
    if (!core_in_valid) begin
      starved_cycles++;
    end
    if (lane_sct_valid) begin
      scatter_busy_cycles++;
    end
    if (lane_sct_turn) begin
      scatter_turn_cycles++;
    end
    window_sum += windowed[0] + windowed[1] + windowed[2] + windowed[3];

    // Admission: the oldest waiting term with this type, parameter record
    // and positions. Parameter bits 63:48 hold the bench serial, which the
    // term port does not carry, and must reach the core as zero.
    if (core_in_valid && core_in_ready && !core_hold) begin
      int found;
      found = -1;
      for (int i = 0; i < unadmitted.size() && found < 0; i++) begin
        term_t term;
        bit    same;
        term = terms[unadmitted[i]];
        same = core_in_type == term.kind && core_in_param[47:0] == term.param[47:0];
        for (int k = 0; k < 4; k++) begin
          same &= core_in_pos[96*k +: 96] === (k < term.used ? position[term.atom[k]] : 96'd0);
        end
        if (same) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("compute core took a term that no waiting term matches (type %0d param %h)", core_in_type,
                       core_in_param));
      end else begin
        tag_serial[core_in_tag] = unadmitted[found];
        tag_admitted[core_in_tag] = core_time;
        tag_busy[core_in_tag] = 1'b1;
        unadmitted.delete(found);
      end
      if (core_in_param[63:48] !== 16'd0) begin
        fail($sformatf("parameter bits 63:48 reach the compute core as %h", core_in_param[63:48]));
      end
    end

    // Completion without hold: the updates expected on the scatter port.
    // The entry that left for the port register at the last edge still
    // holds its row in this cycle.
    if (core_out_valid && !core_hold) begin
      int    serial;
      term_t term;
      serial = tag_serial[core_out_tag];
      term = terms[serial];
      completed_count++;
      tag_busy[core_out_tag] = 1'b0;
      note_compute_latency(int'(term.kind), core_time - tag_admitted[core_out_tag]);
      if (term.case_index >= 0) begin
        check_against_model(term);
      end
      if (core_out_cancel) begin
        cancelled_count++;
        terms.delete(serial);
        outstanding--;
      end else begin
        for (int k = 0; k < term.used; k++) begin
          if (windowed[k] + int'(port_left_column == k) >= int'(dut.SCATTER_ROWS[k])) begin
            fail($sformatf("term %0d completed into full scatter column %0d", serial, k));
          end
          scatters.push_back('{serial: serial, position: k, atom: term.atom[k],
                               data: core_out_update[128*k +: 128]});
          windowed[k]++;
        end
        term.scatters_left = term.used;
        terms[serial] = term;
      end
    end

    if (!core_hold) begin
      core_time++;
    end

    // Hold for the next cycle: a full column and a term inside the core
    // that uses it
    expect_hold = 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (tag_busy[t]) begin
        term_t term;
        term = terms[tag_serial[t]];
        for (int k = 0; k < term.used; k++) begin
          expect_hold |= windowed[k] == int'(dut.SCATTER_ROWS[k]);
        end
      end
    end
  endtask

  // Core cycles from admission to completion, hold cycles not counted
  function automatic void note_compute_latency(input int kind, input int latency);
    if (latency < compute_min[kind]) begin
      compute_min[kind] = latency;
    end
    if (latency > compute_max[kind]) begin
      compute_max[kind] = latency;
    end
  endfunction

  task automatic check_turn_bits();
    if (lane_req_turn !== (lane_req_valid && int'(lane_req_atom[1:0]) == turn_of(now))) begin
      fail($sformatf("request turn bit %b with valid %b bank %0d, turn bank %0d", lane_req_turn, lane_req_valid,
                     lane_req_atom[1:0], turn_of(now)));
    end
    if (lane_sct_turn !== (lane_sct_valid && int'(lane_sct_atom[1:0]) == turn_of(now))) begin
      fail($sformatf("scatter turn bit %b with valid %b bank %0d, turn bank %0d", lane_sct_turn, lane_sct_valid,
                     lane_sct_atom[1:0], turn_of(now)));
    end
  endtask

  // Updates of the compute core against the reference model
  function automatic void check_against_model(input term_t term);
    logic [511:0] expected;
    expected = case_update[term.case_index];
    if (core_out_cancel !== term.cancelled) begin
      fail($sformatf("term %0d (case %0d) cancel %b, model %b", term.serial, term.case_index, core_out_cancel,
                     term.cancelled));
    end else if (!term.cancelled) begin
      for (int k = 0; k < 4; k++) begin
        if (core_out_update[128*k +: 128] !== expected[128*k +: 128]) begin
          fail($sformatf("term %0d (case %0d) atom %0d update %h, model %h", term.serial, term.case_index, k,
                         core_out_update[128*k +: 128], expected[128*k +: 128]));
        end
      end
    end
  endfunction

  task automatic check_scatter_port();
    // Hold without grant
    if (sct_hold_last && !(lane_sct_valid && {lane_sct_atom, lane_sct_data} == sct_data_last)) begin
      fail("scatter changed without grant");
    end

    // New update against the window model
    port_left_column = -1;
    if (sct_load_last) begin
      if (expect_scatter_valid != lane_sct_valid) begin
        fail($sformatf("scatter valid %0b, expected %0b", lane_sct_valid, expect_scatter_valid));
      end else if (lane_sct_valid) begin
        int found;
        found = -1;
        for (int i = 0; i < scatters.size(); i++) begin
          if (found < 0 && scatters[i].atom == lane_sct_atom && scatters[i].data == lane_sct_data) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("scatter to atom %0d with data %h that no term produced", lane_sct_atom, lane_sct_data));
        end else begin
          // Any update of the bank whose turn comes first may go
          if (check_choice && scatters[found].atom[1:0] != expect_scatter.atom[1:0]) begin
            fail($sformatf("scatter to bank %0d, expected bank %0d (turn bank %0d)", lane_sct_atom[1:0],
                           expect_scatter.atom[1:0], turn_of(now)));
          end
          windowed[scatters[found].position]--;
          port_left_column = scatters[found].position;
          port_scatter = scatters[found];
          scatters.delete(found);
        end
      end
    end

    // Grant
    if (lane_sct_valid && lane_sct_grant) begin
      int serial;
      serial = port_scatter.serial;
      scatter_count++;
      if (terms.exists(serial)) begin
        terms[serial].scatters_left--;
        if (terms[serial].scatters_left == 0) begin
          terms.delete(serial);
          outstanding--;
        end
      end
    end else if (lane_sct_valid) begin
      sct_waited++;
    end

    sct_load_last = !lane_sct_valid || lane_sct_grant;
    sct_hold_last = lane_sct_valid && !lane_sct_grant;
    sct_data_last = {lane_sct_atom, lane_sct_data};
    if (sct_load_last) begin
      int index;
      index = choose_nearest(scatters, turn_of(now + 1));
      expect_scatter_valid = index >= 0;
      if (index >= 0) begin
        expect_scatter = scatters[index];
      end
    end
  endtask

  task automatic check_status();
    int settled;
    if (mon_retired) begin
      retired_pulses++;
    end
    if (mon_range) begin
      range_pulses++;
    end

    // mon_idle follows the lane's contents of the previous cycle, which hold
    // what was accepted and not yet finished two edges back.
    settled = outstanding_history[1];
    if (now >= release_cycle + 3 && mon_idle !== (settled == 0)) begin
      fail($sformatf("mon_idle %b with %0d terms outstanding", mon_idle, settled));
    end
    outstanding_history[1] = outstanding_history[0];
    outstanding_history[0] = outstanding;
  endtask

  // Phases
  task automatic reset_lane();
    running = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    source.delete();
    terms.delete();
    unadmitted.delete();
    gathers.delete();
    scatters.delete();
    response_atom.delete();
    recent_latency.delete();
    recent_bank.delete();
    recent_cycle.delete();
    for (int k = 0; k < 4; k++) begin
      windowed[k] = 0;
      min_seen[k] = 255;
      max_seen[k] = 0;
    end
    outstanding = 0;
    outstanding_history = '{0, 0, 0};
    accepted_count = 0;
    completed_count = 0;
    cancelled_count = 0;
    retired_pulses = 0;
    range_pulses = 0;
    gather_count = 0;
    scatter_count = 0;
    req_load_last = 1'b1;
    req_hold_last = 1'b0;
    core_held_last = 1'b0;
    core_refused_last = 1'b0;
    core_frozen_last = 1'b0;
    core_time = 0;
    tag_busy = '{default: 1'b0};
    compute_min = '{1000, 1000, 1000};
    compute_max = '{0, 0, 0};
    expect_hold = 1'b0;
    port_left_column = -1;
    hold_cycles = 0;
    blocked_cycles = 0;
    scatter_busy_cycles = 0;
    scatter_turn_cycles = 0;
    window_sum = 0;
    starved_cycles = 0;
    phase_cycles = 0;
    sct_load_last = 1'b1;
    sct_hold_last = 1'b0;
    expect_request_valid = 1'b0;
    expect_scatter_valid = 1'b0;
    req_delay = 0;
    req_waited = 0;
    sct_delay = 0;
    sct_waited = 0;
    if (mon_latency !== {4{16'h00ff}} || mon_idle !== 1'b1 || lane_term_ready !== 1'b0 || lane_req_valid !== 1'b0 ||
        lane_sct_valid !== 1'b0 || mon_retired !== 1'b0 || mon_range !== 1'b0) begin
      fail($sformatf("outputs in reset: latency %h idle %b ready %b req %b sct %b retired %b range %b", mon_latency,
                     mon_idle, lane_term_ready, lane_req_valid, lane_sct_valid, mon_retired, mon_range));
    end
    rst_n = 1'b1;
    release_cycle = now;
    running = 1'b1;
  endtask

  task automatic add_terms(input int count);
    for (int i = 0; i < count; i++) begin
      source.push_back(make_term());
    end
  endtask

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((source.size() > 0 || outstanding > 0 || !mon_idle) && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (outstanding != 0 || source.size() != 0) begin
      fail($sformatf("%s: lane did not finish, %0d terms outstanding", phase, outstanding));
    end
    if (scatters.size() != 0 || gathers.size() != 0) begin
      fail($sformatf("%s: %0d scatters and %0d gathers never left the lane", phase, scatters.size(),
                     gathers.size()));
    end
    if (retired_pulses != completed_count || range_pulses != cancelled_count) begin
      fail($sformatf("%s: %0d retired and %0d range pulses for %0d terms with %0d cancelled", phase,
                     retired_pulses, range_pulses, completed_count, cancelled_count));
    end
    if (completed_count != accepted_count) begin
      fail($sformatf("%s: %0d terms accepted, %0d completed", phase, accepted_count, completed_count));
    end
  endtask

  task automatic check_cleared(input string phase);
    if (mon_latency !== {4{16'h00ff}}) begin
      fail($sformatf("%s: latency monitors read %h, expected 255 and 0 in every bank", phase, mon_latency));
    end
    for (int b = 0; b < 4; b++) begin
      min_seen[b] = 255;
      max_seen[b] = 0;
    end
  endtask

  task automatic check_monitors(input string phase);
    for (int b = 0; b < 4; b++) begin
      int low;
      int high;
      low  = int'(mon_latency[16*b +: 8]);
      high = int'(mon_latency[16*b + 8 +: 8]);
      $display("  %s: bank %0d latency min %0d max %0d (bench %0d, %0d)", phase, b, low, high, min_seen[b],
               max_seen[b]);
      if (low != min_seen[b] || high != max_seen[b]) begin
        fail($sformatf("%s: bank %0d latency monitor %0d/%0d, expected %0d/%0d", phase, b, low, high,
                       min_seen[b], max_seen[b]));
      end
    end
  endtask

  task automatic run_phase(input string phase, input int count, input grant_mode_t gather, input grant_mode_t scatter,
                           input int percent);
    int errors_before;
    errors_before = errors;
    reset_lane();
    gather_mode = gather;
    scatter_mode = scatter;
    source_percent = percent;
    add_terms(count);
    drain(phase);
    $display("%s: %0d terms, %0d cancelled, %0d gathers, %0d scatters, %0d errors", phase, accepted_count,
             cancelled_count, gather_count, scatter_count, errors - errors_before);
    $display("  %s: compute latency bond %0d to %0d, angle %0d to %0d, dihedral %0d to %0d cycles", phase,
             compute_min[0], compute_max[0], compute_min[1], compute_max[1], compute_min[2], compute_max[2]);
  endtask

  initial begin
    errors = 0;
    now = 0;
    next_serial = 0;
    running = 1'b0;
    check_choice = 1'b1;
    use_cases = $value$plusargs("lane_cases=%s", case_dir);
    use_mix = 1'b0;
    case_next = 0;
    kind_next = '{0, 0, 0};
    load_positions();

    // Without contention every gather takes five cycles
    $display("phase uncontended");
    run_phase("uncontended", 300, GRANT_ALWAYS, GRANT_ALWAYS, 30);
    check_monitors("uncontended");
    for (int b = 0; b < 4; b++) begin
      if (min_seen[b] != 5 || max_seen[b] != 5) begin
        fail($sformatf("uncontended: bank %0d took %0d to %0d cycles", b, min_seen[b], max_seen[b]));
      end
    end

    // Random grant delays on both ports
    $display("phase random");
    run_phase("random", 1500, GRANT_RANDOM, GRANT_RANDOM, 60);
    check_monitors("random");

    // Clear the monitors between runs, then in mid-run
    $display("phase clear");
    mon_clear <= 1'b1;
    @(negedge clk);
    mon_clear <= 1'b0;
    repeat (3) @(negedge clk);
    check_cleared("clear");
    gather_mode = GRANT_ALWAYS;
    scatter_mode = GRANT_ALWAYS;
    source_percent = 30;
    add_terms(100);
    drain("clear");
    check_monitors("clear");
    reset_lane();
    gather_mode = GRANT_RANDOM;
    scatter_mode = GRANT_RANDOM;
    source_percent = 50;
    add_terms(400);
    repeat (300) @(negedge clk);
    mon_clear <= 1'b1;
    @(negedge clk);
    mon_clear <= 1'b0;
    // Gathers filed on or after the edge that applies the clear still count.
    for (int b = 0; b < 4; b++) begin
      min_seen[b] = 255;
      max_seen[b] = 0;
    end
    for (int i = 0; i < recent_cycle.size(); i++) begin
      if (recent_cycle[i] >= int'(now) - 4) begin
        if (recent_latency[i] < min_seen[recent_bank[i]]) min_seen[recent_bank[i]] = recent_latency[i];
        if (recent_latency[i] > max_seen[recent_bank[i]]) max_seen[recent_bank[i]] = recent_latency[i];
      end
    end
    drain("clear");
    check_monitors("clear");

    // Scatter port held off: the window fills and holds the compute core
    $display("phase stall");
    reset_lane();
    gather_mode = GRANT_RANDOM;
    scatter_mode = GRANT_NEVER;
    source_percent = 100;
    add_terms(200);
    repeat (400) @(negedge clk);
    // The lane must have stopped on a full column, with the core on hold
    begin
      bit full;
      full = 1'b0;
      for (int k = 0; k < 4; k++) begin
        full |= windowed[k] == int'(dut.SCATTER_ROWS[k]);
      end
      if (!full || core_hold !== 1'b1 || source.size() == 0) begin
        fail($sformatf("stall: hold %b, columns hold %0d %0d %0d %0d, %0d terms left", core_hold, windowed[0],
                       windowed[1], windowed[2], windowed[3], source.size()));
      end
    end
    $display("  stall: %0d terms in, %0d completed, %0d updates waiting, %0d cycles of hold", accepted_count,
             completed_count, scatters.size(), hold_cycles);
    scatter_mode = GRANT_RANDOM;
    sct_delay = 0;
    drain("stall");

    // Sustained rate with a contended crossbar
    $display("phase sustained");
    use_mix = 1'b1;
    run_phase("sustained", 3000, GRANT_CONTENDED, GRANT_CONTENDED, 100);
    use_mix = 1'b0;
    begin
      real rate;
      rate = real'(accepted_count - 1) / real'(last_accept_cycle - first_accept_cycle);
      $display("FIGURE lane_terms_per_cycle %0.3f", rate);
      $display("  sustained: %0d cycles, hold in %0.1f%%, a term waits for the core in %0.1f%%, none offered in %0.1f%%",
               phase_cycles, 100.0 * real'(hold_cycles) / real'(phase_cycles),
               100.0 * real'(blocked_cycles) / real'(phase_cycles), 100.0 * real'(starved_cycles) / real'(phase_cycles));
      $display("  sustained: scatter port busy in %0.1f%%, on its turn in %0.1f%%, %0.2f updates waiting in the window",
               100.0 * real'(scatter_busy_cycles) / real'(phase_cycles),
               100.0 * real'(scatter_turn_cycles) / real'(phase_cycles), real'(window_sum) / real'(phase_cycles));
      if (rate < 0.225) begin
        fail($sformatf("sustained: %0.3f terms per cycle, below 0.225", rate));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_bgu_lane");
    end else begin
      $display("FAIL tb_bgu_lane: %0d errors", errors);
      $error("lane unit bench failed");
    end
    $finish;
  end

endmodule
