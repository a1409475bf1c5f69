module request_path (
  input  logic          gpu_clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          init_busy,

  input  logic [7:0]    fetch_req_valid,
  output logic [7:0]    fetch_req_ready,
  input  logic [319:0]  fetch_req_vaddr,
  input  logic [63:0]   fetch_req_asid,
  input  logic [23:0]   fetch_req_id,
  output logic [7:0]    fetch_rsp_valid,
  output logic [1023:0] fetch_rsp_data,
  output logic [7:0]    fetch_rsp_fault,
  output logic [23:0]   fetch_rsp_id,

  output logic [3:0]    req_valid,
  output logic [3:0]    req_replay,
  output logic [23:0]   req_target,
  output logic [107:0]  req_tag,
  output logic [19:0]   req_set,
  output logic [7:0]    req_block,
  output logic [31:0]   req_asid,
  output logic [11:0]   req_port,
  output logic [11:0]   req_id,
  input  logic [15:0]   rsp_n_valid,
  input  logic [11:0]   rsp_n_id,
  input  logic [511:0]  rsp_n_data,
  input  logic [3:0]    rsp_n_fault,
  input  logic [15:0]   rsp_s_valid,
  input  logic [11:0]   rsp_s_id,
  input  logic [511:0]  rsp_s_data,
  input  logic [3:0]    rsp_s_fault,
  input  logic [3:0]    slot_busy,
  input  logic [3:0]    slot_init,
  input  logic [3:0]    slot_replay_push,
  input  logic [11:0]   slot_replay_port,
  input  logic [23:0]   slot_replay_target,
  output logic [3:0]    slot_replay_credit
);
  logic [31:0]   request;
  logic [31:0]   issue;
  logic [1439:0] head_word;
  logic [3:0]    replay_issue;
  logic [11:0]   replay_port;
  logic [23:0]   replay_target;

  // the reset sweep already holds init_busy high
  logic [3:0] unused_slot_init;
  assign unused_slot_init = slot_init;

  // request buffers
  for (genvar p = 0; p < 8; p++) begin : g_port
    request_buffer u_buffer (
      .gpu_clk        (gpu_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .init_busy      (init_busy),
      .fetch_req_valid(fetch_req_valid[p]),
      .fetch_req_ready(fetch_req_ready[p]),
      .fetch_req_vaddr(fetch_req_vaddr[40*p +: 40]),
      .fetch_req_asid (fetch_req_asid[8*p +: 8]),
      .fetch_req_id   (fetch_req_id[3*p +: 3]),
      .request        (request[4*p +: 4]),
      .head_word      (head_word[180*p +: 180]),
      .issue          (issue[4*p +: 4])
    );
  end

  allocator u_allocator (
    .gpu_clk           (gpu_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .slot_busy         (slot_busy),
    .slot_replay_push  (slot_replay_push),
    .slot_replay_port  (slot_replay_port),
    .slot_replay_target(slot_replay_target),
    .issue             (issue),
    .replay_issue      (replay_issue),
    .replay_port       (replay_port),
    .replay_target     (replay_target)
  );

  request_crossbar u_crossbar (
    .gpu_clk      (gpu_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (issue),
    .head_word    (head_word),
    .replay_issue (replay_issue),
    .replay_port  (replay_port),
    .replay_target(replay_target),
    .req_valid    (req_valid),
    .req_replay   (req_replay),
    .req_target   (req_target),
    .req_tag      (req_tag),
    .req_set      (req_set),
    .req_block    (req_block),
    .req_asid     (req_asid),
    .req_port     (req_port),
    .req_id       (req_id)
  );

  // a replay on req_ is the token that left its queue, so it also returns the credit
  assign slot_replay_credit = req_replay;

  // response muxes, ports 0 to 3 from the north copies and 4 to 7 from the south
  for (genvar p = 0; p < 8; p++) begin : g_response
    logic [3:0]   bank_valid;
    logic [11:0]  bank_id;
    logic [511:0] bank_data;
    logic [3:0]   bank_fault;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      if (p < 4) begin : g_north
        assign bank_valid[b] = rsp_n_valid[4*b + p];
      end else begin : g_south
        assign bank_valid[b] = rsp_s_valid[4*b + p - 4];
      end
    end

    if (p < 4) begin : g_north
      assign bank_id = rsp_n_id;
      assign bank_data = rsp_n_data;
      assign bank_fault = rsp_n_fault;
    end else begin : g_south
      assign bank_id = rsp_s_id;
      assign bank_data = rsp_s_data;
      assign bank_fault = rsp_s_fault;
    end

    response_mux u_mux (
      .gpu_clk        (gpu_clk),
      .rst            (rst),
      .bank_valid     (bank_valid),
      .bank_id        (bank_id),
      .bank_data      (bank_data),
      .bank_fault     (bank_fault),
      .fetch_rsp_valid(fetch_rsp_valid[p]),
      .fetch_rsp_data (fetch_rsp_data[128*p +: 128]),
      .fetch_rsp_fault(fetch_rsp_fault[p]),
      .fetch_rsp_id   (fetch_rsp_id[3*p +: 3])
    );
  end

`ifndef SYNTHESIS
  // Checks start after four cycles of reset. Before the pin's reset comes through, the random start state
  // of the reset pipeline can pulse the reset for up to three cycles, which clears only part of the logic.
  logic [2:0] reset_cycles;
  wire        checks_off = reset_cycles != 3'd4 || rst !== 1'b0;

  initial reset_cycles = '0;

  always @(posedge gpu_clk) begin
    if (reset_cycles != 3'd4)
      reset_cycles <= rst === 1'b1 ? reset_cycles + 3'd1 : 3'd0;
  end

  // two banks answering one port in a cycle would lose a response, as there is no ready
  for (genvar p = 0; p < 8; p++) begin : g_response_checks
    a_one_response: assert property (@(posedge gpu_clk) disable iff (checks_off)
      (g_response[p].bank_valid & (g_response[p].bank_valid - 4'd1)) == 4'd0);
  end
`endif
endmodule
