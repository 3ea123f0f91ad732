// Gather and scatter crossbar
module bgu_crossbar (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] lane_req_valid,
  input  logic [3:0][9:0] lane_req_atom,
  input  logic [3:0] lane_req_turn,
  output logic [3:0] lane_req_grant,
  output logic [3:0] lane_rsp_valid,
  output logic [3:0][95:0] lane_rsp_data,
  input  logic [3:0] lane_sct_valid,
  input  logic [3:0][9:0] lane_sct_atom,
  input  logic [3:0][127:0] lane_sct_data,
  input  logic [3:0] lane_sct_turn,
  output logic [3:0] lane_sct_grant,

  output logic [3:0] bank_req_valid,
  output logic [3:0][7:0] bank_req_index,
  input  logic [3:0] bank_rsp_valid,
  input  logic [3:0][95:0] bank_rsp_data,
  output logic [3:0] bank_sct_valid,
  output logic [3:0][7:0] bank_sct_index,
  output logic [3:0][127:0] bank_sct_data
);
  // Requests and grants, indexed [bank][lane]
  logic [3:0][3:0] gather_request;
  logic [3:0][3:0] gather_grant;
  logic [3:0][3:0] scatter_request;
  logic [3:0][3:0] scatter_grant;

  // Lane granted by each bank, one to three edges ago
  logic [3:0][3:0] steer_stage1;
  logic [3:0][3:0] steer_stage2;
  logic [3:0][3:0] steer_stage3;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign gather_request[bank][lane] = lane_req_valid[lane] & (lane_req_atom[lane][1:0] == 2'(bank));
      assign scatter_request[bank][lane] = lane_sct_valid[lane] & (lane_sct_atom[lane][1:0] == 2'(bank));
    end

    bgu_rr_arbiter u_gather_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(gather_request[bank]),
      .turn(lane_req_turn),
      .grant(gather_grant[bank])
    );

    bgu_rr_arbiter u_scatter_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(scatter_request[bank]),
      .turn(lane_sct_turn),
      .grant(scatter_grant[bank])
    );

    // Every request gets a grant, so a bank is busy whenever a lane asks for it
    assign bank_req_valid[bank] = gather_request[bank] != 4'b0000;
    assign bank_sct_valid[bank] = scatter_request[bank] != 4'b0000;

    // Select the granted lane's request
    always_comb begin
      bank_req_index[bank] = '0;
      bank_sct_index[bank] = '0;
      bank_sct_data[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_req_index[bank] |= {8{gather_grant[bank][lane]}} & lane_req_atom[lane][9:2];
        bank_sct_index[bank] |= {8{scatter_grant[bank][lane]}} & lane_sct_atom[lane][9:2];
        bank_sct_data[bank] |= {128{scatter_grant[bank][lane]}} & lane_sct_data[lane];
      end
    end
  end

  // Return each grant to its lane in the same cycle
  always_comb begin
    lane_req_grant = 4'b0000;
    lane_sct_grant = 4'b0000;
    for (int bank = 0; bank < 4; bank++) begin
      lane_req_grant |= gather_grant[bank];
      lane_sct_grant |= scatter_grant[bank];
    end
  end

  // Delay the gather grants to the response cycle
  // The grant cycle ends at the edge that loads the bank request port register,
  // and the response port register is loaded two edges later, so the response
  // is steered by the grant of three cycles before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_stage1 <= '0;
      steer_stage2 <= '0;
      steer_stage3 <= '0;
    end else begin
      steer_stage1 <= gather_grant;
      steer_stage2 <= steer_stage1;
      steer_stage3 <= steer_stage2;
    end
  end

  // Steer each bank's response to the lane it served
  always_comb begin
    lane_rsp_valid = 4'b0000;
    lane_rsp_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lane_rsp_valid[lane] |= steer_stage3[bank][lane] & bank_rsp_valid[bank];
        lane_rsp_data[lane] |= {96{steer_stage3[bank][lane]}} & bank_rsp_data[bank];
      end
    end
  end
endmodule
