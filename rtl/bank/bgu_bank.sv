// Bank partition

module bgu_bank #(
  parameter int MUL_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched in the layout flow
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [1:0]   ctl_lane_id,
  input  logic [31:0]  ctl_box_x,
  input  logic [31:0]  ctl_box_y,
  input  logic [31:0]  ctl_box_z,
  input  logic [10:0]  ctl_atom_count,
  input  logic         ctl_drain_start,
  input  logic         ctl_mon_clear,
  input  logic         lane_term_valid,
  output logic         lane_term_ready,
  input  logic [89:0]  lane_term_data,
  output logic         lane_req_valid,
  output logic [9:0]   lane_req_atom,
  input  logic         lane_req_grant,
  output logic         lane_req_turn,
  input  logic         lane_rsp_valid,
  input  logic [95:0]  lane_rsp_data,
  output logic         lane_sct_valid,
  output logic [9:0]   lane_sct_atom,
  output logic [127:0] lane_sct_data,
  input  logic         lane_sct_grant,
  output logic         lane_sct_turn,
  input  logic         bank_req_valid,
  input  logic [7:0]   bank_req_index,
  output logic         bank_rsp_valid,
  output logic [95:0]  bank_rsp_data,
  input  logic         bank_sct_valid,
  input  logic [7:0]   bank_sct_index,
  input  logic [127:0] bank_sct_data,
  input  logic         bank_load_valid,
  input  logic [7:0]   bank_load_index,
  input  logic [95:0]  bank_load_data,
  output logic         bank_drain_valid,
  input  logic         bank_drain_ready,
  output logic [127:0] bank_drain_data,
  output logic [63:0]  mon_latency,
  output logic         mon_idle,
  output logic         mon_retired,
  output logic         mon_range,
  output logic         mon_ready
);

  logic reset_q;
  logic bank_rst_n;
  logic sweep_done;
  logic [31:0] box_x_q;
  logic [31:0] box_y_q;
  logic [31:0] box_z_q;

  // Register the reset once more ahead of the partition's own tree. Test
  // mode takes the pin, as the spine's synchronizers do.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign bank_rst_n = test_mode ? rst_n : reset_q;

  assign scan_out = 2'b00;

  // Register the box lengths at the pins. They come from the far end of the
  // spine and are copied there when COMPUTE starts, at least eight cycles
  // before the first term can reach the nearest-image correction, so one
  // more cycle of delay changes no result.
  always_ff @(posedge clk) begin
    box_x_q <= ctl_box_x;
    box_y_q <= ctl_box_y;
    box_z_q <= ctl_box_z;
  end

  // Compute the terms
  bgu_lane #(
    .MUL_COLUMNS (MUL_COLUMNS)
  ) u_lane (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .lane_id         (ctl_lane_id),
    .box_x           (box_x_q),
    .box_y           (box_y_q),
    .box_z           (box_z_q),
    .mon_clear       (ctl_mon_clear),
    .lane_term_valid (lane_term_valid),
    .lane_term_ready (lane_term_ready),
    .lane_term_data  (lane_term_data),
    .lane_req_valid  (lane_req_valid),
    .lane_req_atom   (lane_req_atom),
    .lane_req_grant  (lane_req_grant),
    .lane_req_turn   (lane_req_turn),
    .lane_rsp_valid  (lane_rsp_valid),
    .lane_rsp_data   (lane_rsp_data),
    .lane_sct_valid  (lane_sct_valid),
    .lane_sct_atom   (lane_sct_atom),
    .lane_sct_data   (lane_sct_data),
    .lane_sct_grant  (lane_sct_grant),
    .lane_sct_turn   (lane_sct_turn),
    .mon_latency     (mon_latency),
    .mon_idle        (mon_idle),
    .mon_retired     (mon_retired),
    .mon_range       (mon_range)
  );

  // Hold the positions
  bgu_position_cache u_position_cache (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .bank_req_valid  (bank_req_valid),
    .bank_req_index  (bank_req_index),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_load_valid (bank_load_valid),
    .bank_load_index (bank_load_index),
    .bank_load_data  (bank_load_data)
  );

  // Sum the forces
  bgu_accumulator u_accumulator (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .bank_id          (ctl_lane_id),
    .atom_count       (ctl_atom_count),
    .drain_start      (ctl_drain_start),
    .bank_sct_valid   (bank_sct_valid),
    .bank_sct_index   (bank_sct_index),
    .bank_sct_data    (bank_sct_data),
    .bank_drain_valid (bank_drain_valid),
    .bank_drain_ready (bank_drain_ready),
    .bank_drain_data  (bank_drain_data),
    .sweep_done       (sweep_done)
  );

  // Drop mon_ready at the first reset edge, one edge ahead of the bank's own
  // reset, so the spine never sees a stale sweep flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_ready <= 1'b0;
    end else begin
      mon_ready <= sweep_done & bank_rst_n;
    end
  end

endmodule
