// Spine logic of the top
module bgu_spine (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_en,
  input  logic test_mode,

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

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic bank_rst_n,
  output logic [10:0] ctl_atom_count,
  output logic [31:0] ctl_box_x,
  output logic [31:0] ctl_box_y,
  output logic [31:0] ctl_box_z,
  output logic ctl_drain_start,
  output logic ctl_mon_clear,

  output logic [3:0] lane_term_valid,
  input  logic [3:0] lane_term_ready,
  output logic [89:0] lane_term_data,
  input  logic [3:0] lane_req_valid,
  input  logic [3:0][9:0] lane_req_atom,
  input  logic [3:0] lane_req_turn,
  output logic [3:0] lane_req_grant,
  output logic [3:0] lane_rsp_valid,
  output logic [3:0][95:0] lane_rsp_data,
  input  logic [3:0] lane_sct_valid,
  input  logic [3:0][9:0] lane_sct_atom,
  input  logic [3:0][127:0] lane_sct_data,
  input  logic [3:0] lane_sct_turn,
  output logic [3:0] lane_sct_grant,

  output logic [3:0] bank_req_valid,
  output logic [3:0][7:0] bank_req_index,
  input  logic [3:0] bank_rsp_valid,
  input  logic [3:0][95:0] bank_rsp_data,
  output logic [3:0] bank_sct_valid,
  output logic [3:0][7:0] bank_sct_index,
  output logic [3:0][127:0] bank_sct_data,
  output logic [3:0] bank_load_valid,
  output logic [7:0] bank_load_index,
  output logic [95:0] bank_load_data,
  input  logic [3:0] bank_drain_valid,
  output logic [3:0] bank_drain_ready,
  input  logic [3:0][127:0] bank_drain_data,

  input  logic [3:0][63:0] mon_latency,
  input  logic [3:0] mon_idle,
  input  logic [3:0] mon_retired,
  input  logic [3:0] mon_range,
  input  logic [3:0] mon_ready
);
  // Resets
  logic core_rst_n;
  logic port_enable;
  logic run;
  logic run_next;
  logic core_up;
  logic cfg_rst_sync_n;

  // Step state
  logic [1:0] phase;
  logic positions_loaded;
  logic drain_done;
  logic compute;
  logic load_open;
  logic finish_step;
  logic last_atom_loaded;
  logic drain_finished;
  logic [31:0] terms_retired;
  logic [31:0] step_cycles;

  // Term store to streamer
  logic [1:0] readable;
  logic [1:0] ends_step;
  logic [1:0][7:0] last_address;
  logic read_enable;
  logic read_buffer;
  logic [7:0] read_address;
  logic [63:0] read_data;
  logic release_enable;
  logic release_buffer;
  logic [1:0] holds_records;
  logic at_step_end;
  logic drop_index_range;
  logic drop_unknown_type;

  // Parameter table
  logic stream_param_read;
  logic [7:0] stream_param_entry;
  logic [63:0] param_rdata;
  logic param_notice;
  logic param_stage;
  logic param_access;
  logic [7:0] param_entry;

  // Register port
  logic request_level;
  logic acknowledge_level;
  logic held_write;
  logic [13:0] held_address;
  logic [31:0] held_wdata;
  logic port_notice;
  logic port_access;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  // Settings
  logic [10:0] atom_count;
  logic [31:0] box_x;
  logic [31:0] box_y;
  logic [31:0] box_z;

  bgu_reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .bank_ready(mon_ready),
    .core_rst_n(core_rst_n),
    .core_rst_sync_n(port_enable),
    .run(run),
    .run_next(run_next),
    .core_up(core_up),
    .cfg_rst_sync_n(cfg_rst_sync_n)
  );

  assign bank_rst_n = core_rst_n;

  bgu_term_store u_term_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .run_next(run_next),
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

  bgu_term_streamer u_term_streamer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .compute(compute & run),
    .atom_count(ctl_atom_count),
    .port_notice(param_notice),
    .finish_step(finish_step),
    .readable(readable),
    .ends_step(ends_step),
    .last_address(last_address),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_address(read_address),
    .read_data(read_data),
    .release_enable(release_enable),
    .release_buffer(release_buffer),
    .param_read(stream_param_read),
    .param_entry(stream_param_entry),
    .param_data(param_rdata),
    .lane_term_valid(lane_term_valid),
    .lane_term_ready(lane_term_ready),
    .lane_term_data(lane_term_data),
    .at_step_end(at_step_end),
    .drop_index_range(drop_index_range),
    .drop_unknown_type(drop_unknown_type)
  );

  bgu_param_table u_param_table (
    .clk(clk),
    .scan_en(scan_en),
    .stream_read(stream_param_read),
    .stream_entry(stream_param_entry),
    .port_stage(param_stage),
    .port_access(param_access),
    .port_write(held_write),
    .port_entry(param_entry),
    .port_wdata(held_wdata),
    .rdata(param_rdata)
  );

  bgu_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .bank_sct_data(bank_sct_data)
  );

  bgu_atom_input u_atom_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .load_open(load_open),
    .atom_valid(atom_valid),
    .atom_ready(atom_ready),
    .atom_data(atom_data),
    .last_atom_loaded(last_atom_loaded),
    .bank_load_valid(bank_load_valid),
    .bank_load_index(bank_load_index),
    .bank_load_data(bank_load_data)
  );

  bgu_force_output u_force_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .drain_start(ctl_drain_start),
    .atom_count(ctl_atom_count),
    .bank_drain_valid(bank_drain_valid),
    .bank_drain_ready(bank_drain_ready),
    .bank_drain_data(bank_drain_data),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data(force_data),
    .force_last(force_last),
    .drain_finished(drain_finished)
  );

  bgu_step_control u_step_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .run(run),
    .run_next(run_next),
    .last_atom_loaded(last_atom_loaded),
    .at_step_end(at_step_end),
    .lane_idle(mon_idle),
    .lane_retired(mon_retired),
    .drain_finished(drain_finished),
    .atom_count_setting(atom_count),
    .box_x_setting(box_x),
    .box_y_setting(box_y),
    .box_z_setting(box_z),
    .phase(phase),
    .positions_loaded(positions_loaded),
    .drain_done(drain_done),
    .compute(compute),
    .load_open(load_open),
    .finish_step(finish_step),
    .ctl_atom_count(ctl_atom_count),
    .ctl_box_x(ctl_box_x),
    .ctl_box_y(ctl_box_y),
    .ctl_box_z(ctl_box_z),
    .ctl_drain_start(ctl_drain_start),
    .terms_retired(terms_retired),
    .step_cycles(step_cycles)
  );

  bgu_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_up(core_up),
    .request_level(request_level),
    .acknowledge_level(acknowledge_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_wdata(held_wdata),
    .core_read_hold(read_hold)
  );

  bgu_core_port u_core_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .run(run),
    .request_level(request_level),
    .acknowledge_level(acknowledge_level),
    .notice(port_notice),
    .access(port_access),
    .read_value(read_value),
    .read_hold(read_hold)
  );

  bgu_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .held_write(held_write),
    .held_address(held_address),
    .held_wdata(held_wdata),
    .notice(port_notice),
    .access(port_access),
    .read_value(read_value),
    .param_notice(param_notice),
    .param_stage(param_stage),
    .param_access(param_access),
    .param_entry(param_entry),
    .param_rdata(param_rdata),
    .phase(phase),
    .positions_loaded(positions_loaded),
    .holds_records(holds_records),
    .drain_done(drain_done),
    .terms_retired(terms_retired),
    .step_cycles(step_cycles),
    .mon_latency(mon_latency),
    .error_set({mon_range != 4'b0000, drop_unknown_type, drop_index_range}),
    .atom_count(atom_count),
    .box_x(box_x),
    .box_y(box_y),
    .box_z(box_z),
    .mon_clear(ctl_mon_clear)
  );
endmodule
