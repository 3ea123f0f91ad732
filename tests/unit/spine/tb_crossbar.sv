// Crossbar unit bench
module tb_crossbar;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int seed = 1;

  logic [3:0] lane_req_valid = '0;
  logic [3:0][9:0] lane_req_atom = '0;
  logic [3:0] lane_req_turn;
  logic [3:0] lane_req_grant;
  logic [3:0] lane_rsp_valid;
  logic [3:0][95:0] lane_rsp_data;
  logic [3:0] lane_sct_valid = '0;
  logic [3:0][9:0] lane_sct_atom = '0;
  logic [3:0][127:0] lane_sct_data = '0;
  logic [3:0] lane_sct_turn;
  logic [3:0] lane_sct_grant;
  logic [3:0] bank_req_valid;
  logic [3:0][7:0] bank_req_index;
  logic [3:0] bank_rsp_valid = '0;
  logic [3:0][95:0] bank_rsp_data = '0;
  logic [3:0] bank_sct_valid;
  logic [3:0][7:0] bank_sct_index;
  logic [3:0][127:0] bank_sct_data;

  bgu_crossbar dut (.*);

  always #0.46875 clk = ~clk;

  // Traffic controls
  int request_percent = 60;
  int scatter_percent = 60;
  int fixed_bank = -1;
  bit traffic_on = 1'b0;

  // Turn bits: none, each lane's turn bank as the lanes keep it, random, or a fixed set of lanes
  typedef enum {TURN_NONE, TURN_PHASED, TURN_RANDOM, TURN_FIXED} turn_mode_t;
  turn_mode_t turn_mode = TURN_NONE;
  logic [3:0] turn_lanes = '0;
  logic [1:0] cycle_count = '0;
  logic [3:0] random_req_turn = '0;
  logic [3:0] random_sct_turn = '0;

  always @(posedge clk) begin
    cycle_count <= rst_n ? cycle_count + 2'd1 : '0;
    random_req_turn <= 4'($urandom);
    random_sct_turn <= 4'($urandom);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_turn
    always_comb begin
      case (turn_mode)
        TURN_PHASED: begin
          lane_req_turn[lane] = lane_req_valid[lane] & (lane_req_atom[lane][1:0] == 2'(lane) + cycle_count);
          lane_sct_turn[lane] = lane_sct_valid[lane] & (lane_sct_atom[lane][1:0] == 2'(lane) + cycle_count);
        end
        TURN_RANDOM: begin
          lane_req_turn[lane] = lane_req_valid[lane] & random_req_turn[lane];
          lane_sct_turn[lane] = lane_sct_valid[lane] & random_sct_turn[lane];
        end
        TURN_FIXED: begin
          lane_req_turn[lane] = lane_req_valid[lane] & turn_lanes[lane];
          lane_sct_turn[lane] = lane_sct_valid[lane] & turn_lanes[lane];
        end
        default: begin
          lane_req_turn[lane] = 1'b0;
          lane_sct_turn[lane] = 1'b0;
        end
      endcase
    end
  end

  // Scoreboard state
  typedef struct {
    int due;
    logic [95:0] data;
  } response_t;

  response_t expected[4][$];
  int last_gather[4];
  int last_scatter[4];
  int gather_grants[4];
  int scatter_grants[4];
  int wait_cycles[4];
  int longest_wait;
  int responses_checked;
  int turn_requests;
  int turn_grants;
  int shared_turns;

  function automatic logic [95:0] position_of(int bank, logic [7:0] index);
    logic [31:0] mix;
    mix = (bank * 256 + int'(index)) * 32'h9E37_79B1;
    return {8'hC0 + 8'(bank), index, 16'h5A5A, mix, ~mix};
  endfunction

  // Turn requests form the winning class whenever there is one
  function automatic logic [3:0] winning_class(logic [3:0] request, logic [3:0] turn);
    return ((request & turn) != 4'b0000) ? (request & turn) : request;
  endfunction

  function automatic int first_after(logic [3:0] request, int last);
    for (int step = 1; step <= 4; step++) begin
      if (request[(last + step) % 4]) return (last + step) % 4;
    end
    return -1;
  endfunction

  task automatic fail(string message);
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Bank models: request port register, position cache, response port register
  logic [3:0] stage1_valid = '0;
  logic [3:0][7:0] stage1_index;
  logic [3:0] stage2_valid = '0;
  logic [3:0][7:0] stage2_index;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      stage1_valid[bank] <= bank_req_valid[bank];
      stage1_index[bank] <= bank_req_index[bank];
      stage2_valid[bank] <= stage1_valid[bank];
      stage2_index[bank] <= stage1_index[bank];
      bank_rsp_valid[bank] <= stage2_valid[bank];
      bank_rsp_data[bank] <= position_of(bank, stage2_index[bank]);
    end
  end

  // Checks on the values before each edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [3:0] gather_request;
        logic [3:0] scatter_request;
        logic [3:0] gather_granted;
        logic [3:0] scatter_granted;
        logic [3:0] gather_turn;
        logic [3:0] scatter_turn;
        int want;

        for (int lane = 0; lane < 4; lane++) begin
          gather_request[lane] = lane_req_valid[lane] & (lane_req_atom[lane][1:0] == 2'(bank));
          scatter_request[lane] = lane_sct_valid[lane] & (lane_sct_atom[lane][1:0] == 2'(bank));
          gather_granted[lane] = gather_request[lane] & lane_req_grant[lane];
          scatter_granted[lane] = scatter_request[lane] & lane_sct_grant[lane];
          gather_turn[lane] = gather_request[lane] & lane_req_turn[lane];
          scatter_turn[lane] = scatter_request[lane] & lane_sct_turn[lane];
        end

        // A turn request is never beaten by a request off its lane's turn
        if (gather_turn != 4'b0000 && (gather_granted & gather_turn) == 4'b0000) fail($sformatf("bank %0d gather turn requests %b lost to grant %b", bank, gather_turn, gather_granted));
        if (scatter_turn != 4'b0000 && (scatter_granted & scatter_turn) == 4'b0000) fail($sformatf("bank %0d scatter turn requests %b lost to grant %b", bank, scatter_turn, scatter_granted));
        turn_requests += $countones(gather_turn) + $countones(scatter_turn);
        turn_grants += $countones(gather_granted & gather_turn) + $countones(scatter_granted & scatter_turn);
        if ($countones(gather_turn) > 1) shared_turns++;
        if ($countones(scatter_turn) > 1) shared_turns++;

        // Gather: one grant in the same cycle, in round-robin order within the winning class
        if (bank_req_valid[bank] !== (gather_request != 4'b0000)) fail($sformatf("bank %0d gather valid %b with requests %b", bank, bank_req_valid[bank], gather_request));
        if (gather_request != 4'b0000) begin
          want = first_after(winning_class(gather_request, gather_turn), last_gather[bank]);
          if (gather_granted !== 4'(1 << want)) fail($sformatf("bank %0d gather grant %b, expected lane %0d of %b", bank, gather_granted, want, gather_request));
          else begin
            if (bank_req_index[bank] !== lane_req_atom[want][9:2]) fail($sformatf("bank %0d gather index %h from lane %0d", bank, bank_req_index[bank], want));
            last_gather[bank] = want;
            gather_grants[want]++;
            expected[want].push_back('{cycle + 3, position_of(bank, lane_req_atom[want][9:2])});
          end
        end

        // Scatter: the same rules, and the data of the granted lane
        if (bank_sct_valid[bank] !== (scatter_request != 4'b0000)) fail($sformatf("bank %0d scatter valid %b with requests %b", bank, bank_sct_valid[bank], scatter_request));
        if (scatter_request != 4'b0000) begin
          want = first_after(winning_class(scatter_request, scatter_turn), last_scatter[bank]);
          if (scatter_granted !== 4'(1 << want)) fail($sformatf("bank %0d scatter grant %b, expected lane %0d of %b", bank, scatter_granted, want, scatter_request));
          else begin
            if (bank_sct_index[bank] !== lane_sct_atom[want][9:2]) fail($sformatf("bank %0d scatter index %h from lane %0d", bank, bank_sct_index[bank], want));
            if (bank_sct_data[bank] !== lane_sct_data[want]) fail($sformatf("bank %0d scatter data from lane %0d", bank, want));
            last_scatter[bank] = want;
            scatter_grants[want]++;
          end
        end
      end

      // No grant without a request
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_req_grant[lane] && !lane_req_valid[lane]) fail($sformatf("gather grant to idle lane %0d", lane));
        if (lane_sct_grant[lane] && !lane_sct_valid[lane]) fail($sformatf("scatter grant to idle lane %0d", lane));
      end

      // Responses reach the lane on the fourth edge after its transfer edge
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[lane].size() != 0 && expected[lane][0].due == cycle) begin
          if (lane_rsp_valid[lane] !== 1'b1) fail($sformatf("lane %0d missed its response", lane));
          else if (lane_rsp_data[lane] !== expected[lane][0].data) fail($sformatf("lane %0d response %h, expected %h", lane, lane_rsp_data[lane], expected[lane][0].data));
          else responses_checked++;
          void'(expected[lane].pop_front());
        end else if (lane_rsp_valid[lane] !== 1'b0) begin
          fail($sformatf("lane %0d response without a request", lane));
        end
      end

      // Track the longest wait of a held request
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_req_valid[lane] && !lane_req_grant[lane]) wait_cycles[lane]++;
        else wait_cycles[lane] = 0;
        if (wait_cycles[lane] > longest_wait) longest_wait = wait_cycles[lane];
      end
    end
  end

  // Lane models: port registers that hold a request until it is granted
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_req_valid[lane] || lane_req_grant[lane]) begin
        if (traffic_on && $urandom_range(99) < request_percent) begin
          lane_req_valid[lane] <= 1'b1;
          lane_req_atom[lane] <= (fixed_bank >= 0) ? {8'($urandom), 2'(fixed_bank)} : 10'($urandom);
        end else begin
          lane_req_valid[lane] <= 1'b0;
        end
      end
      if (!lane_sct_valid[lane] || lane_sct_grant[lane]) begin
        if (traffic_on && $urandom_range(99) < scatter_percent) begin
          lane_sct_valid[lane] <= 1'b1;
          lane_sct_atom[lane] <= (fixed_bank >= 0) ? {8'($urandom), 2'(fixed_bank)} : 10'($urandom);
          lane_sct_data[lane] <= {$urandom, $urandom, $urandom, $urandom};
        end else begin
          lane_sct_valid[lane] <= 1'b0;
        end
      end
    end
  end

  task automatic clear_counts();
    for (int lane = 0; lane < 4; lane++) begin
      gather_grants[lane] = 0;
      scatter_grants[lane] = 0;
    end
    longest_wait = 0;
    turn_requests = 0;
    turn_grants = 0;
    shared_turns = 0;
  endtask

  task automatic show_counts();
    $display("crossbar: gather grants %0d %0d %0d %0d, scatter grants %0d %0d %0d %0d, longest wait %0d",
             gather_grants[0], gather_grants[1], gather_grants[2], gather_grants[3],
             scatter_grants[0], scatter_grants[1], scatter_grants[2], scatter_grants[3], longest_wait);
    $display("crossbar: turn requests granted in %0d of %0d request cycles, %0d cycles with several turn requests on a bank",
             turn_grants, turn_requests, shared_turns);
  endtask

  // Random traffic over all banks
  task automatic random_traffic(turn_mode_t mode, int cycles);
    traffic_on = 1'b0;
    repeat (8) @(negedge clk);
    clear_counts();
    turn_mode = mode;
    fixed_bank = -1;
    request_percent = 60;
    scatter_percent = 60;
    traffic_on = 1'b1;
    repeat (cycles) @(negedge clk);
    show_counts();
  endtask

  // Every lane asks for bank 2 in every cycle, for 400 cycles
  task automatic saturate_bank(turn_mode_t mode, logic [3:0] lanes_on_turn);
    traffic_on = 1'b0;
    repeat (8) @(negedge clk);
    clear_counts();
    turn_mode = mode;
    turn_lanes = lanes_on_turn;
    fixed_bank = 2;
    request_percent = 100;
    scatter_percent = 100;
    traffic_on = 1'b1;
    repeat (400) @(negedge clk);
    traffic_on = 1'b0;
    repeat (8) @(negedge clk);
    show_counts();
  endtask

  // Each lane in the set gets an equal share of the 400 grants, the others none
  task automatic expect_shares(logic [3:0] lanes, int longest);
    int share;
    share = 400 / $countones(lanes);
    for (int lane = 0; lane < 4; lane++) begin
      int want;
      want = lanes[lane] ? share : 0;
      if (gather_grants[lane] < want - 1 || gather_grants[lane] > want + 1) fail($sformatf("lane %0d got %0d of about %0d gather grants", lane, gather_grants[lane], want));
      if (scatter_grants[lane] < want - 1 || scatter_grants[lane] > want + 1) fail($sformatf("lane %0d got %0d of about %0d scatter grants", lane, scatter_grants[lane], want));
    end
    if (longest >= 0 && longest_wait > longest) fail($sformatf("a request waited %0d cycles, at most %0d expected", longest_wait, longest));
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    for (int index = 0; index < 4; index++) begin
      last_gather[index] = 3;
      last_scatter[index] = 3;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("crossbar: random traffic over all banks, no turn bits");
    random_traffic(TURN_NONE, 4000);

    $display("crossbar: random traffic over all banks, each lane on its turn bank");
    random_traffic(TURN_PHASED, 4000);
    if (turn_grants != turn_requests) fail($sformatf("only %0d of %0d turn requests granted with distinct turn banks", turn_grants, turn_requests));

    $display("crossbar: random traffic over all banks, random turn bits");
    random_traffic(TURN_RANDOM, 4000);
    if (shared_turns == 0) fail("no bank saw two turn requests at once");

    $display("crossbar: every lane on bank 2, every cycle, no turn bits");
    saturate_bank(TURN_NONE, 4'b0000);
    expect_shares(4'b1111, 3);

    $display("crossbar: every lane on bank 2, every cycle, each lane on its turn bank");
    saturate_bank(TURN_PHASED, 4'b0000);
    expect_shares(4'b1111, 3);
    if (turn_grants != turn_requests) fail($sformatf("only %0d of %0d turn requests granted with distinct turn banks", turn_grants, turn_requests));

    $display("crossbar: every lane on bank 2, every cycle, lanes 1 and 3 always on their turn");
    saturate_bank(TURN_FIXED, 4'b1010);
    expect_shares(4'b1010, -1);

    $display("crossbar: every lane on bank 2, every cycle, every lane on its turn");
    saturate_bank(TURN_FIXED, 4'b1111);
    expect_shares(4'b1111, 3);

    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) fail($sformatf("lane %0d has %0d responses outstanding", lane, expected[lane].size()));
    end
    $display("crossbar: %0d responses checked", responses_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
endmodule
