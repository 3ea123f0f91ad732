// Compute core unit bench

`timescale 1ns/1ps

module tb;

  parameter int MUL_COLUMNS = 4;

  localparam int MAX_TERMS = 8192;
  localparam int TAGS = 16;
  localparam real HALF_PERIOD = 0.46875;
  localparam int TIMEOUT = 400;

  logic clk = 1'b0;
  logic rst_n;
  logic hold;
  logic in_valid;
  logic in_ready;
  logic [1:0] in_type;
  logic [3:0] in_tag;
  logic [63:0] in_param;
  logic [383:0] in_pos;
  logic out_valid;
  logic [3:0] out_tag;
  logic out_cancel;
  logic [511:0] out_update;
  logic [31:0] box [3];

  always #(HALF_PERIOD) clk = ~clk;

  bgu_lane_compute #(.MUL_COLUMNS(MUL_COLUMNS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hold(hold),
    .box_x(box[0]),
    .box_y(box[1]),
    .box_z(box[2]),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_type(in_type),
    .in_tag(in_tag),
    .in_param(in_param),
    .in_pos(in_pos),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_cancel(out_cancel),
    .out_update(out_update)
  );

  logic [455:0] terms [MAX_TERMS];
  logic [515:0] expected [MAX_TERMS];
  int count;
  int gap_percent;
  int hold_percent;
  int tag_limit;
  bit rate_mode;
  int errors;
  int completed;
  int next_term;
  int tag_term [TAGS];
  bit tag_busy [TAGS];
  longint tag_start [TAGS];
  longint cycle;
  longint first_start;
  longint last_done;
  longint hold_cycles;
  int latency_min [3];
  int latency_max [3];
  int type_count [3];
  int cancelled;
  bit accepted;
  bit consumed;
  bit held;
  bit previous_held;
  logic [517:0] previous_outputs;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Load the vectors
  initial begin
    string dir;
    int handle;
    logic [31:0] box_words [3];
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "give +vectors=DIR");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("tags=%d", tag_limit) || tag_limit > TAGS || tag_limit < 1) begin
      tag_limit = TAGS;
    end
    // Rate mode offers terms back to back with tags reused while in flight, so that only the core's
    // own scheduling limits the rate; updates are not checked then
    rate_mode = $test$plusargs("rate");
    handle = $fopen({dir, "/count.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", count) != 1) begin
      $fatal(1, "no count.txt in %s", dir);
    end
    $fclose(handle);
    if (count > MAX_TERMS) begin
      count = MAX_TERMS;
    end
    $readmemh({dir, "/terms.hex"}, terms);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/box.hex"}, box_words);
    box = box_words;
    $display("compute bench: %0d terms from %s, MUL_COLUMNS %0d, %0d tags, gap %0d%%, hold %0d%%", count, dir,
             MUL_COLUMNS, tag_limit, gap_percent, hold_percent);
  end

  // Hold comes from a register of the lane, so it changes just after the edge
  initial begin
    hold = 1'b0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #0.1;
      hold = hold_percent > 0 && $urandom_range(99) < hold_percent;
    end
  end

  // Drive terms with free tags and check every completion against the model
  initial begin
    errors = 0;
    completed = 0;
    next_term = 0;
    cycle = 0;
    first_start = -1;
    last_done = 0;
    hold_cycles = 0;
    cancelled = 0;
    previous_held = 1'b0;
    previous_outputs = '0;
    for (int index = 0; index < TAGS; index++) begin
      tag_busy[index] = 1'b0;
    end
    for (int index = 0; index < 3; index++) begin
      latency_min[index] = 1 << 30;
      latency_max[index] = 0;
      type_count[index] = 0;
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_type = '0;
    in_tag = '0;
    in_param = '0;
    in_pos = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    while (completed < count) begin
      @(posedge clk);
      cycle++;

      // What the core saw in the cycle before this edge
      held = hold;
      accepted = in_valid && in_ready;
      consumed = out_valid && !held;
      if (held) begin
        hold_cycles++;
        if (in_ready) begin
          fail("in_ready is 1 in a hold cycle");
        end
      end

      // Outputs must not move across an edge that ends a hold cycle
      if (previous_held && {out_valid, out_tag, out_cancel, out_update} !== previous_outputs) begin
        fail("outputs changed across a hold cycle");
      end
      previous_held = held;
      previous_outputs = {out_valid, out_tag, out_cancel, out_update};

      if (accepted && rate_mode) begin
        if (first_start < 0) begin
          first_start = cycle;
        end
        next_term++;
      end else if (accepted) begin
        tag_busy[in_tag] = 1'b1;
        tag_term[in_tag] = next_term;
        tag_start[in_tag] = cycle;
        if (first_start < 0) begin
          first_start = cycle;
        end
        next_term++;
      end

      // Completion
      if (consumed && rate_mode) begin
        completed++;
        last_done = cycle;
      end else if (consumed) begin
        if (!tag_busy[out_tag]) begin
          fail($sformatf("completion for free tag %0d", out_tag));
        end else begin
          int term;
          int term_type;
          int latency;
          term = tag_term[out_tag];
          term_type = int'(terms[term][449:448]);
          latency = int'(cycle - tag_start[out_tag]);
          if (out_cancel !== expected[term][512]) begin
            fail($sformatf("term %0d (type %0d): cancel %b, model %b", term, term_type, out_cancel, expected[term][512]));
          end else if (!out_cancel && out_update !== expected[term][511:0]) begin
            fail($sformatf("term %0d (type %0d): update differs", term, term_type));
            for (int atom = 0; atom < 4; atom++) begin
              $display("  atom %0d: got %h model %h", atom, out_update[128*atom +: 128], expected[term][128*atom +: 128]);
            end
          end
          if (out_cancel) begin
            cancelled++;
          end
          type_count[term_type]++;
          if (!out_cancel && latency < latency_min[term_type]) latency_min[term_type] = latency;
          if (!out_cancel && latency > latency_max[term_type]) latency_max[term_type] = latency;
          tag_busy[out_tag] = 1'b0;
          completed++;
          last_done = cycle;
          if (completed % 1000 == 0) begin
            $display("compute bench: %0d of %0d terms checked, %0d errors", completed, count, errors);
          end
        end
      end

      if (errors > 10) begin
        $display("compute bench: stopping after %0d errors", errors);
        break;
      end
      if (cycle - last_done > TIMEOUT && first_start >= 0) begin
        fail("no completion for too long");
        break;
      end

      // Offer the next term with a free tag, holding it until it is taken
      #0.1;
      if (accepted || !in_valid) begin
        int free_tag;
        free_tag = -1;
        for (int index = 0; index < tag_limit; index++) begin
          if (!tag_busy[index] && free_tag < 0) begin
            free_tag = index;
          end
        end
        if (rate_mode) begin
          free_tag = next_term % TAGS;
        end
        in_valid = 1'b0;
        if (next_term < count && free_tag >= 0 && ($urandom_range(99) >= gap_percent)) begin
          in_valid = 1'b1;
          in_tag = 4'(free_tag);
          in_type = terms[next_term][449:448];
          in_param = terms[next_term][447:384];
          in_pos = terms[next_term][383:0];
        end
      end
    end

    for (int index = 0; index < 3; index++) begin
      $display("compute bench: type %0d, %0d terms, latency %0d to %0d cycles when not cancelled", index,
               type_count[index], latency_min[index], latency_max[index]);
    end
    if (rate_mode) begin
      $display("FIGURE schedule_terms_per_cycle %0.3f", real'(completed) / real'(last_done - first_start + 1));
    end else begin
      $display("FIGURE terms_per_cycle %0.3f", real'(completed) / real'(last_done - first_start + 1 - hold_cycles));
    end
    $display("compute bench: %0d terms checked, %0d cancelled, %0d hold cycles, %0d errors", completed, cancelled,
             hold_cycles, errors);
    if (errors == 0 && completed == count) begin
      $display("PASS tb_lane_compute");
    end else begin
      $display("FAIL tb_lane_compute");
    end
    $finish;
  end

endmodule
