// Lane term slots

module bgu_lane_slots #(
  parameter int SLOTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        term_valid,
  output logic                        term_ready,
  input  logic [89:0]                 term_data,

  output logic [SLOTS-1:0][3:0]       pending,
  output logic [SLOTS-1:0][3:0][9:0]  atoms,
  output logic [SLOTS-1:0][SLOTS-1:0] older,
  input  logic [SLOTS-1:0][3:0]       taken,
  input  logic [SLOTS-1:0][3:0]       filed,

  output logic                        issue_valid,
  output logic [1:0]                  issue_type,
  output logic [3:0][9:0]             issue_atoms,
  output logic [63:0]                 issue_param,
  output logic [SLOTS-1:0][3:0]       issue_select,
  input  logic                        admit,
  input  logic                        refused,

  output logic                        empty
);

  function automatic logic [3:0] positions_of(input logic [1:0] term_type);
    case (term_type)
      2'd0:    return 4'b0011;
      2'd1:    return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  logic [SLOTS-1:0]        busy;
  logic [SLOTS-1:0][3:0]   missing;
  logic [SLOTS-1:0][1:0]   types;
  logic [SLOTS-1:0][47:0]  params;
  logic [SLOTS-1:0]        issue_slot;

  // Lowest free slot
  // A slot is taken from the edge of the transfer (arrived) and busy from
  // the edge after it.
  logic [SLOTS-1:0] arrived;
  logic [SLOTS-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s] && !arrived[s]) begin
        free_slot    = '0;
        free_slot[s] = 1'b1;
      end
    end
  end

  // Slot events of this cycle
  logic             accept;
  logic [SLOTS-1:0] admitted;
  logic [3:0]       term_positions;

  assign accept         = term_valid & term_ready;
  assign admitted       = {SLOTS{admit}} & issue_slot;
  assign term_positions = positions_of(term_data[41:40]);

  // Ready for the next term
  // A cycle with term_ready set is taken as a transfer, so that the late
  // term_valid does not reach the ready flop. Without a term the lane is
  // ready again one cycle later.
  logic [SLOTS-1:0] still_free;
  logic             ready_after_accept;
  logic             ready_after_idle;

  assign still_free         = ~(busy | arrived) | admitted;
  assign ready_after_accept = |(still_free & ~free_slot);
  assign ready_after_idle   = |still_free;

  // Slot state
  // term_valid arrives late from the streamer, so on the edge of the
  // transfer it reaches only the arrival flop. The slot and the gathers of
  // the new term are set up one cycle later from that flop and a registered
  // copy of the free slot.
  logic             arrival;
  logic [SLOTS-1:0] arrival_slot;
  logic [3:0]       arrived_positions;

  assign arrived = {SLOTS{arrival}} & arrival_slot;

  // Offer the gathers of an arriving term in its arrival cycle, one cycle
  // ahead of its slot state, as the youngest slot. Its record is already
  // loaded, and its age bits are written only at the end of the cycle.
  logic [SLOTS-1:0][3:0]       pending_q;
  logic [SLOTS-1:0][SLOTS-1:0] older_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pending[s] = pending_q[s] | ({4{arrived[s]}} & arrived_positions);
      for (int t = 0; t < SLOTS; t++) begin
        older[s][t] = (older_q[s][t] & ~arrived[s]) | (arrived[t] & (s != t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      arrival    <= 1'b0;
      pending_q  <= '0;
      missing    <= '0;
      term_ready <= 1'b0;
    end else begin
      busy    <= (busy | arrived) & ~admitted;
      arrival <= accept;
      for (int s = 0; s < SLOTS; s++) begin
        if (arrived[s]) begin
          pending_q[s] <= arrived_positions;
          missing[s] <= arrived_positions;
        end else begin
          pending_q[s] <= pending_q[s] & ~taken[s];
          missing[s] <= missing[s] & ~filed[s];
        end
      end
      term_ready <= term_ready ? ready_after_accept : ready_after_idle;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot      <= free_slot;
    arrived_positions <= term_positions;
  end

  // Term and parameter records
  // The free slot copies the term bus in every cycle in which the lane is
  // ready, whether or not a term is offered, so that its clock gate is
  // enabled from registered signals only. A copy without a transfer is
  // overwritten before the slot is used.
  for (genvar s = 0; s < SLOTS; s++) begin : g_record
    logic            record_clk;
    logic [3:0][9:0] record_atoms;
    logic [1:0]      record_type;
    logic [47:0]     record_param;

    bgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (term_ready & free_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_atoms <= term_data[39:0];
      record_type  <= term_data[41:40];
      record_param <= term_data[89:42];
    end

    assign atoms[s]  = record_atoms;
    assign types[s]  = record_type;
    assign params[s] = record_param;
  end

  bgu_lane_age_matrix #(
    .ENTRIES (SLOTS)
  ) u_age (
    .clk     (clk),
    .scan_en (scan_en),
    .insert  (arrived),
    .older   (older_q)
  );

  // Next term for the compute core
  // A slot whose last position is filed on this edge already counts, so the
  // term is offered in the cycle after the filing. The oldest complete term
  // is offered first. When the core refuses it, because its schedule does
  // not fit beside the one the core holds, the oldest complete term of a
  // type not yet refused is offered instead, until the core takes a term.
  logic [SLOTS-1:0] gathered;
  logic [2:0]       refused_types;
  logic [2:0]       excluded_types;
  logic [SLOTS-1:0] other_type;
  logic             switch_type;
  logic [SLOTS-1:0] next_issue;

  always_comb begin
    excluded_types = refused_types;
    if (refused) begin
      excluded_types[issue_type] = 1'b1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      gathered[s]   = busy[s] & ~issue_slot[s] & ~|(missing[s] & ~filed[s]);
      other_type[s] = gathered[s] & ~excluded_types[types[s]];
    end
  end

  assign switch_type = refused & |other_type;

  bgu_lane_oldest #(
    .ENTRIES (SLOTS)
  ) u_next_issue (
    .request (switch_type ? other_type : gathered),
    .older   (older),
    .oldest  (next_issue)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || admit) begin
      refused_types <= '0;
    end else if (switch_type) begin
      refused_types <= excluded_types;
    end
  end

  // Issue register
  // It holds its slot until the compute core takes it or the offer moves to
  // another type, and is empty (all zero) when no slot is complete.
  logic issue_load;
  logic issue_clk;

  assign issue_load = ~issue_valid | admit | switch_type;

  bgu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_slot   <= '0;
      issue_select <= '0;
    end else begin
      issue_slot <= next_issue;
      for (int s = 0; s < SLOTS; s++) begin
        issue_select[s] <= {4{next_issue[s]}} & positions_of(types[s]);
      end
    end
  end

  // Records of the issued slot
  always_comb begin
    issue_type  = '0;
    issue_atoms = '0;
    issue_param = '0;
    // Parameter bits 63:48 go to the core as zero
    for (int s = 0; s < SLOTS; s++) begin
      issue_type  = issue_type | ({2{issue_slot[s]}} & types[s]);
      issue_atoms = issue_atoms | ({40{issue_slot[s]}} & atoms[s]);
      issue_param[47:0] = issue_param[47:0] | ({48{issue_slot[s]}} & params[s]);
    end
  end

  assign issue_valid = |issue_slot;

  assign empty = ~|busy & ~arrival;

  // Slot protocol
  filing_into_missing_position : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (filed & ~missing) == '0
  );

endmodule
