// Force output
module bgu_force_output (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic drain_start,
  input  logic [10:0] atom_count,

  input  logic [3:0] bank_drain_valid,
  output logic [3:0] bank_drain_ready,
  input  logic [3:0][127:0] bank_drain_data,

  output logic force_valid,
  input  logic force_ready,
  output logic [127:0] force_data,
  output logic force_last,
  output logic drain_finished
);
  // Bank turns in atom order
  logic [3:0] turn;
  logic [10:0] remaining;
  logic take;
  logic [127:0] take_data;
  logic take_last;

  // Output register and skid register
  logic out_valid;
  logic out_last;
  logic skid_valid;
  logic skid_last;
  logic [127:0] skid_data;
  logic port_open;
  logic send;
  logic out_load;
  logic skid_load;
  logic skid_valid_next;
  logic [10:0] remaining_next;
  logic [3:0] turn_next;

  assign take = (bank_drain_valid & bank_drain_ready) != 4'b0000;
  assign take_last = remaining == 11'd1;

  always_comb begin
    take_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      take_data |= {128{turn[bank]}} & bank_drain_data[bank];
    end
  end

  // The port is open only while both views of the core reset are high: the
  // synchronizer output (port_enable) falls one edge before the re-timed reset
  // (rst_n) and rises one edge before it, so a record is offered and taken
  // only where both agree.
  assign port_open = port_enable & rst_n;
  assign send = out_valid & port_open & force_ready;

  // A taken record goes to the output register when it is free, else to the skid register
  assign out_load = (take & (~out_valid | send)) | (send & skid_valid);
  assign skid_load = take & out_valid & ~send;
  assign skid_valid_next = skid_load | (skid_valid & ~send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
        out_last <= skid_valid ? skid_last : take_last;
      end else if (send) begin
        out_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
      if (skid_load) skid_last <= take_last;
    end
  end

  bgu_gated_register #(.WIDTH(128), .RESETTABLE(1'b0)) u_out_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(out_load),
    .d(skid_valid ? skid_data : take_data),
    .q(force_data)
  );

  bgu_gated_register #(.WIDTH(128), .RESETTABLE(1'b0)) u_skid_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(skid_load),
    .d(take_data),
    .q(skid_data)
  );

  // Offer the next turn only while the skid register will be free
  assign remaining_next = drain_start ? atom_count : remaining - {10'd0, take};
  assign turn_next = drain_start ? 4'b0001 : (take ? {turn[2:0], turn[3]} : turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'b0001;
      remaining <= 11'd0;
      bank_drain_ready <= 4'b0000;
    end else begin
      turn <= turn_next;
      remaining <= remaining_next;
      bank_drain_ready <= turn_next & {4{~skid_valid_next & (remaining_next != 11'd0)}};
    end
  end

  assign force_valid = out_valid & port_open;
  assign force_last = out_last & port_open;
  assign drain_finished = send & out_last;
endmodule
