// Bank unit testbench

`timescale 1ns/1ps

module tb_bank;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [1:0]   ctl_lane_id;
  logic [31:0]  ctl_box_x;
  logic [31:0]  ctl_box_y;
  logic [31:0]  ctl_box_z;
  logic [10:0]  ctl_atom_count;
  logic         ctl_drain_start;
  logic         ctl_mon_clear;
  logic         lane_term_valid;
  logic         lane_term_ready;
  logic [89:0]  lane_term_data;
  logic         lane_req_valid;
  logic [9:0]   lane_req_atom;
  logic         lane_req_turn;
  logic         lane_req_grant;
  logic         lane_rsp_valid;
  logic [95:0]  lane_rsp_data;
  logic         lane_sct_valid;
  logic [9:0]   lane_sct_atom;
  logic [127:0] lane_sct_data;
  logic         lane_sct_turn;
  logic         lane_sct_grant;
  logic         bank_req_valid;
  logic [7:0]   bank_req_index;
  logic         bank_rsp_valid;
  logic [95:0]  bank_rsp_data;
  logic         bank_sct_valid;
  logic [7:0]   bank_sct_index;
  logic [127:0] bank_sct_data;
  logic         bank_load_valid;
  logic [7:0]   bank_load_index;
  logic [95:0]  bank_load_data;
  logic         bank_drain_valid;
  logic         bank_drain_ready;
  logic [127:0] bank_drain_data;
  logic [63:0]  mon_latency;
  logic         mon_idle;
  logic         mon_retired;
  logic         mon_range;
  logic         mon_ready;

  bgu_bank dut (.*);

  // Clock and watchdog
  real         period_ns = 0.9375;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 400000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  // Error count
  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // Reference models
  logic [127:0] accumulator_model [256];
  logic [95:0]  position_model [256];

  function automatic logic [127:0] add_lanes(input logic [127:0] left, input logic [127:0] right);
    logic [127:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[32*lane+:32] = left[32*lane+:32] + right[32*lane+:32];
    end
    return result;
  endfunction

  function automatic logic [127:0] random_update();
    logic [127:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      case ($urandom_range(0, 5))
        0: value[32*lane+:32] = 32'h7fff_ffff;
        1: value[32*lane+:32] = 32'hffff_ffff;
        2: value[32*lane+:32] = 32'h8000_0000;
        default: value[32*lane+:32] = $urandom();
      endcase
    end
    return value;
  endfunction

  // Drive every input to idle
  task automatic idle_inputs();
    bank_req_valid = 1'b0;
    bank_req_index = 8'd0;
    bank_sct_valid = 1'b0;
    bank_sct_index = 8'd0;
    bank_sct_data = 128'd0;
    bank_load_valid = 1'b0;
    bank_load_index = 8'd0;
    bank_load_data = 96'd0;
    ctl_drain_start = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Reset and sweep
  int sweep_cycles;

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    next_cycle();
    if (mon_ready !== 1'b0) begin
      report_error("mon_ready still high after the first reset edge");
    end
    wait_cycles(length - 1);
    rst_n = 1'b1;
    sweep_cycles = 0;
    while (mon_ready !== 1'b1) begin
      next_cycle();
      sweep_cycles++;
      if (sweep_cycles > 1000) begin
        report_error("mon_ready never rose after reset");
        return;
      end
    end
    for (int row = 0; row < 256; row++) begin
      accumulator_model[row] = 128'd0;
    end
    $display("cycle %0d: sweep ended %0d cycles after reset release", cycle, sweep_cycles);
  endtask

  // Four-state check of the control outputs
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle > 4) begin
      if ($isunknown({bank_rsp_valid, bank_drain_valid, mon_ready, scan_out})) begin
        report_error("control output unknown");
      end
    end
  end

  // Gather monitor. A request applied before edge 1 must show on the
  // response port register after edge 3, so it is seen three samples later.
  logic [2:0]   request_pipe;
  logic [7:0]   request_index_pipe [3];
  logic [95:0]  request_data_pipe [3];
  logic         gather_check = 1'b0;
  int unsigned  gather_count = 0;

  always @(posedge clk) begin
    if (gather_check) begin
      if (bank_rsp_valid !== request_pipe[2]) begin
        report_error($sformatf("bank_rsp_valid %b, expected %b", bank_rsp_valid, request_pipe[2]));
      end else if (request_pipe[2]) begin
        gather_count++;
        if (bank_rsp_data !== request_data_pipe[2]) begin
          report_error($sformatf("gather of %0d gave %h, expected %h", request_index_pipe[2], bank_rsp_data,
                                 request_data_pipe[2]));
        end
      end
    end
    // A gather in the cycle of a load gets no response
    request_pipe <= {request_pipe[1:0], bank_req_valid === 1'b1 && bank_load_valid !== 1'b1 && rst_n === 1'b1};
    request_index_pipe[2] <= request_index_pipe[1];
    request_index_pipe[1] <= request_index_pipe[0];
    request_index_pipe[0] <= bank_req_index;
    request_data_pipe[2] <= request_data_pipe[1];
    request_data_pipe[1] <= request_data_pipe[0];
    request_data_pipe[0] <= position_model[bank_req_index];
  end

  // Drain monitor
  logic [127:0] drain_expected [$];
  int unsigned  drain_received = 0;
  int unsigned  drain_first_cycle = 0;
  int unsigned  drain_last_cycle = 0;
  logic         drain_held = 1'b0;
  logic [127:0] drain_held_data;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (drain_held && (bank_drain_valid !== 1'b1 || bank_drain_data !== drain_held_data)) begin
        report_error("drain record changed while held off");
      end
      if (bank_drain_valid === 1'b1 && bank_drain_ready === 1'b1) begin
        if (drain_expected.size() == 0) begin
          report_error("drain record with none expected");
        end else begin
          if (bank_drain_data !== drain_expected[0]) begin
            report_error($sformatf("drain record %0d is %h, expected %h", drain_received, bank_drain_data,
                                   drain_expected[0]));
          end
          void'(drain_expected.pop_front());
        end
        if (drain_received == 0) begin
          drain_first_cycle = cycle;
        end
        drain_last_cycle = cycle;
        drain_received++;
      end
      drain_held = bank_drain_valid === 1'b1 && bank_drain_ready !== 1'b1;
      drain_held_data = bank_drain_data;
    end else begin
      drain_held = 1'b0;
    end
  end

  // Sink ready pattern: 0 always ready, 1 random, 2 long stalls
  int ready_mode = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: bank_drain_ready = 1'b1;
      1: bank_drain_ready = $urandom_range(0, 1) == 1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          bank_drain_ready = 1'b0;
        end else begin
          bank_drain_ready = 1'b1;
          if ($urandom_range(0, 15) == 0) begin
            stall_left = $urandom_range(1, 24);
          end
        end
      end
    endcase
  end

  // One scatter, taken at the next edge
  task automatic scatter(input logic [7:0] row, input logic [127:0] update);
    bank_sct_valid = 1'b1;
    bank_sct_index = row;
    bank_sct_data = update;
    accumulator_model[row] = add_lanes(accumulator_model[row], update);
    next_cycle();
    bank_sct_valid = 1'b0;
    bank_sct_index = $urandom();
    bank_sct_data = {4{$urandom()}};
  endtask

  // Drain n rows and compare them with the model
  task automatic drain(input int count, input logic [1:0] bank, input int mode, input int lead = 2);
    int rows;
    int waited;
    rows = (count + 3 - bank) / 4;
    ready_mode = mode;
    ctl_lane_id = bank;
    ctl_atom_count = 11'(count);
    drain_expected.delete();
    for (int row = 0; row < rows; row++) begin
      drain_expected.push_back(accumulator_model[row]);
      accumulator_model[row] = 128'd0;
    end
    drain_received = 0;
    wait_cycles(lead);
    ctl_drain_start = 1'b1;
    next_cycle();
    ctl_drain_start = 1'b0;
    waited = 0;
    while (drain_received < rows && waited < 20 * rows + 100) begin
      next_cycle();
      waited++;
    end
    wait_cycles(8);
    if (drain_received != rows) begin
      report_error($sformatf("drain of count %0d, bank %0d gave %0d records, expected %0d", count, bank,
                             drain_received, rows));
    end
    if (mode == 0 && rows > 0 && drain_last_cycle - drain_first_cycle != rows - 1) begin
      report_error($sformatf("drain of %0d records took %0d cycles at full ready", rows,
                             drain_last_cycle - drain_first_cycle + 1));
    end
    ready_mode = 0;
  endtask

  // Scatter runs with repeats of one atom and gaps of 0, 1 or 2 cycles
  task automatic scatter_run(input int updates);
    logic [7:0] row;
    logic [7:0] hot [4];
    int         gap;
    for (int slot = 0; slot < 4; slot++) begin
      hot[slot] = $urandom();
    end
    row = $urandom();
    for (int update = 0; update < updates; update++) begin
      case ($urandom_range(0, 9))
        0, 1, 2, 3: row = row;
        4, 5, 6: row = hot[$urandom_range(0, 3)];
        7: row = row ^ 8'h80;
        default: row = $urandom();
      endcase
      scatter(row, random_update());
      case ($urandom_range(0, 4))
        0: gap = 1;
        1: gap = 2;
        default: gap = 0;
      endcase
      wait_cycles(gap);
    end
    wait_cycles(1);
  endtask

  // Fixed patterns around the forward path
  task automatic scatter_patterns();
    logic [7:0] rows [4] = '{8'd0, 8'd127, 8'd128, 8'd255};
    foreach (rows[pick]) begin
      for (int gap = 0; gap <= 3; gap++) begin
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
          scatter(rows[pick], random_update());
          wait_cycles(gap);
        end
        scatter(rows[pick], random_update());
        scatter(rows[pick] ^ 8'h80, random_update());
        scatter(rows[pick], random_update());
        scatter(rows[pick] ^ 8'h01, random_update());
        wait_cycles(1);
        scatter(rows[pick], random_update());
      end
    end
    wait_cycles(1);
  endtask

  // Tests
  task automatic test_scatter();
    $display("cycle %0d: scatter test", cycle);
    scatter_patterns();
    drain(1024, 2'($urandom()), 0);
    for (int round = 0; round < 6; round++) begin
      scatter_run(600);
      drain(1024, 2'($urandom()), round % 3);
      $display("cycle %0d: scatter round %0d drained", cycle, round);
    end
    // Start the drain as early as allowed after the last scatter
    scatter(8'd0, random_update());
    scatter(8'd0, random_update());
    drain(1024, 2'($urandom()), 0, 1);
  endtask

  task automatic test_drain();
    int counts [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 508, 509, 510, 511, 512, 513, 514, 515, 516, 517,
                       1017, 1018, 1019, 1020, 1021, 1022, 1023, 1024};
    $display("cycle %0d: drain test", cycle);
    for (int extra = 0; extra < 6; extra++) begin
      counts.push_back($urandom_range(1, 1024));
    end
    for (int bank = 0; bank < 4; bank++) begin
      foreach (counts[pick]) begin
        for (int fill = 0; fill < 12; fill++) begin
          scatter(8'($urandom()), random_update());
        end
        scatter(8'd0, random_update());
        scatter(8'((counts[pick] + 3 - bank) / 4), random_update());
        wait_cycles(1);
        drain(counts[pick], 2'(bank), (pick + bank) % 3);
      end
      $display("cycle %0d: drain counts done for bank %0d", cycle, bank);
    end
    drain(1024, 2'd0, 1);
  endtask

  task automatic test_sweep();
    $display("cycle %0d: sweep test", cycle);
    scatter_run(300);
    wait_cycles(3);
    apply_reset(3);
    if (sweep_cycles < 128 || sweep_cycles > 136) begin
      report_error($sformatf("sweep took %0d cycles", sweep_cycles));
    end
    drain(1024, 2'd3, 2);
    scatter_run(40);
    apply_reset(1);
    drain(1024, 2'd1, 0);
  endtask

  task automatic load(input logic [7:0] index, input logic [95:0] position);
    bank_load_valid = 1'b1;
    bank_load_index = index;
    bank_load_data = position;
    position_model[index] = position;
    next_cycle();
    bank_load_valid = 1'b0;
    bank_load_index = $urandom();
    bank_load_data = {3{$urandom()}};
  endtask

  task automatic gather(input logic [7:0] index);
    bank_req_valid = 1'b1;
    bank_req_index = index;
    next_cycle();
    bank_req_valid = 1'b0;
    bank_req_index = $urandom();
  endtask

  // A load and a gather in one cycle
  task automatic load_and_gather(input logic [7:0] load_index, input logic [95:0] position,
                                 input logic [7:0] gather_index);
    bank_req_valid = 1'b1;
    bank_req_index = gather_index;
    load(load_index, position);
    bank_req_valid = 1'b0;
    bank_req_index = $urandom();
  endtask

  task automatic test_gather();
    $display("cycle %0d: gather test", cycle);
    for (int row = 0; row < 256; row++) begin
      load(8'(row), {$urandom(), $urandom(), $urandom()});
      if ($urandom_range(0, 3) == 0) begin
        next_cycle();
      end
    end
    gather_check = 1'b1;
    for (int request = 0; request < 3000; request++) begin
      if ($urandom_range(0, 3) != 0) begin
        gather($urandom());
      end else begin
        next_cycle();
      end
    end
    // A gather right after the load of its atom sees the new position
    for (int request = 0; request < 200; request++) begin
      logic [7:0] row;
      row = $urandom();
      load(row, {$urandom(), $urandom(), $urandom()});
      gather(row);
      wait_cycles($urandom_range(0, 2));
    end
    // A load and a gather in one cycle give the load, and the gather gets no
    // response. A gather of the loaded row then returns the new position.
    for (int request = 0; request < 200; request++) begin
      logic [7:0] row;
      row = $urandom();
      load_and_gather(row, {$urandom(), $urandom(), $urandom()}, request % 2 == 0 ? row : 8'($urandom()));
      wait_cycles($urandom_range(0, 2));
      gather(row);
      wait_cycles($urandom_range(0, 2));
    end
    wait_cycles(4);
    gather_check = 1'b0;
    $display("cycle %0d: %0d gathers checked", cycle, gather_count);
    if (gather_count < 2000) begin
      report_error("too few gathers checked");
    end
  endtask

  // Sequence
  initial begin
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_bank: test %s, seed %0d", test_name, seed);

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;
    ctl_lane_id = 2'd0;
    ctl_box_x = 32'h0040_0000;
    ctl_box_y = 32'h0040_0000;
    ctl_box_z = 32'h0040_0000;
    ctl_atom_count = 11'd1024;
    ctl_mon_clear = 1'b0;
    lane_term_valid = 1'b0;
    lane_term_data = 90'd0;
    lane_req_grant = 1'b0;
    lane_rsp_valid = 1'b0;
    lane_rsp_data = 96'd0;
    lane_sct_grant = 1'b0;
    idle_inputs();
    wait_cycles(2);
    apply_reset(4);

    if (test_name == "all" || test_name == "gather") begin
      test_gather();
    end
    if (test_name == "all" || test_name == "scatter") begin
      test_scatter();
    end
    if (test_name == "all" || test_name == "drain") begin
      test_drain();
    end
    if (test_name == "all" || test_name == "sweep") begin
      test_sweep();
    end

    wait_cycles(4);
    if (errors == 0) begin
      $display("BENCH PASS %s after %0d cycles", test_name, cycle);
      $finish;
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
