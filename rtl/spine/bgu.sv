// Verdigris-BGU top
module bgu (
  input  logic clk,
  input  logic rst_n,
  input  logic term_valid,
  output logic term_ready,
  input  logic [63:0] term_data,
  input  logic atom_valid,
  output logic atom_ready,
  input  logic [127:0] atom_data,
  output logic force_valid,
  input  logic force_ready,
  output logic [127:0] force_data,
  output logic force_last,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);
  // Partition-facing signals, indexed by instance
  logic bank_rst_n;
  logic [10:0] ctl_atom_count;
  logic [31:0] ctl_box_x;
  logic [31:0] ctl_box_y;
  logic [31:0] ctl_box_z;
  logic ctl_drain_start;
  logic ctl_mon_clear;
  logic [3:0] lane_term_valid;
  logic [3:0] lane_term_ready;
  logic [89:0] lane_term_data;
  logic [3:0] lane_req_valid;
  logic [3:0][9:0] lane_req_atom;
  logic [3:0] lane_req_turn;
  logic [3:0] lane_req_grant;
  logic [3:0] lane_rsp_valid;
  logic [3:0][95:0] lane_rsp_data;
  logic [3:0] lane_sct_valid;
  logic [3:0][9:0] lane_sct_atom;
  logic [3:0][127:0] lane_sct_data;
  logic [3:0] lane_sct_turn;
  logic [3:0] lane_sct_grant;
  logic [3:0] bank_req_valid;
  logic [3:0][7:0] bank_req_index;
  logic [3:0] bank_rsp_valid;
  logic [3:0][95:0] bank_rsp_data;
  logic [3:0] bank_sct_valid;
  logic [3:0][7:0] bank_sct_index;
  logic [3:0][127:0] bank_sct_data;
  logic [3:0] bank_load_valid;
  logic [7:0] bank_load_index;
  logic [95:0] bank_load_data;
  logic [3:0] bank_drain_valid;
  logic [3:0] bank_drain_ready;
  logic [3:0][127:0] bank_drain_data;
  logic [3:0][63:0] mon_latency;
  logic [3:0] mon_idle;
  logic [3:0] mon_retired;
  logic [3:0] mon_range;
  logic [3:0] mon_ready;

  bgu_spine u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .term_valid(term_valid),
    .term_ready(term_ready),
    .term_data(term_data),
    .atom_valid(atom_valid),
    .atom_ready(atom_ready),
    .atom_data(atom_data),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data(force_data),
    .force_last(force_last),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .bank_rst_n(bank_rst_n),
    .ctl_atom_count(ctl_atom_count),
    .ctl_box_x(ctl_box_x),
    .ctl_box_y(ctl_box_y),
    .ctl_box_z(ctl_box_z),
    .ctl_drain_start(ctl_drain_start),
    .ctl_mon_clear(ctl_mon_clear),
    .lane_term_valid(lane_term_valid),
    .lane_term_ready(lane_term_ready),
    .lane_term_data(lane_term_data),
    .lane_req_valid(lane_req_valid),
    .lane_req_atom(lane_req_atom),
    .lane_req_turn(lane_req_turn),
    .lane_req_grant(lane_req_grant),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_data(lane_rsp_data),
    .lane_sct_valid(lane_sct_valid),
    .lane_sct_atom(lane_sct_atom),
    .lane_sct_data(lane_sct_data),
    .lane_sct_turn(lane_sct_turn),
    .lane_sct_grant(lane_sct_grant),
    .bank_req_valid(bank_req_valid),
    .bank_req_index(bank_req_index),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data(bank_rsp_data),
    .bank_sct_valid(bank_sct_valid),
    .bank_sct_index(bank_sct_index),
    .bank_sct_data(bank_sct_data),
    .bank_load_valid(bank_load_valid),
    .bank_load_index(bank_load_index),
    .bank_load_data(bank_load_data),
    .bank_drain_valid(bank_drain_valid),
    .bank_drain_ready(bank_drain_ready),
    .bank_drain_data(bank_drain_data),
    .mon_latency(mon_latency),
    .mon_idle(mon_idle),
    .mon_retired(mon_retired),
    .mon_range(mon_range),
    .mon_ready(mon_ready)
  );

  // Partitions, whose scan chains the flow extends through the spine flops
  bgu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .ctl_lane_id(2'd0),
    .ctl_box_x(ctl_box_x),
    .ctl_box_y(ctl_box_y),
    .ctl_box_z(ctl_box_z),
    .ctl_atom_count(ctl_atom_count),
    .ctl_drain_start(ctl_drain_start),
    .ctl_mon_clear(ctl_mon_clear),
    .lane_term_valid(lane_term_valid[0]),
    .lane_term_ready(lane_term_ready[0]),
    .lane_term_data(lane_term_data),
    .lane_req_valid(lane_req_valid[0]),
    .lane_req_atom(lane_req_atom[0]),
    .lane_req_turn(lane_req_turn[0]),
    .lane_req_grant(lane_req_grant[0]),
    .lane_rsp_valid(lane_rsp_valid[0]),
    .lane_rsp_data(lane_rsp_data[0]),
    .lane_sct_valid(lane_sct_valid[0]),
    .lane_sct_atom(lane_sct_atom[0]),
    .lane_sct_data(lane_sct_data[0]),
    .lane_sct_turn(lane_sct_turn[0]),
    .lane_sct_grant(lane_sct_grant[0]),
    .bank_req_valid(bank_req_valid[0]),
    .bank_req_index(bank_req_index[0]),
    .bank_rsp_valid(bank_rsp_valid[0]),
    .bank_rsp_data(bank_rsp_data[0]),
    .bank_sct_valid(bank_sct_valid[0]),
    .bank_sct_index(bank_sct_index[0]),
    .bank_sct_data(bank_sct_data[0]),
    .bank_load_valid(bank_load_valid[0]),
    .bank_load_index(bank_load_index),
    .bank_load_data(bank_load_data),
    .bank_drain_valid(bank_drain_valid[0]),
    .bank_drain_ready(bank_drain_ready[0]),
    .bank_drain_data(bank_drain_data[0]),
    .mon_latency(mon_latency[0]),
    .mon_idle(mon_idle[0]),
    .mon_retired(mon_retired[0]),
    .mon_range(mon_range[0]),
    .mon_ready(mon_ready[0])
  );

  bgu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .ctl_lane_id(2'd1),
    .ctl_box_x(ctl_box_x),
    .ctl_box_y(ctl_box_y),
    .ctl_box_z(ctl_box_z),
    .ctl_atom_count(ctl_atom_count),
    .ctl_drain_start(ctl_drain_start),
    .ctl_mon_clear(ctl_mon_clear),
    .lane_term_valid(lane_term_valid[1]),
    .lane_term_ready(lane_term_ready[1]),
    .lane_term_data(lane_term_data),
    .lane_req_valid(lane_req_valid[1]),
    .lane_req_atom(lane_req_atom[1]),
    .lane_req_turn(lane_req_turn[1]),
    .lane_req_grant(lane_req_grant[1]),
    .lane_rsp_valid(lane_rsp_valid[1]),
    .lane_rsp_data(lane_rsp_data[1]),
    .lane_sct_valid(lane_sct_valid[1]),
    .lane_sct_atom(lane_sct_atom[1]),
    .lane_sct_data(lane_sct_data[1]),
    .lane_sct_turn(lane_sct_turn[1]),
    .lane_sct_grant(lane_sct_grant[1]),
    .bank_req_valid(bank_req_valid[1]),
    .bank_req_index(bank_req_index[1]),
    .bank_rsp_valid(bank_rsp_valid[1]),
    .bank_rsp_data(bank_rsp_data[1]),
    .bank_sct_valid(bank_sct_valid[1]),
    .bank_sct_index(bank_sct_index[1]),
    .bank_sct_data(bank_sct_data[1]),
    .bank_load_valid(bank_load_valid[1]),
    .bank_load_index(bank_load_index),
    .bank_load_data(bank_load_data),
    .bank_drain_valid(bank_drain_valid[1]),
    .bank_drain_ready(bank_drain_ready[1]),
    .bank_drain_data(bank_drain_data[1]),
    .mon_latency(mon_latency[1]),
    .mon_idle(mon_idle[1]),
    .mon_retired(mon_retired[1]),
    .mon_range(mon_range[1]),
    .mon_ready(mon_ready[1])
  );

  bgu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .ctl_lane_id(2'd2),
    .ctl_box_x(ctl_box_x),
    .ctl_box_y(ctl_box_y),
    .ctl_box_z(ctl_box_z),
    .ctl_atom_count(ctl_atom_count),
    .ctl_drain_start(ctl_drain_start),
    .ctl_mon_clear(ctl_mon_clear),
    .lane_term_valid(lane_term_valid[2]),
    .lane_term_ready(lane_term_ready[2]),
    .lane_term_data(lane_term_data),
    .lane_req_valid(lane_req_valid[2]),
    .lane_req_atom(lane_req_atom[2]),
    .lane_req_turn(lane_req_turn[2]),
    .lane_req_grant(lane_req_grant[2]),
    .lane_rsp_valid(lane_rsp_valid[2]),
    .lane_rsp_data(lane_rsp_data[2]),
    .lane_sct_valid(lane_sct_valid[2]),
    .lane_sct_atom(lane_sct_atom[2]),
    .lane_sct_data(lane_sct_data[2]),
    .lane_sct_turn(lane_sct_turn[2]),
    .lane_sct_grant(lane_sct_grant[2]),
    .bank_req_valid(bank_req_valid[2]),
    .bank_req_index(bank_req_index[2]),
    .bank_rsp_valid(bank_rsp_valid[2]),
    .bank_rsp_data(bank_rsp_data[2]),
    .bank_sct_valid(bank_sct_valid[2]),
    .bank_sct_index(bank_sct_index[2]),
    .bank_sct_data(bank_sct_data[2]),
    .bank_load_valid(bank_load_valid[2]),
    .bank_load_index(bank_load_index),
    .bank_load_data(bank_load_data),
    .bank_drain_valid(bank_drain_valid[2]),
    .bank_drain_ready(bank_drain_ready[2]),
    .bank_drain_data(bank_drain_data[2]),
    .mon_latency(mon_latency[2]),
    .mon_idle(mon_idle[2]),
    .mon_retired(mon_retired[2]),
    .mon_range(mon_range[2]),
    .mon_ready(mon_ready[2])
  );

  bgu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .ctl_lane_id(2'd3),
    .ctl_box_x(ctl_box_x),
    .ctl_box_y(ctl_box_y),
    .ctl_box_z(ctl_box_z),
    .ctl_atom_count(ctl_atom_count),
    .ctl_drain_start(ctl_drain_start),
    .ctl_mon_clear(ctl_mon_clear),
    .lane_term_valid(lane_term_valid[3]),
    .lane_term_ready(lane_term_ready[3]),
    .lane_term_data(lane_term_data),
    .lane_req_valid(lane_req_valid[3]),
    .lane_req_atom(lane_req_atom[3]),
    .lane_req_turn(lane_req_turn[3]),
    .lane_req_grant(lane_req_grant[3]),
    .lane_rsp_valid(lane_rsp_valid[3]),
    .lane_rsp_data(lane_rsp_data[3]),
    .lane_sct_valid(lane_sct_valid[3]),
    .lane_sct_atom(lane_sct_atom[3]),
    .lane_sct_data(lane_sct_data[3]),
    .lane_sct_turn(lane_sct_turn[3]),
    .lane_sct_grant(lane_sct_grant[3]),
    .bank_req_valid(bank_req_valid[3]),
    .bank_req_index(bank_req_index[3]),
    .bank_rsp_valid(bank_rsp_valid[3]),
    .bank_rsp_data(bank_rsp_data[3]),
    .bank_sct_valid(bank_sct_valid[3]),
    .bank_sct_index(bank_sct_index[3]),
    .bank_sct_data(bank_sct_data[3]),
    .bank_load_valid(bank_load_valid[3]),
    .bank_load_index(bank_load_index),
    .bank_load_data(bank_load_data),
    .bank_drain_valid(bank_drain_valid[3]),
    .bank_drain_ready(bank_drain_ready[3]),
    .bank_drain_data(bank_drain_data[3]),
    .mon_latency(mon_latency[3]),
    .mon_idle(mon_idle[3]),
    .mon_retired(mon_retired[3]),
    .mon_range(mon_range[3]),
    .mon_ready(mon_ready[3])
  );
endmodule
