// Atom input
module bgu_atom_input (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic load_open,

  input  logic atom_valid,
  output logic atom_ready,
  // Reserved bits 126:106 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] atom_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic last_atom_loaded,
  output logic [3:0] bank_load_valid,
  output logic [7:0] bank_load_index,
  output logic [95:0] bank_load_data
);
  logic accept;
  logic load_valid;
  logic [1:0] load_bank;

  assign atom_ready = load_open & port_enable;
  assign accept = atom_valid & atom_ready;
  assign last_atom_loaded = accept & atom_data[127];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_bank <= 2'd0;
    end else begin
      load_valid <= accept;
      if (accept) load_bank <= atom_data[97:96];
    end
  end

  // Register the accepted position and its local index
  bgu_gated_register #(.WIDTH(104), .RESETTABLE(1'b0)) u_load_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(accept),
    .d({atom_data[105:98], atom_data[95:0]}),
    .q({bank_load_index, bank_load_data})
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_load_valid[bank] = load_valid & (load_bank == 2'(bank));
  end
endmodule
