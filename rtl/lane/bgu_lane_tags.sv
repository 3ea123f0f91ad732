// Compute tags

module bgu_lane_tags #(
  parameter int TAGS     = 16,
  parameter int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  output logic                tag_valid,
  output logic [TAG_BITS-1:0] tag,
  input  logic                admit,
  input  logic [1:0]          admit_type,
  input  logic [3:0][9:0]     admit_atoms,

  input  logic                complete_valid,
  input  logic [TAG_BITS-1:0] complete_tag,
  output logic [1:0]          complete_type,
  output logic [3:0][9:0]     complete_atoms,
  output logic [2:0]          may_complete,

  output logic                empty
);

  logic [TAGS-1:0]           busy;
  logic [TAGS-1:0][1:0]      types;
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

  // Atoms of each term in_core the compute core
  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    logic            entry_clk;
    logic [1:0]      entry_type;
    logic [3:0][9:0] entry_atoms;

    bgu_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken[t]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_type  <= admit_type;
      entry_atoms <= admit_atoms;
    end

    assign types[t] = entry_type;
    assign atoms[t] = entry_atoms;
  end

  assign complete_type  = types[complete_tag];
  assign complete_atoms = atoms[complete_tag];

  // Terms of each type in_core the compute core
  // may_complete[type] tells whether such a term can complete in the next
  // cycle, which is the case while any is inside.
  logic [2:0]             entering;
  logic [2:0]             completing;
  logic [2:0][TAG_BITS:0] in_core;
  logic [2:0][TAG_BITS:0] in_core_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      entering[k]     = admit && admit_type == 2'(k);
      completing[k]   = complete_valid && complete_type == 2'(k);
      in_core_next[k] = in_core[k] + (TAG_BITS + 1)'(entering[k]) - (TAG_BITS + 1)'(completing[k]);
      may_complete[k] = in_core_next[k] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_core <= '0;
    end else begin
      in_core <= in_core_next;
    end
  end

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
