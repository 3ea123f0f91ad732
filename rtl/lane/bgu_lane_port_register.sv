// Crossbar port register

module bgu_lane_port_register #(
  parameter int WIDTH    = 10,
  parameter int BANK_BIT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       next_turn_bank,
  input  logic             candidate_valid,
  input  logic             candidate_turn,
  input  logic [WIDTH-1:0] candidate_data,
  input  logic             grant,
  output logic             port_valid,
  output logic             port_turn,
  output logic [WIDTH-1:0] port_data,
  output logic             granted,
  output logic             loaded
);

  // The grant arrives late from the far side of the spine. It is the last
  // select in front of the register and sets the granted flop, and all
  // bookkeeping works from that flop one cycle later. What the register
  // takes without a grant is prepared from registered signals. A clock gate
  // is not used because its enable would see the same late arrival.
  logic             hold_valid;
  logic             hold_turn;
  logic [WIDTH-1:0] hold_data;
  logic             previous_valid;

  assign hold_valid = port_valid | candidate_valid;
  assign hold_data  = port_valid ? port_data : candidate_data;
  assign hold_turn  = port_valid ? port_data[BANK_BIT +: 2] == next_turn_bank : candidate_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid     <= 1'b0;
      port_turn      <= 1'b0;
      granted        <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      port_valid     <= grant ? candidate_valid : hold_valid;
      port_turn      <= grant ? candidate_turn : hold_turn;
      granted        <= grant & port_valid;
      previous_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= grant ? candidate_data : hold_data;
  end

  // The register took the candidate at the last edge
  assign loaded = granted | ~previous_valid;

  hold_without_grant : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    port_valid && !grant |=> port_valid && $stable(port_data)
  );

  turn_only_when_valid : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    port_turn |-> port_valid
  );

endmodule
