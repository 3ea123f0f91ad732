// Verdigris-BGU four-state reset check

`timescale 1ns/1ps

module bgu_xcheck_tb;

  localparam real CLK_PERIOD = 0.9375;
  localparam real CFG_PERIOD = 4.0;

  logic         clk;
  logic         rst_n;
  logic         term_valid;
  logic         term_ready;
  logic [63:0]  term_data;
  logic         atom_valid;
  logic         atom_ready;
  logic [127:0] atom_data;
  logic         force_valid;
  logic         force_ready;
  logic [127:0] force_data;
  logic         force_last;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bgu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .term_valid  (term_valid),
    .term_ready  (term_ready),
    .term_data   (term_data),
    .atom_valid  (atom_valid),
    .atom_ready  (atom_ready),
    .atom_data   (atom_data),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .force_last  (force_last),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int failures = 0;
  int core_low_edges = 0;
  int cfg_low_edges = 0;
  bit core_acted = 0;
  bit cfg_acted = 0;
  longint cycle = 0;
  int records = 0;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  task automatic fail(input string text);
    failures++;
    $display("XCHECK ERROR at %0t ps, cycle %0d: %s", $time, cycle, text);
    if (failures >= 10) begin
      finish_check();
    end
  endtask

  task automatic finish_check();
    $display("xcheck: %0d cycles, %0d force records, %0d failures", cycle, records, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("a control output was unknown after reset");
    end
    $finish;
  endtask

  // Core outputs from the third edge of the reset on
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      core_low_edges++;
    end
    if (core_low_edges >= 3) begin
      core_acted = 1'b1;
    end
    if (core_acted) begin
      if ($isunknown(term_ready)) fail("term_ready is unknown");
      if ($isunknown(atom_ready)) fail("atom_ready is unknown");
      if ($isunknown(force_valid)) fail("force_valid is unknown");
      if ($isunknown(force_last)) fail("force_last is unknown");
      if (force_valid === 1'b1 && $isunknown(force_data)) fail("force_data is unknown while force_valid is 1");
      if (force_valid === 1'b1 && force_ready === 1'b1) records++;
    end
  end

  // Register port outputs likewise
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_low_edges++;
    end
    if (cfg_low_edges >= 3) begin
      cfg_acted = 1'b1;
    end
    if (cfg_acted && $isunknown(cfg_ack)) fail("cfg_ack is unknown");
  end

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("no cfg_ack for address %h", addr));
    end
    rdata = cfg_rdata;
    if (!we && $isunknown(rdata)) begin
      fail($sformatf("cfg_rdata of address %h is unknown", addr));
    end
    cfg_req <= 1'b0;
  endtask

  task automatic send_term(input logic [63:0] record);
    @(posedge clk);
    term_valid <= 1'b1;
    term_data <= record;
    do @(posedge clk); while (term_ready !== 1'b1);
    term_valid <= 1'b0;
  endtask

  task automatic send_atom(input int index, input logic [95:0] position, input bit last);
    @(posedge clk);
    atom_valid <= 1'b1;
    atom_data <= {last, 21'h0, 10'(index), position};
    do @(posedge clk); while (atom_ready !== 1'b1);
    atom_valid <= 1'b0;
  endtask

  function automatic logic [63:0] term(input int ttype, input int a, input int b, input int c, input int d, input int entry);
    return {13'h0, 8'(entry), 3'(ttype), 10'(d), 10'(c), 10'(b), 10'(a)};
  endfunction

  initial begin
    logic [31:0] value;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    term_valid = 1'b0;
    term_data = '0;
    atom_valid = 1'b0;
    atom_data = '0;
    force_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("xcheck: the design starts from unknown state");

    // Apply both resets
    #(10 * CFG_PERIOD);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    $display("xcheck: out of reset at cycle %0d", cycle);

    // Parameters and registers
    cfg_access(1'b0, 16'h0000, 32'h0, value);
    cfg_access(1'b0, 16'h0004, 32'h0, value);
    cfg_access(1'b1, 16'h1008, 32'h1800_1400, value);
    cfg_access(1'b1, 16'h100C, 32'h0, value);
    cfg_access(1'b1, 16'h1050, 32'h4700_0C80, value);
    cfg_access(1'b1, 16'h1054, 32'h0, value);
    cfg_access(1'b1, 16'h10A0, 32'hFF00_0100, value);
    cfg_access(1'b1, 16'h10A4, 32'h0000_0080, value);
    cfg_access(1'b1, 16'h0008, 32'd8, value);
    cfg_access(1'b0, 16'h1008, 32'h0, value);

    // A short step: eight atoms in a zigzag, a bond, an angle and a dihedral
    $display("xcheck: a short step of eight atoms");
    fork
      begin
        send_term(term(0, 0, 1, 0, 0, 1));
        send_term(term(1, 0, 1, 2, 0, 10));
        send_term(term(2, 0, 1, 2, 3, 20));
        send_term(term(2, 4, 5, 6, 7, 20));
        send_term(term(0, 6, 7, 0, 0, 1));
        send_term(term(7, 0, 0, 0, 0, 0));
      end
      begin
        for (int atom = 0; atom < 8; atom++) begin
          send_atom(atom, {32'h0020_0000 + 32'(atom[0] * 32'h0001_0000), 32'h0020_0000 + 32'(atom * 32'h0000_C000),
                           32'h0020_0000 + 32'(atom * 32'h0001_2000)}, atom == 7);
        end
      end
    join

    // Drain with the sink stalling every other cycle
    fork
      begin
        for (int turn = 0; turn < 2000 && records < 8; turn++) begin
          @(posedge clk);
          force_ready <= turn[0];
        end
      end
    join
    force_ready <= 1'b0;
    if (records != 8) begin
      fail($sformatf("%0d of 8 force records drained", records));
    end
    cfg_access(1'b0, 16'h001C, 32'h0, value);
    cfg_access(1'b0, 16'h0018, 32'h0, value);
    repeat (20) @(posedge clk);
    finish_check();
  end

endmodule
