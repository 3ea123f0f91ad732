// Spine bench with partition models
module tb_spine;
  import spine_bench_pkg::*;

  localparam int MAX_STEPS = 16;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ATOM_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_BOX_X = 16'h000C;
  localparam logic [15:0] ADDR_BOX_Y = 16'h0010;
  localparam logic [15:0] ADDR_BOX_Z = 16'h0014;
  localparam logic [15:0] ADDR_ERROR = 16'h0018;
  localparam logic [15:0] ADDR_TERMS_RETIRED = 16'h001C;
  localparam logic [15:0] ADDR_STEP_CYCLES = 16'h0020;
  localparam logic [15:0] ADDR_CONTROL = 16'h0024;
  localparam logic [15:0] ADDR_LATENCY = 16'h0100;
  localparam logic [15:0] ADDR_PARAM = 16'h1000;
  localparam int CANCEL_ENTRY = 200;

  // Clocks and pins
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic cfg_rst_n_pin = 1'b0;
  int cycle = 0;
  int errors = 0;
  int seed = 1;
  string test_name = "stream";

  always #0.46875 clk = ~clk;
  initial begin
    #0.7;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Top ports
  logic term_valid = 1'b0;
  logic term_ready;
  logic [63:0] term_data = '0;
  logic atom_valid = 1'b0;
  logic atom_ready;
  logic [127:0] atom_data = '0;
  logic force_valid;
  logic force_ready = 1'b0;
  logic [127:0] force_data;
  logic force_last;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Partition side
  logic bank_rst_n;
  logic [10:0] ctl_atom_count;
  logic [31:0] ctl_box_x;
  logic [31:0] ctl_box_y;
  logic [31:0] ctl_box_z;
  logic ctl_drain_start;
  logic ctl_mon_clear;
  logic [3:0] lane_term_valid;
  logic [3:0] lane_term_ready;
  logic [89:0] lane_term_data;
  logic [3:0] lane_req_valid;
  logic [3:0][9:0] lane_req_atom;
  logic [3:0] lane_req_turn;
  logic [3:0] lane_req_grant;
  logic [3:0] lane_rsp_valid;
  logic [3:0][95:0] lane_rsp_data;
  logic [3:0] lane_sct_valid;
  logic [3:0][9:0] lane_sct_atom;
  logic [3:0][127:0] lane_sct_data;
  logic [3:0] lane_sct_turn;
  logic [3:0] lane_sct_grant;
  logic [3:0] bank_req_valid;
  logic [3:0][7:0] bank_req_index;
  logic [3:0] bank_rsp_valid;
  logic [3:0][95:0] bank_rsp_data;
  logic [3:0] bank_sct_valid;
  logic [3:0][7:0] bank_sct_index;
  logic [3:0][127:0] bank_sct_data;
  logic [3:0] bank_load_valid;
  logic [7:0] bank_load_index;
  logic [95:0] bank_load_data;
  logic [3:0] bank_drain_valid;
  logic [3:0] bank_drain_ready;
  logic [3:0][127:0] bank_drain_data;
  logic [3:0][63:0] mon_latency;
  logic [3:0] mon_idle;
  logic [3:0] mon_retired;
  logic [3:0] mon_range;
  logic [3:0] mon_ready;
  int model_errors[4];
  int ready_percent = 70;
  int work_cycles = 2;
  bit sink_mode;

  bgu_spine dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n_pin),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .*
  );

  for (genvar b = 0; b < 4; b++) begin : g_part
    spine_partition_model #(.ID(b)) u_model (
      .clk(clk),
      .rst_n(bank_rst_n),
      .ready_percent(ready_percent),
      .work_cycles(work_cycles),
      .sink_mode(sink_mode),
      .ctl_atom_count(ctl_atom_count),
      .ctl_drain_start(ctl_drain_start),
      .ctl_mon_clear(ctl_mon_clear),
      .lane_term_valid(lane_term_valid[b]),
      .lane_term_ready(lane_term_ready[b]),
      .lane_term_data(lane_term_data),
      .lane_req_valid(lane_req_valid[b]),
      .lane_req_atom(lane_req_atom[b]),
      .lane_req_turn(lane_req_turn[b]),
      .lane_req_grant(lane_req_grant[b]),
      .lane_rsp_valid(lane_rsp_valid[b]),
      .lane_rsp_data(lane_rsp_data[b]),
      .lane_sct_valid(lane_sct_valid[b]),
      .lane_sct_atom(lane_sct_atom[b]),
      .lane_sct_data(lane_sct_data[b]),
      .lane_sct_turn(lane_sct_turn[b]),
      .lane_sct_grant(lane_sct_grant[b]),
      .bank_req_valid(bank_req_valid[b]),
      .bank_req_index(bank_req_index[b]),
      .bank_rsp_valid(bank_rsp_valid[b]),
      .bank_rsp_data(bank_rsp_data[b]),
      .bank_sct_valid(bank_sct_valid[b]),
      .bank_sct_index(bank_sct_index[b]),
      .bank_sct_data(bank_sct_data[b]),
      .bank_load_valid(bank_load_valid[b]),
      .bank_load_index(bank_load_index),
      .bank_load_data(bank_load_data),
      .bank_drain_valid(bank_drain_valid[b]),
      .bank_drain_ready(bank_drain_ready[b]),
      .bank_drain_data(bank_drain_data[b]),
      .mon_latency(mon_latency[b]),
      .mon_idle(mon_idle[b]),
      .mon_retired(mon_retired[b]),
      .mon_range(mon_range[b]),
      .mon_ready(mon_ready[b]),
      .model_errors(model_errors[b])
    );
  end

  task automatic fail(string message);
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // Bench model of the expected traffic
  // ------------------------------------------------------------------

  logic [95:0] positions [1024];
  logic [63:0] param_table [256];
  logic [63:0] param_versions [256][$];
  logic [63:0] term_stream[$];
  logic [63:0] deal_expected[$];
  // The streamer's read stride inside a term buffer (Verdigris-BGU interface, section Term input and term store)
  localparam int TERM_STRIDE = 16;
  logic [63:0] kept_terms[$];
  bit kept[$];
  logic [127:0] expected_sums [MAX_STEPS][1024];
  int step_count [MAX_STEPS];
  int step_frame [MAX_STEPS];
  int step_kept [MAX_STEPS];
  int step_holdoff [MAX_STEPS];
  bit step_dynamic [MAX_STEPS];
  int deal_step[$];
  bit dynamic_sums;
  int steps_made;
  int steps_drained;
  int frames_loaded;
  logic [2:0] errors_expected;
  int deals_seen;
  int gathers_checked;
  int turn_grants_seen;

  // Build one step: its terms, the deals they must give and the forces they must sum to
  task automatic make_step(int count, int terms, int frame, int holdoff);
    int step;
    step = steps_made++;
    step_count[step] = count;
    step_frame[step] = frame;
    step_holdoff[step] = holdoff;
    step_kept[step] = 0;
    step_dynamic[step] = dynamic_sums;
    for (int atom = 0; atom < 1024; atom++) expected_sums[step][atom] = '0;
    kept_terms.delete();
    kept.delete();
    for (int index = 0; index < terms; index++) begin
      logic [63:0] term;
      int pick;
      int used;
      bit out_of_range;
      term = {$urandom, $urandom};
      pick = $urandom_range(99);
      if (pick < 8) term[42:40] = 3'(3 + $urandom_range(3));
      else term[42:40] = 3'($urandom_range(2));
      used = atoms_used(term[42:40]);
      for (int k = 0; k < 4; k++) begin
        if (k < used || $urandom_range(1) == 1) term[10 * k +: 10] = 10'($urandom_range(count - 1));
        else term[10 * k +: 10] = 10'($urandom_range(1023));
      end
      if (used != 0 && count < 1024 && $urandom_range(99) < 8) term[10 * $urandom_range(used - 1) +: 10] = 10'($urandom_range(1023, count));
      term[50:43] = ($urandom_range(99) < 5) ? 8'(CANCEL_ENTRY) : 8'($urandom_range(15));
      term_stream.push_back(term);
      kept_terms.push_back(term);
      kept.push_back(1'b0);

      // Drop rules of the streamer
      out_of_range = 1'b0;
      for (int k = 0; k < used; k++) if (int'(term[10 * k +: 10]) >= count) out_of_range = 1'b1;
      if (used == 0) begin
        errors_expected[1] = 1'b1;
      end else if (out_of_range) begin
        errors_expected[0] = 1'b1;
      end else begin
        kept[index] = 1'b1;
        step_kept[step]++;
        if (param_table[term[50:43]][47:32] == CANCEL_MARK) begin
          errors_expected[2] = 1'b1;
        end else if (!dynamic_sums && !sink_mode) begin
          for (int k = 0; k < used; k++) begin
            expected_sums[step][term[10 * k +: 10]] = add_fields(expected_sums[step][term[10 * k +: 10]], update_of(term[41:0], param_table[term[50:43]][47:0], k));
          end
        end
      end
    end
    term_stream.push_back({21'($urandom), 3'd7, 40'({$urandom, $urandom})});

    // Deal order: each buffer of 256 records, counted from the step's first record, is read with a stride of
    // TERM_STRIDE records, and the end-of-step record is not read
    for (int base = 0; base < terms; base += 256) begin
      int records;
      records = (terms - base < 256) ? terms - base : 256;
      for (int first = 0; first < TERM_STRIDE; first++) begin
        for (int offset = first; offset < records; offset += TERM_STRIDE) begin
          if (kept[base + offset]) begin
            deal_expected.push_back(kept_terms[base + offset]);
            deal_step.push_back(step);
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Register port host
  // ------------------------------------------------------------------

  bit cfg_busy;
  int cfg_acks;
  int mon_clear_pulses;

  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int limit;
    while (cfg_busy) @(negedge cfg_clk);
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    limit = 2000;
    do begin
      @(posedge cfg_clk);
      limit--;
    end while (!cfg_ack && limit > 0);
    if (limit == 0) fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
  endtask

  // Record the new entry before the PARAM_HI write, which can reach the table before its acknowledge
  task automatic write_param(int entry, logic [63:0] value);
    cfg_write(ADDR_PARAM + 16'(8 * entry), value[31:0]);
    param_table[entry] = value;
    param_versions[entry].push_back(value);
    cfg_write(ADDR_PARAM + 16'(8 * entry + 4), value[63:32]);
  endtask

  // ------------------------------------------------------------------
  // Stream drivers
  // ------------------------------------------------------------------

  int term_percent = 80;
  int atom_percent = 80;
  int force_percent = 70;
  bit sink_holding;

  // Term source: the whole stream, independent of the phases
  logic term_taken;

  always @(negedge clk) begin
    if (!term_valid || term_taken) begin
      if (term_stream.size() != 0 && $urandom_range(99) < term_percent) begin
        term_valid = 1'b1;
        term_data = term_stream[0];
      end else begin
        term_valid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    term_taken <= term_valid & term_ready;
    if (term_valid && term_ready) void'(term_stream.pop_front());
  end

  // Atom source: one frame at a time, ATOM_COUNT written before the last atom
  bit abort;

  task automatic load_frame(int count, int frame);
    int order[$];
    for (int atom = 0; atom < count; atom++) order.push_back(atom);
    order.shuffle();
    for (int position = 0; position < count && !abort; position++) begin
      if (position == count - 1) cfg_write(ADDR_ATOM_COUNT, 32'(count));
      @(negedge clk);
      while ($urandom_range(99) >= atom_percent) @(negedge clk);
      atom_valid = 1'b1;
      atom_data = {position == count - 1, 21'($urandom), 10'(order[position]), position_of(order[position], frame)};
      do @(posedge clk); while (!atom_ready && !abort);
      @(negedge clk);
      atom_valid = 1'b0;
    end
    frames_loaded++;
  endtask

  // Force sink: every step's records in atom order, against the expected sums
  task automatic drain_step(int step);
    int atom;
    atom = 0;
    while (atom < step_count[step] && !abort) begin
      @(negedge clk);
      if (force_valid && atom == 0 && step_holdoff[step] > 0) begin
        force_ready = 1'b0;
        for (int wait_cycle = 0; wait_cycle < step_holdoff[step] && !abort; wait_cycle++) @(negedge clk);
      end
      force_ready = $urandom_range(99) < force_percent;
      @(posedge clk);
      if (force_valid && force_ready) begin
        if (force_data !== expected_sums[step][atom] && !abort) fail($sformatf("step %0d atom %0d: force %h, expected %h", step, atom, force_data, expected_sums[step][atom]));
        if (force_last !== (atom == step_count[step] - 1)) fail($sformatf("step %0d atom %0d: force_last %b", step, atom, force_last));
        atom++;
      end
    end
    @(negedge clk);
    force_ready = 1'b0;
    steps_drained++;
  endtask

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  int last_dealt = 3;
  bit last_atom_pending;
  bit previous_drain_done = 1'b1;
  logic [1:0] phase_before;
  int expected_response_due [4][$];
  logic [95:0] expected_response [4][$];

  function automatic int first_ready_after(logic [3:0] ready, int last);
    for (int step = 1; step <= 4; step++) if (ready[(last + step) % 4]) return (last + step) % 4;
    return -1;
  endfunction

  bit monitors_on;

  always @(posedge clk) begin
    cycle++;
    if (monitors_on) check_core();
  end

  task automatic check_core();
    // A core reset clears the spine, so the monitors start over
    if (!bank_rst_n) begin
      last_dealt = 3;
      last_atom_pending = 1'b0;
      previous_drain_done = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        expected_response_due[lane].delete();
        expected_response[lane].delete();
      end
    end

    // Phases: COMPUTE never starts before the previous force_last
    if (phase_before == 2'd0 && dut.phase == 2'd1) begin
      if (!previous_drain_done) fail("COMPUTE started before the previous drain ended");
      previous_drain_done = 1'b0;
    end
    if (phase_before == 2'd1 && dut.phase == 2'd2) last_atom_pending = 1'b0;
    if (force_valid && force_ready && force_last) previous_drain_done = 1'b1;
    phase_before = dut.phase;

    // Ports are closed from the first edge of a reset until the sweep ends
    if (!dut.u_reset_control.core_rst_sync_n || mon_ready != 4'b1111) begin
      if (term_ready !== 1'b0) fail("term_ready during reset or sweep");
      if (atom_ready !== 1'b0) fail("atom_ready during reset or sweep");
      if (!dut.u_reset_control.core_rst_sync_n && force_valid !== 1'b0) fail("force_valid during reset");
    end else begin
      if ($isunknown({term_ready, atom_ready, force_valid})) fail("unknown value on a stream control output");
      if (force_valid && $isunknown(force_last)) fail("unknown force_last");
    end

    if (bank_rst_n && dut.run) begin
      // Deals: only in COMPUTE, to the next ready lane after the last one served, in the streamer's read order
      if (lane_term_valid != 4'b0000) begin
        int want;
        want = first_ready_after(lane_term_ready, last_dealt);
        if (dut.phase !== 2'd1) fail("term dealt outside COMPUTE");
        if (lane_term_valid !== 4'(1 << want)) fail($sformatf("deal to %b with ready %b after lane %0d", lane_term_valid, lane_term_ready, last_dealt));
        else begin
          last_dealt = want;
          deals_seen++;
          if (deal_expected.size() == 0) fail("deal beyond the expected terms");
          else begin
            logic [63:0] term;
            bit param_ok;
            int step;
            term = deal_expected.pop_front();
            step = deal_step.pop_front();
            if (step_dynamic[step] && lane_term_data[89:74] != CANCEL_MARK) begin
              for (int k = 0; k < atoms_used(term[42:40]); k++) begin
                expected_sums[step][term[10 * k +: 10]] = add_fields(expected_sums[step][term[10 * k +: 10]], update_of(term[41:0], lane_term_data[89:42], k));
              end
            end
            if (lane_term_data[41:0] !== term[41:0]) fail($sformatf("dealt term %h, expected %h", lane_term_data[41:0], term[41:0]));
            param_ok = 1'b0;
            for (int version = 0; version < param_versions[term[50:43]].size(); version++) begin
              if (lane_term_data[89:42] === param_versions[term[50:43]][version][47:0]) param_ok = 1'b1;
            end
            if (!param_ok) fail($sformatf("term %h dealt with parameter bits %h", term, lane_term_data[89:42]));
          end
        end
      end

      // Gathers: each response four edges after its transfer, with the loaded position
      for (int lane = 0; lane < 4; lane++) begin
        if (expected_response_due[lane].size() != 0 && expected_response_due[lane][0] == cycle) begin
          if (lane_rsp_valid[lane] !== 1'b1) fail($sformatf("lane %0d missed a gather response", lane));
          else if (lane_rsp_data[lane] !== expected_response[lane][0]) fail($sformatf("lane %0d gather data %h, expected %h", lane, lane_rsp_data[lane], expected_response[lane][0]));
          else gathers_checked++;
          void'(expected_response_due[lane].pop_front());
          void'(expected_response[lane].pop_front());
        end else if (lane_rsp_valid[lane] !== 1'b0) begin
          fail($sformatf("lane %0d gather response without a request", lane));
        end
        if (lane_req_valid[lane] && lane_req_grant[lane]) begin
          expected_response_due[lane].push_back(cycle + 3);
          expected_response[lane].push_back(positions[lane_req_atom[lane]]);
        end
      end

      // Turn requests: no two lanes share a turn bank, so each one is granted in its cycle
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_req_valid[lane] && lane_req_turn[lane]) begin
          if (lane_req_grant[lane] !== 1'b1) fail($sformatf("lane %0d gather on its turn bank not granted", lane));
          turn_grants_seen++;
        end
        if (lane_sct_valid[lane] && lane_sct_turn[lane]) begin
          if (lane_sct_grant[lane] !== 1'b1) fail($sformatf("lane %0d scatter on its turn bank not granted", lane));
          turn_grants_seen++;
        end
      end
    end

    // Atoms: positions table, and atom_ready low from the last atom until COMPUTE ends
    if (atom_valid && atom_ready) begin
      positions[atom_data[105:96]] = atom_data[95:0];
      if (last_atom_pending) fail("atom accepted after the last atom of the frame");
    end
    if (last_atom_pending && atom_ready) fail("atom_ready after the last atom, before COMPUTE ended");
    if (dut.phase == 2'd1 && atom_ready) fail("atom_ready in COMPUTE");
    if (atom_valid && atom_ready && atom_data[127]) last_atom_pending = 1'b1;

    if (ctl_mon_clear) mon_clear_pulses++;
  endtask

  bit ack_before;

  always @(posedge cfg_clk) begin
    if (!monitors_on) begin
      ack_before = 1'b0;
    end else if (cfg_ack === 1'b1) begin
      cfg_acks++;
      if (ack_before) fail("cfg_ack longer than one cycle");
    end
    if (monitors_on) begin
      if (!dut.u_reset_control.cfg_rst_sync_n && cfg_ack !== 1'b0) fail("cfg_ack during register port reset");
      if (dut.u_reset_control.cfg_rst_sync_n && $isunknown(cfg_ack)) fail("unknown cfg_ack");
      ack_before = cfg_ack;
    end
  end

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic wait_run(int limit);
    while (!dut.run && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (!dut.run) fail("the core did not leave reset and sweep");
  endtask

  task automatic start_up();
    cfg_rst_n_pin = 1'b0;
    rst_n_pin = 1'b0;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n_pin = 1'b1;
    rst_n_pin = 1'b1;
    wait_run(1000);
    monitors_on = 1'b1;
    repeat (4) @(negedge cfg_clk);
  endtask

  task automatic load_params();
    for (int entry = 0; entry < 16; entry++) write_param(entry, {$urandom, $urandom});
    write_param(CANCEL_ENTRY, {16'($urandom), CANCEL_MARK, $urandom});
  endtask

  // Run every made step: terms, frames and drains side by side
  task automatic run_steps(int first, int last);
    fork
      for (int step = first; step <= last; step++) load_frame(step_count[step], step_frame[step]);
      for (int step = first; step <= last; step++) drain_step(step);
    join
  endtask

  task automatic check_counters(int step, logic [2:0] error_bits);
    logic [31:0] cycles;
    cfg_expect(ADDR_ERROR, {29'd0, error_bits}, "ERROR");
    cfg_expect(ADDR_TERMS_RETIRED, 32'(step_kept[step]), "TERMS_RETIRED");
    cfg_access(1'b0, ADDR_STEP_CYCLES, '0, cycles);
    if (cycles < 32'(step_kept[step] / 4) || cycles > 32'(100 * step_kept[step] + 200)) fail($sformatf("STEP_CYCLES %0d for %0d terms", cycles, step_kept[step]));
    $display("step %0d: %0d atoms, %0d terms kept, %0d cycles of COMPUTE", step, step_count[step], step_kept[step], cycles);
  endtask

  // Drop rules, round robin and a step that spans both buffers
  task automatic test_stream();
    load_params();
    make_step(100, 60, 1, 0);
    run_steps(0, 0);
    check_counters(0, errors_expected);
    cfg_write(ADDR_ERROR, 32'h7);
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");
    errors_expected = '0;

    make_step(1024, 700, 2, 0);
    run_steps(1, 1);
    check_counters(1, errors_expected);
    errors_expected = '0;
    cfg_write(ADDR_ERROR, 32'h7);

    make_step(37, 0, 3, 0);
    run_steps(2, 2);
    check_counters(2, 3'b000);

    make_step(1, 20, 4, 0);
    run_steps(3, 3);

    // End-of-step records alone in a buffer and as a buffer's 256th record
    make_step(50, 256, 5, 0);
    make_step(60, 255, 6, 0);
    run_steps(4, 5);

    // Buffers around the stride: one class, every class once, a class of two and a full last class
    make_step(100, 1, 7, 0);
    make_step(100, 16, 8, 0);
    make_step(100, 17, 9, 0);
    make_step(100, 241, 10, 0);
    make_step(100, 497, 11, 0);
    run_steps(6, 10);
  endtask

  // Back-to-back steps with the force output held off
  task automatic test_steps();
    load_params();
    make_step(400, 300, 1, 2000);
    make_step(257, 200, 2, 1500);
    make_step(1024, 400, 3, 3000);
    make_step(3, 10, 4, 500);
    make_step(90, 120, 5, 0);
    run_steps(0, 4);
  endtask


  // Register map, reset values and the handshake with cfg_req held high
  task automatic test_port();
    logic [15:0] unmapped [9] = '{16'h0028, 16'h00FC, 16'h0140, 16'h0200, 16'h0FFC, 16'h1800, 16'h2000, 16'h8000, 16'hFFFC};
    int pulses;
    int acks;

    $display("port: reset values");
    cfg_expect(ADDR_ID, 32'h4247_0001, "ID");
    cfg_expect(ADDR_STATUS, 32'h0000_0040, "STATUS");
    cfg_expect(ADDR_ATOM_COUNT, 32'h0000_0400, "ATOM_COUNT");
    cfg_expect(ADDR_BOX_X, 32'h0040_0000, "BOX_X");
    cfg_expect(ADDR_BOX_Y, 32'h0040_0000, "BOX_Y");
    cfg_expect(ADDR_BOX_Z, 32'h0040_0000, "BOX_Z");
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR");
    cfg_expect(ADDR_TERMS_RETIRED, 32'h0, "TERMS_RETIRED");
    cfg_expect(ADDR_STEP_CYCLES, 32'h0, "STEP_CYCLES");
    cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) cfg_expect(ADDR_LATENCY + 16'(16 * lane + 4 * bank), 32'h0000_00FF, "LATENCY");
    end

    $display("port: writes, ignored writes, low address bits and unmapped addresses");
    cfg_write(ADDR_BOX_X | 16'h3, 32'h1234_5678);
    cfg_expect(ADDR_BOX_X, 32'h1234_5678, "BOX_X");
    cfg_expect(ADDR_BOX_X | 16'h2, 32'h1234_5678, "BOX_X with low bits");
    cfg_write(ADDR_BOX_Y, 32'h0050_0000);
    cfg_write(ADDR_BOX_Z, 32'h0060_0000);
    cfg_expect(ADDR_BOX_Y, 32'h0050_0000, "BOX_Y");
    cfg_expect(ADDR_BOX_Z, 32'h0060_0000, "BOX_Z");
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_write(ADDR_TERMS_RETIRED, 32'h55);
    cfg_write(ADDR_STEP_CYCLES, 32'h66);
    cfg_expect(ADDR_ID, 32'h4247_0001, "ID after a write");
    cfg_expect(ADDR_STATUS, 32'h0000_0040, "STATUS after a write");
    cfg_expect(ADDR_TERMS_RETIRED, 32'h0, "TERMS_RETIRED after a write");
    cfg_expect(ADDR_STEP_CYCLES, 32'h0, "STEP_CYCLES after a write");
    foreach (unmapped[index]) begin
      cfg_write(unmapped[index], 32'hFFFF_FFFF);
      cfg_expect(unmapped[index], 32'h0, "unmapped address");
    end
    cfg_expect(ADDR_BOX_X, 32'h1234_5678, "BOX_X after unmapped writes");

    $display("port: ATOM_COUNT takes 1 to 1024 only");
    cfg_write(ADDR_ATOM_COUNT, 32'd0);
    cfg_expect(ADDR_ATOM_COUNT, 32'd1024, "ATOM_COUNT after writing 0");
    cfg_write(ADDR_ATOM_COUNT, 32'd1025);
    cfg_expect(ADDR_ATOM_COUNT, 32'd1024, "ATOM_COUNT after writing 1025");
    cfg_write(ADDR_ATOM_COUNT, 32'h0001_0010);
    cfg_expect(ADDR_ATOM_COUNT, 32'd1024, "ATOM_COUNT after writing 0x10010");
    cfg_write(ADDR_ATOM_COUNT, 32'd1);
    cfg_expect(ADDR_ATOM_COUNT, 32'd1, "ATOM_COUNT after writing 1");
    cfg_write(ADDR_ATOM_COUNT, 32'd77);
    cfg_expect(ADDR_ATOM_COUNT, 32'd77, "ATOM_COUNT after writing 77");

    $display("port: latency monitors and CONTROL");
    load_params();
    make_step(200, 80, 1, 0);
    run_steps(0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        cfg_expect(ADDR_LATENCY + 16'(16 * lane + 4 * bank), {16'd0, 8'(8'h20 + 8'(16 * lane) + 8'(bank)), 8'(8'h04 + 8'(lane) + 8'(bank))}, "LATENCY");
      end
    end
    pulses = mon_clear_pulses;
    cfg_write(ADDR_CONTROL, 32'h2);
    cfg_write(ADDR_CONTROL, 32'h0);
    if (mon_clear_pulses != pulses) fail("CONTROL write without bit 0 cleared the monitors");
    cfg_write(ADDR_CONTROL, 32'h1);
    repeat (4) @(negedge clk);
    if (mon_clear_pulses != pulses + 1) fail($sformatf("%0d monitor clear pulses for one CONTROL write", mon_clear_pulses - pulses));
    cfg_expect(ADDR_LATENCY + 16'h0034, 32'h0000_00FF, "LATENCY after CONTROL");

    $display("port: back-to-back accesses with cfg_req held at 1");
    pulses = mon_clear_pulses;
    acks = cfg_acks;
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    for (int access = 0; access < 6; access++) begin
      cfg_we = (access % 2) == 0;
      cfg_addr = (access % 2) == 0 ? ADDR_CONTROL : ADDR_BOX_X;
      cfg_wdata = 32'h1;
      do @(posedge cfg_clk); while (!cfg_ack);
      if (access % 2 == 1 && cfg_rdata !== 32'h1234_5678) fail($sformatf("back-to-back read gave %h", cfg_rdata));
      @(negedge cfg_clk);
    end
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    repeat (20) @(negedge cfg_clk);
    if (cfg_acks != acks + 6) fail($sformatf("%0d acknowledges for 6 back-to-back accesses", cfg_acks - acks));
    if (mon_clear_pulses != pulses + 3) fail($sformatf("%0d monitor clear pulses for 3 back-to-back CONTROL writes", mon_clear_pulses - pulses));
  endtask

  // Parameter staging, reads from the table, and rewrites while terms stream
  task automatic test_params();
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] staged;
    first = {$urandom, $urandom};
    second = {$urandom, $urandom};
    staged = $urandom;

    $display("params: whole-entry writes and reads from the table");
    write_param(5, first);
    cfg_expect(ADDR_PARAM + 16'd40, first[31:0], "PARAM_LO 5");
    cfg_expect(ADDR_PARAM + 16'd44, first[63:32], "PARAM_HI 5");
    cfg_write(ADDR_PARAM + 16'd40, staged);
    cfg_expect(ADDR_PARAM + 16'd40, first[31:0], "PARAM_LO 5 after staging");
    cfg_write(ADDR_PARAM + 16'd76, second[63:32]);
    cfg_expect(ADDR_PARAM + 16'd72, staged, "PARAM_LO 9 from the staged word of entry 5");
    cfg_expect(ADDR_PARAM + 16'd76, second[63:32], "PARAM_HI 9");
    cfg_expect(ADDR_PARAM + 16'd40, first[31:0], "PARAM_LO 5 after the write of entry 9");

    $display("params: staging register and table across a core reset");
    cfg_write(ADDR_PARAM + 16'd56, 32'hABCD_0123);
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (5) @(negedge clk);
    rst_n_pin = 1'b1;
    wait_run(1000);
    cfg_write(ADDR_PARAM + 16'd60, 32'h4567_89EF);
    cfg_expect(ADDR_PARAM + 16'd56, 32'hABCD_0123, "PARAM_LO 7 staged before the reset");
    cfg_expect(ADDR_PARAM + 16'd60, 32'h4567_89EF, "PARAM_HI 7");
    cfg_expect(ADDR_PARAM + 16'd44, first[63:32], "PARAM_HI 5 after the reset");

    $display("params: entries rewritten while the terms that use them stream");
    load_params();
    dynamic_sums = 1'b1;
    make_step(300, 400, 1, 0);
    dynamic_sums = 1'b0;
    fork
      run_steps(0, 0);
      begin
        while (dut.phase != 2'd1) @(negedge clk);
        for (int rewrite = 0; rewrite < 12 && dut.phase == 2'd1; rewrite++) write_param(rewrite % 4, {$urandom, $urandom});
      end
    join
  endtask

  // A core reset in the middle of register accesses, of traffic and of a drain
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_pin = 1'b1;
  endtask

  task automatic forget_traffic();
    abort = 1'b1;
    repeat (20) @(negedge clk);
    term_stream.delete();
    term_valid = 1'b0;
    deal_expected.delete();
    deal_step.delete();
    errors_expected = '0;
    atom_valid = 1'b0;
    force_ready = 1'b0;
    abort = 1'b0;
  endtask

  task automatic check_reset_state();
    cfg_expect(ADDR_STATUS, 32'h0000_0040, "STATUS after a core reset");
    cfg_expect(ADDR_ATOM_COUNT, 32'h0000_0400, "ATOM_COUNT after a core reset");
    cfg_expect(ADDR_BOX_X, 32'h0040_0000, "BOX_X after a core reset");
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    cfg_expect(ADDR_TERMS_RETIRED, 32'h0, "TERMS_RETIRED after a core reset");
    cfg_expect(ADDR_STEP_CYCLES, 32'h0, "STEP_CYCLES after a core reset");
  endtask

  task automatic test_core_reset();
    realtime reset_time;
    realtime run_time;
    realtime ack_time;
    logic [31:0] value;
    int pulses;
    int acks;
    int step;

    // Sweep every offset once with the shortest pulse, which the register port
    // may not see at all, and once with a longer one
    $display("core reset: in the middle of register accesses");
    load_params();
    for (int round = 0; round < 128; round++) begin
      logic [31:0] written;
      int offset;
      int width;
      offset = round % 64;
      width = round < 64 ? 3 : $urandom_range(4, 10);
      written = 32'h2222_0000 + 32'(offset);
      cfg_write(ADDR_BOX_X, 32'h1111_0000 + 32'(offset));
      pulses = mon_clear_pulses;
      acks = cfg_acks;
      fork
        begin
          logic [31:0] ignored;
          case (offset % 4)
            0: cfg_access(1'b1, ADDR_BOX_X, written, ignored);
            1: cfg_access(1'b0, ADDR_ID, '0, value);
            2: cfg_access(1'b1, ADDR_CONTROL, 32'h1, ignored);
            default: begin
              cfg_write(ADDR_PARAM + 16'd800, written);
              cfg_access(1'b1, ADDR_PARAM + 16'd804, ~written, ignored);
            end
          endcase
          ack_time = $realtime;
        end
        begin
          repeat (4 + (offset % 4 == 3 ? 48 : 0)) @(negedge clk);
          repeat (offset) @(negedge clk);
          reset_time = $realtime;
          core_reset_pulse(width);
          wait_run(1000);
          run_time = $realtime;
        end
      join

      // Wait with the port idle, so that a second acknowledge shows as one too many
      repeat (30) @(negedge cfg_clk);
      if (cfg_acks - acks != (offset % 4 == 3 ? 2 : 1)) fail($sformatf("offset %0d: %0d acknowledges for %0d accesses across a core reset", offset, cfg_acks - acks, offset % 4 == 3 ? 2 : 1));
      case (offset % 4)
        0: begin
          cfg_access(1'b0, ADDR_BOX_X, '0, value);
          if (ack_time < reset_time && value !== 32'h0040_0000) fail($sformatf("offset %0d: BOX_X %h, write done before the reset should be lost", offset, value));
          if (ack_time >= run_time && value !== written) fail($sformatf("offset %0d: BOX_X %h, write acknowledged after the sweep not done", offset, value));
          if (value !== written && value !== 32'h0040_0000) fail($sformatf("offset %0d: BOX_X %h after the reset", offset, value));
        end
        1: if (value !== 32'h4247_0001) fail($sformatf("offset %0d: ID read %h across a core reset", offset, value));
        2: if (mon_clear_pulses - pulses < 1 || mon_clear_pulses - pulses > 2) fail($sformatf("offset %0d: %0d monitor clear pulses", offset, mon_clear_pulses - pulses));
        default: begin
          cfg_expect(ADDR_PARAM + 16'd804, ~written, "PARAM_HI written across a core reset");
          cfg_expect(ADDR_PARAM + 16'd800, written, "PARAM_LO written across a core reset");
        end
      endcase
      $display("core reset: %0d-cycle pulse at offset %2d, acknowledge %s", width, offset, ack_time < reset_time ? "before the reset" : (ack_time < run_time ? "in reset or sweep" : "after the sweep"));
    end
    check_reset_state();

    $display("core reset: during COMPUTE, with a read opened as the reset ends");
    make_step(500, 600, 1, 0);
    fork
      run_steps(0, 0);
      begin
        while (dut.phase != 2'd1) @(negedge clk);
        repeat (300) @(negedge clk);
        @(negedge clk);
        rst_n_pin = 1'b0;
        repeat (6) @(negedge clk);
        forget_traffic();
        fork
          cfg_expect(ADDR_STATUS, 32'h0000_0040, "STATUS read opened as the core reset ends");
          begin
            @(negedge cfg_clk);
            rst_n_pin = 1'b1;
          end
        join
      end
    join
    wait_run(1000);
    check_reset_state();

    $display("core reset: term and atom offered in the first cycle after the reset");
    load_params();
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (2) @(negedge clk);
    step = steps_made;
    make_step(64, 50, 2, 0);
    fork
      run_steps(step, step);
      begin
        repeat (4) @(negedge clk);
        rst_n_pin = 1'b1;
      end
    join
    check_counters(step, errors_expected);
    errors_expected = '0;
    cfg_write(ADDR_ERROR, 32'h7);

    $display("core reset: during a drain held off");
    step = steps_made;
    make_step(300, 100, 3, 100000);
    fork
      run_steps(step, step);
      begin
        while (dut.phase != 2'd2) @(negedge clk);
        repeat (50) @(negedge clk);
        core_reset_pulse(4);
        forget_traffic();
      end
    join
    wait_run(1000);
    check_reset_state();

    $display("core reset: a full step afterwards");
    load_params();
    step = steps_made;
    make_step(128, 150, 4, 0);
    run_steps(step, step);
    check_counters(step, errors_expected);
  endtask

  // A register port reset in the middle of accesses and of traffic
  task automatic cfg_reset_pulse(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n_pin = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n_pin = 1'b1;
  endtask

  task automatic test_cfg_reset();
    int pulses;
    int acks;
    logic [31:0] value;
    int step;

    $display("register port reset: in the middle of accesses");
    for (int offset = 1; offset < 14; offset++) begin
      bit acknowledged;
      pulses = mon_clear_pulses;
      cfg_write(ADDR_BOX_Y, 32'h3333_0000);
      acks = cfg_acks;
      acknowledged = 1'b0;
      cfg_busy = 1'b1;
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = (offset % 2) ? ADDR_CONTROL : ADDR_BOX_Y;
      cfg_wdata = (offset % 2) ? 32'h1 : 32'h4444_0000 + 32'(offset);
      repeat (offset) begin
        @(posedge cfg_clk);
        if (cfg_ack) acknowledged = 1'b1;
        @(negedge cfg_clk);
        if (acknowledged) cfg_req = 1'b0;
      end
      cfg_rst_n_pin = 1'b0;
      while (dut.u_reset_control.cfg_rst_sync_n) begin
        @(posedge cfg_clk);
        if (cfg_ack) acknowledged = 1'b1;
      end
      acks = cfg_acks;
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      repeat (2 + offset % 3) @(negedge cfg_clk);
      cfg_rst_n_pin = 1'b1;
      cfg_busy = 1'b0;
      repeat (30) @(negedge cfg_clk);
      if (!acknowledged && cfg_acks != acks) fail($sformatf("offset %0d: discarded access acknowledged", offset));
      if (offset % 2) begin
        if (mon_clear_pulses != pulses + 1) fail($sformatf("offset %0d: %0d monitor clear pulses for one CONTROL write", offset, mon_clear_pulses - pulses));
      end else begin
        cfg_expect(ADDR_BOX_Y, 32'h4444_0000 + 32'(offset), "BOX_Y written across a register port reset");
      end
    end

    $display("register port reset: a read opened as the reset ends");
    cfg_write(ADDR_BOX_Z, 32'h0077_0000);
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n_pin = 1'b0;
    repeat (4) @(negedge cfg_clk);
    acks = cfg_acks;
    cfg_rst_n_pin = 1'b1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_BOX_Z;
    do @(posedge cfg_clk); while (!cfg_ack);
    if (cfg_rdata !== 32'h0077_0000) fail($sformatf("BOX_Z read %h right after the register port reset", cfg_rdata));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    repeat (20) @(negedge cfg_clk);
    if (cfg_acks != acks + 1) fail($sformatf("%0d acknowledges for one access", cfg_acks - acks));

    $display("register port reset: during COMPUTE and during the drain");
    load_params();
    cfg_write(ADDR_BOX_X, 32'h0055_0000);
    step = steps_made;
    make_step(400, 500, 1, 300);
    fork
      run_steps(step, step);
      begin
        while (dut.phase != 2'd1) @(negedge clk);
        repeat (200) @(negedge clk);
        cfg_reset_pulse(5);
        while (dut.phase != 2'd2) @(negedge clk);
        repeat (100) @(negedge clk);
        cfg_reset_pulse(3);
      end
    join
    check_counters(step, errors_expected);
    cfg_expect(ADDR_BOX_X, 32'h0055_0000, "BOX_X after register port resets");
    cfg_expect(ADDR_ATOM_COUNT, 32'd400, "ATOM_COUNT after register port resets");
  endtask

  // Streamer rate with lanes that retire every term at once
  task automatic test_rate();
    logic [31:0] cycles;
    real rate;
    load_params();
    sink_mode = 1'b1;
    ready_percent = 100;
    term_percent = 100;
    make_step(1024, 2000, 1, 0);
    run_steps(0, 0);
    cfg_access(1'b0, ADDR_STEP_CYCLES, '0, cycles);
    rate = 2001.0 / real'(cycles);
    $display("rate: 2001 records, %0d dealt, in %0d cycles of COMPUTE: %0.3f records per cycle", step_kept[0], cycles, rate);
    if (rate < 0.95) fail($sformatf("the streamer read %0.3f records per cycle", rate));
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    if ($value$plusargs("test=%s", test_name)) $display("test %s", test_name);
    void'($urandom(seed));
    for (int entry = 0; entry < 256; entry++) param_table[entry] = 'x;
    start_up();

    case (test_name)
      "stream": test_stream();
      "steps": test_steps();
      "port": test_port();
      "params": test_params();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "rate": test_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (50) @(negedge clk);
    if (deal_expected.size() != 0) fail($sformatf("%0d terms never dealt", deal_expected.size()));
    if (term_stream.size() != 0) fail($sformatf("%0d terms never accepted", term_stream.size()));
    for (int b = 0; b < 4; b++) errors += model_errors[b];
    $display("%0d deals and %0d gathers checked, %0d turn requests granted, %0d steps drained", deals_seen, gathers_checked, turn_grants_seen, steps_drained);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    fail("time limit");
    for (int b = 0; b < 4; b++) errors += model_errors[b];
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
