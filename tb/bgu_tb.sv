// Verdigris-BGU top-level testbench

`timescale 1ns/1ps

module bgu_tb;

  // Case file limits
  localparam int PLAN_WORDS = 16 + 16 * 32;
  localparam int TERM_LIMIT = 16384;
  localparam int ATOM_LIMIT = 8192;
  localparam int FORCE_LIMIT = 8192;
  localparam int PARAM_LIMIT = 1024;
  localparam int SCHEDULE_LIMIT = 64;
  localparam int HOST_SLOTS = 64;

  // Plan header words
  localparam int PLAN_MAGIC = 0;
  localparam int PLAN_STEPS = 1;
  localparam int PLAN_PARAMS = 2;
  localparam int PLAN_REWRITES = 3;
  localparam int PLAN_FLAGS = 4;

  // Plan step words
  localparam int STEP_COUNT = 0;
  localparam int STEP_BOX_X = 1;
  localparam int STEP_BOX_Y = 2;
  localparam int STEP_BOX_Z = 3;
  localparam int STEP_ATOM_BASE = 4;
  localparam int STEP_ATOMS = 5;
  localparam int STEP_TERM_BASE = 6;
  localparam int STEP_TERMS = 7;
  localparam int STEP_FORCE_BASE = 8;
  localparam int STEP_ERROR = 9;
  localparam int STEP_RETIRED = 10;
  localparam int STEP_FLAGS = 11;

  // Step flags
  localparam int FLAG_SERIAL = 1;
  localparam int FLAG_CHECK_REGISTERS = 2;
  localparam int FLAG_WRITES_IN_COMPUTE = 4;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_ATOM_COUNT = 16'h0008;
  localparam logic [15:0] REG_BOX_X = 16'h000C;
  localparam logic [15:0] REG_BOX_Y = 16'h0010;
  localparam logic [15:0] REG_BOX_Z = 16'h0014;
  localparam logic [15:0] REG_ERROR = 16'h0018;
  localparam logic [15:0] REG_TERMS_RETIRED = 16'h001C;
  localparam logic [15:0] REG_STEP_CYCLES = 16'h0020;
  localparam logic [15:0] REG_CONTROL = 16'h0024;
  localparam logic [15:0] REG_LATENCY = 16'h0100;
  localparam logic [15:0] REG_PARAM = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4247_0001;
  localparam logic [31:0] BOX_RESET = 32'h0040_0000;
  localparam logic [31:0] COUNT_RESET = 32'h0000_0400;

  // Reset window and sweep, in edges counted from the pin
  localparam int RESET_ACTS_EDGE = 3;
  localparam int SWEEP_EDGES = 128;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         term_valid;
  logic         term_ready;
  logic [63:0]  term_data;
  logic         atom_valid;
  logic         atom_ready;
  logic [127:0] atom_data;
  logic         force_valid;
  logic         force_ready;
  logic [127:0] force_data;
  logic         force_last;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bgu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .term_valid  (term_valid),
    .term_ready  (term_ready),
    .term_data   (term_data),
    .atom_valid  (atom_valid),
    .atom_ready  (atom_ready),
    .atom_data   (atom_data),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .force_last  (force_last),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  int    seed;
  real   period_ns;
  real   cfg_period_ns;
  int    term_gap_percent;
  int    atom_gap_percent;
  int    force_stall_percent;
  longint watchdog_cycles;
  int    errors;

  // Case data
  logic [31:0]  plan [PLAN_WORDS];
  logic [63:0]  term_memory [TERM_LIMIT];
  logic [127:0] atom_memory [ATOM_LIMIT];
  logic [127:0] force_memory [FORCE_LIMIT];
  logic [127:0] force_alternative [FORCE_LIMIT];
  logic [15:0]  force_group [FORCE_LIMIT];
  logic [79:0]  param_memory [PARAM_LIMIT];
  int           group_choice [FORCE_LIMIT];

  // Schedule of case steps, and what the ports saw of each entry
  int     schedule [SCHEDULE_LIMIT];
  int     schedule_length;
  longint atoms_done_cycle [SCHEDULE_LIMIT];
  longint terms_done_cycle [SCHEDULE_LIMIT];
  longint drain_first_cycle [SCHEDULE_LIMIT];
  longint drain_done_cycle [SCHEDULE_LIMIT];

  // Register values the bench has written
  logic [31:0] written_count;
  logic [31:0] written_box [3];

  longint cycle;
  longint cfg_cycle;
  longint drain_delay;

  // ------------------------------------------------------------------
  // Reporting

  task automatic error(input string text);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, text);
    if (errors >= 20) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    $display("bench: %s finished after %0d cycles with %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int step_field(input int step, input int field);
    return int'(plan[16 + 16 * step + field]);
  endfunction

  function automatic int entry_field(input int entry, input int field);
    return step_field(schedule[entry], field);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1.1;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Core reset monitor
  //
  // The pins change at a falling edge. Counting the first rising edge that
  // samples the pin low as edge 1, the synchronized reset is asserted after
  // edge 2, so every ready output and force_valid must read 0 from the cycle
  // after edge 2 on, also where the pin is high again by then, and the
  // clearing sweep keeps them 0 for at least 128 edges after the release.
  // With test_mode at 1 the pin is the synchronized reset, so they read 0
  // from the cycle after edge 1. A new reset within the window of an earlier
  // one keeps the window open.

  int core_low_edges;
  int core_high_edges;
  int core_reset_edges;
  bit core_reset_seen;
  bit core_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges == 0) begin
        core_reset_edges = 0;
      end
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1_000_000) begin
        core_high_edges++;
      end
    end
    if (core_reset_seen && core_reset_edges < 1_000_000) begin
      core_reset_edges++;
    end
    // This edge reads the outputs of the cycle before it
    core_window = (test_mode && core_low_edges >= 1)
        || (core_reset_seen && core_reset_edges >= (test_mode ? 2 : 3) && (!rst_n || core_high_edges <= SWEEP_EDGES))
        || (core_window && core_reset_edges < 3);
    if (core_window) begin
      if (term_ready !== 1'b0 || atom_ready !== 1'b0) begin
        error($sformatf("term_ready %b, atom_ready %b in reset or sweep (edge %0d of the reset, high edges %0d)",
                        term_ready, atom_ready, core_reset_edges, core_high_edges));
      end
      if (force_valid !== 1'b0) begin
        error($sformatf("force_valid in reset or sweep (edge %0d of the reset, high edges %0d)",
                        core_reset_edges, core_high_edges));
      end
    end
    if (core_low_edges == 0 && core_high_edges > SWEEP_EDGES) begin
      if ($isunknown({term_ready, atom_ready, force_valid})) begin
        error("a core control output is unknown");
      end
      if (force_valid && $isunknown(force_last)) begin
        error("force_last is unknown");
      end
    end
  end

  function automatic bit core_out_of_reset();
    return rst_n && core_high_edges > SWEEP_EDGES;
  endfunction

  // ------------------------------------------------------------------
  // Term source

  int     term_entry;
  int     term_position;
  int     term_entry_limit;
  longint term_taken;
  bit     term_restart;
  int     term_restart_entry;
  longint term_stall_cycles;

  always @(posedge clk) begin : term_source
    int index;
    if (term_valid && term_ready) begin
      term_taken++;
      term_position++;
      if (term_position >= entry_field(term_entry, STEP_TERMS)) begin
        terms_done_cycle[term_entry] = cycle;
        term_entry++;
        term_position = 0;
      end
    end
    if (term_valid && !term_ready) begin
      term_stall_cycles++;
    end else begin
      term_stall_cycles = 0;
    end
    if (term_restart) begin
      term_restart = 1'b0;
      term_entry = term_restart_entry;
      term_position = 0;
      term_valid <= 1'b0;
    end else if (!(term_valid && !term_ready)) begin
      if (term_entry < term_entry_limit && term_entry < schedule_length && chance(100 - term_gap_percent)) begin
        index = entry_field(term_entry, STEP_TERM_BASE) + term_position;
        term_valid <= 1'b1;
        term_data <= term_memory[index];
      end else begin
        term_valid <= 1'b0;
        term_data <= {$urandom, $urandom};
      end
    end
  end

  // ------------------------------------------------------------------
  // Atom source
  //
  // From the cycle after a step's last atom is taken, atom_ready must stay
  // low while the previous step drains, and then for at least as many
  // cycles as the step has term records, since the streamer reads one
  // record a cycle and COMPUTE cannot end sooner.

  int     atom_entry;
  int     atom_position;
  int     atom_entry_limit;
  longint atom_taken;
  bit     atom_restart;
  int     atom_restart_entry;
  bit     atom_last_hold;
  int     guard_entry;
  longint guard_until;

  always @(posedge clk) begin : atom_source
    int index;
    if (guard_entry >= 0) begin
      if (guard_entry == 0 || drain_done_cycle[guard_entry - 1] >= 0) begin
        if (guard_until < 0) begin
          guard_until = (guard_entry == 0 ? atoms_done_cycle[0] : drain_done_cycle[guard_entry - 1]);
          if (atoms_done_cycle[guard_entry] > guard_until) begin
            guard_until = atoms_done_cycle[guard_entry];
          end
          guard_until += entry_field(guard_entry, STEP_TERMS);
        end
        if (cycle > guard_until) begin
          guard_entry = -1;
        end
      end
      if (guard_entry >= 0 && atom_ready === 1'b1) begin
        error($sformatf("atom_ready is 1 while the positions of schedule entry %0d wait or compute", guard_entry));
        guard_entry = -1;
      end
    end
    if (atom_valid && atom_ready) begin
      atom_taken++;
      atom_position++;
      if (atom_position >= entry_field(atom_entry, STEP_ATOMS)) begin
        atoms_done_cycle[atom_entry] = cycle;
        guard_entry = atom_entry;
        guard_until = -1;
        atom_entry++;
        atom_position = 0;
      end
    end
    if (atom_restart) begin
      atom_restart = 1'b0;
      atom_entry = atom_restart_entry;
      atom_position = 0;
      guard_entry = -1;
      atom_valid <= 1'b0;
    end else if (!(atom_valid && !atom_ready)) begin
      if (atom_entry < atom_entry_limit && atom_entry < schedule_length && chance(100 - atom_gap_percent)
          && !(atom_last_hold && atom_position == entry_field(atom_entry, STEP_ATOMS) - 1)) begin
        index = entry_field(atom_entry, STEP_ATOM_BASE) + atom_position;
        atom_valid <= 1'b1;
        atom_data <= atom_memory[index];
      end else begin
        atom_valid <= 1'b0;
        atom_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // ------------------------------------------------------------------
  // Force sink and checker

  int           force_entry;
  int           force_index;
  bit           force_restart;
  int           force_restart_entry;
  bit           force_hold;
  bit           force_enable;
  bit           force_was_held;
  logic [127:0] force_held_data;
  logic         force_held_last;
  longint       force_checked;

  always @(posedge clk) begin : force_sink
    int step;
    int base;
    int count;
    logic [127:0] expected;
    logic [127:0] alternative;
    bit has_alternative;
    int group;
    int choice;

    // A source keeps its record until it is taken
    if (force_was_held && core_low_edges == 0 && core_high_edges > 2) begin
      if (force_valid !== 1'b1) begin
        error("force_valid fell before the record was taken");
      end else if (force_data !== force_held_data || force_last !== force_held_last) begin
        error("force record changed before it was taken");
      end
    end
    force_was_held = force_valid === 1'b1 && force_ready === 1'b0 && core_low_edges == 0;
    force_held_data = force_data;
    force_held_last = force_last;

    if (force_restart) begin
      force_restart = 1'b0;
      force_entry = force_restart_entry;
      force_index = 0;
      force_was_held = 1'b0;
    end else begin
      if (force_valid === 1'b1 && force_entry < schedule_length && drain_first_cycle[force_entry] < 0) begin
        drain_first_cycle[force_entry] = cycle;
      end
      if (force_valid === 1'b1 && force_ready === 1'b1) begin
        if (force_entry >= schedule_length) begin
          error("force record with no step left to drain");
        end else begin
          step = schedule[force_entry];
          count = step_field(step, STEP_COUNT);
          base = step_field(step, STEP_FORCE_BASE);
          expected = force_memory[base + force_index];
          has_alternative = plan[PLAN_FLAGS][0];
          alternative = has_alternative ? force_alternative[base + force_index] : expected;
          if (force_data === expected && (force_data !== alternative)) begin
            choice = 1;
          end else if (force_data === alternative && force_data !== expected) begin
            choice = 2;
          end else if (force_data === expected) begin
            choice = 0;
          end else begin
            choice = -1;
            error($sformatf("step %0d atom %0d: force %h, expected %h%s", step, force_index, force_data, expected,
                            has_alternative ? $sformatf(" or %h", alternative) : ""));
          end
          if (has_alternative && choice > 0) begin
            group = force_group[base + force_index];
            if (group_choice[group] == 0) begin
              group_choice[group] = choice;
            end else if (group_choice[group] != choice) begin
              error($sformatf("step %0d atom %0d: term %0d mixes the old and the new parameter entry", step, force_index, group));
            end
          end
          if (force_last !== (force_index == count - 1)) begin
            error($sformatf("step %0d atom %0d of %0d: force_last is %b", step, force_index, count, force_last));
          end
          force_checked++;
          force_index++;
          if (force_last === 1'b1 || force_index >= count) begin
            drain_done_cycle[force_entry] = cycle;
            force_entry++;
            force_index = 0;
          end
        end
      end
    end
    force_ready <= force_enable && !force_hold && !chance(force_stall_percent);
  end

  // ------------------------------------------------------------------
  // Register port host
  //
  // Accesses are queued and issued one at a time; a queued access is
  // presented right after the acknowledge of the one before. At the edge
  // where a register-port reset is asserted inside the design, the open
  // access is dropped, and any acknowledge from then on is an error.

  logic        host_we [HOST_SLOTS];
  logic [15:0] host_addr [HOST_SLOTS];
  logic [31:0] host_wdata [HOST_SLOTS];
  logic [31:0] host_rdata [HOST_SLOTS];
  bit          host_done [HOST_SLOTS];
  bit          host_dropped [HOST_SLOTS];
  longint      host_ack_cycle [HOST_SLOTS];
  int          host_posted;
  int          host_issued;
  bit          host_open;
  int          host_slot;
  int          host_open_cycles;
  int          cfg_low_edges;
  int          cfg_high_edges;
  bit          host_ack_last;

  always @(posedge cfg_clk) begin : cfg_host
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      if (cfg_high_edges < 1_000_000) begin
        cfg_high_edges++;
      end
    end

    if (cfg_ack === 1'b1) begin
      if (cfg_low_edges >= RESET_ACTS_EDGE || (cfg_high_edges >= 1 && cfg_high_edges <= 2 && cfg_low_edges == 0 && !host_open)) begin
        error("cfg_ack while the register port is in reset");
      end else if (cfg_low_edges > 0 && !host_open) begin
        // Before the synchronized reset has acted nothing is judged
      end else if (host_ack_last) begin
        error("cfg_ack lasts more than one cycle");
      end else if (!host_open) begin
        error("cfg_ack with no access open");
      end else if (host_open_cycles < 2) begin
        error($sformatf("cfg_ack %0d cycles after the request, too early to have crossed both synchronizers", host_open_cycles + 1));
        host_open = 1'b0;
        host_done[host_slot] = 1'b1;
      end else begin
        host_rdata[host_slot] = cfg_rdata;
        host_ack_cycle[host_slot] = cycle;
        host_done[host_slot] = 1'b1;
        host_open = 1'b0;
      end
    end else if (cfg_ack !== 1'b0 && cfg_low_edges == 0 && cfg_high_edges > 2) begin
      error("cfg_ack is unknown");
    end
    host_ack_last = cfg_ack === 1'b1;

    if (cfg_low_edges == RESET_ACTS_EDGE - 1 && host_open) begin
      host_dropped[host_slot] = 1'b1;
      host_done[host_slot] = 1'b1;
      host_open = 1'b0;
    end
    if (host_open) begin
      host_open_cycles++;
      if (host_open_cycles > 2000) begin
        error($sformatf("no cfg_ack for the access to %h after %0d cfg_clk cycles", host_addr[host_slot], host_open_cycles));
        host_dropped[host_slot] = 1'b1;
        host_done[host_slot] = 1'b1;
        host_open = 1'b0;
      end
    end

    if (!host_open && cfg_rst_n && host_issued < host_posted) begin
      host_slot = host_issued % HOST_SLOTS;
      host_issued++;
      host_open = 1'b1;
      host_open_cycles = 0;
      cfg_req <= 1'b1;
      cfg_we <= host_we[host_slot];
      cfg_addr <= host_addr[host_slot];
      cfg_wdata <= host_wdata[host_slot];
    end else if (!host_open) begin
      cfg_req <= 1'b0;
      cfg_we <= 1'($urandom);
      cfg_addr <= 16'($urandom);
      cfg_wdata <= $urandom;
    end
  end

  // Queue an access and return its slot
  task automatic cfg_post(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output int slot);
    while (host_posted - host_issued >= HOST_SLOTS - 1) begin
      @(posedge cfg_clk);
    end
    slot = host_posted % HOST_SLOTS;
    host_we[slot] = we;
    host_addr[slot] = addr;
    host_wdata[slot] = wdata;
    host_done[slot] = 1'b0;
    host_dropped[slot] = 1'b0;
    host_ack_cycle[slot] = -1;
    host_posted++;
  endtask

  task automatic cfg_wait(input int slot);
    while (!host_done[slot]) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata);
    int slot;
    cfg_post(1'b1, addr, wdata, slot);
    cfg_wait(slot);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] rdata);
    int slot;
    cfg_post(1'b0, addr, 32'h0, slot);
    cfg_wait(slot);
    rdata = host_rdata[slot];
  endtask

  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) begin
      error($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    end
  endtask

  // Wait for every queued access
  task automatic cfg_drain();
    while (host_issued < host_posted || host_open) begin
      @(posedge cfg_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int low_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // After a core reset the unit is in LOAD with no positions, so atom_ready
  // rises as soon as the sweep ends; term_ready may stay low if terms offered
  // during the sweep's register writes have filled both buffers.
  task automatic wait_sweep();
    longint start;
    start = cycle;
    while (!(core_out_of_reset() && atom_ready === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        error("atom_ready did not rise after the reset");
        finish_bench();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Case loading

  task automatic load_case();
    string stem;
    stem = {"tests/cases/", case_name};
    $readmemh({stem, ".plan.hex"}, plan);
    if (plan[PLAN_MAGIC] !== 32'h4247_CA5E) begin
      $display("ERROR: %s.plan.hex is missing or not a case plan", stem);
      errors++;
      finish_bench();
    end
    $readmemh({stem, ".terms.hex"}, term_memory);
    $readmemh({stem, ".atoms.hex"}, atom_memory);
    $readmemh({stem, ".forces.hex"}, force_memory);
    $readmemh({stem, ".params.hex"}, param_memory);
    if (plan[PLAN_FLAGS][0]) begin
      $readmemh({stem, ".alternatives.hex"}, force_alternative);
      $readmemh({stem, ".groups.hex"}, force_group);
    end
    for (int group = 0; group < FORCE_LIMIT; group++) begin
      group_choice[group] = 0;
    end
    $display("bench: case %s, %0d steps, %0d parameter entries", case_name, plan[PLAN_STEPS], plan[PLAN_PARAMS]);
  endtask

  task automatic schedule_steps(input int repeats);
    schedule_length = 0;
    for (int round = 0; round < repeats; round++) begin
      for (int step = 0; step < int'(plan[PLAN_STEPS]); step++) begin
        schedule[schedule_length] = step;
        schedule_length++;
      end
    end
    clear_entries(0);
    force_enable = 1'b1;
  endtask

  task automatic clear_entries(input int first);
    for (int entry = first; entry < SCHEDULE_LIMIT; entry++) begin
      atoms_done_cycle[entry] = -1;
      terms_done_cycle[entry] = -1;
      drain_first_cycle[entry] = -1;
      drain_done_cycle[entry] = -1;
    end
  endtask

  // Write the parameter entries of the case, low word first
  task automatic load_params();
    int slot;
    for (int entry = 0; entry < int'(plan[PLAN_PARAMS]); entry++) begin
      cfg_post(1'b1, REG_PARAM + 16'(8 * param_memory[entry][71:64]), param_memory[entry][31:0], slot);
      cfg_post(1'b1, REG_PARAM + 16'(8 * param_memory[entry][71:64]) + 16'h4, param_memory[entry][63:32], slot);
    end
    cfg_drain();
  endtask

  // Write whichever of the step's core registers differ from the last written
  task automatic write_step_registers(input int entry);
    logic [31:0] value;
    value = 32'(entry_field(entry, STEP_COUNT));
    if (value !== written_count) begin
      cfg_write(REG_ATOM_COUNT, value);
      written_count = value;
    end
    for (int axis = 0; axis < 3; axis++) begin
      value = 32'(entry_field(entry, STEP_BOX_X + axis));
      if (value !== written_box[axis]) begin
        cfg_write(REG_BOX_X + 16'(4 * axis), value);
        written_box[axis] = value;
      end
    end
  endtask

  task automatic forget_registers();
    written_count = COUNT_RESET;
    for (int axis = 0; axis < 3; axis++) begin
      written_box[axis] = BOX_RESET;
    end
  endtask

  // Restart every source and the checker at a schedule entry
  task automatic restart_at(input int entry);
    term_restart_entry = entry;
    atom_restart_entry = entry;
    force_restart_entry = entry;
    term_restart = 1'b1;
    atom_restart = 1'b1;
    force_restart = 1'b1;
    clear_entries(entry);
    if (entry > 0 && drain_done_cycle[entry - 1] < 0) begin
      drain_done_cycle[entry - 1] = cycle;
    end
    @(posedge clk);
    @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Step sequencing

  // COMPUTE of an entry has started once its last atom is in and the
  // entry before has sent force_last; four cycles of margin are added.
  task automatic wait_compute_started(input int entry);
    while (atoms_done_cycle[entry] < 0 || (entry > 0 && drain_done_cycle[entry - 1] < 0)) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_drained(input int entry);
    while (drain_done_cycle[entry] < 0) begin
      @(posedge clk);
    end
  endtask

  // Check ERROR and TERMS_RETIRED after a serial step, then clear ERROR
  task automatic check_step_registers(input int entry);
    logic [31:0] value;
    int step;
    longint compute_cycles;
    step = schedule[entry];
    cfg_expect(REG_ERROR, 32'(step_field(step, STEP_ERROR)), $sformatf("ERROR after step %0d", step));
    cfg_expect(REG_TERMS_RETIRED, 32'(step_field(step, STEP_RETIRED)), $sformatf("TERMS_RETIRED after step %0d", step));
    cfg_read(REG_STEP_CYCLES, value);
    compute_cycles = drain_first_cycle[entry] - atoms_done_cycle[entry];
    if (entry > 0 && drain_done_cycle[entry - 1] > atoms_done_cycle[entry]) begin
      compute_cycles = drain_first_cycle[entry] - drain_done_cycle[entry - 1];
    end
    // The drain starts a fixed number of cycles after COMPUTE ends
    if (longint'(value) > compute_cycles || longint'(value) + 16 < compute_cycles) begin
      error($sformatf("STEP_CYCLES after step %0d is %0d, the ports saw %0d cycles from COMPUTE start to the drain",
                      step, value, compute_cycles));
    end else if (drain_delay < 0) begin
      drain_delay = compute_cycles - longint'(value);
    end else if (compute_cycles - longint'(value) != drain_delay) begin
      error($sformatf("STEP_CYCLES after step %0d is %0d, %0d cycles short of the ports' %0d, where earlier steps were %0d short",
                      step, value, compute_cycles - longint'(value), compute_cycles, drain_delay));
    end
    if (step_field(step, STEP_ERROR) != 0) begin
      cfg_write(REG_ERROR, 32'h0);
      cfg_expect(REG_ERROR, 32'(step_field(step, STEP_ERROR)), "ERROR after writing 0");
      cfg_write(REG_ERROR, 32'h7);
      cfg_expect(REG_ERROR, 32'h0, "ERROR after writing 1s");
    end
  endtask

  // Run every schedule entry, writing each step's registers during the
  // COMPUTE of the entry before, as software would.
  task automatic run_schedule();
    logic [31:0] status;
    int step;
    for (int entry = 0; entry < schedule_length; entry++) begin
      step = schedule[entry];
      if (entry > 0) begin
        wait_compute_started(entry - 1);
      end
      write_step_registers(entry);
      if (entry > 0 && (entry_field(entry, STEP_FLAGS) & FLAG_WRITES_IN_COMPUTE) != 0) begin
        cfg_read(REG_STATUS, status);
        if (status[1:0] != 2'd1) begin
          error($sformatf("the register writes for step %0d did not land in the COMPUTE of the step before (STATUS %h)", step, status));
        end else if ((status & 32'h4C) != 32'h44) begin
          error($sformatf("STATUS %h in COMPUTE: the positions are loaded and the drain before is done", status));
        end
      end
      if (entry > 0 && (entry_field(entry - 1, STEP_FLAGS) & FLAG_SERIAL) != 0) begin
        wait_drained(entry - 1);
        if ((entry_field(entry - 1, STEP_FLAGS) & FLAG_CHECK_REGISTERS) != 0) begin
          check_step_registers(entry - 1);
        end
      end
      atom_entry_limit = entry + 1;
      $display("bench: step %0d released at cycle %0d", step, cycle);
    end
    wait_drained(schedule_length - 1);
    if ((entry_field(schedule_length - 1, STEP_FLAGS) & FLAG_CHECK_REGISTERS) != 0) begin
      check_step_registers(schedule_length - 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  `include "bgu_tb_runs.svh"

  // ------------------------------------------------------------------
  // Main

  initial begin
    // Hold the design's assertions off until the resets have acted, because a run may start with every
    // register in an arbitrary state and the reset pins high until the first statement below
    $assertoff(0, dut);
    errors = 0;
    cycle = 0;
    drain_delay = -1;
    cfg_cycle = 0;
    host_posted = 0;
    host_issued = 0;
    host_open = 1'b0;
    host_slot = 0;
    host_ack_last = 1'b0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_edges = 0;
    core_reset_seen = 1'b0;
    core_window = 1'b0;
    term_entry = 0;
    term_position = 0;
    term_entry_limit = 0;
    term_taken = 0;
    term_restart = 1'b0;
    term_stall_cycles = 0;
    atom_entry = 0;
    atom_position = 0;
    atom_entry_limit = 0;
    atom_taken = 0;
    atom_restart = 1'b0;
    atom_last_hold = 1'b0;
    guard_entry = -1;
    guard_until = -1;
    force_entry = 0;
    force_index = 0;
    force_restart = 1'b0;
    force_hold = 1'b0;
    force_enable = 1'b0;
    force_was_held = 1'b0;
    force_checked = 0;
    schedule_length = 0;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    term_valid = 1'b0;
    term_data = '0;
    atom_valid = 1'b0;
    atom_data = '0;
    force_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    forget_registers();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "core_reset", "cfg_reset": case_name = "reset";
        "random": case_name = $sformatf("random%0d", seed);
        default: case_name = test_name;
      endcase
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
      cfg_period_ns = 4.0;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 400_000;
    end
    void'($urandom(seed));
    term_gap_percent = 20;
    atom_gap_percent = 20;
    force_stall_percent = 20;
    $display("bench: run %s, case %s, seed %0d, clk %.4f ns, cfg_clk %.4f ns", test_name, case_name, seed, period_ns, cfg_period_ns);

    // Hold both resets for twelve cfg_clk cycles
    #(12 * cfg_period_ns);
    $asserton(0, dut);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_sweep();
    $display("bench: out of reset at cycle %0d", cycle);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "back_to_back": run_back_to_back();
      "param_rewrite": run_param_rewrite();
      "box": run_plain(0, 20, 20, 20);
      "collide": run_plain(0, 0, 10, 10);
      "errors": run_plain(0, 20, 20, 20);
      "buffers": run_buffers();
      "random": run_plain(0, 35, 35, 35);
      default: error({"unknown run ", test_name});
    endcase
    finish_bench();
  end

endmodule
