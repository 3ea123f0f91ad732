// Force accumulator

module bgu_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   bank_id,
  input  logic [10:0]  atom_count,
  input  logic         drain_start,
  input  logic         bank_sct_valid,
  input  logic [7:0]   bank_sct_index,
  input  logic [127:0] bank_sct_data,
  output logic         bank_drain_valid,
  input  logic         bank_drain_ready,
  output logic [127:0] bank_drain_data,
  output logic         sweep_done
);

  logic         sct_valid_q;
  logic [7:0]   sct_index_q;
  logic [127:0] sct_data_q;

  logic         sweep_active_q;
  logic [6:0]   sweep_row_q;

  logic [8:0]   drain_rows;
  logic [8:0]   drain_left_q;
  logic [7:0]   drain_row_q;
  logic         drain_reading;
  logic         drain_room;
  logic         drain_issue;
  logic         drain_count_clk;

  logic [7:0]   read_row;
  logic         read_enable;
  logic [1:0]   pair_read;
  logic         forward_hit;

  logic         op_scatter_q;
  logic         op_drain_q;
  logic [1:0]   op_write_q;
  logic [7:0]   op_index_q;
  logic [1:0]   sel_read_q;
  logic         sel_sum_q;
  logic [127:0] addend_q;
  logic         addend_clk;

  logic [63:0]  rdata_low [2];
  logic [63:0]  rdata_high [2];
  logic [127:0] base;
  logic [127:0] sum;
  logic [127:0] sum_q;
  logic         sum_clk;
  logic [127:0] capture_data;

  // Register the scatter port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sct_valid_q <= 1'b0;
    end else begin
      sct_valid_q <= bank_sct_valid;
    end
  end

  // Load the port data every cycle, without a clock gate, because it arrives
  // late from the spine arbiter
  always_ff @(posedge clk) begin
    sct_index_q <= bank_sct_index;
    sct_data_q <= bank_sct_data;
  end

  // Sweep every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_row_q <= 7'd0;
      sweep_done <= 1'b0;
    end else begin
      if (sweep_active_q) begin
        sweep_row_q <= sweep_row_q + 7'd1;
      end
      if (sweep_row_q == 7'd127) begin
        sweep_active_q <= 1'b0;
      end
      sweep_done <= ~sweep_active_q;
    end
  end

  // Count the bank's rows, floor((count + 3 - b) / 4)
  assign drain_rows = 9'((atom_count + 11'd3 - {9'd0, bank_id}) >> 2);

  // Issue drain reads while the buffer has room
  assign drain_reading = |drain_left_q;
  assign drain_issue = drain_reading & drain_room;

  // Open the gate for the whole drain. The issue depends on the sink's late
  // ready, so it picks count or hold through the D input.
  bgu_clock_gate u_drain_count_gate (
    .clk         (clk),
    .enable      (drain_start | drain_reading | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_count_clk)
  );

  always_ff @(posedge drain_count_clk) begin
    if (!rst_n) begin
      drain_left_q <= 9'd0;
      drain_row_q <= 8'd0;
    end else if (drain_start) begin
      drain_left_q <= drain_rows;
      drain_row_q <= 8'd0;
    end else if (drain_issue) begin
      drain_left_q <= drain_left_q - 9'd1;
      drain_row_q <= drain_row_q + 8'd1;
    end
  end

  // Read the next drain row in every cycle and keep it only when issued, so
  // the sink's ready never reaches the macros
  assign read_row = drain_reading ? drain_row_q : sct_index_q;
  assign read_enable = drain_reading | sct_valid_q;
  assign pair_read[0] = read_enable & ~read_row[7];
  assign pair_read[1] = read_enable & read_row[7];

  // Compare one cycle ahead, from the port register and the read stage, so
  // the select of the forward mux is a flop when the sum is formed
  assign forward_hit = sct_valid_q & op_scatter_q & (sct_index_q == op_index_q);

  // Register the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_scatter_q <= 1'b0;
      op_drain_q <= 1'b0;
      op_write_q <= 2'b00;
      sel_read_q <= 2'b00;
      sel_sum_q <= 1'b0;
    end else begin
      op_scatter_q <= sct_valid_q;
      op_drain_q <= drain_issue;
      op_write_q[0] <= sweep_active_q | ((sct_valid_q | drain_issue) & ~read_row[7]);
      op_write_q[1] <= sweep_active_q | ((sct_valid_q | drain_issue) & read_row[7]);
      sel_read_q[0] <= sct_valid_q & ~forward_hit & ~sct_index_q[7];
      sel_read_q[1] <= sct_valid_q & ~forward_hit & sct_index_q[7];
      sel_sum_q <= forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    op_index_q <= sweep_active_q ? {1'b0, sweep_row_q} : read_row;
  end

  // Zero the addend for the drain and the sweep, so they write zero
  bgu_clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (sct_valid_q | drain_reading | sweep_active_q),
    .test_enable (scan_en),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    addend_q <= sct_valid_q ? sct_data_q : 128'd0;
  end

  // Store rows 0 to 127 in pair 0 and rows 128 to 255 in pair 1
  bgu_regfile_128x64 u_pair0_low (
    .clk   (clk),
    .re    (pair_read[0]),
    .raddr (read_row[6:0]),
    .rdata (rdata_low[0]),
    .we    (op_write_q[0]),
    .waddr (op_index_q[6:0]),
    .wdata (sum[63:0])
  );

  bgu_regfile_128x64 u_pair0_high (
    .clk   (clk),
    .re    (pair_read[0]),
    .raddr (read_row[6:0]),
    .rdata (rdata_high[0]),
    .we    (op_write_q[0]),
    .waddr (op_index_q[6:0]),
    .wdata (sum[127:64])
  );

  bgu_regfile_128x64 u_pair1_low (
    .clk   (clk),
    .re    (pair_read[1]),
    .raddr (read_row[6:0]),
    .rdata (rdata_low[1]),
    .we    (op_write_q[1]),
    .waddr (op_index_q[6:0]),
    .wdata (sum[63:0])
  );

  bgu_regfile_128x64 u_pair1_high (
    .clk   (clk),
    .re    (pair_read[1]),
    .raddr (read_row[6:0]),
    .rdata (rdata_high[1]),
    .we    (op_write_q[1]),
    .waddr (op_index_q[6:0]),
    .wdata (sum[127:64])
  );

  // Select the base. The selects are one-hot, or all zero for the clearing
  // writes.
  assign base = ({rdata_high[0], rdata_low[0]} & {128{sel_read_q[0]}})
              | ({rdata_high[1], rdata_low[1]} & {128{sel_read_q[1]}})
              | (sum_q & {128{sel_sum_q}});

  // Add in four 32-bit lanes, wrapping
  for (genvar lane = 0; lane < 4; lane++) begin : g_add
    assign sum[32*lane+:32] = base[32*lane+:32] + addend_q[32*lane+:32];
  end

  // Keep the sum for the next update
  bgu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (op_scatter_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum;
  end

  // Pass drained rows to the output
  assign capture_data = op_index_q[7] ? {rdata_high[1], rdata_low[1]} : {rdata_high[0], rdata_low[0]};

  bgu_drain_buffer u_drain_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .capture_valid    (op_drain_q),
    .capture_data     (capture_data),
    .room             (drain_room),
    .bank_drain_valid (bank_drain_valid),
    .bank_drain_ready (bank_drain_ready),
    .bank_drain_data  (bank_drain_data)
  );

  // Check that scatters, the drain and the sweep never overlap. A drain starts
  // at least two cycles after the last scatter, so its first read follows the
  // last write.
  scatter_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sct_valid_q && (drain_reading || sweep_active_q)));
  drain_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(drain_start && (sct_valid_q || drain_reading || sweep_active_q)));

endmodule
