// Core registers
module bgu_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic held_write,
  input  logic [13:0] held_address,
  input  logic [31:0] held_wdata,
  input  logic notice,
  input  logic access,
  output logic [31:0] read_value,

  output logic param_notice,
  output logic param_stage,
  output logic param_access,
  output logic [7:0] param_entry,
  input  logic [63:0] param_rdata,

  input  logic [1:0] phase,
  input  logic positions_loaded,
  input  logic [1:0] holds_records,
  input  logic drain_done,
  input  logic [31:0] terms_retired,
  input  logic [31:0] step_cycles,
  input  logic [3:0][63:0] mon_latency,
  input  logic [2:0] error_set,

  output logic [10:0] atom_count,
  output logic [31:0] box_x,
  output logic [31:0] box_y,
  output logic [31:0] box_z,
  output logic mon_clear
);
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_STATUS = 14'h0001;
  localparam logic [13:0] WORD_ATOM_COUNT = 14'h0002;
  localparam logic [13:0] WORD_BOX_X = 14'h0003;
  localparam logic [13:0] WORD_BOX_Y = 14'h0004;
  localparam logic [13:0] WORD_BOX_Z = 14'h0005;
  localparam logic [13:0] WORD_ERROR = 14'h0006;
  localparam logic [13:0] WORD_TERMS_RETIRED = 14'h0007;
  localparam logic [13:0] WORD_STEP_CYCLES = 14'h0008;
  localparam logic [13:0] WORD_CONTROL = 14'h0009;

  logic is_latency;
  logic is_param;
  logic is_param_high;
  logic table_use;
  logic write_now;
  logic count_valid;
  logic [2:0] error;
  logic [2:0] error_clear;
  logic [15:0] latency_field;

  // Decode the held address
  assign is_latency = held_address[13:4] == 10'h004;
  assign is_param = held_address[13:9] == 5'b00010;
  assign is_param_high = held_address[0];
  assign param_entry = held_address[8:1];
  assign write_now = access & held_write;

  // A PARAM_LO write only loads the staging register. Every other parameter
  // access uses the table and stalls the streamer.
  assign table_use = is_param & ~(held_write & ~is_param_high);
  assign param_notice = notice & table_use;
  assign param_access = access & table_use;
  assign param_stage = write_now & is_param & ~is_param_high;

  // Settings
  assign count_valid = (held_wdata != 32'd0) & (held_wdata <= 32'd1024);

  bgu_gated_register #(.WIDTH(11), .RESET_VALUE(11'h400)) u_atom_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_now & (held_address == WORD_ATOM_COUNT) & count_valid),
    .d(held_wdata[10:0]),
    .q(atom_count)
  );

  bgu_gated_register #(.WIDTH(32), .RESET_VALUE(32'h0040_0000)) u_box_x (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_now & (held_address == WORD_BOX_X)),
    .d(held_wdata),
    .q(box_x)
  );

  bgu_gated_register #(.WIDTH(32), .RESET_VALUE(32'h0040_0000)) u_box_y (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_now & (held_address == WORD_BOX_Y)),
    .d(held_wdata),
    .q(box_y)
  );

  bgu_gated_register #(.WIDTH(32), .RESET_VALUE(32'h0040_0000)) u_box_z (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_now & (held_address == WORD_BOX_Z)),
    .d(held_wdata),
    .q(box_z)
  );

  // Keep errors until cleared, with a new event winning over a clear in the same cycle
  assign error_clear = (write_now & (held_address == WORD_ERROR)) ? held_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 3'b000;
      mon_clear <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      mon_clear <= write_now & (held_address == WORD_CONTROL) & held_wdata[0];
    end
  end

  // Read data, sampled by the core port in the cycle after the access
  assign latency_field = mon_latency[held_address[3:2]][16 * held_address[1:0] +: 16];

  always_comb begin
    read_value = 32'd0;
    if (is_param) begin
      read_value = is_param_high ? param_rdata[63:32] : param_rdata[31:0];
    end else if (is_latency) begin
      read_value = {16'd0, latency_field};
    end else begin
      case (held_address)
        WORD_ID: read_value = 32'h4247_0001;
        WORD_STATUS: read_value = {25'd0, drain_done, holds_records, 1'b0, positions_loaded, phase};
        WORD_ATOM_COUNT: read_value = {21'd0, atom_count};
        WORD_BOX_X: read_value = box_x;
        WORD_BOX_Y: read_value = box_y;
        WORD_BOX_Z: read_value = box_z;
        WORD_ERROR: read_value = {29'd0, error};
        WORD_TERMS_RETIRED: read_value = terms_retired;
        WORD_STEP_CYCLES: read_value = step_cycles;
        default: read_value = 32'd0;
      endcase
    end
  end
endmodule
