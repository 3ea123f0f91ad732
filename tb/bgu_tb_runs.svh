// Verdigris-BGU testbench runs

  localparam int SPARE_ENTRY = 255;
  localparam real RATE_OF_RECORD = 0.872;

  logic [15:0] unmapped [9] = '{16'h0028, 16'h002C, 16'h0030, 16'h00FC, 16'h0140, 16'h0200, 16'h0800, 16'h2000, 16'hFFFC};

  // Start a case with the sources free and every step scheduled
  task automatic start_case(input int repeats, input int term_gap, input int atom_gap, input int force_stall);
    term_gap_percent = term_gap;
    atom_gap_percent = atom_gap;
    force_stall_percent = force_stall;
    load_case();
    schedule_steps(repeats);
    term_entry_limit = schedule_length;
    load_params();
  endtask

  task automatic check_all_drained();
    if (force_entry != schedule_length) begin
      error($sformatf("%0d of %0d steps drained", force_entry, schedule_length));
    end
    $display("bench: %0d force records checked, %0d terms and %0d atoms taken", force_checked, term_taken, atom_taken);
  endtask

  task automatic run_plain(input int repeats, input int term_gap, input int atom_gap, input int force_stall);
    start_case(repeats == 0 ? 1 : repeats, term_gap, atom_gap, force_stall);
    run_schedule();
    check_all_drained();
  endtask

  // ------------------------------------------------------------------
  // Sustained rate
  //
  // The rate is measured at the ports: COMPUTE can start in the cycle after
  // the last atom is taken, and it has ended by the first cycle of the
  // drain. STEP_CYCLES and TERMS_RETIRED are checked against that window.

  task automatic run_workload();
    longint window;
    logic [31:0] step_cycles;
    real rate;
    start_case(1, 0, 0, 0);
    run_schedule();
    check_all_drained();
    window = drain_first_cycle[0] - atoms_done_cycle[0];
    rate = real'(step_field(0, STEP_RETIRED)) / real'(window);
    cfg_read(REG_STEP_CYCLES, step_cycles);
    $display("bench: %0d terms retired in %0d cycles at the ports, STEP_CYCLES %0d", step_field(0, STEP_RETIRED), window, step_cycles);
    $display("FIGURE terms_per_cycle %.4f", rate);

    // Hold the rate of record. The specification gives 0.872 terms per
    // cycle for this case and seed, so a lower figure is a loss of rate.
    if (rate < RATE_OF_RECORD) begin
      error($sformatf("the workload ran at %.4f terms per cycle, below the %.3f of record", rate, RATE_OF_RECORD));
    end
  endtask

  // ------------------------------------------------------------------
  // Register map, from reset

  task automatic check_register_map();
    logic [31:0] value;
    $display("bench: register map");
    cfg_expect(REG_ID, ID_VALUE, "ID");
    cfg_expect(REG_ID + 16'h1, ID_VALUE, "ID, low address bits set");
    cfg_expect(REG_ID + 16'h3, ID_VALUE, "ID, low address bits set");
    cfg_expect(REG_STATUS, 32'h40, "STATUS after reset");
    cfg_expect(REG_ATOM_COUNT, COUNT_RESET, "ATOM_COUNT after reset");
    cfg_expect(REG_BOX_X, BOX_RESET, "BOX_X after reset");
    cfg_expect(REG_BOX_Y, BOX_RESET, "BOX_Y after reset");
    cfg_expect(REG_BOX_Z, BOX_RESET, "BOX_Z after reset");
    cfg_expect(REG_ERROR, 32'h0, "ERROR after reset");
    cfg_expect(REG_TERMS_RETIRED, 32'h0, "TERMS_RETIRED after reset");
    cfg_expect(REG_STEP_CYCLES, 32'h0, "STEP_CYCLES after reset");
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        cfg_expect(REG_LATENCY + 16'(16 * lane + 4 * bank), 32'h0000_00FF, "LATENCY after reset");
      end
    end

    // Unmapped addresses
    foreach (unmapped[index]) begin
      cfg_expect(unmapped[index], 32'h0, "unmapped address");
    end

    // Read-only registers ignore writes
    cfg_write(REG_ID, 32'hFFFF_FFFF);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_write(REG_TERMS_RETIRED, 32'hFFFF_FFFF);
    cfg_write(REG_STEP_CYCLES, 32'hFFFF_FFFF);
    cfg_write(REG_LATENCY + 16'h24, 32'h0000_0505);
    cfg_write(16'h0140, 32'hFFFF_FFFF);
    cfg_expect(REG_ID, ID_VALUE, "ID after a write");
    cfg_expect(REG_STATUS, 32'h40, "STATUS after a write");
    cfg_expect(REG_TERMS_RETIRED, 32'h0, "TERMS_RETIRED after a write");
    cfg_expect(REG_STEP_CYCLES, 32'h0, "STEP_CYCLES after a write");
    cfg_expect(REG_LATENCY + 16'h24, 32'h0000_00FF, "LATENCY after a write");
    cfg_expect(16'h0140, 32'h0, "unmapped address after a write");

    // ATOM_COUNT takes 1 to 1,024 only
    cfg_write(REG_ATOM_COUNT, 32'd0);
    cfg_expect(REG_ATOM_COUNT, COUNT_RESET, "ATOM_COUNT after writing 0");
    cfg_write(REG_ATOM_COUNT, 32'd1025);
    cfg_expect(REG_ATOM_COUNT, COUNT_RESET, "ATOM_COUNT after writing 1025");
    cfg_write(REG_ATOM_COUNT, 32'd2047);
    cfg_expect(REG_ATOM_COUNT, COUNT_RESET, "ATOM_COUNT after writing 2047");
    cfg_write(REG_ATOM_COUNT, 32'd1);
    cfg_expect(REG_ATOM_COUNT, 32'd1, "ATOM_COUNT after writing 1");
    cfg_write(REG_ATOM_COUNT, 32'd679);
    cfg_expect(REG_ATOM_COUNT, 32'd679, "ATOM_COUNT after writing 679");
    cfg_write(REG_ATOM_COUNT, 32'd1024);
    cfg_expect(REG_ATOM_COUNT, 32'd1024, "ATOM_COUNT after writing 1024");

    // Box lengths, written through addresses with the low bits set
    cfg_write(REG_BOX_X + 16'h2, 32'h1234_5678);
    cfg_write(REG_BOX_Y + 16'h1, 32'h9ABC_DEF0);
    cfg_write(REG_BOX_Z + 16'h3, 32'hFFFF_FFFF);
    cfg_expect(REG_BOX_X, 32'h1234_5678, "BOX_X");
    cfg_expect(REG_BOX_Y, 32'h9ABC_DEF0, "BOX_Y");
    cfg_expect(REG_BOX_Z, 32'hFFFF_FFFF, "BOX_Z");
    cfg_write(REG_BOX_X, BOX_RESET);
    cfg_write(REG_BOX_Y, BOX_RESET);
    cfg_write(REG_BOX_Z, BOX_RESET);
    cfg_write(REG_ERROR, 32'hFFFF_FFFF);
    cfg_expect(REG_ERROR, 32'h0, "ERROR after writing 1s with nothing set");

    // The staging register holds the low word until a high word is written
    cfg_write(param_address(200, 0), 32'h1111_1111);
    cfg_write(param_address(200, 1), 32'h2222_2222);
    cfg_expect(param_address(200, 0), 32'h1111_1111, "PARAM_LO 200");
    cfg_expect(param_address(200, 1), 32'h2222_2222, "PARAM_HI 200");
    cfg_write(param_address(200, 0), 32'h3333_3333);
    cfg_expect(param_address(200, 0), 32'h1111_1111, "PARAM_LO 200 before its high word");
    cfg_write(param_address(202, 1), 32'h4444_4444);
    cfg_expect(param_address(202, 0), 32'h3333_3333, "PARAM_LO 202 from the staging register");
    cfg_expect(param_address(202, 1), 32'h4444_4444, "PARAM_HI 202");
    cfg_expect(param_address(200, 0), 32'h1111_1111, "PARAM_LO 200 after a write to 202");
    cfg_write(param_address(SPARE_ENTRY, 0), 32'h5555_AAAA);
    cfg_write(param_address(SPARE_ENTRY, 1), 32'hAAAA_5555);
    cfg_expect(param_address(SPARE_ENTRY, 0), 32'h5555_AAAA, "PARAM_LO 255");
    cfg_expect(param_address(SPARE_ENTRY, 1), 32'hAAAA_5555, "PARAM_HI 255");

    // Back-to-back accesses with cfg_req left high
    fork
      cfg_expect(REG_ID, ID_VALUE, "ID, back to back");
      cfg_expect(REG_ATOM_COUNT, 32'd1024, "ATOM_COUNT, back to back");
      cfg_expect(REG_BOX_Y, BOX_RESET, "BOX_Y, back to back");
    join
  endtask

  function automatic logic [15:0] param_address(input int entry, input int high);
    return REG_PARAM + 16'(8 * entry + 4 * high);
  endfunction

  // ------------------------------------------------------------------
  // Gather latency
  //
  // The case deals one term at a time: spacer records of an unknown type,
  // which the streamer drops, keep the lanes from gathering together.

  task automatic run_latency();
    logic [31:0] value;
    int worst [4];
    int smallest;
    int largest;
    check_register_map();
    start_case(1, 0, 20, 20);
    run_schedule();
    check_all_drained();

    for (int bank = 0; bank < 4; bank++) begin
      worst[bank] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        cfg_read(REG_LATENCY + 16'(16 * lane + 4 * bank), value);
        smallest = int'(value[7:0]);
        largest = int'(value[15:8]);
        $display("bench: lane %0d bank %0d latency %0d to %0d", lane, bank, smallest, largest);
        if (value[31:16] != 0) begin
          error($sformatf("LATENCY lane %0d bank %0d has upper bits %h", lane, bank, value[31:16]));
        end
        if (smallest == 255 && largest == 0) begin
          error($sformatf("lane %0d never gathered from bank %0d", lane, bank));
        end else if (smallest != largest) begin
          error($sformatf("lane %0d bank %0d latency spreads from %0d to %0d without contention", lane, bank, smallest, largest));
        end else if (largest != 5) begin
          error($sformatf("lane %0d bank %0d latency is %0d, not 5", lane, bank, largest));
        end
        if (largest > worst[bank]) begin
          worst[bank] = largest;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      $display("FIGURE gather_latency_bank%0d %0d", bank, worst[bank]);
    end

    // CONTROL bit 0 clears the monitors, and only bit 0 does
    cfg_write(REG_CONTROL, 32'hFFFF_FFFE);
    cfg_read(REG_LATENCY + 16'h14, value);
    if (value === 32'h0000_00FF) begin
      error("LATENCY was cleared by a CONTROL write with bit 0 low");
    end
    cfg_write(REG_CONTROL, 32'h1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        cfg_expect(REG_LATENCY + 16'(16 * lane + 4 * bank), 32'h0000_00FF, "LATENCY after CONTROL bit 0");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Back-to-back steps with the force output held off
  //
  // Each drain is held as soon as it starts, until the next frame's atoms
  // are in and 200 cycles more, and then again in long stretches. While it
  // is held, STATUS must show DRAIN with the positions loaded: the next
  // COMPUTE must wait for force_last.

  task automatic run_back_to_back();
    bit finished;
    int polls;
    logic [31:0] status;
    longint asked;
    start_case(1, 10, 10, 0);
    finished = 1'b0;
    polls = 0;
    fork
      begin
        run_schedule();
        finished = 1'b1;
      end
      begin
        for (int entry = 0; entry < schedule_length; entry++) begin
          while (drain_first_cycle[entry] < 0) begin
            @(posedge clk);
          end
          force_hold = 1'b1;
          if (entry + 1 < schedule_length) begin
            while (atoms_done_cycle[entry + 1] < 0) begin
              @(posedge clk);
            end
            wait_cycles(200);
            asked = cycle;
            cfg_read(REG_STATUS, status);
            if (drain_done_cycle[entry] < 0) begin
              polls++;
              if (status[1:0] != 2'd2 || status[2] != 1'b1 || status[6] != 1'b0) begin
                error($sformatf("STATUS %h while step %0d drain is held and the next frame is loaded", status, entry));
              end
            end
          end
          while (drain_done_cycle[entry] < 0) begin
            force_hold = 1'b0;
            wait_cycles(20 + $urandom_range(60));
            force_hold = 1'b1;
            wait_cycles(300 + $urandom_range(400));
          end
          force_hold = 1'b0;
        end
      end
    join
    if (polls < schedule_length - 1) begin
      error($sformatf("only %0d STATUS reads fell inside a held drain", polls));
    end
    check_all_drained();
  endtask

  // ------------------------------------------------------------------
  // Parameter rewrite during COMPUTE
  //
  // Each rewrite stages a new low word and then writes the high word. Every
  // atom's sum comes from one term, so each term's atoms must show all old
  // or all new results.

  task automatic run_param_rewrite();
    logic [31:0] status;
    int first;
    int entry;
    start_case(1, 0, 20, 20);
    first = int'(plan[PLAN_PARAMS]);
    fork
      run_schedule();
      begin
        wait_compute_started(0);
        for (int rewrite = 0; rewrite < int'(plan[PLAN_REWRITES]); rewrite++) begin
          entry = int'(param_memory[first + rewrite][71:64]);
          cfg_write(param_address(entry, 0), param_memory[first + rewrite][31:0]);
          wait_cycles(10);
          cfg_write(param_address(entry, 1), param_memory[first + rewrite][63:32]);
          wait_cycles(30);
        end
        cfg_read(REG_STATUS, status);
        if (status[1:0] != 2'd1) begin
          error($sformatf("the rewrites outlasted COMPUTE (STATUS %h), so the case tests too little", status));
        end else if ((status & 32'h4C) != 32'h44) begin
          error($sformatf("STATUS %h in COMPUTE: the positions are loaded and the drain before is done", status));
        end
      end
    join
    check_all_drained();
    begin
      int old_terms;
      int new_terms;
      old_terms = 0;
      new_terms = 0;
      for (int group = 0; group < FORCE_LIMIT; group++) begin
        old_terms += group_choice[group] == 1 ? 1 : 0;
        new_terms += group_choice[group] == 2 ? 1 : 0;
      end
      $display("bench: %0d terms saw the old entry and %0d the new one", old_terms, new_terms);
      if (old_terms == 0 || new_terms == 0) begin
        error("the rewrite did not fall between terms of its entry");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Term store
  //
  // With the atoms held back, the input must take the first step's records,
  // which close one buffer at its end-of-step record, and exactly 256 more,
  // and then stall. Once that small step has computed, one buffer is free
  // again, and the input stalls after exactly 256 more.

  task automatic run_buffers();
    logic [31:0] status;
    longint expected;
    start_case(1, 0, 20, 20);
    wait_stall();
    expected = longint'(step_field(0, STEP_TERMS)) + 256;
    if (term_taken != expected) begin
      error($sformatf("the term input stalled after %0d records with both buffers full, expected %0d", term_taken, expected));
    end
    cfg_read(REG_STATUS, status);
    if (status[5:4] != 2'b11 || status[2:0] != 3'b000) begin
      error($sformatf("STATUS %h with both buffers full in LOAD", status));
    end
    fork
      run_schedule();
      begin
        wait_drained(0);
        wait_stall();
        if (atoms_done_cycle[1] >= 0) begin
          error("the second frame loaded before the second stall, so the case tests too little");
        end
        expected += 256;
        if (term_taken != expected) begin
          error($sformatf("the term input stalled after %0d records once a buffer was freed, expected %0d", term_taken, expected));
        end
      end
    join
    check_all_drained();
  endtask

  task automatic wait_stall();
    longint start;
    start = cycle;
    while (term_stall_cycles < 40) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        error("the term input never stalled");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset in mid-traffic
  //
  // Each round opens a register access, pulls rst_n low for three cycles at
  // a later offset, and offers terms, atoms and a new access in the first
  // cycle after the release. The offsets step through the whole access, so
  // the reset lands before the core performs it, while its acknowledge
  // crosses back, and after.

  task automatic run_core_reset();
    int rounds;
    int kind;
    int slot;
    int first_slot;
    int check_slots [5];
    int offset;
    longint fall_cycle;
    longint release_cycle;
    logic [31:0] value;
    logic [31:0] low_word;
    logic [31:0] high_word;
    int phase_hits [3] = '{0, 0, 0};
    int ack_hits [3] = '{0, 0, 0};
    int stall_before;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 48;
    end
    start_case(SCHEDULE_LIMIT, 15, 15, 15);

    // The staging register keeps its word across a core reset
    term_entry_limit = 0;
    cfg_write(param_address(SPARE_ENTRY, 0), 32'h0606_0606);
    core_reset_pulse(3);
    restart_at(0);
    wait_sweep();
    term_entry_limit = schedule_length;
    cfg_write(param_address(SPARE_ENTRY, 1), 32'h0707_0707);
    cfg_expect(param_address(SPARE_ENTRY, 0), 32'h0606_0606, "PARAM_LO staged before a core reset");
    cfg_expect(param_address(SPARE_ENTRY, 1), 32'h0707_0707, "PARAM_HI written after a core reset");

    write_step_registers(0);
    atom_last_hold = 1'b1;
    atom_entry_limit = schedule_length;

    for (int round = 0; round < rounds; round++) begin
      // Half the rounds reset the core during the second word of a parameter write
      kind = round % 2 == 0 ? 1 : (round / 2) % 3 == 0 ? 0 : (round / 2) % 3 == 1 ? 2 : 3;
      offset = round % 32;
      low_word = 32'h0101_0000 + 32'(round);
      high_word = 32'h0202_0000 + 32'(round);
      if (kind == 1) begin
        cfg_write(param_address(SPARE_ENTRY, 0), low_word);
      end
      // Aim the reset at LOAD, COMPUTE or DRAIN in turn
      case (round % 3)
        0: wait_cycles(round % 8);
        1: begin
          while (atoms_done_cycle[0] < 0) begin
            @(posedge clk);
          end
          wait_cycles(20 + 7 * round);
        end
        default: begin
          while (drain_first_cycle[0] < 0) begin
            @(posedge clk);
          end
          wait_cycles(4);
        end
      endcase

      // Open an access and reset the core while it is open
      case (kind)
        0: cfg_post(1'b0, REG_ID, 32'h0, slot);
        1: cfg_post(1'b1, param_address(SPARE_ENTRY, 1), high_word, slot);
        2: cfg_post(1'b0, REG_BOX_X, 32'h0, slot);
        default: cfg_post(1'b1, REG_ATOM_COUNT, 32'(step_field(0, STEP_COUNT)), slot);
      endcase
      while (host_issued <= (host_posted - 1)) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      fall_cycle = cycle;
      if (atoms_done_cycle[0] < 0) begin
        phase_hits[0]++;
      end else if (drain_first_cycle[0] < 0) begin
        phase_hits[1]++;
      end else begin
        phase_hits[2]++;
      end
      core_reset_pulse(3);
      release_cycle = cycle;

      // Offer traffic and an access at once
      restart_sources_held();
      cfg_post(1'b0, REG_ATOM_COUNT, 32'h0, first_slot);
      cfg_post(1'b0, REG_STATUS, 32'h0, check_slots[0]);
      cfg_post(1'b0, REG_ERROR, 32'h0, check_slots[1]);
      cfg_post(1'b0, REG_TERMS_RETIRED, 32'h0, check_slots[2]);
      cfg_post(1'b0, REG_STEP_CYCLES, 32'h0, check_slots[3]);
      cfg_post(1'b0, REG_LATENCY + 16'(4 * (round % 16)), 32'h0, check_slots[4]);
      cfg_wait(slot);
      cfg_wait(check_slots[4]);

      // The open access completed once
      if (host_dropped[slot]) begin
        error($sformatf("round %0d: the access open across the core reset was never acknowledged", round));
      end
      case (kind)
        0: if (host_rdata[slot] !== ID_VALUE) begin
          error($sformatf("round %0d: ID read across the core reset gave %h", round, host_rdata[slot]));
        end
        2: if (host_rdata[slot] !== BOX_RESET && host_rdata[slot] !== 32'(step_field(0, STEP_BOX_X))) begin
          error($sformatf("round %0d: BOX_X read across the core reset gave %h", round, host_rdata[slot]));
        end
        default: ;
      endcase

      // Registers from reset, read only once the sweep is over
      if (host_ack_cycle[first_slot] < release_cycle + SWEEP_EDGES) begin
        error($sformatf("round %0d: an access was acknowledged %0d cycles after the reset, within the sweep",
                        round, host_ack_cycle[first_slot] - release_cycle));
      end
      value = host_rdata[first_slot];
      if (value !== COUNT_RESET && !(kind == 3 && host_ack_cycle[slot] > fall_cycle && value === 32'(step_field(0, STEP_COUNT)))) begin
        error($sformatf("round %0d: ATOM_COUNT read in the first cycle after the reset gave %h", round, value));
      end
      if ((host_rdata[check_slots[0]] & 32'h4F) !== 32'h40) begin
        error($sformatf("round %0d: STATUS after the reset is %h", round, host_rdata[check_slots[0]]));
      end
      if (host_rdata[check_slots[1]] !== 32'h0 || host_rdata[check_slots[2]] !== 32'h0 || host_rdata[check_slots[3]] !== 32'h0) begin
        error($sformatf("round %0d: ERROR, TERMS_RETIRED, STEP_CYCLES after the reset are %h %h %h", round,
                        host_rdata[check_slots[1]], host_rdata[check_slots[2]], host_rdata[check_slots[3]]));
      end
      if (host_rdata[check_slots[4]] !== 32'h0000_00FF) begin
        error($sformatf("round %0d: LATENCY after the reset is %h", round, host_rdata[check_slots[4]]));
      end
      if (kind == 1) begin
        cfg_expect(param_address(SPARE_ENTRY, 0), low_word, "PARAM_LO written across a core reset");
        cfg_expect(param_address(SPARE_ENTRY, 1), high_word, "PARAM_HI written across a core reset");
      end

      // Software writes the core registers again, and the step goes on
      forget_registers();
      write_step_registers(0);
      wait_sweep();
      cfg_read(REG_STATUS, value);
      if ((value & 32'h4F) !== 32'h40) begin
        error($sformatf("round %0d: STATUS after the sweep is %h", round, value));
      end
      if (cycle - release_cycle < SWEEP_EDGES) begin
        error("the sweep ended too soon");
      end
      atom_last_hold = (round + 1) % 3 == 0;
      if (host_ack_cycle[slot] < fall_cycle) begin
        ack_hits[0]++;
      end else if (host_ack_cycle[slot] < release_cycle + SWEEP_EDGES) begin
        ack_hits[1]++;
      end else begin
        ack_hits[2]++;
      end
      $display("bench: round %0d, kind %0d, reset %0d cycles after the request, acknowledged %0d cycles after the pin fell",
               round, kind, offset, host_ack_cycle[slot] - fall_cycle);
    end
    $display("bench: resets in LOAD, COMPUTE, DRAIN: %0d %0d %0d; acknowledged before, in, after reset and sweep: %0d %0d %0d",
             phase_hits[0], phase_hits[1], phase_hits[2], ack_hits[0], ack_hits[1], ack_hits[2]);
    if (rounds >= 16 && (phase_hits[0] == 0 || phase_hits[1] == 0 || phase_hits[2] == 0 || ack_hits[0] == 0 || ack_hits[1] == 0 || ack_hits[2] == 0)) begin
      error("the reset rounds missed a phase of the step or of the acknowledge");
    end

    // With test_mode set, the pin resets the core without the synchronizer
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    repeat (3) begin
      @(posedge clk);
      if (term_ready !== 1'b0 || atom_ready !== 1'b0 || force_valid !== 1'b0) begin
        error("a ready or force_valid is 1 in a test-mode reset");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    restart_sources_held();
    forget_registers();
    write_step_registers(0);
    wait_sweep();

    // Pulse the pin across one edge and then two, in mid-traffic. The
    // partitions take the same pin, so no ready may rise before every
    // bank has swept again.
    for (int low_edges = 1; low_edges <= 2; low_edges++) begin
      atom_last_hold = 1'b0;
      wait_cycles(60);
      $display("bench: test-mode reset of %0d edge(s) at cycle %0d, %0d atoms and %0d terms taken",
               low_edges, cycle, atom_taken, term_taken);
      core_reset_pulse(low_edges);
      restart_sources_held();
      forget_registers();
      write_step_registers(0);
      wait_sweep();
    end
    test_mode = 1'b0;

    // In functional mode, pulse the pin across one edge and then two while a
    // step drains into a ready sink. The synchronizer output and the re-timed
    // reset behind it are then low in different cycles, and the monitor holds
    // force_valid and both readies at 0 from the cycle after edge 2 until the
    // sweep has ended.
    stall_before = force_stall_percent;
    force_stall_percent = 0;
    for (int low_edges = 1; low_edges <= 2; low_edges++) begin
      atom_last_hold = 1'b0;
      while (!(force_valid === 1'b1 && force_ready === 1'b1 && force_index >= 4)) begin
        @(posedge clk);
      end
      $display("bench: functional reset of %0d edge(s) in DRAIN at cycle %0d, record %0d of step entry %0d taken",
               low_edges, cycle, force_index, force_entry);
      core_reset_pulse(low_edges);
      restart_sources_held();
      forget_registers();
      write_step_registers(0);
      wait_sweep();
    end
    force_stall_percent = stall_before;

    // A full step after the last reset
    atom_last_hold = 1'b0;
    while (force_entry < 2) begin
      @(posedge clk);
    end
    $display("bench: %0d force records checked", force_checked);
  endtask

  // Restart every source and the checker at the first step, with its last atom held
  task automatic restart_sources_held();
    atom_last_hold = 1'b1;
    term_restart_entry = 0;
    atom_restart_entry = 0;
    force_restart_entry = 0;
    term_restart = 1'b1;
    atom_restart = 1'b1;
    force_restart = 1'b1;
    clear_entries(0);
  endtask

  // ------------------------------------------------------------------
  // Register-port reset in mid-traffic
  //
  // The core keeps stepping through the whole run and every force record is
  // checked. Each round opens an access, pulls cfg_rst_n low for three
  // cfg_clk cycles and presents a read of ID in the first cycle after the
  // release. A write open across the reset must still take effect.

  task automatic run_cfg_reset();
    int rounds;
    int kind;
    int slot;
    int offset;
    int next_slot;
    logic [31:0] high_word;
    logic [31:0] held_values [5];
    logic [15:0] watched [5] = '{REG_ATOM_COUNT, REG_BOX_X, REG_BOX_Y, REG_BOX_Z, REG_ERROR};
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 24;
    end
    start_case(SCHEDULE_LIMIT, 15, 15, 15);
    write_step_registers(0);
    atom_entry_limit = schedule_length;
    cfg_write(param_address(SPARE_ENTRY, 0), 32'h0303_0303);
    foreach (watched[index]) begin
      cfg_read(watched[index], held_values[index]);
    end

    for (int round = 0; round < rounds; round++) begin
      kind = round % 3;
      offset = round % 12;
      high_word = 32'h0404_0000 + 32'(round);
      wait_cycles(30 + (61 * round) % 200);
      case (kind)
        0: cfg_post(1'b1, param_address(SPARE_ENTRY, 1), high_word, slot);
        1: cfg_post(1'b0, REG_ID, 32'h0, slot);
        default: cfg_post(1'b1, REG_ERROR, 32'h0, slot);
      endcase
      while (host_issued <= (host_posted - 1)) begin
        @(posedge cfg_clk);
      end
      repeat (offset) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (3) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_post(1'b0, REG_ID, 32'h0, next_slot);
      cfg_wait(slot);
      cfg_wait(next_slot);
      if (!host_dropped[slot] && kind == 1 && host_rdata[slot] !== ID_VALUE) begin
        error($sformatf("round %0d: ID read before the reset gave %h", round, host_rdata[slot]));
      end
      if (host_dropped[next_slot] || host_rdata[next_slot] !== ID_VALUE) begin
        error($sformatf("round %0d: ID read right after the register-port reset gave %h", round, host_rdata[next_slot]));
      end
      if (kind == 0) begin
        cfg_expect(param_address(SPARE_ENTRY, 1), high_word, "PARAM_HI written across a register-port reset");
        cfg_expect(param_address(SPARE_ENTRY, 0), 32'h0303_0303, "PARAM_LO written across a register-port reset");
      end
      foreach (watched[index]) begin
        cfg_expect(watched[index], held_values[index], "core register after a register-port reset");
      end
      $display("bench: round %0d, kind %0d, reset %0d cfg_clk cycles after the request, %0d steps drained",
               round, kind, offset, force_entry);
    end

    // With test_mode set, the pin resets the register port without the synchronizer
    test_mode = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_expect(REG_ID, ID_VALUE, "ID after a test-mode register-port reset");
    test_mode = 1'b0;
    foreach (watched[index]) begin
      cfg_expect(watched[index], held_values[index], "core register after a test-mode register-port reset");
    end
    if (force_entry < 4) begin
      error($sformatf("only %0d steps drained across the register-port resets", force_entry));
    end
  endtask
