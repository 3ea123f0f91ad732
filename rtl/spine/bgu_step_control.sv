// Step phase control
module bgu_step_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic run_next,

  input  logic last_atom_loaded,
  input  logic at_step_end,
  input  logic [3:0] lane_idle,
  input  logic [3:0] lane_retired,
  input  logic drain_finished,

  input  logic [10:0] atom_count_setting,
  input  logic [31:0] box_x_setting,
  input  logic [31:0] box_y_setting,
  input  logic [31:0] box_z_setting,

  output logic [1:0] phase,
  output logic positions_loaded,
  output logic drain_done,
  output logic compute,
  output logic load_open,
  output logic finish_step,

  output logic [10:0] ctl_atom_count,
  output logic [31:0] ctl_box_x,
  output logic [31:0] ctl_box_y,
  output logic [31:0] ctl_box_z,
  output logic ctl_drain_start,

  output logic [31:0] terms_retired,
  output logic [31:0] step_cycles
);
  localparam logic [1:0] PHASE_LOAD = 2'd0;
  localparam logic [1:0] PHASE_COMPUTE = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  logic start_step;
  logic all_idle;
  logic [1:0] idle_cycles;
  logic [31:0] compute_cycles;
  logic [2:0] retired_now;
  logic compute_next;
  logic positions_loaded_next;

  assign compute = phase == PHASE_COMPUTE;
  assign start_step = (phase == PHASE_LOAD) & positions_loaded & run;
  assign all_idle = lane_idle == 4'b1111;

  // End COMPUTE on the fourth cycle in a row that finds the streamer at the
  // end-of-step record and every lane idle. A lane turns idle at the edge that
  // moves its last scatter into the bank scatter port register (edge S). The
  // bank writes that update into its accumulator at edge S+2. The earliest
  // end is at edge S+4 and the drain start pulse reaches the bank at edge S+5,
  // so the drain never reads a row before its last update is written, even
  // with idle reported a cycle late.
  assign finish_step = compute & at_step_end & all_idle & (idle_cycles == 2'd3);

  // Open the atom input from a register, for the port's budget
  assign compute_next = start_step | (compute & ~finish_step);
  assign positions_loaded_next = last_atom_loaded | (positions_loaded & ~finish_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_LOAD;
      positions_loaded <= 1'b0;
      load_open <= 1'b0;
      drain_done <= 1'b1;
      ctl_drain_start <= 1'b0;
      idle_cycles <= 2'd0;
    end else begin
      ctl_drain_start <= finish_step;

      // Step through the phases
      if (start_step) begin
        phase <= PHASE_COMPUTE;
      end else if (finish_step) begin
        phase <= PHASE_DRAIN;
        drain_done <= 1'b0;
      end else if (drain_finished) begin
        phase <= PHASE_LOAD;
        drain_done <= 1'b1;
      end

      // Hold the positions from the last atom until COMPUTE ends
      positions_loaded <= positions_loaded_next;
      load_open <= ~positions_loaded_next & ~compute_next & run_next;

      // Count idle cycles at the end of the step
      if (compute && at_step_end && all_idle && !finish_step) idle_cycles <= idle_cycles + 2'd1;
      else idle_cycles <= 2'd0;
    end
  end

  // Copy the step's settings as COMPUTE starts
  bgu_gated_register #(.WIDTH(107), .RESET_VALUE({11'h400, 32'h0040_0000, 32'h0040_0000, 32'h0040_0000})) u_settings (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start_step),
    .d({atom_count_setting, box_x_setting, box_y_setting, box_z_setting}),
    .q({ctl_atom_count, ctl_box_x, ctl_box_y, ctl_box_z})
  );

  // Count COMPUTE cycles and keep the figure of the last complete phase
  bgu_gated_register #(.WIDTH(32)) u_compute_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start_step | compute),
    .d(start_step ? 32'd0 : compute_cycles + 32'd1),
    .q(compute_cycles)
  );

  bgu_gated_register #(.WIDTH(32)) u_step_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(finish_step),
    .d(compute_cycles + 32'd1),
    .q(step_cycles)
  );

  // Count retired terms since COMPUTE started
  assign retired_now = {2'b00, lane_retired[0]} + {2'b00, lane_retired[1]} + {2'b00, lane_retired[2]} + {2'b00, lane_retired[3]};

  bgu_gated_register #(.WIDTH(32)) u_terms_retired (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start_step | (lane_retired != 4'b0000)),
    .d(start_step ? 32'd0 : terms_retired + {29'd0, retired_now}),
    .q(terms_retired)
  );
endmodule
