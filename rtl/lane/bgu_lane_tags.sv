// Compute tags

module bgu_lane_tags #(
  parameter int TAGS     = 8,
  parameter int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  output logic                tag_valid,
  output logic [TAG_BITS-1:0] tag,
  input  logic                admit,
  input  logic [3:0]          admit_used,
  input  logic [3:0][9:0]     admit_atoms,

  input  logic                complete_valid,
  input  logic [TAG_BITS-1:0] complete_tag,
  output logic [3:0]          complete_used,
  output logic [3:0][9:0]     complete_atoms,

  output logic                empty
);

  logic [TAGS-1:0]           busy;
  logic [TAGS-1:0][3:0]      used;
  logic [TAGS-1:0][3:0][9:0] atoms;

  // Tag events of this cycle
  logic [TAGS-1:0] taken;
  logic [TAGS-1:0] freed;

  always_comb begin
    taken = '0;
    freed = '0;
    if (admit) begin
      taken[tag] = 1'b1;
    end
    if (complete_valid) begin
      freed[complete_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | taken) & ~freed;
    end
  end

  assign empty = ~|busy;

  // Atoms of each term inside the compute core
  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    logic            entry_clk;
    logic [3:0]      entry_used;
    logic [3:0][9:0] entry_atoms;

    bgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken[t]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_used  <= admit_used;
      entry_atoms <= admit_atoms;
    end

    assign used[t]  = entry_used;
    assign atoms[t] = entry_atoms;
  end

  assign complete_used  = used[complete_tag];
  assign complete_atoms = atoms[complete_tag];

  // Tag offered with the next term
  // It is held until the term is taken, so that in_tag stays stable while
  // in_valid waits for in_ready.
  logic [TAGS-1:0] free_next;
  logic [TAGS-1:0] lowest_free;

  assign free_next = ~((busy | taken) & ~freed);

  always_comb begin
    lowest_free = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (free_next[t]) begin
        lowest_free    = '0;
        lowest_free[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag       <= '0;
    end else if (!tag_valid || admit) begin
      tag_valid <= |free_next;
      for (int t = 0; t < TAGS; t++) begin
        if (lowest_free[t]) begin
          tag <= TAG_BITS'(t);
        end
      end
    end
  end

  // Tag protocol
  admit_into_free_tag : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    admit |-> tag_valid && !busy[tag]
  );

  complete_busy_tag : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    complete_valid |-> busy[complete_tag]
  );

endmodule
