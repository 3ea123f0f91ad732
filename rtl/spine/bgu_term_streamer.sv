// Term streamer
module bgu_term_streamer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic compute,
  input  logic [10:0] atom_count,
  input  logic port_notice,
  input  logic finish_step,

  input  logic [1:0] readable,
  input  logic [1:0] ends_step,
  input  logic [1:0][7:0] last_address,
  output logic read_enable,
  output logic read_buffer,
  output logic [7:0] read_address,
  // Bits 63:51 are the reserved field, stored as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic release_enable,
  output logic release_buffer,

  output logic param_read,
  output logic [7:0] param_entry,
  // Bits 63:48 of a parameter record are not used by any term type
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] param_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Term bits 41:0 and parameter bits 47:0, the fields that a lane reads
  output logic [3:0] lane_term_valid,
  input  logic [3:0] lane_term_ready,
  output logic [89:0] lane_term_data,

  output logic at_step_end,
  output logic drop_index_range,
  output logic drop_unknown_type
);
  localparam int QUEUE_DEPTH = 4;
  // Read a buffer with a stride: 0, 16, 32 and so on, then 1, 17 and so on. Chain-ordered input brings runs
  // of up to 18 terms of one type, and the stride deals them mixed with other types.
  localparam int STRIDE = 16;
  localparam int CLASS_BITS = $clog2(STRIDE);

  // Read pointer
  logic next_buffer;
  logic [7:0] next_address;
  logic stopped;
  logic [7:0] buffer_last;
  logic buffer_ends;
  logic [8:0] term_count;
  logic [8:0] class_count;
  logic [8:0] stride_address;
  logic stride_past;
  logic final_read;
  logic last_record;
  logic end_record;
  logic can_read;
  logic [2:0] in_flight;
  logic [7:0] address_after;

  // Read stage, with the term record on the store's read data
  logic read_valid;
  logic read_last;
  logic read_owner;

  // Lookup stage, with the parameter record on the table's read data
  logic lookup_valid;
  logic [42:0] lookup_term;
  logic [2:0] lookup_type;
  logic [3:0][9:0] lookup_atom;
  logic [3:0] index_out;
  logic unknown_type;
  logic index_range;
  logic push;

  // Deal queue, head in entry 0
  logic [2:0] queue_count;
  logic [QUEUE_DEPTH-1:0][89:0] queue_entry;
  logic take;
  logic [2:0] push_position;

  // Count the buffer's terms, without an end-of-step record at its last address, and the classes they fill
  assign buffer_last = last_address[next_buffer];
  assign buffer_ends = ends_step[next_buffer];
  assign term_count = {1'b0, buffer_last} + {8'b0, ~buffer_ends};
  assign class_count = (term_count < 9'(STRIDE)) ? term_count : 9'(STRIDE);

  // Step through the class, and on to the next class past the last term
  assign stride_address = {1'b0, next_address} + 9'(STRIDE);
  assign stride_past = stride_address >= term_count;
  assign final_read = stride_past & (9'(next_address[CLASS_BITS-1:0]) == class_count - 9'd1);

  // Leave a buffer after its final term, or stop at the end-of-step record, which only the final term leads to
  assign last_record = final_read & ~buffer_ends;
  assign end_record = buffer_ends & (next_address == buffer_last);

  // Issue one read a cycle while the queue can take every record in flight
  assign in_flight = {2'b00, read_valid} + {2'b00, lookup_valid} + queue_count;
  assign can_read = compute & ~stopped & readable[next_buffer];

  // Skip the read in the cycle before a register port table access, so that no
  // lookup meets the port at the table
  assign read_enable = can_read & ~end_record & ~port_notice & (in_flight < 3'(QUEUE_DEPTH));
  assign read_buffer = next_buffer;
  assign read_address = next_address;

  always_comb begin
    if (final_read) begin
      address_after = buffer_ends ? buffer_last : 8'd0;
    end else if (stride_past) begin
      address_after = 8'(next_address[CLASS_BITS-1:0]) + 8'd1;
    end else begin
      address_after = stride_address[7:0];
    end
  end

  bgu_gated_register #(.WIDTH(8)) u_next_address (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(read_enable | finish_step),
    .d(finish_step ? 8'd0 : address_after),
    .q(next_address)
  );

  // Stop at the end-of-step record without reading it, and step past it as COMPUTE ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
      stopped <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_owner <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      if (finish_step) begin
        next_buffer <= ~next_buffer;
        stopped <= 1'b0;
      end else begin
        if (read_enable && last_record) next_buffer <= ~next_buffer;
        if (can_read && end_record) stopped <= 1'b1;
      end
      read_valid <= read_enable;
      read_last <= read_enable & last_record;
      read_owner <= next_buffer;
      lookup_valid <= read_valid;
    end
  end

  // Free a buffer once its last record has left the store
  assign release_enable = (read_valid & read_last) | finish_step;
  assign release_buffer = finish_step ? next_buffer : read_owner;

  // Look up the parameter entry straight from the store's read data
  assign param_read = read_valid;
  assign param_entry = read_data[50:43];

  bgu_gated_register #(.WIDTH(43), .RESETTABLE(1'b0)) u_lookup_term (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(read_valid),
    .d(read_data[42:0]),
    .q(lookup_term)
  );

  // Drop unknown types and indices at or above the step's atom count
  assign lookup_type = lookup_term[42:40];
  assign lookup_atom = lookup_term[39:0];
  assign unknown_type = (lookup_type == 3'd3) | (lookup_type[2] & (lookup_type != 3'd7));
  assign index_out[0] = {1'b0, lookup_atom[0]} >= atom_count;
  assign index_out[1] = {1'b0, lookup_atom[1]} >= atom_count;
  assign index_out[2] = ({1'b0, lookup_atom[2]} >= atom_count) & (lookup_type != 3'd0);
  assign index_out[3] = ({1'b0, lookup_atom[3]} >= atom_count) & (lookup_type == 3'd2);
  assign index_range = ~unknown_type & (index_out != 4'b0000);
  assign push = lookup_valid & ~unknown_type & ~index_range;
  assign drop_unknown_type = lookup_valid & unknown_type;
  assign drop_index_range = lookup_valid & index_range;

  // Deal the head to the next ready lane after the last one served
  bgu_rr_arbiter u_deal_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(lane_term_ready & {4{queue_count != 3'd0}}),
    .turn(4'b0000),
    .grant(lane_term_valid)
  );

  assign take = lane_term_valid != 4'b0000;
  assign lane_term_data = queue_entry[0];

  // Shift the queue on a deal and append behind the last entry
  assign push_position = queue_count - {2'b00, take};

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic shift_here;
    logic push_here;
    logic [89:0] shift_data;

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      assign shift_here = take & (3'(slot + 1) < queue_count);
      assign shift_data = queue_entry[slot + 1];
    end else begin : g_tail
      assign shift_here = 1'b0;
      assign shift_data = '0;
    end

    assign push_here = push & (push_position == 3'(slot));

    // Type bit 2 is zero in every record that is pushed
    bgu_gated_register #(.WIDTH(90), .RESETTABLE(1'b0)) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(shift_here | push_here),
      .d(push_here ? {param_data[47:0], lookup_term[41:0]} : shift_data),
      .q(queue_entry[slot])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'b00, push} - {2'b00, take};
    end
  end

  assign at_step_end = stopped & ~read_valid & ~lookup_valid & (queue_count == 3'd0);

  // Check that every read stays below the buffer's end-of-step record and stale records
  read_below_count : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(read_enable && {1'b0, read_address} >= term_count)
  );
endmodule
