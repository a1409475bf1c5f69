module request_crossbar (
  input  logic          gpu_clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [31:0]   issue,
  input  logic [1439:0] head_word,
  input  logic [3:0]    replay_issue,
  input  logic [11:0]   replay_port,
  input  logic [23:0]   replay_target,
  output logic [3:0]    req_valid,
  output logic [3:0]    req_replay,
  output logic [23:0]   req_target,
  output logic [107:0]  req_tag,
  output logic [19:0]   req_set,
  output logic [7:0]    req_block,
  output logic [31:0]   req_asid,
  output logic [11:0]   req_port,
  output logic [11:0]   req_id
);
  // issue bit 4*port+bank, head word of 45 bits at 180*port+45*bank
  logic [3:0]  new_issue;
  logic [3:0]  load;
  logic [44:0] selected [4];
  logic [2:0]  port_code [4];

  // selection after the accept
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_issue[b] = 1'b0;
      selected[b] = '0;
      port_code[b] = replay_issue[b] ? replay_port[3*b +: 3] : 3'd0;
      for (int p = 0; p < 8; p++) begin
        new_issue[b] = new_issue[b] || issue[4*p+b];
        if (issue[4*p+b]) begin
          selected[b] = selected[b] | head_word[180*p + 45*b +: 45];
          port_code[b] = port_code[b] | p[2:0];
        end
      end
      load[b] = new_issue[b] || replay_issue[b];
    end
  end

  // grant registers
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      req_valid <= '0;
      req_replay <= '0;
    end else begin
      req_valid <= load;
      req_replay <= replay_issue;
    end
  end

  // selected request of each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        bank_clk;
    logic [44:0] word_held;
    logic [5:0]  target_held;
    logic [2:0]  port_held;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (load[b]),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word_held <= selected[b];
      target_held <= replay_target[6*b +: 6];
      port_held <= port_code[b];
    end

    assign req_target[6*b +: 6] = target_held;
    assign req_tag[27*b +: 27] = word_held[44:18];
    assign req_set[5*b +: 5] = word_held[17:13];
    assign req_block[2*b +: 2] = word_held[12:11];
    assign req_asid[8*b +: 8] = word_held[10:3];
    assign req_port[3*b +: 3] = port_held;
    assign req_id[3*b +: 3] = word_held[2:0];
  end
endmodule
