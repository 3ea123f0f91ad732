// Position cache

module bgu_position_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bank_req_valid,
  input  logic [7:0]  bank_req_index,
  output logic        bank_rsp_valid,
  output logic [95:0] bank_rsp_data,
  input  logic        bank_load_valid,
  input  logic [7:0]  bank_load_index,
  input  logic [95:0] bank_load_data
);

  logic         req_valid_q;
  logic [7:0]   req_index_q;
  logic         load_valid_q;
  logic [7:0]   load_index_q;
  logic [95:0]  load_data_q;
  logic         read_valid_q;
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 127:96 of a row are written as zero and never read
  logic [127:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         response_clk;

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      req_valid_q <= bank_req_valid;
      load_valid_q <= bank_load_valid;
    end
  end

  // Load the port data every cycle. These inputs arrive late from the spine,
  // so they get no load enable and no clock gate.
  always_ff @(posedge clk) begin
    req_index_q <= bank_req_index;
    load_index_q <= bank_load_index;
    load_data_q <= bank_load_data;
  end

  // Access the SRAM. A load and a gather in one cycle give the load, and the
  // gather gets no response.
  assign sram_ce = req_valid_q | load_valid_q;
  assign sram_addr = load_valid_q ? load_index_q : req_index_q;
  assign sram_wdata = {32'd0, load_data_q};

  bgu_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (load_valid_q),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Track the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      bank_rsp_valid <= 1'b0;
    end else begin
      read_valid_q <= req_valid_q & ~load_valid_q;
      bank_rsp_valid <= read_valid_q;
    end
  end

  // Register the response
  bgu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    bank_rsp_data <= sram_rdata[95:0];
  end

endmodule
