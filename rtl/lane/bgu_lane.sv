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
  input  logic [89:0]  lane_term_data,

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
  // A lane must carry 0.225 terms per cycle (0.9 over four lanes). SLOTS and
  // SCATTER_ROWS were first chosen on the lane bench's sustained run, seeds 1
  // to 12, with the first compute core. Every size was then measured on the
  // top-level workload run (make bench-run, 5,561 terms in chain order) at
  // commit 4319f6f, one size changed at a time, on seeds 1 to 3, which
  // differed by one cycle at most. Each size below is the smallest that keeps
  // the 0.7860 terms per cycle (7,075 cycles) of the sizes at that commit:
  //   TAGS          11 gave 0.7808, 12 gave 0.7832, 13 gave 0.7852, 14 to
  //                 16 gave 0.7860
  //   SLOTS         4 gave 0.7627
  //   SCATTER_ROWS  one row fewer in column 0, 1, 2 or 3 gave 0.7847,
  //                 0.7833, 0.7814 or 0.7810
  // Column 3 takes dihedrals only and needs the fewest rows. TAG_BITS stays
  // at the width of the compute core's tag port.
  // Since the term buffers are read at a stride of 16 (specification, section
  // Measured rate), 12 tags and 5 rows in column 1 keep the workload run at
  // 0.8722 terms per cycle on seeds 1 to 3 (6,376 cycles), against 0.8723
  // with 14 tags and 6 rows (runs/partition-density.rst); they take 226
  // flops out of each partition.
  localparam int SLOTS    = 5;
  localparam int TAGS     = 12;
  localparam int TAG_BITS = 4;
  localparam logic [3:0][3:0] SCATTER_ROWS = {4'd3, 4'd5, 4'd5, 4'd6};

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
  logic [3:0][9:0]             issue_atoms;
  logic [63:0]                 issue_param;
  logic [SLOTS-1:0][3:0]       issue_select;
  logic                        admit;
  logic                        refused;
  logic                        complete_valid;
  logic [TAG_BITS-1:0]         complete_tag;
  logic                        complete_cancel;
  logic [3:0][127:0]           complete_update;
  logic [1:0]                  complete_type;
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
    .issue_atoms    (issue_atoms),
    .issue_param    (issue_param),
    .issue_select   (issue_select),
    .admit          (admit),
    .refused        (refused),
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
  // The compute core has no backpressure on its output. The scatter window
  // stops it instead with hold, and a completion counts only in a cycle
  // without hold.
  logic hold;
  logic compute_valid;
  logic compute_ready;
  logic complete;

  assign compute_valid = issue_valid & tag_valid;
  assign admit         = compute_valid & compute_ready & ~hold;
  assign refused       = compute_valid & ~compute_ready & ~hold;
  assign complete      = complete_valid & ~hold;

  logic [2:0] may_complete;

  bgu_lane_tags #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tag_valid      (tag_valid),
    .tag            (issue_tag),
    .admit          (admit),
    .admit_type     (issue_type),
    .admit_atoms    (issue_atoms),
    .complete_valid (complete),
    .complete_tag   (complete_tag),
    .complete_type  (complete_type),
    .complete_atoms (complete_atoms),
    .may_complete   (may_complete),
    .empty          (tags_empty)
  );

  bgu_lane_compute #(
    .MUL_COLUMNS (MUL_COLUMNS)
  ) u_compute (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (hold),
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
  logic       scatter_empty;
  logic [3:0] complete_used;

  always_comb begin
    case (complete_type)
      2'd0:    complete_used = 4'b0011;
      2'd1:    complete_used = 4'b0111;
      default: complete_used = 4'b1111;
    endcase
  end

  bgu_lane_scatter #(
    .ROWS (SCATTER_ROWS)
  ) u_scatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .offer_bank     (offer_bank),
    .insert_valid   (complete & ~complete_cancel),
    .insert_used    (complete_used),
    .insert_atoms   (complete_atoms),
    .insert_updates (complete_update),
    .may_complete   (may_complete),
    .hold           (hold),
    .empty          (scatter_empty),
    .lane_sct_valid (lane_sct_valid),
    .lane_sct_atom  (lane_sct_atom),
    .lane_sct_data  (lane_sct_data),
    .lane_sct_grant (lane_sct_grant),
    .lane_sct_turn  (lane_sct_turn)
  );

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_idle    <= 1'b1;
      mon_retired <= 1'b0;
      mon_range   <= 1'b0;
    end else begin
      mon_idle    <= slots_empty & tags_empty & ~lane_req_valid & ~lane_sct_valid & scatter_empty;
      mon_retired <= complete;
      mon_range   <= complete & complete_cancel;
    end
  end

endmodule
