// Lane scatter window and scatter port

module bgu_lane_scatter #(
  parameter logic [3:0][3:0] ROWS = {4'd2, 4'd2, 4'd2, 4'd2}
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        offer_bank,

  input  logic              insert_valid,
  input  logic [3:0]        insert_used,
  input  logic [3:0][9:0]   insert_atoms,
  input  logic [3:0][127:0] insert_updates,
  input  logic [2:0]        may_complete,
  output logic              hold,
  output logic              empty,

  output logic              lane_sct_valid,
  output logic [9:0]        lane_sct_atom,
  output logic [127:0]      lane_sct_data,
  input  logic              lane_sct_grant,
  output logic              lane_sct_turn
);

  // The window has one column of ROWS[k] entries for each atom position k
  // of a term, so an update is written straight from the compute core's
  // output into its own column without a steering mux.
  function automatic int base_of(input int column);
    int base;
    base = 0;
    for (int k = 0; k < column; k++) begin
      base += int'(ROWS[k]);
    end
    return base;
  endfunction

  function automatic int column_of(input int entry);
    int column;
    column = 0;
    for (int k = 1; k < 4; k++) begin
      if (entry >= base_of(k)) begin
        column = k;
      end
    end
    return column;
  endfunction

  localparam int ENTRIES = base_of(4);

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        valid_next;
  logic [ENTRIES-1:0][9:0]   entry_atom;
  logic [ENTRIES-1:0][127:0] entry_update;
  logic [ENTRIES-1:0]        taken;

  // Lowest free entry of each column
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] write;

  always_comb begin
    free_entry = '0;
    for (int k = 0; k < 4; k++) begin
      for (int e = base_of(k + 1) - 1; e >= base_of(k); e--) begin
        if (!valid[e]) begin
          for (int other = base_of(k); other < base_of(k + 1); other++) begin
            free_entry[other] = 1'b0;
          end
          free_entry[e] = 1'b1;
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = insert_valid & insert_used[column_of(e)] & free_entry[e];
    end
  end

  // Entry registers
  // The fourth atom of a term never gets a share of the energy, so its
  // column keeps no energy field.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int COLUMN = column_of(e);
    localparam int WIDTH  = COLUMN == 3 ? 96 : 128;

    logic             entry_clk;
    logic [9:0]       atom;
    logic [WIDTH-1:0] update;

    bgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      atom   <= insert_atoms[COLUMN];
      update <= insert_updates[COLUMN][WIDTH-1:0];
    end

    assign entry_atom[e]   = atom;
    assign entry_update[e] = 128'(update);
  end

  // Hold the compute core
  // A completion brings an update for each atom of its term, so hold is
  // set for the next cycle whenever a column will have no free entry after
  // this edge and a term that uses the column is inside the core. Bonds use
  // columns 0 and 1, angles 0 to 2 and dihedrals all four.
  logic [3:0] column_full;

  assign valid_next = (valid & ~taken) | write;

  always_comb begin
    column_full = '1;
    for (int e = 0; e < ENTRIES; e++) begin
      column_full[column_of(e)] = column_full[column_of(e)] & valid_next[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      hold  <= 1'b0;
    end else begin
      valid <= valid_next;
      hold  <= ((column_full[0] | column_full[1]) & |may_complete)
               | (column_full[2] & (may_complete[1] | may_complete[2]))
               | (column_full[3] & may_complete[2]);
    end
  end

  assign empty = ~|valid;

  // Candidate for the scatter port register
  // Banks go in the order of their turns, starting with the turn bank of
  // the next cycle, because a request that is not granted waits in the port
  // register until its turn. Within a bank the first entry at or after a
  // rotating pointer goes, and the pointer then moves past it, so that
  // every entry leaves within one sweep of the window.
  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic                    loaded;
  logic [ENTRIES-1:0]      last_candidate;
  logic [ENTRIES-1:0]      open;
  logic [ENTRIES-1:0]      at_or_after;
  logic [3:0][ENTRIES-1:0] first_on_bank;
  logic [3:0]              bank_open;
  logic [ENTRIES-1:0]      candidate;
  logic                    use_turn;
  logic [137:0]            candidate_data;
  logic [POINTER_BITS-1:0] pointer;

  assign taken = loaded ? last_candidate : '0;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] result;
    result = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (request[e]) begin
        result    = '0;
        result[e] = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      open[e]        = valid[e] & ~taken[e];
      at_or_after[e] = POINTER_BITS'(e) >= pointer;
    end
    for (int b = 0; b < 4; b++) begin
      logic [ENTRIES-1:0] on_bank;
      for (int e = 0; e < ENTRIES; e++) begin
        on_bank[e] = open[e] & (entry_atom[e][1:0] == 2'(b));
      end
      bank_open[b]     = |on_bank;
      first_on_bank[b] = |(on_bank & at_or_after) ? lowest(on_bank & at_or_after) : lowest(on_bank);
    end
  end

  always_comb begin
    candidate = '0;
    for (int distance = 3; distance >= 0; distance--) begin
      if (bank_open[offer_bank + 2'(distance)]) begin
        candidate = first_on_bank[offer_bank + 2'(distance)];
      end
    end
  end

  assign use_turn = bank_open[offer_bank];

  // Move the pointer past the entry that left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|taken) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (taken[e]) begin
          pointer <= e == ENTRIES - 1 ? '0 : POINTER_BITS'(e + 1);
        end
      end
    end
  end

  always_comb begin
    candidate_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_data = candidate_data | ({138{candidate[e]}} & {entry_atom[e], entry_update[e]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_candidate <= '0;
    end else begin
      last_candidate <= candidate;
    end
  end

  // Scatter port register
  // Only the gather side needs the grant flop itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic granted;
  /* verilator lint_on UNUSEDSIGNAL */

  bgu_lane_port_register #(
    .WIDTH    (138),
    .BANK_BIT (128)
  ) u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .next_turn_bank  (offer_bank),
    .candidate_valid (|open),
    .candidate_turn  (use_turn),
    .candidate_data  (candidate_data),
    .grant           (lane_sct_grant),
    .port_valid      (lane_sct_valid),
    .port_turn       (lane_sct_turn),
    .port_data       ({lane_sct_atom, lane_sct_data}),
    .granted         (granted),
    .loaded          (loaded)
  );

  // Window rules
  for (genvar k = 0; k < 4; k++) begin : g_check
    insert_into_free_entry : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      insert_valid && insert_used[k] |-> |free_entry[base_of(k) +: int'(ROWS[k])]
    );
  end

  no_energy_for_fourth_atom : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    insert_valid && insert_used[3] |-> insert_updates[3][127:96] == '0
  );

endmodule
