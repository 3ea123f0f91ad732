// Lane gather window and request port

module bgu_lane_gather #(
  parameter int SLOTS    = 8,
  parameter int TAG_BITS = $clog2(SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  offer_bank,

  input  logic [SLOTS-1:0][3:0]       pending,
  input  logic [SLOTS-1:0][3:0][9:0]  atoms,
  input  logic [SLOTS-1:0][SLOTS-1:0] older,
  output logic [SLOTS-1:0][3:0]       taken,

  output logic                        lane_req_valid,
  output logic [9:0]                  lane_req_atom,
  input  logic                        lane_req_grant,
  output logic                        lane_req_turn,
  input  logic                        lane_rsp_valid,
  input  logic [95:0]                 lane_rsp_data,

  output logic [SLOTS-1:0][3:0]       filed,
  output logic [95:0]                 file_data,

  output logic                        sample_valid,
  output logic [1:0]                  sample_bank,
  output logic [7:0]                  sample_latency
);

  // Gathers still open
  // The entry loaded into the request port register at the last edge is
  // cleared in the slots only at the next edge, so it is masked here.
  logic                   loaded;
  logic [SLOTS-1:0][3:0]  last_candidate;
  logic [SLOTS-1:0][3:0]  open;
  logic [SLOTS-1:0][3:0]  in_turn;

  assign taken = loaded ? last_candidate : '0;

  // Offer a gather on the turn bank, or out of turn on the bank of the next turn. A request that loses waits
  // in the port register, and one on any bank could wait three cycles for its turn while the requests in
  // turn queue behind it. One on the next turn's bank waits at most one cycle.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        open[s][p]    = pending[s][p] & ~taken[s][p]
                        & (atoms[s][p][1:0] == offer_bank || atoms[s][p][1:0] == offer_bank + 2'd1);
        in_turn[s][p] = open[s][p] & (atoms[s][p][1:0] == offer_bank);
      end
    end
  end

  // Oldest slot with a gather in turn, and oldest with any offered gather
  logic [SLOTS-1:0] slot_in_turn;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] oldest_in_turn;
  logic [SLOTS-1:0] oldest_open;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_in_turn[s] = |in_turn[s];
      slot_open[s]    = |open[s];
    end
  end

  bgu_lane_oldest #(
    .ENTRIES (SLOTS)
  ) u_oldest_in_turn (
    .request (slot_in_turn),
    .older   (older),
    .oldest  (oldest_in_turn)
  );

  bgu_lane_oldest #(
    .ENTRIES (SLOTS)
  ) u_oldest_open (
    .request (slot_open),
    .older   (older),
    .oldest  (oldest_open)
  );

  // Candidate for the request port register
  logic                   use_turn;
  logic [SLOTS-1:0][3:0]  candidate;
  logic                   candidate_valid;
  logic [9:0]             candidate_atom;
  logic [TAG_BITS-1:0]    candidate_slot;
  logic [1:0]             candidate_position;

  assign use_turn = |slot_in_turn;

  logic [SLOTS-1:0][3:0] first_in_turn;
  logic [SLOTS-1:0][3:0] first_open;

  always_comb begin
    first_in_turn = '0;
    first_open    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 3; p >= 0; p--) begin
        if (in_turn[s][p]) begin
          first_in_turn[s]    = '0;
          first_in_turn[s][p] = 1'b1;
        end
        if (open[s][p]) begin
          first_open[s]    = '0;
          first_open[s][p] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (use_turn) begin
        candidate[s] = {4{oldest_in_turn[s]}} & first_in_turn[s];
      end else begin
        candidate[s] = {4{oldest_open[s]}} & first_open[s];
      end
    end
  end

  always_comb begin
    candidate_valid    = |slot_open;
    candidate_atom     = '0;
    candidate_slot     = '0;
    candidate_position = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        candidate_atom = candidate_atom | ({10{candidate[s][p]}} & atoms[s][p]);
        if (candidate[s][p]) begin
          candidate_slot     = TAG_BITS'(s);
          candidate_position = 2'(p);
        end
      end
    end
  end

  // Request port register
  logic granted;

  bgu_lane_port_register #(
    .WIDTH    (10),
    .BANK_BIT (0)
  ) u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .next_turn_bank  (offer_bank),
    .candidate_valid (candidate_valid),
    .candidate_turn  (use_turn),
    .candidate_data  (candidate_atom),
    .grant           (lane_req_grant),
    .port_valid      (lane_req_valid),
    .port_turn       (lane_req_turn),
    .port_data       (lane_req_atom),
    .granted         (granted),
    .loaded          (loaded)
  );

  // Tag of the request in the port register
  // Kept beside the port register from registered signals only, so that the
  // grant reaches no more than the port register's own mux.
  localparam int TAG_WIDTH = TAG_BITS + 4;

  logic [TAG_WIDTH-1:0] last_tag;
  logic [TAG_WIDTH-1:0] port_tag;
  logic [TAG_WIDTH-1:0] previous_tag;
  logic [7:0]           port_wait;
  logic [7:0]           previous_wait;

  assign port_tag  = loaded ? last_tag : previous_tag;
  assign port_wait = loaded ? 8'd0 : previous_wait + {7'd0, previous_wait != 8'd250};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_candidate <= '0;
    end else begin
      last_candidate <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    last_tag      <= {candidate_slot, candidate_position, candidate_atom[1:0]};
    previous_tag  <= port_tag;
    previous_wait <= port_wait;
  end

  // Response tags
  // A request granted in cycle g is answered in cycle g + 3 and captured into
  // the response register on the edge that ends it, so the tag of each
  // granted request is shifted in step with it. No tag crosses the spine.
  logic [2:0]                 stage_valid;
  logic [2:0][TAG_WIDTH-1:0]  stage_tag;
  logic [2:0][7:0]            stage_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag  <= {stage_tag[1:0], previous_tag};
    stage_wait <= {stage_wait[1:0], previous_wait};
  end

  // Response register
  logic response_clk;

  bgu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    file_data <= lane_rsp_data;
  end

  // Filing into the operand store
  logic [TAG_BITS-1:0] file_slot;
  logic [1:0]          file_position;
  logic [1:0]          file_bank;

  assign {file_slot, file_position, file_bank} = stage_tag[2];

  always_comb begin
    filed = '0;
    if (stage_valid[2]) begin
      filed[file_slot][file_position] = 1'b1;
    end
  end

  // Latency sample
  // The request spends its wait in the port register, then five edges from
  // its grant cycle to the filing edge. The wait stops counting at 250 so
  // that the figure saturates at 255.
  assign sample_valid   = stage_valid[2];
  assign sample_bank    = file_bank;
  assign sample_latency = stage_wait[2] + 8'd5;

  response_in_step : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    lane_rsp_valid == stage_valid[1]
  );

endmodule
