// Term store unit bench
module tb_term_store;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int seed = 1;

  logic port_enable = 1'b0;
  logic term_valid = 1'b0;
  logic term_ready;
  logic [63:0] term_data = '0;
  logic [1:0] readable;
  logic [1:0] ends_step;
  logic [1:0][7:0] last_address;
  logic read_enable = 1'b0;
  logic read_buffer = 1'b0;
  logic [7:0] read_address = '0;
  logic [63:0] read_data;
  logic release_enable = 1'b0;
  logic release_buffer = 1'b0;
  logic [1:0] holds_records;

  bgu_term_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_enable(port_enable),
    .run_next(port_enable),
    .term_valid(term_valid),
    .term_ready(term_ready),
    .term_data(term_data),
    .readable(readable),
    .ends_step(ends_step),
    .last_address(last_address),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_address(read_address),
    .read_data(read_data),
    .release_enable(release_enable),
    .release_buffer(release_buffer),
    .holds_records(holds_records)
  );

  always #0.46875 clk = ~clk;

  // Source and reader controls
  int send_percent = 100;
  int read_percent = 100;
  logic [63:0] to_send[$];
  logic [63:0] in_store[$];
  int records_read;

  // The store registers its ready from the enable of the cycle before
  logic port_enable_before = 1'b0;

  always @(posedge clk) port_enable_before <= port_enable;

  // Reference model of the buffer state
  bit model_held[2];
  bit model_fill;
  int model_count;
  int closed_sizes[$];
  int both_busy_cycles;

  // Reader state
  bit reader_buffer;
  int reader_address;
  bit data_pending;
  bit data_last;

  task automatic fail(string message);
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [63:0] make_record(bit end_of_step);
    logic [63:0] record;
    record = {$urandom, $urandom};
    if (end_of_step) record[42:40] = 3'd7;
    else if (record[42:40] == 3'd7) record[42:40] = 3'd1;
    return record;
  endfunction

  // Model, checks and reader, on the values before each edge
  always @(posedge clk) begin
    bit accept;
    bit closing;
    cycle++;
    if (rst_n) begin
      // Ready and status against the model
      if (term_ready !== (!model_held[model_fill] && port_enable && port_enable_before)) fail($sformatf("term_ready %b, model expects %b", term_ready, !model_held[model_fill]));
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (holds_records[buffer] !== (model_held[buffer] || (model_fill == buffer && model_count != 0))) fail($sformatf("holds_records[%0d] %b", buffer, holds_records[buffer]));
      end
      if (model_held[0] && model_held[1]) begin
        both_busy_cycles++;
        if (term_ready) fail("term_ready with both buffers busy");
      end

      // Read data arrives in the cycle after the edge that takes the read
      if (data_pending) begin
        logic [63:0] want;
        want = in_store.pop_front();
        want[63:51] = '0;
        if (read_data !== want) fail($sformatf("record %0d read %h, expected %h", records_read, read_data, want));
        records_read++;
      end
      data_pending = read_enable;

      // Model the input side
      accept = term_valid & term_ready;
      closing = (model_count == 255) || (term_data[42:40] == 3'd7);
      if (accept) begin
        in_store.push_back(term_data);
        void'(to_send.pop_front());
        if (closing) begin
          closed_sizes.push_back(model_count + 1);
          model_held[model_fill] = 1'b1;
          model_count = 0;
          if (!model_held[!model_fill]) model_fill = !model_fill;
        end else begin
          model_count++;
        end
      end else if (model_held[model_fill] && !model_held[!model_fill]) begin
        model_fill = !model_fill;
      end
      if (release_enable) model_held[release_buffer] = 1'b0;
    end
  end

  // The source keeps valid and data until the edge that takes them
  logic term_ready_seen;
  always @(posedge clk) term_ready_seen <= term_ready;

  // Drive the source and the reader between edges
  always @(negedge clk) begin
    if (rst_n) begin
      if (!term_valid || term_ready_seen) begin
        if (to_send.size() != 0 && $urandom_range(99) < send_percent) begin
          term_valid = 1'b1;
          term_data = to_send[0];
        end else begin
          term_valid = 1'b0;
        end
      end

      release_enable = 1'b0;
      if (data_last) begin
        release_enable = 1'b1;
        release_buffer = reader_buffer;
        reader_buffer = !reader_buffer;
        reader_address = 0;
        data_last = 1'b0;
      end
      read_enable = 1'b0;
      if (readable[reader_buffer] && $urandom_range(99) < read_percent) begin
        if (reader_address == 0) begin
          if (int'(last_address[reader_buffer]) + 1 != closed_sizes[0]) fail($sformatf("buffer closed with %0d records, last address reads %0d", closed_sizes[0], last_address[reader_buffer]));
          void'(closed_sizes.pop_front());
        end
        read_enable = 1'b1;
        read_buffer = reader_buffer;
        read_address = 8'(reader_address);
        if (reader_address == int'(last_address[reader_buffer])) begin
          data_last = 1'b1;
          if (ends_step[reader_buffer] !== (in_store[data_pending ? 1 : 0][42:40] == 3'd7)) fail("end-of-step flag does not match the closing record");
        end else begin
          reader_address++;
        end
      end
    end
  end


  task automatic queue_step(int terms);
    for (int index = 0; index < terms; index++) to_send.push_back(make_record(1'b0));
    to_send.push_back(make_record(1'b1));
  endtask

  task automatic run_until_empty(int limit);
    while ((to_send.size() != 0 || in_store.size() != 0) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    repeat (4) @(negedge clk);
    if (to_send.size() != 0 || in_store.size() != 0) fail($sformatf("%0d records not sent and %0d not read", to_send.size(), in_store.size()));
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    port_enable = 1'b1;
    repeat (2) @(negedge clk);

    $display("term store: steps of 0, 1, 254, 255, 256 and 600 terms at full rate");
    queue_step(0);
    queue_step(1);
    queue_step(254);
    queue_step(255);
    queue_step(256);
    queue_step(600);
    run_until_empty(20000);
    $display("term store: %0d records read", records_read);

    $display("term store: reader held off until both buffers are busy");
    read_percent = 0;
    queue_step(700);
    repeat (800) @(negedge clk);
    if (!(model_held[0] && model_held[1])) fail("both buffers should be busy with the reader held off");
    if (in_store.size() != 512) fail($sformatf("%0d records stored with both buffers full, expected 512", in_store.size()));
    read_percent = 100;
    run_until_empty(20000);
    $display("term store: %0d cycles with both buffers busy", both_busy_cycles);

    $display("term store: random gaps on both sides");
    send_percent = 60;
    read_percent = 50;
    for (int step = 0; step < 20; step++) queue_step($urandom_range(300));
    run_until_empty(100000);

    $display("term store: port disabled");
    send_percent = 100;
    port_enable = 1'b0;
    queue_step(3);
    repeat (20) @(negedge clk);
    if (in_store.size() != 0) fail("records accepted with the port disabled");
    port_enable = 1'b1;
    run_until_empty(1000);

    $display("term store: %0d records read in all", records_read);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
