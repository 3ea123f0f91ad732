// Lane scatter window and scatter port

module bgu_lane_scatter #(
  parameter logic [3:0][4:0] ROWS = {5'd4, 5'd4, 5'd4, 5'd4}
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        offer_bank,

  input  logic              insert_valid,
  input  logic [3:0]        insert_used,
  input  logic [3:0][9:0]   insert_atoms,
  input  logic [3:0][127:0] insert_updates,

  input  logic              reserve_valid,
  input  logic [3:0]        reserve_used,
  input  logic              release_valid,
  input  logic [3:0]        release_used,
  output logic [3:0]        credit_available,
  output logic              empty,

  output logic              lane_sct_valid,
  output logic [9:0]        lane_sct_atom,
  output logic [127:0]      lane_sct_data,
  input  logic              lane_sct_grant,
  output logic              lane_sct_turn
);

  // The window has one column of ROWS[k] entries for each atom position k
  // of a term, so an update is written straight from the compute core's
  // output into its own column without a steering mux. The columns lie one
  // after the other in entry order, so the updates of one term are inserted
  // in index order as the age matrix expects.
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

  function automatic int most_rows();
    int most;
    most = 0;
    for (int k = 0; k < 4; k++) begin
      if (int'(ROWS[k]) > most) begin
        most = int'(ROWS[k]);
      end
    end
    return most;
  endfunction

  localparam int ENTRIES    = base_of(4);
  localparam int MOST_ROWS  = most_rows();
  localparam int COUNT_BITS = $clog2(MOST_ROWS + 1);

  logic [ENTRIES-1:0]        valid;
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
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [9:0]   atom;
    logic [127:0] update;

    bgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      atom   <= insert_atoms[column_of(e)];
      update <= insert_updates[column_of(e)];
    end

    assign entry_atom[e]   = atom;
    assign entry_update[e] = update;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~taken) | write;
    end
  end

  assign empty = ~|valid;

  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  bgu_lane_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk     (clk),
    .scan_en (scan_en),
    .insert  (write),
    .older   (older)
  );

  // Credits
  // A term is admitted to the compute core only when every column it uses
  // has a credit. The credit comes back when its entry leaves for the port
  // register, or at once when the term is cancelled and writes nothing.
  logic [3:0][COUNT_BITS-1:0] credit;
  logic [3:0]                 returned;

  always_comb begin
    returned = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      returned[column_of(e)] = returned[column_of(e)] | taken[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= COUNT_BITS'(ROWS[k]);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k]
                     - COUNT_BITS'(reserve_valid & reserve_used[k])
                     + COUNT_BITS'(release_valid & release_used[k])
                     + COUNT_BITS'(returned[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_available[k] = credit[k] != '0;
    end
  end

  // Candidate for the scatter port register
  logic               loaded;
  logic [ENTRIES-1:0] last_candidate;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] in_turn;
  logic [ENTRIES-1:0] oldest_in_turn;
  logic [ENTRIES-1:0] oldest_open;
  logic [ENTRIES-1:0] candidate;
  logic               use_turn;
  logic [137:0]       candidate_data;

  assign taken = loaded ? last_candidate : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      open[e]    = valid[e] & ~taken[e];
      in_turn[e] = open[e] & (entry_atom[e][1:0] == offer_bank);
    end
  end

  bgu_lane_oldest #(
    .ENTRIES (ENTRIES)
  ) u_oldest_in_turn (
    .request (in_turn),
    .older   (older),
    .oldest  (oldest_in_turn)
  );

  bgu_lane_oldest #(
    .ENTRIES (ENTRIES)
  ) u_oldest_open (
    .request (open),
    .older   (older),
    .oldest  (oldest_open)
  );

  assign use_turn  = |in_turn;
  assign candidate = use_turn ? oldest_in_turn : oldest_open;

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

  // Credit rule
  for (genvar k = 0; k < 4; k++) begin : g_check
    insert_into_free_entry : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      insert_valid && insert_used[k] |-> |free_entry[base_of(k) +: int'(ROWS[k])]
    );

    reserve_with_credit : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      reserve_valid && reserve_used[k] |-> credit[k] != '0
    );
  end

endmodule
