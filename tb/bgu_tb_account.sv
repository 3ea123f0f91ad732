// Cycle accounting of the workload run

`timescale 1ns/1ps

package bgu_tb_account_pkg;

  // Lane states, at the compute core's input. The lane's own monitor sets the first ten, and the account
  // splits an empty lane by the streamer and moves the cycles before the first issue and after the last.
  typedef enum int {
    ISSUED,
    HOLD,
    CORE_BUSY,
    TAGS_FULL,
    SLOTS_FULL,
    NOT_GRANTED,
    GATHER,
    ARRIVING,
    NOT_READY,
    NO_TERM,
    STREAMER_EMPTY,
    FILL,
    TAIL,
    LANE_STATES
  } lane_state_t;

  localparam int LANE_OWN_STATES = int'(NO_TERM) + 1;

  // Bank states, at the accumulator's scatter port register
  typedef enum int {
    ADDED,
    FORWARDED,
    REFUSED,
    BEHIND,
    IDLE,
    BANK_STATES
  } bank_state_t;

  // Streamer states, at the term store's read port
  typedef enum int {
    READ,
    QUEUE_FULL,
    BUFFER,
    PARAMETER,
    STEP_END,
    STEP_START,
    STREAM_STATES
  } stream_state_t;

endpackage

// State of one lane in one cycle
module bgu_tb_lane_account
  import bgu_tb_account_pkg::*;
#(
  parameter int SLOTS = 5,
  parameter logic [3:0][3:0] ROWS = {4'd3, 4'd5, 4'd6, 4'd6},
  localparam int ENTRIES = int'(ROWS[0]) + int'(ROWS[1]) + int'(ROWS[2]) + int'(ROWS[3])
) (
  input logic                    hold,
  input logic                    admit,
  input logic                    compute_ready,
  input logic                    issue_valid,
  input logic                    tag_valid,
  input logic [SLOTS-1:0]        slot_busy,
  input logic                    arrival,
  input logic                    term_valid,
  input logic                    term_ready,
  input logic                    req_valid,
  input logic                    req_grant,
  input logic                    sct_valid,
  input logic [9:0]              sct_atom,
  input logic [ENTRIES-1:0]      scatter_open,
  input logic [ENTRIES-1:0][9:0] scatter_atom
);

  // Write each state as a condition of its own, so that the account's check sees an overlap or a gap
  logic [LANE_OWN_STATES-1:0] state;
  logic                       starved;
  logic                       empty;

  assign starved = !hold && compute_ready && !issue_valid;
  assign empty   = starved && slot_busy == '0;

  always_comb begin
    state              = '0;
    state[ISSUED]      = admit;
    state[HOLD]        = hold;
    state[CORE_BUSY]   = !hold && !compute_ready;
    state[TAGS_FULL]   = !hold && compute_ready && issue_valid && !tag_valid;
    state[SLOTS_FULL]  = starved && &slot_busy;
    state[NOT_GRANTED] = starved && |slot_busy && !(&slot_busy) && req_valid && !req_grant;
    state[GATHER]      = starved && |slot_busy && !(&slot_busy) && !(req_valid && !req_grant);
    state[ARRIVING]    = empty && (arrival || (term_valid && term_ready));
    state[NOT_READY]   = empty && !arrival && !term_ready;
    state[NO_TERM]     = empty && !arrival && term_ready && !term_valid;
  end

  // Find the banks of the updates in the scatter window and of the port register
  logic [3:0] pending;
  logic [3:0] port_bank;

  always_comb begin
    pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (scatter_open[e]) begin
        pending[scatter_atom[e][1:0]] = 1'b1;
      end
    end
    port_bank = '0;
    if (sct_valid) begin
      port_bank[sct_atom[1:0]] = 1'b1;
    end
  end

endmodule

bind bgu_lane bgu_tb_lane_account #(
  .SLOTS (SLOTS),
  .ROWS  (SCATTER_ROWS)
) u_account (
  .hold          (hold),
  .admit         (admit),
  .compute_ready (compute_ready),
  .issue_valid   (issue_valid),
  .tag_valid     (tag_valid),
  .slot_busy     (u_slots.busy),
  .arrival       (u_slots.arrival),
  .term_valid    (lane_term_valid),
  .term_ready    (lane_term_ready),
  .req_valid     (lane_req_valid),
  .req_grant     (lane_req_grant),
  .sct_valid     (lane_sct_valid),
  .sct_atom      (lane_sct_atom),
  .scatter_open  (u_scatter.valid & ~u_scatter.taken),
  .scatter_atom  (u_scatter.entry_atom)
);

// Counts over the window of the sustained rate, from the last atom of step 0 to its first force record
module bgu_tb_account
  import bgu_tb_account_pkg::*;
;

  string lane_names [LANE_STATES] = '{"issued", "hold", "core", "tags", "slots", "grant", "gather", "arrive",
                                      "ready", "dealt", "stream", "fill", "tail"};
  string bank_names [BANK_STATES] = '{"added", "forward", "refused", "behind", "idle"};
  string stream_names [STREAM_STATES] = '{"read", "full", "buffer", "param", "end", "start"};

  // Sample the design
  logic [3:0][LANE_OWN_STATES-1:0] lane_state;
  logic [3:0][3:0]                 lane_pending;
  logic [3:0][3:0]                 lane_port_bank;
  logic [3:0]                      lane_admit;
  logic [3:0]                      request_valid;
  logic [3:0]                      request_turn;
  logic [3:0]                      request_grant;
  logic [3:0]                      accumulator_valid;
  logic [3:0]                      accumulator_forward;
  logic [3:0][3:0]                 scatter_request;
  logic [3:0]                      bank_sct_valid;
  logic [3:0]                      gather_read;
  logic [2:0]                      queue_count;
  logic                            stream_compute;
  logic                            stream_stopped;
  logic                            stream_readable;
  logic                            stream_end_record;
  logic                            stream_notice;
  logic [2:0]                      stream_in_flight;
  logic                            stream_read;

  `define BGU_ACCOUNT_LANE(n) \
    assign lane_state[n]          = bgu_tb.dut.u_bank``n``.u_lane.u_account.state; \
    assign lane_pending[n]        = bgu_tb.dut.u_bank``n``.u_lane.u_account.pending; \
    assign lane_port_bank[n]      = bgu_tb.dut.u_bank``n``.u_lane.u_account.port_bank; \
    assign lane_admit[n]          = bgu_tb.dut.u_bank``n``.u_lane.admit; \
    assign request_valid[n]       = bgu_tb.dut.u_bank``n``.lane_req_valid; \
    assign request_turn[n]        = bgu_tb.dut.u_bank``n``.lane_req_turn; \
    assign request_grant[n]       = bgu_tb.dut.u_bank``n``.lane_req_grant; \
    assign accumulator_valid[n]   = bgu_tb.dut.u_bank``n``.u_accumulator.sct_valid_q; \
    assign accumulator_forward[n] = bgu_tb.dut.u_bank``n``.u_accumulator.forward_hit;

  `BGU_ACCOUNT_LANE(0)
  `BGU_ACCOUNT_LANE(1)
  `BGU_ACCOUNT_LANE(2)
  `BGU_ACCOUNT_LANE(3)
  `undef BGU_ACCOUNT_LANE

  assign scatter_request   = bgu_tb.dut.u_spine.u_crossbar.scatter_request;
  assign bank_sct_valid    = bgu_tb.dut.u_spine.u_crossbar.bank_sct_valid;
  assign gather_read       = bgu_tb.dut.u_spine.u_crossbar.bank_req_valid;
  assign queue_count       = bgu_tb.dut.u_spine.u_term_streamer.queue_count;
  assign stream_compute    = bgu_tb.dut.u_spine.u_term_streamer.compute;
  assign stream_stopped    = bgu_tb.dut.u_spine.u_term_streamer.stopped;
  assign stream_readable   = bgu_tb.dut.u_spine.u_term_streamer.readable[bgu_tb.dut.u_spine.u_term_streamer.next_buffer];
  assign stream_end_record = bgu_tb.dut.u_spine.u_term_streamer.end_record;
  assign stream_notice     = bgu_tb.dut.u_spine.u_term_streamer.port_notice;
  assign stream_in_flight  = bgu_tb.dut.u_spine.u_term_streamer.in_flight;
  assign stream_read       = bgu_tb.dut.u_spine.u_term_streamer.read_enable;

  // Counts
  longint window;
  longint lane_count [4][LANE_STATES];
  longint lane_kept [4][LANE_STATES];
  bit     lane_started [4];
  longint requests [4][3];
  longint bank_count [4][BANK_STATES];
  longint bank_waits [4];
  longint bank_reads [4];
  longint stream_count [STREAM_STATES];
  int     faults;
  bit     open_before;

  // Crossbar view of the cycle before, when the update that the accumulator now holds crossed the spine
  logic [3:0] offered_before;
  logic [3:0] behind_before;
  int         waits_before [4];

  initial begin
    window = 0;
    faults = 0;
    open_before = 1'b0;
    offered_before = '0;
    behind_before = '0;
    for (int unit = 0; unit < 4; unit++) begin
      lane_started[unit] = 1'b0;
      bank_waits[unit] = 0;
      bank_reads[unit] = 0;
      waits_before[unit] = 0;
      requests[unit] = '{0, 0, 0};
      for (int s = 0; s < LANE_STATES; s++) begin
        lane_count[unit][s] = 0;
        lane_kept[unit][s] = 0;
      end
      for (int s = 0; s < BANK_STATES; s++) begin
        bank_count[unit][s] = 0;
      end
    end
    for (int s = 0; s < STREAM_STATES; s++) begin
      stream_count[s] = 0;
    end
  end

  function automatic bit window_open();
    return bgu_tb.test_name == "workload" && bgu_tb.atoms_done_cycle[0] >= 0
           && bgu_tb.atoms_done_cycle[0] < bgu_tb.cycle
           && (bgu_tb.drain_first_cycle[0] < 0 || bgu_tb.cycle <= bgu_tb.drain_first_cycle[0]);
  endfunction

  // Report the first few cycles in which a unit is in no state or in several
  task automatic check_one(input string unit, input int index, input int states);
    if (states != 1) begin
      faults++;
      if (faults <= 5) begin
        bgu_tb.error($sformatf("account: %s %0d is in %0d states", unit, index, states));
      end
    end
  endtask

  // Count at the falling edge, where every signal holds its value of the cycle. The tail of each lane is
  // known only at the end, so the counts up to its last issue are kept.
  always @(negedge bgu_tb.clk) begin
    lane_state_t lane_index;
    logic [BANK_STATES-1:0] bank_state;
    logic [STREAM_STATES-1:0] stream_state;
    logic [3:0] behind;

    if (window_open()) begin
      window++;

      // Lanes
      for (int lane = 0; lane < 4; lane++) begin
        check_one("lane", lane, $countones(lane_state[lane]));
        lane_index = ISSUED;
        for (int s = 0; s < LANE_OWN_STATES; s++) begin
          if (lane_state[lane][s]) begin
            lane_index = lane_state_t'(s);
          end
        end
        if (lane_index == NO_TERM && queue_count == 0) begin
          lane_index = STREAMER_EMPTY;
        end
        if (lane_admit[lane]) begin
          lane_started[lane] = 1'b1;
        end
        if (!lane_started[lane]) begin
          lane_index = FILL;
        end
        lane_count[lane][lane_index]++;
        // Count the request port's cycles with a request, with one on the turn bank, and with a grant
        requests[lane][0] += longint'(request_valid[lane]);
        requests[lane][1] += longint'(request_turn[lane]);
        requests[lane][2] += longint'(request_valid[lane] && request_grant[lane]);
        if (lane_admit[lane]) begin
          lane_kept[lane] = lane_count[lane];
        end
      end

      // Banks
      for (int bank = 0; bank < 4; bank++) begin
        bank_state = '0;
        bank_state[ADDED]     = accumulator_valid[bank] && offered_before[bank] && !accumulator_forward[bank];
        bank_state[FORWARDED] = accumulator_valid[bank] && offered_before[bank] && accumulator_forward[bank];
        bank_state[REFUSED]   = !accumulator_valid[bank] && offered_before[bank];
        bank_state[BEHIND]    = !accumulator_valid[bank] && !offered_before[bank] && behind_before[bank];
        bank_state[IDLE]      = !accumulator_valid[bank] && !offered_before[bank] && !behind_before[bank];
        check_one("bank", bank, $countones(bank_state));
        for (int s = 0; s < BANK_STATES; s++) begin
          bank_count[bank][s] += longint'(bank_state[s]);
        end
        bank_waits[bank] += waits_before[bank];
        bank_reads[bank] += longint'(gather_read[bank]);
      end

      // Streamer
      stream_state = '0;
      stream_state[READ]       = stream_read;
      stream_state[QUEUE_FULL] = stream_compute && !stream_stopped && stream_readable && !stream_end_record
                                 && !stream_notice && stream_in_flight >= 3'd4;
      stream_state[BUFFER]     = stream_compute && !stream_stopped && !stream_readable;
      stream_state[PARAMETER]  = stream_compute && !stream_stopped && stream_readable && !stream_end_record
                                 && stream_notice;
      stream_state[STEP_END]   = stream_compute && (stream_stopped || (stream_readable && stream_end_record));
      stream_state[STEP_START] = !stream_compute;
      check_one("streamer", 0, $countones(stream_state));
      for (int s = 0; s < STREAM_STATES; s++) begin
        stream_count[s] += longint'(stream_state[s]);
      end
    end else if (open_before) begin
      report();
    end
    open_before = window_open();

    // Keep the crossbar view for the accumulator's next cycle
    for (int bank = 0; bank < 4; bank++) begin
      behind[bank] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_pending[lane][bank] && lane_port_bank[lane] != 4'b0000 && !lane_port_bank[lane][bank]) begin
          behind[bank] = 1'b1;
        end
      end
      offered_before[bank] = bank_sct_valid[bank];
      behind_before[bank] = behind[bank];
      waits_before[bank] = $countones(scatter_request[bank]) - int'(bank_sct_valid[bank]);
    end
  end

  // Print the table, and check that every unit's counts add up to the window that the ports saw
  task automatic check_sum(input string unit, input longint sum, input longint ports);
    if (sum != ports) begin
      bgu_tb.error($sformatf("account: %s counts add up to %0d cycles, the ports saw %0d", unit, sum, ports));
    end
  endtask

  task automatic report();
    longint ports;
    longint sum;
    longint issued;
    longint added;
    string line;

    ports = bgu_tb.drain_first_cycle[0] - bgu_tb.atoms_done_cycle[0];
    $display("account: step 0, %0d cycles from the last atom to the first force record", window);

    // Lanes, with the cycles after each lane's last issue moved to its tail
    line = "account:       ";
    foreach (lane_names[s]) begin
      line = {line, $sformatf(" %6s", lane_names[s])};
    end
    $display("%s   %6s %6s %6s", line, "req", "turn", "grant");
    issued = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < LANE_STATES; s++) begin
        if (s != FILL && s != TAIL) begin
          lane_count[lane][TAIL] += lane_count[lane][s] - lane_kept[lane][s];
          lane_count[lane][s] = lane_kept[lane][s];
        end
      end
      line = $sformatf("account: lane %0d", lane);
      sum = 0;
      foreach (lane_names[s]) begin
        line = {line, $sformatf(" %6d", lane_count[lane][s])};
        sum += lane_count[lane][s];
      end
      $display("%s   %6d %6d %6d", line, requests[lane][0], requests[lane][1], requests[lane][2]);
      check_sum($sformatf("lane %0d", lane), sum, ports);
      issued += lane_count[lane][ISSUED];
    end
    if (issued != longint'(bgu_tb.step_field(0, bgu_tb.STEP_RETIRED))) begin
      bgu_tb.error($sformatf("account: the lanes issued %0d terms, the step retires %0d", issued,
                             bgu_tb.step_field(0, bgu_tb.STEP_RETIRED)));
    end

    // Banks
    line = "account:       ";
    foreach (bank_names[s]) begin
      line = {line, $sformatf(" %6s", bank_names[s])};
    end
    $display("%s  %6s %6s", line, "waits", "reads");
    added = 0;
    for (int bank = 0; bank < 4; bank++) begin
      line = $sformatf("account: bank %0d", bank);
      sum = 0;
      foreach (bank_names[s]) begin
        line = {line, $sformatf(" %6d", bank_count[bank][s])};
        sum += bank_count[bank][s];
      end
      $display("%s  %6d %6d", line, bank_waits[bank], bank_reads[bank]);
      check_sum($sformatf("bank %0d", bank), sum, ports);
      added += bank_count[bank][ADDED] + bank_count[bank][FORWARDED];
    end

    // Streamer
    line = "account:       ";
    foreach (stream_names[s]) begin
      line = {line, $sformatf(" %6s", stream_names[s])};
    end
    $display("%s", line);
    line = "account: terms ";
    sum = 0;
    foreach (stream_names[s]) begin
      line = {line, $sformatf(" %6d", stream_count[s])};
      sum += stream_count[s];
    end
    $display("%s", line);
    check_sum("streamer", sum, ports);

    $display("account: %0d terms issued and %0d updates added, %.4f terms and %.4f updates per cycle", issued,
             added, real'(issued) / real'(ports), real'(added) / real'(ports));
  endtask

endmodule

bind bgu_tb bgu_tb_account u_account ();
