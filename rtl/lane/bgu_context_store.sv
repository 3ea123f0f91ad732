// Term context store

module bgu_context_store
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Displacements and parameters, written as the operands form
  input  logic operand_write,
  input  logic [3:0] operand_tag,
  input  vector_t operand [3],
  input  logic [47:0] param,

  // Narrowed dihedral normals m and n
  input  logic normal_write,
  input  logic [3:0] normal_tag,
  input  vector_t normal [2],

  // Reads
  input  logic [3:0] param_tag [2],
  output logic [47:0] param_read [2],
  input  logic [3:0] operand_tag_read [3],
  output vector_t operand_read [3][3],
  input  logic [3:0] normal_tag_read,
  output vector_t normal_read [2]
);

  vector_t operand_entry [16][3];
  logic [47:0] param_entry [16];
  vector_t normal_entry [16][2];

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic operand_clk;
    logic normal_clk;

    bgu_clock_gate u_operand_gate (
      .clk(clk),
      .enable(operand_write && operand_tag == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk(operand_clk)
    );

    bgu_clock_gate u_normal_gate (
      .clk(clk),
      .enable(normal_write && normal_tag == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk(normal_clk)
    );

    vector_t operand_q [3];
    logic [47:0] param_q;
    vector_t normal_q [2];

    always_ff @(posedge operand_clk) begin
      operand_q <= operand;
      param_q <= param;
    end

    always_ff @(posedge normal_clk) begin
      normal_q <= normal;
    end

    assign operand_entry[entry] = operand_q;
    assign param_entry[entry] = param_q;
    assign normal_entry[entry] = normal_q;
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      param_read[port] = param_entry[param_tag[port]];
    end
    for (int port = 0; port < 3; port++) begin
      operand_read[port] = operand_entry[operand_tag_read[port]];
    end
    normal_read = normal_entry[normal_tag_read];
  end

endmodule
