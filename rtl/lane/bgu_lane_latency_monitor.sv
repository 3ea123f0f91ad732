// Gather latency monitor

module bgu_lane_latency_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [1:0]  sample_bank,
  input  logic [7:0]  sample_latency,
  output logic [63:0] mon_latency
);

  logic [3:0][7:0] minimum;
  logic [3:0][7:0] maximum;
  logic            clear_q;

  // Register the clear pulse from the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  // Next figures
  // A sample that meets the clear counts after it.
  logic [3:0][7:0] minimum_next;
  logic [3:0][7:0] maximum_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      minimum_next[b] = clear_q ? 8'hff : minimum[b];
      maximum_next[b] = clear_q ? 8'h00 : maximum[b];
      if (sample_valid && sample_bank == 2'(b)) begin
        if (sample_latency < minimum_next[b]) begin
          minimum_next[b] = sample_latency;
        end
        if (sample_latency > maximum_next[b]) begin
          maximum_next[b] = sample_latency;
        end
      end
    end
  end

  logic monitor_clk;

  bgu_clock_gate u_gate (
    .clk         (clk),
    .enable      (sample_valid | clear_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (monitor_clk)
  );

  always_ff @(posedge monitor_clk) begin
    if (!rst_n) begin
      minimum <= {4{8'hff}};
      maximum <= '0;
    end else begin
      minimum <= minimum_next;
      maximum <= maximum_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mon_latency[16*b +: 16] = {maximum[b], minimum[b]};
    end
  end

endmodule
