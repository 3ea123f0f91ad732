// Geometry lane

module bgu_lane #(
  parameter int MUL_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane_id,
  input  logic [31:0]  box_x,
  input  logic [31:0]  box_y,
  input  logic [31:0]  box_z,
  input  logic         mon_clear,

  input  logic         lane_term_valid,
  output logic         lane_term_ready,
  input  logic [127:0] lane_term_data,

  output logic         lane_req_valid,
  output logic [9:0]   lane_req_atom,
  input  logic         lane_req_grant,
  output logic         lane_req_turn,
  input  logic         lane_rsp_valid,
  input  logic [95:0]  lane_rsp_data,

  output logic         lane_sct_valid,
  output logic [9:0]   lane_sct_atom,
  output logic [127:0] lane_sct_data,
  input  logic         lane_sct_grant,
  output logic         lane_sct_turn,

  output logic [63:0]  mon_latency,
  output logic         mon_idle,
  output logic         mon_retired,
  output logic         mon_range
);

  // Sizes
  // A lane must carry 0.225 terms per cycle (0.9 over four lanes), or about
  // 0.74 gathers and 0.74 scatters per cycle at 3.3 atoms per term. By
  // Little's law each store must hold that rate times its residence time.
  // The compute core takes 25, 31 and 39 cycles for a bond, an angle and a
  // dihedral at six columns, 33.7 on the mix and about 35 with its waits.
  //
  // A slot holds a term from its arrival until the compute core takes it,
  // at least 8 to 10 cycles (2 to 4 gathers of 5 cycles each, one issued
  // per cycle) and about 16 under contention, so 3.6 slots are in use on
  // average and eight leave room for bursts. The gather window is the open
  // atom positions of the slots themselves (up to 32 entries), so it never
  // fills and needs no storage of its own.
  //
  // A term inside the compute core keeps only its atom indices, under a
  // tag of its own, so that its slot is free for the next term. The 3-bit
  // tag of the core allows eight terms inside it, which caps the lane at
  // 8 / 35 = 0.23 terms per cycle.
  //
  // The scatter window has a column for each atom position, and a term
  // reserves one entry in each column it uses from admission until the
  // entry leaves for the port register. Columns 0 and 1 serve every term
  // (0.225 x (35 + 4) = 8.8 entries in use), column 2 angles and dihedrals
  // (7.5) and column 3 dihedrals (4.9). Dihedrals come in runs along a
  // chain, so column 3 gets the largest margin.
  localparam int SLOTS        = 8;
  localparam int TAGS         = 8;
  localparam int TAG_BITS     = $clog2(TAGS);
  localparam logic [3:0][4:0] SCATTER_ROWS = {5'd9, 5'd11, 5'd12, 5'd12};

  // Turn bank
  // All lanes leave reset on the same edge, so lane_id plus the cycle count
  // gives each lane a different bank in every cycle. The windows pick their
  // candidates one cycle ahead of the cycle in which they are offered, so
  // the register holds the turn bank of the next cycle. lane_id reaches
  // only its reset value, because the port is timed as a slow input.
  logic [1:0] offer_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_bank <= lane_id + 2'd1;
    end else begin
      offer_bank <= offer_bank + 2'd1;
    end
  end

  // Term slots
  logic [SLOTS-1:0][3:0]       pending;
  logic [SLOTS-1:0][3:0][9:0]  slot_atoms;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;
  logic [SLOTS-1:0][3:0]       taken;
  logic [SLOTS-1:0][3:0]       filed;
  logic                        issue_valid;
  logic [1:0]                  issue_type;
  logic [3:0]                  issue_used;
  logic [3:0][9:0]             issue_atoms;
  logic [63:0]                 issue_param;
  logic [SLOTS-1:0][3:0]       issue_select;
  logic                        admit;
  logic                        complete_valid;
  logic [TAG_BITS-1:0]         complete_tag;
  logic                        complete_cancel;
  logic [3:0][127:0]           complete_update;
  logic [3:0]                  complete_used;
  logic [3:0][9:0]             complete_atoms;
  logic                        slots_empty;
  logic                        tag_valid;
  logic [TAG_BITS-1:0]         issue_tag;
  logic                        tags_empty;

  bgu_lane_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .term_valid     (lane_term_valid),
    .term_ready     (lane_term_ready),
    .term_data      (lane_term_data),
    .pending        (pending),
    .atoms          (slot_atoms),
    .older          (slot_older),
    .taken          (taken),
    .filed          (filed),
    .issue_valid    (issue_valid),
    .issue_type     (issue_type),
    .issue_used     (issue_used),
    .issue_atoms    (issue_atoms),
    .issue_param    (issue_param),
    .issue_select   (issue_select),
    .admit          (admit),
    .empty          (slots_empty)
  );

  // Gathers
  logic [95:0] file_data;
  logic        sample_valid;
  logic [1:0]  sample_bank;
  logic [7:0]  sample_latency;

  bgu_lane_gather #(
    .SLOTS (SLOTS)
  ) u_gather (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .offer_bank     (offer_bank),
    .pending        (pending),
    .atoms          (slot_atoms),
    .older          (slot_older),
    .taken          (taken),
    .lane_req_valid (lane_req_valid),
    .lane_req_atom  (lane_req_atom),
    .lane_req_grant (lane_req_grant),
    .lane_req_turn  (lane_req_turn),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .filed          (filed),
    .file_data      (file_data),
    .sample_valid   (sample_valid),
    .sample_bank    (sample_bank),
    .sample_latency (sample_latency)
  );

  logic [3:0][95:0] issue_positions;

  bgu_lane_operands #(
    .SLOTS (SLOTS)
  ) u_operands (
    .clk            (clk),
    .scan_en        (scan_en),
    .filed          (filed),
    .file_data      (file_data),
    .read_select    (issue_select),
    .read_positions (issue_positions)
  );

  bgu_lane_latency_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (mon_clear),
    .sample_valid   (sample_valid),
    .sample_bank    (sample_bank),
    .sample_latency (sample_latency),
    .mon_latency    (mon_latency)
  );

  // Admission
  // The compute core has no backpressure on its output, so a term enters
  // only when every scatter column it uses has a credit.
  logic [3:0] credit_available;
  logic       compute_valid;
  logic       compute_ready;

  assign compute_valid = issue_valid & tag_valid & &(credit_available | ~issue_used);
  assign admit         = compute_valid & compute_ready;

  bgu_lane_tags #(
    .TAGS (TAGS)
  ) u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tag_valid      (tag_valid),
    .tag            (issue_tag),
    .admit          (admit),
    .admit_used     (issue_used),
    .admit_atoms    (issue_atoms),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .complete_used  (complete_used),
    .complete_atoms (complete_atoms),
    .empty          (tags_empty)
  );

  bgu_lane_compute #(
    .MUL_COLUMNS (MUL_COLUMNS)
  ) u_compute (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .box_x      (box_x),
    .box_y      (box_y),
    .box_z      (box_z),
    .in_valid   (compute_valid),
    .in_ready   (compute_ready),
    .in_type    (issue_type),
    .in_tag     (issue_tag),
    .in_param   (issue_param),
    .in_pos     (issue_positions),
    .out_valid  (complete_valid),
    .out_tag    (complete_tag),
    .out_cancel (complete_cancel),
    .out_update (complete_update)
  );

  // Scatters
  logic scatter_empty;

  bgu_lane_scatter #(
    .ROWS (SCATTER_ROWS)
  ) u_scatter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .offer_bank       (offer_bank),
    .insert_valid     (complete_valid & ~complete_cancel),
    .insert_used      (complete_used),
    .insert_atoms     (complete_atoms),
    .insert_updates   (complete_update),
    .reserve_valid    (admit),
    .reserve_used     (issue_used),
    .release_valid    (complete_valid & complete_cancel),
    .release_used     (complete_used),
    .credit_available (credit_available),
    .empty            (scatter_empty),
    .lane_sct_valid   (lane_sct_valid),
    .lane_sct_atom    (lane_sct_atom),
    .lane_sct_data    (lane_sct_data),
    .lane_sct_grant   (lane_sct_grant),
    .lane_sct_turn    (lane_sct_turn)
  );

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_idle    <= 1'b1;
      mon_retired <= 1'b0;
      mon_range   <= 1'b0;
    end else begin
      mon_idle    <= slots_empty & tags_empty & ~lane_req_valid & ~lane_sct_valid & scatter_empty;
      mon_retired <= complete_valid;
      mon_range   <= complete_valid & complete_cancel;
    end
  end

endmodule
