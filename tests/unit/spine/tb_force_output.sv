// Force output unit bench
module tb_force_output;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int seed = 1;

  logic drain_start = 1'b0;
  logic [10:0] atom_count = 11'd0;
  logic [3:0] bank_drain_valid = '0;
  logic [3:0] bank_drain_ready;
  logic [3:0][127:0] bank_drain_data = '0;
  logic force_valid;
  logic force_ready = 1'b0;
  logic [127:0] force_data;
  logic force_last;
  logic drain_finished;

  bgu_force_output dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_enable(1'b1),
    .drain_start(drain_start),
    .atom_count(atom_count),
    .bank_drain_valid(bank_drain_valid),
    .bank_drain_ready(bank_drain_ready),
    .bank_drain_data(bank_drain_data),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data(force_data),
    .force_last(force_last),
    .drain_finished(drain_finished)
  );

  always #0.46875 clk = ~clk;

  int bubble_percent = 0;
  int ready_percent = 100;
  int bank_left[4];
  int bank_next[4];
  int next_atom;
  int first_send;
  int last_send;
  int finished_pulses;
  bit held_valid;
  logic [127:0] held_data;
  logic held_last;

  function automatic logic [127:0] record_of(int atom);
    logic [31:0] mix;
    mix = atom * 32'h9E37_79B1;
    return {mix, ~mix, 22'(atom), 10'(atom), 32'(atom) ^ 32'hFEED_0000};
  endfunction

  task automatic fail(string message);
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Bank drain models: local indices in order, with optional bubbles
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_drain_valid[bank] && bank_drain_ready[bank]) begin
        bank_left[bank]--;
        bank_next[bank]++;
      end
      if (drain_start) begin
        bank_drain_valid[bank] <= 1'b0;
      end else if (!bank_drain_valid[bank] || bank_drain_ready[bank]) begin
        if (bank_left[bank] > 0 && $urandom_range(99) >= bubble_percent) begin
          bank_drain_valid[bank] <= 1'b1;
          bank_drain_data[bank] <= record_of(4 * bank_next[bank] + bank);
        end else begin
          bank_drain_valid[bank] <= 1'b0;
        end
      end
    end
  end

  // Sink: order, data, last flag and stable data while held off
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (held_valid) begin
        if (force_valid !== 1'b1) fail("force_valid dropped before the transfer");
        else if (force_data !== held_data || force_last !== held_last) fail("force record changed before the transfer");
      end
      if (force_valid && force_ready) begin
        if (next_atom >= int'(atom_count)) fail("record beyond the atom count");
        if (force_data !== record_of(next_atom)) fail($sformatf("atom %0d: record %h, expected %h", next_atom, force_data, record_of(next_atom)));
        if (force_last !== (next_atom == int'(atom_count) - 1)) fail($sformatf("atom %0d: force_last %b", next_atom, force_last));
        if (drain_finished !== force_last) fail("drain_finished does not match the last transfer");
        if (next_atom == 0) first_send = cycle;
        last_send = cycle;
        next_atom++;
      end else if (drain_finished) begin
        fail("drain_finished without a transfer");
      end
      if (drain_finished) finished_pulses++;
      held_valid = force_valid & ~force_ready;
      held_data = force_data;
      held_last = force_last;
      force_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic drain(int count, int bubbles, int ready);
    int limit;
    bubble_percent = bubbles;
    ready_percent = ready;
    @(negedge clk);
    atom_count = 11'(count);
    for (int bank = 0; bank < 4; bank++) begin
      bank_left[bank] = (count + 3 - bank) / 4;
      bank_next[bank] = 0;
    end
    next_atom = 0;
    finished_pulses = 0;
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    limit = 40 * count + 200;
    while (finished_pulses == 0 && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    repeat (10) @(negedge clk);
    if (finished_pulses != 1) fail($sformatf("count %0d: %0d drain_finished pulses", count, finished_pulses));
    if (next_atom != count) fail($sformatf("count %0d: %0d records sent", count, next_atom));
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_left[bank] != 0) fail($sformatf("count %0d: bank %0d has %0d records left", count, bank, bank_left[bank]));
    end
    $display("force output: count %4d, bubbles %2d%%, ready %3d%%: %0d records in %0d cycles",
             count, bubbles, ready, next_atom, last_send - first_send + 1);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Full rate with the sink always ready
    drain(1024, 0, 100);
    if (last_send - first_send + 1 != 1024) fail($sformatf("full-rate drain took %0d cycles for 1024 records", last_send - first_send + 1));

    // Every count modulo four, and short drains
    for (int count = 1; count <= 9; count++) drain(count, 0, 100);

    // Bubbles from the banks and a sink that holds off
    drain(1023, 30, 100);
    drain(1022, 0, 40);
    drain(517, 50, 50);
    drain(1, 50, 10);

    // A sink that holds off for long stretches
    fork
      drain(300, 10, 0);
      begin
        repeat (200) @(negedge clk);
        if (next_atom != 0) fail("records sent while force_ready was 0");
        ready_percent = 100;
      end
    join

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
