// Drain output register with skid

module bgu_drain_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture_valid,
  input  logic [127:0] capture_data,
  output logic         room,
  output logic         bank_drain_valid,
  input  logic         bank_drain_ready,
  output logic [127:0] bank_drain_data
);

  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         pop;
  logic         out_free;
  logic [1:0]   fill;
  logic         out_clk;
  logic         skid_clk;

  // Decode the handshake
  assign pop = bank_drain_valid & bank_drain_ready;
  assign out_free = ~bank_drain_valid | bank_drain_ready;

  // Allow a read only if its record will find a slot even when the sink
  // stalls in the next cycle. Counting the pop of this cycle keeps the full
  // rate of one record per cycle while the sink stays ready.
  assign fill = {1'b0, bank_drain_valid} + {1'b0, skid_valid_q} + {1'b0, capture_valid} - {1'b0, pop};
  assign room = fill <= 2'd1;

  // Track the occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_drain_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      bank_drain_valid <= skid_valid_q | capture_valid;
      skid_valid_q <= skid_valid_q & capture_valid;
    end else begin
      skid_valid_q <= skid_valid_q | capture_valid;
    end
  end

  // Load the output register. The gate opens whenever a record waits, and
  // the sink's ready picks load or hold through the D input, because ready
  // arrives too late from the spine for the enable of a clock gate.
  bgu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (skid_valid_q | capture_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      bank_drain_data <= skid_valid_q ? skid_data_q : capture_data;
    end
  end

  // Load every arriving record into the skid register. It counts as full
  // only when the output register could not take the record.
  bgu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= capture_data;
  end

  // Check that every record finds a slot
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(capture_valid && !out_free && skid_valid_q));

endmodule
