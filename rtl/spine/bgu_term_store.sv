// Double-buffered term store
module bgu_term_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic run_next,

  input  logic term_valid,
  output logic term_ready,
  // Reserved bits 63:51 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] term_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0] readable,
  output logic [1:0] ends_step,
  output logic [1:0][7:0] last_address,
  input  logic read_enable,
  input  logic read_buffer,
  input  logic [7:0] read_address,
  output logic [63:0] read_data,
  input  logic release_enable,
  input  logic release_buffer,

  output logic [1:0] holds_records
);
  // Input side
  logic fill_buffer;
  logic [7:0] fill_count;
  logic accept;
  logic closing;
  logic switch_buffer;
  logic fill_buffer_next;
  logic room;
  logic [7:0] fill_count_next;

  // Buffers held from their close until the streamer has read the last record
  logic [1:0] held;
  logic [1:0] held_next;
  logic [1:0] eos_closed;

  // Write stage
  logic write_valid;
  logic write_buffer;
  logic [7:0] write_address;
  logic [50:0] write_data;

  // Read stage
  logic data_buffer;
  logic [1:0][63:0] sram_rdata;

  // Accept into the filling buffer while it has room, from a register for the port's budget
  assign term_ready = room & port_enable;
  assign accept = term_valid & term_ready;
  assign closing = (fill_count == 8'd255) | (term_data[42:40] == 3'd7);

  // Move to the other buffer once the filling one is closed and the other is free
  assign switch_buffer = (accept & closing & ~held[~fill_buffer]) | (held[fill_buffer] & ~held[~fill_buffer]);

  always_comb begin
    held_next = held;
    if (accept && closing) held_next[fill_buffer] = 1'b1;
    if (release_enable) held_next[release_buffer] = 1'b0;
  end

  assign fill_buffer_next = switch_buffer ? ~fill_buffer : fill_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      room <= 1'b0;
      held <= 2'b00;
      eos_closed <= 2'b00;
      write_valid <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      held <= held_next;
      fill_buffer <= fill_buffer_next;
      room <= ~held_next[fill_buffer_next] & run_next;
      if (accept && closing) eos_closed[fill_buffer] <= (term_data[42:40] == 3'd7);
      write_valid <= accept;
      if (accept) write_buffer <= fill_buffer;
    end
  end

  // Count records of the filling buffer, back to zero at close
  assign fill_count_next = closing ? 8'd0 : fill_count + 8'd1;

  bgu_gated_register #(.WIDTH(8)) u_fill_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(accept),
    .d(fill_count_next),
    .q(fill_count)
  );

  // Record the address of each buffer's closing record
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_last
    bgu_gated_register #(.WIDTH(8)) u_last_address (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(accept & closing & (fill_buffer == 1'(buffer))),
      .d(fill_count),
      .q(last_address[buffer])
    );
  end

  // Register the accepted record without its reserved bits
  bgu_gated_register #(.WIDTH(59), .RESETTABLE(1'b0)) u_write_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(accept),
    .d({fill_count, term_data[50:0]}),
    .q({write_address, write_data})
  );

  // Term buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_sram
    logic write_here;
    logic read_here;

    assign write_here = write_valid & (write_buffer == 1'(buffer));
    assign read_here = read_enable & (read_buffer == 1'(buffer));

    bgu_sram_256x64 u_sram (
      .clk(clk),
      .ce(write_here | read_here),
      .we(write_here),
      .addr(write_here ? write_address : read_address),
      .wdata({13'b0, write_data}),
      .rdata(sram_rdata[buffer])
    );

    // A closed buffer is readable once its closing record is written
    assign readable[buffer] = held[buffer] & ~write_here;
    assign holds_records[buffer] = held[buffer] | ((fill_buffer == 1'(buffer)) & (fill_count != 8'd0));
  end

  assign ends_step = eos_closed;

  always_ff @(posedge clk) begin
    if (read_enable) data_buffer <= read_buffer;
  end

  assign read_data = sram_rdata[data_buffer];
endmodule
