// Partition model for the spine bench
module spine_partition_model
  import spine_bench_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  int ready_percent,
  input  int work_cycles,
  input  bit sink_mode,

  input  logic [10:0] ctl_atom_count,
  input  logic ctl_drain_start,
  input  logic ctl_mon_clear,

  input  logic lane_term_valid,
  output logic lane_term_ready,
  input  logic [89:0] lane_term_data,
  output logic lane_req_valid,
  output logic [9:0] lane_req_atom,
  output logic lane_req_turn,
  input  logic lane_req_grant,
  input  logic lane_rsp_valid,
  input  logic [95:0] lane_rsp_data,
  output logic lane_sct_valid,
  output logic [9:0] lane_sct_atom,
  output logic [127:0] lane_sct_data,
  output logic lane_sct_turn,
  input  logic lane_sct_grant,

  input  logic bank_req_valid,
  input  logic [7:0] bank_req_index,
  output logic bank_rsp_valid,
  output logic [95:0] bank_rsp_data,
  input  logic bank_sct_valid,
  input  logic [7:0] bank_sct_index,
  input  logic [127:0] bank_sct_data,
  input  logic bank_load_valid,
  input  logic [7:0] bank_load_index,
  input  logic [95:0] bank_load_data,
  output logic bank_drain_valid,
  input  logic bank_drain_ready,
  output logic [127:0] bank_drain_data,

  output logic [63:0] mon_latency,
  output logic mon_idle,
  output logic mon_retired,
  output logic mon_range,
  output logic mon_ready,
  output int model_errors
);
  localparam int SLOTS = 2;
  localparam int SWEEP_CYCLES = 132;

  // Lane state
  logic [127:0] slots[$];
  int step_in_term;
  int gathers_sent;
  int responses_seen;
  int scatters_sent;
  int wait_left;
  bit working;
  logic latency_cleared;

  // Bank state
  logic [95:0] positions [256];
  logic [127:0] accumulator [256];
  int pending [256];
  logic gather_stage1_valid;
  logic [7:0] gather_stage1_index;
  logic gather_stage2_valid;
  logic [7:0] gather_stage2_index;
  logic scatter_stage1_valid;
  logic [7:0] scatter_stage1_index;
  logic [127:0] scatter_stage1_data;
  logic scatter_stage2_valid;
  logic [7:0] scatter_stage2_index;
  logic [127:0] scatter_stage2_data;
  bit draining;
  int drain_rows;
  int drain_next;
  int drain_row;
  int sweep_left;

  task automatic fail(string message);
    $display("ERROR: partition %0d at %0t: %s", ID, $time, message);
    model_errors++;
  endtask

  function automatic logic [63:0] latency_pattern();
    logic [63:0] pattern;
    for (int bank = 0; bank < 4; bank++) pattern[16 * bank +: 16] = {8'(8'h20 + 8'(16 * ID) + 8'(bank)), 8'(8'h04 + 8'(ID) + 8'(bank))};
    return pattern;
  endfunction

  // Hold the model in reset until the spine's reset has reached it once
  bit reset_seen;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  assign mon_idle = (slots.size() == 0) & ~lane_req_valid & ~lane_sct_valid;

  // Turn bank of the current cycle, lane number plus the cycles since reset
  logic [1:0] turn_bank;

  always @(posedge clk) begin
    if (!rst_n || !reset_seen) turn_bank <= 2'(ID);
    else turn_bank <= turn_bank + 2'd1;
  end

  assign lane_req_turn = lane_req_valid & (lane_req_atom[1:0] == turn_bank);
  assign lane_sct_turn = lane_sct_valid & (lane_sct_atom[1:0] == turn_bank);
  assign mon_latency = latency_cleared ? 64'h00FF_00FF_00FF_00FF : latency_pattern();

  // Lane: take terms, gather every atom, wait, then scatter every atom
  always @(posedge clk) begin
    if (!rst_n || !reset_seen) begin
      slots.delete();
      lane_term_ready <= 1'b0;
      lane_req_valid <= 1'b0;
      lane_sct_valid <= 1'b0;
      mon_retired <= 1'b0;
      mon_range <= 1'b0;
      working = 1'b0;
      latency_cleared <= 1'b1;
    end else begin
      logic [41:0] term;
      logic [47:0] param;
      int used;
      bit scattering;

      mon_retired <= 1'b0;
      mon_range <= 1'b0;
      if (ctl_mon_clear) latency_cleared <= 1'b1;
      else if (lane_rsp_valid) latency_cleared <= 1'b0;

      if (lane_term_valid && !lane_term_ready) fail("term dealt to a lane that is not ready");
      if (lane_term_valid && lane_term_ready) slots.push_back(lane_term_data);
      if (lane_rsp_valid && !working) fail("gather response without a request");

      if (lane_rsp_valid) responses_seen++;
      if (lane_req_valid && lane_req_grant) gathers_sent++;
      if (lane_sct_valid && lane_sct_grant) scatters_sent++;

      // Start on the head term
      if (!working && slots.size() != 0) begin
        working = 1'b1;
        gathers_sent = 0;
        responses_seen = 0;
        scatters_sent = 0;
        wait_left = work_cycles;
      end

      // Retire at once in sink mode, so that only the streamer sets the rate
      if (working && sink_mode) begin
        mon_retired <= 1'b1;
        void'(slots.pop_front());
        working = 1'b0;
      end

      scattering = 1'b0;
      if (working) begin
        term = slots[0][41:0];
        param = slots[0][89:42];
        used = atoms_used({1'b0, term[41:40]});
        if (responses_seen == used) begin
          if (wait_left > 0) begin
            wait_left--;
          end else if (param[47:32] == CANCEL_MARK) begin
            mon_range <= 1'b1;
            mon_retired <= 1'b1;
            void'(slots.pop_front());
            working = 1'b0;
          end else if (scatters_sent == used) begin
            mon_retired <= 1'b1;
            void'(slots.pop_front());
            working = 1'b0;
          end else begin
            scattering = 1'b1;
          end
        end
      end

      // Request port register
      if (!lane_req_valid || lane_req_grant) begin
        if (working && gathers_sent < used) begin
          lane_req_valid <= 1'b1;
          lane_req_atom <= term[10 * gathers_sent +: 10];
        end else begin
          lane_req_valid <= 1'b0;
        end
      end

      // Scatter port register
      if (!lane_sct_valid || lane_sct_grant) begin
        if (scattering) begin
          lane_sct_valid <= 1'b1;
          lane_sct_atom <= term[10 * scatters_sent +: 10];
          lane_sct_data <= update_of(term, param, scatters_sent);
        end else begin
          lane_sct_valid <= 1'b0;
        end
      end

      lane_term_ready <= (slots.size() < SLOTS) && ($urandom_range(99) < ready_percent);
    end
  end

  // Bank: position cache, fixed-latency gathers, read-modify-write scatters and the drain
  always @(posedge clk) begin
    if (!rst_n || !reset_seen) begin
      gather_stage1_valid <= 1'b0;
      gather_stage2_valid <= 1'b0;
      bank_rsp_valid <= 1'b0;
      scatter_stage1_valid <= 1'b0;
      scatter_stage2_valid <= 1'b0;
      bank_drain_valid <= 1'b0;
      draining = 1'b0;
      mon_ready <= 1'b0;
      sweep_left = SWEEP_CYCLES;
      for (int row = 0; row < 256; row++) pending[row] = 0;
    end else begin
      // Sweep the accumulator after reset
      if (sweep_left > 0) begin
        sweep_left--;
        if (sweep_left == 0) begin
          for (int row = 0; row < 256; row++) accumulator[row] = '0;
          mon_ready <= 1'b1;
        end
      end

      // Position writes
      if (bank_load_valid) positions[bank_load_index] = bank_load_data;

      // Gathers
      gather_stage1_valid <= bank_req_valid;
      gather_stage1_index <= bank_req_index;
      gather_stage2_valid <= gather_stage1_valid;
      gather_stage2_index <= gather_stage1_index;
      bank_rsp_valid <= gather_stage2_valid;
      bank_rsp_data <= positions[gather_stage2_index];

      // Scatters: port register, read, then write two edges after the port register
      if (bank_sct_valid) begin
        if (!mon_ready) fail("scatter during the sweep");
        if (draining) fail("scatter during the drain");
        pending[bank_sct_index]++;
      end
      if (scatter_stage2_valid) begin
        accumulator[scatter_stage2_index] = add_fields(accumulator[scatter_stage2_index], scatter_stage2_data);
        pending[scatter_stage2_index]--;
      end
      scatter_stage1_valid <= bank_sct_valid;
      scatter_stage1_index <= bank_sct_index;
      scatter_stage1_data <= bank_sct_data;
      scatter_stage2_valid <= scatter_stage1_valid;
      scatter_stage2_index <= scatter_stage1_index;
      scatter_stage2_data <= scatter_stage1_data;

      // Drain: local rows 0 to n - 1, each cleared as it is sent
      if (bank_drain_valid && bank_drain_ready) accumulator[drain_row] = '0;
      if (ctl_drain_start) begin
        if (draining) fail("drain start during a drain");
        draining = 1'b1;
        drain_rows = (int'(ctl_atom_count) + 3 - ID) / 4;
        drain_next = 0;
      end
      if (!bank_drain_valid || bank_drain_ready) begin
        if (draining && drain_next < drain_rows && $urandom_range(99) < 80) begin
          if (pending[drain_next] != 0) fail($sformatf("drain read row %0d before its last update was written", drain_next));
          bank_drain_valid <= 1'b1;
          bank_drain_data <= accumulator[drain_next];
          drain_row = drain_next;
          drain_next++;
        end else begin
          bank_drain_valid <= 1'b0;
          if (draining && drain_next == drain_rows && !(bank_drain_valid && !bank_drain_ready)) draining = 1'b0;
        end
      end
    end
  end

  initial model_errors = 0;
endmodule
