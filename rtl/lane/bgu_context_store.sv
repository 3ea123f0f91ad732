// Term context store

module bgu_context_store
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic run,

  // A new term: its tag and parameter record
  input  logic term_write,
  input  logic [SLOT_BITS-1:0] term_slot,
  input  logic [3:0] term_tag,
  input  logic [47:0] term_param,

  // Displacements as they are formed
  input  logic operand_write,
  input  logic [SLOT_BITS-1:0] operand_slot,
  input  logic [1:0] operand_index,
  input  vector_t operand,

  // Narrowed dihedral normals, in place of the parameter record
  input  logic normal_write,
  input  logic [SLOT_BITS-1:0] normal_slot,
  input  vector_t normal [2],

  // Reads: the first pass or the normals, and the last pass
  input  logic [SLOT_BITS-1:0] first_slot,
  output vector_t first_operand [3],
  output logic [95:0] first_aux,
  output logic [3:0] first_tag,
  input  logic [SLOT_BITS-1:0] last_slot,
  output vector_t last_operand [3],
  output logic [3:0] last_tag
);

  vector_t operand_entry [SLOTS][3];
  logic [95:0] aux_entry [SLOTS];
  logic [3:0] tag_entry [SLOTS];

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    logic term_selected;
    logic normal_selected;
    logic tag_clk;
    logic aux_clk;

    assign term_selected = term_write && term_slot == SLOT_BITS'(entry);
    assign normal_selected = normal_write && normal_slot == SLOT_BITS'(entry);

    bgu_clock_gate u_tag_gate (.clk(clk), .enable(run && term_selected), .test_enable(scan_en), .gated_clk(tag_clk));
    bgu_clock_gate u_aux_gate (
      .clk(clk), .enable(run && (term_selected || normal_selected)), .test_enable(scan_en), .gated_clk(aux_clk)
    );

    logic [3:0] tag_r;
    logic [95:0] aux_r;

    always_ff @(posedge tag_clk) begin
      tag_r <= term_tag;
    end

    // The record arrives with the term; the normals replace it after the first pass has read it
    always_ff @(posedge aux_clk) begin
      aux_r <= normal_selected ? {normal[1], normal[0]} : {48'd0, term_param};
    end

    assign tag_entry[entry] = tag_r;
    assign aux_entry[entry] = aux_r;

    for (genvar index = 0; index < 3; index++) begin : g_operand
      logic operand_clk;
      vector_t operand_r;

      bgu_clock_gate u_gate (
        .clk(clk), .enable(run && operand_write && operand_slot == SLOT_BITS'(entry) && operand_index == 2'(index)),
        .test_enable(scan_en), .gated_clk(operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        operand_r <= operand;
      end

      assign operand_entry[entry][index] = operand_r;
    end
  end

  // Slot numbers past the last slot are never read; they read slot 0 so that no read falls outside the store
  function automatic logic [SLOT_BITS-1:0] inside_store(input logic [SLOT_BITS-1:0] slot);
    return (int'(slot) < SLOTS) ? slot : '0;
  endfunction

  logic [SLOT_BITS-1:0] first_index;
  logic [SLOT_BITS-1:0] last_index;

  assign first_index = inside_store(first_slot);
  assign last_index = inside_store(last_slot);

  always_comb begin
    first_operand = operand_entry[first_index];
    first_aux = aux_entry[first_index];
    first_tag = tag_entry[first_index];
    last_operand = operand_entry[last_index];
    last_tag = tag_entry[last_index];
  end

endmodule
