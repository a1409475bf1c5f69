module allocator (
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] request,
  input  logic [3:0]  slot_busy,
  input  logic [3:0]  slot_replay_push,
  input  logic [11:0] slot_replay_port,
  input  logic [23:0] slot_replay_target,
  output logic [31:0] issue,
  output logic [3:0]  replay_issue,
  output logic [11:0] replay_port,
  output logic [23:0] replay_target
);
  // request and issue bit 4*port+bank
  logic [2:0] grant_pointer [4];
  logic [1:0] accept_pointer [8];
  logic [3:0] head_valid;
  logic [7:0] column [4];
  logic [7:0] new_grant [4];
  logic [7:0] replay_grant [4];
  logic [3:0] replay_offer [8];
  logic [3:0] new_offer [8];
  logic [3:0] replay_accept [8];
  logic [3:0] new_accept [8];
  logic [7:0] served [4];

  function automatic logic [7:0] lowest_set(input logic [7:0] candidates);
    logic [7:0] pick;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      pick[i] = candidates[i] && !found;
      found = found || candidates[i];
    end
    return pick;
  endfunction

  // first candidate at or after the pointer, counting upward
  function automatic logic [7:0] round_robin(input logic [7:0] candidates, input logic [2:0] pointer);
    logic [7:0] upper;
    upper = candidates & (8'hff << pointer);
    if (|upper)
      return lowest_set(upper);
    return lowest_set(candidates);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i])
        index = index | i[2:0];
    end
    return index;
  endfunction

  // replay token queues
  for (genvar b = 0; b < 4; b++) begin : g_bank
    replay_token_queue u_tokens (
      .gpu_clk    (gpu_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (slot_replay_push[b]),
      .push_port  (slot_replay_port[3*b +: 3]),
      .push_target(slot_replay_target[6*b +: 6]),
      .pop        (replay_issue[b]),
      .head_valid (head_valid[b]),
      .head_port  (replay_port[3*b +: 3]),
      .head_target(replay_target[6*b +: 6])
    );
  end

  // grant
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 8; p++) begin
        column[b][p] = request[4*p+b];
        replay_grant[b][p] = head_valid[b] && !slot_busy[b] && (replay_port[3*b +: 3] == p[2:0]);
      end
      new_grant[b] = round_robin(column[b], grant_pointer[b]) & {8{!head_valid[b] && !slot_busy[b]}};
    end
  end

  // accept, replay grants first
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 4; b++) begin
        replay_offer[p][b] = replay_grant[b][p];
        new_offer[p][b] = new_grant[b][p];
      end
      replay_accept[p] = 4'(round_robin({4'b0, replay_offer[p]}, {1'b0, accept_pointer[p]}));
      new_accept[p] = 4'(round_robin({4'b0, new_offer[p]}, {1'b0, accept_pointer[p]})) & {4{!(|replay_offer[p])}};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      replay_issue[b] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        served[b][p] = new_accept[p][b];
        issue[4*p+b] = new_accept[p][b];
        replay_issue[b] = replay_issue[b] || replay_accept[p][b];
      end
    end
  end

  // pointer update on accepted new grants only
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++)
        grant_pointer[b] <= '0;
      for (int p = 0; p < 8; p++)
        accept_pointer[p] <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (|served[b])
          grant_pointer[b] <= encode(served[b]) + 3'd1;
      end
      for (int p = 0; p < 8; p++) begin
        if (|new_accept[p])
          accept_pointer[p] <= 2'(encode({4'b0, new_accept[p]})) + 2'd1;
      end
    end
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

  // grant rule: no requesting port lies between the pointer and the granted port
  always_ff @(posedge gpu_clk) begin
    if (!checks_off) begin
      for (int b = 0; b < 4; b++) begin
        if (!slot_busy[b] && !head_valid[b])
          assert ((|column[b]) == (|new_grant[b]));
        for (int q = 0; q < 8; q++) begin
          for (int r = 0; r < 8; r++) begin
            logic [2:0] granted_distance;
            logic [2:0] requester_distance;
            granted_distance = 3'(q) - grant_pointer[b];
            requester_distance = 3'(r) - grant_pointer[b];
            if (new_grant[b][q] && column[b][r])
              assert (requester_distance >= granted_distance);
          end
        end
      end
    end
  end

  // serve order: while a port requests a bank, the bank serves no other port twice before it
  logic [7:0] served_since [32];

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      for (int i = 0; i < 32; i++)
        served_since[i] <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int b = 0; b < 4; b++) begin
          if (!request[4*p+b] || issue[4*p+b]) begin
            served_since[4*p+b] <= '0;
          end else begin
            assert (checks_off || !(|(served_since[4*p+b] & served[b])));
            served_since[4*p+b] <= served_since[4*p+b] | served[b];
          end
        end
      end
    end
  end

  // wait bound: a port requesting a bank that is neither busy nor holding a replay is served within 32 cycles.
  // the count restarts when another port starts requesting the bank, or when the port that the bank grants takes
  // a replay instead, because the bound holds only for a fixed set of requesters that accept every cycle.
  logic [31:0] request_seen;
  logic [4:0]  unserved [32];
  logic [3:0]  steal;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      steal[b] = 1'b0;
      for (int p = 0; p < 8; p++)
        steal[b] = steal[b] || (new_grant[b][p] && (|replay_offer[p]));
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      request_seen <= '0;
      for (int i = 0; i < 32; i++)
        unserved[i] <= '0;
    end else begin
      request_seen <= request;
      for (int p = 0; p < 8; p++) begin
        for (int b = 0; b < 4; b++) begin
          logic newcomer;
          newcomer = 1'b0;
          for (int r = 0; r < 8; r++) begin
            if (r != p && request[4*r+b] && !request_seen[4*r+b])
              newcomer = 1'b1;
          end
          if (!request[4*p+b] || issue[4*p+b] || slot_busy[b] || head_valid[b] || steal[b])
            unserved[4*p+b] <= '0;
          else if (newcomer)
            unserved[4*p+b] <= 5'd1;
          else begin
            assert (checks_off || unserved[4*p+b] != 5'd31);
            unserved[4*p+b] <= unserved[4*p+b] + 5'd1;
          end
        end
      end
    end
  end
`endif
endmodule
