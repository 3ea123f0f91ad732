// Function unit bench

`timescale 1ns/1ps

module tb_function_unit;
  import bgu_compute_pkg::*;

  localparam int MAX_TERMS = 8192;
  localparam real HALF_PERIOD = 0.46875;

  logic clk = 1'b0;
  logic rst_n;
  logic run;
  logic [2:0] start_next;
  fu_input_t entry;
  bond_coef_t bond_coef;
  logic [31:0] bond_energy;
  angle_coef_t angle_coef;
  logic [31:0] angle_energy;
  dihedral_coef_t dihedral_coef;
  logic signed [31:0] dihedral_energy;

  always #(HALF_PERIOD) clk = ~clk;

  bgu_function_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .run(run),
    .start_next(start_next),
    .entry(entry),
    .bond_coef(bond_coef),
    .bond_energy(bond_energy),
    .angle_coef(angle_coef),
    .angle_energy(angle_energy),
    .dihedral_coef(dihedral_coef),
    .dihedral_energy(dihedral_energy)
  );

  logic [179:0] inputs [MAX_TERMS];
  logic [107:0] expected [MAX_TERMS];
  int count;
  int errors;
  int checked;
  int hold_percent;
  int gap_percent;
  longint now;
  int started [$];
  longint start_time [$];

  function automatic int coef_offset(input logic [1:0] term_type);
    case (term_type)
      TYPE_BOND: return BOND_COEF;
      TYPE_ANGLE: return ANGLE_COEF;
      default: return DIHEDRAL_COEF;
    endcase
  endfunction

  function automatic logic [73:0] coef_of(input logic [1:0] term_type);
    case (term_type)
      TYPE_BOND: return 74'(bond_coef);
      TYPE_ANGLE: return 74'(angle_coef);
      default: return 74'(dihedral_coef);
    endcase
  endfunction

  function automatic logic [31:0] energy_of(input logic [1:0] term_type);
    case (term_type)
      TYPE_BOND: return bond_energy;
      TYPE_ANGLE: return angle_energy;
      default: return dihedral_energy;
    endcase
  endfunction

  // Check a term's outputs at the first and last cycle that they must hold
  task automatic check(input int term, input longint offset);
    logic [1:0] term_type;
    int coef_at;
    term_type = expected[term][107:106];
    coef_at = coef_offset(term_type);
    if ((offset == coef_at || offset == coef_at + 2) && coef_of(term_type) !== expected[term][105:32]) begin
      errors++;
      $display("ERROR term %0d (type %0d) offset %0d: coefficients %h, model %h", term, term_type, offset,
               coef_of(term_type), expected[term][105:32]);
    end
    if ((offset == coef_at + 2 || offset == coef_at + 4) && energy_of(term_type) !== expected[term][31:0]) begin
      errors++;
      $display("ERROR term %0d (type %0d) offset %0d: energy %h, model %h", term, term_type, offset,
               energy_of(term_type), expected[term][31:0]);
    end
  endtask

  initial begin
    string dir;
    int handle;
    int next;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "give +vectors=DIR");
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    handle = $fopen({dir, "/count.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", count) != 1) begin
      $fatal(1, "no count.txt in %s", dir);
    end
    $fclose(handle);
    if (count > MAX_TERMS) begin
      count = MAX_TERMS;
    end
    $readmemh({dir, "/fu_inputs.hex"}, inputs);
    $readmemh({dir, "/fu_expected.hex"}, expected);
    $display("function unit bench: %0d terms, hold %0d%%, gap %0d%%", count, hold_percent, gap_percent);

    errors = 0;
    checked = 0;
    now = 0;
    next = 0;
    rst_n = 1'b0;
    run = 1'b1;
    start_next = '0;
    entry = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Time counts run cycles only; a term enters in the first phase of the three-cycle count, and its entry
    // is loaded at the edge before that cycle
    while (next < count || started.size() > 0) begin
      int pending;
      run = hold_percent == 0 || $urandom_range(99) >= hold_percent;
      start_next = '0;
      pending = -1;
      if (run && (now + 1) % 3 == 0 && next < count && $urandom_range(99) >= gap_percent) begin
        pending = next;
        start_next = 3'b001 << inputs[next][176:175];
        started.push_back(next);
        start_time.push_back(now + 1);
        next++;
      end
      #(HALF_PERIOD);
      if (run) begin
        for (int index = 0; index < started.size(); index++) begin
          check(started[index], now - start_time[index]);
        end
        while (started.size() > 0 && now - start_time[0] >= coef_offset(expected[started[0]][107:106]) + 4) begin
          void'(started.pop_front());
          void'(start_time.pop_front());
          checked++;
        end
      end
      @(posedge clk);
      #0.1;
      if (pending >= 0) begin
        entry = fu_input_t'(inputs[pending][176:0]);
      end
      if (run) begin
        now++;
      end
      if (errors > 10) begin
        break;
      end
    end

    $display("function unit bench: %0d terms checked, %0d errors", checked, errors);
    if (errors == 0 && checked == count) begin
      $display("PASS tb_function_unit");
    end else begin
      $display("FAIL tb_function_unit");
    end
    $finish;
  end

endmodule
