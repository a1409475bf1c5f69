module request_buffer (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [39:0]  fetch_req_vaddr,
  input  logic [7:0]   fetch_req_asid,
  input  logic [2:0]   fetch_req_id,
  output logic [3:0]   request,
  output logic [179:0] head_word,
  input  logic [3:0]   issue
);
  // entry word: tag 44:18, set 17:13, block 12:11, asid 10:3, id 2:0
  logic [3:0]  pending [4];
  logic [44:0] word [4];
  logic [5:0]  age;
  logic [3:0]  valid;
  logic [3:0]  lowest_free;
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  occupied_after;
  logic [3:0]  oldest [4];
  logic [3:0]  bank_decode;

  // age bit for each pair i < j, high when entry i was written before entry j
  function automatic int pair_index(input int i, input int j);
    return (i == 0) ? j - 1 : i + j;
  endfunction

  function automatic logic is_older(input logic [5:0] bits, input int i, input int j);
    if (i < j)
      return bits[pair_index(i, j)];
    return !bits[pair_index(j, i)];
  endfunction

  // free entry to write
  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < 4; e++) begin
      valid[e] = |pending[e];
      lowest_free[e] = !valid[e] && !found;
      found = found || !valid[e];
    end
  end

  assign push = {4{fetch_req_valid && fetch_req_ready}} & lowest_free;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_decode[b] = (fetch_req_vaddr[7:6] == b[1:0]);
  end

  // oldest entry of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        oldest[b][e] = pending[e][b];
        for (int j = 0; j < 4; j++) begin
          if (j != e && pending[j][b] && is_older(age, j, e))
            oldest[b][e] = 1'b0;
        end
      end
    end
  end

  // request and head word of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request[b] = pending[0][b] || pending[1][b] || pending[2][b] || pending[3][b];
      head_word[45*b +: 45] = '0;
      for (int e = 0; e < 4; e++) begin
        if (oldest[b][e])
          head_word[45*b +: 45] = head_word[45*b +: 45] | word[e];
      end
    end
  end

  // entry leaving on an accepted grant
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      pop[e] = 1'b0;
      for (int b = 0; b < 4; b++)
        pop[e] = pop[e] || (issue[b] && oldest[b][e]);
    end
  end

  assign occupied_after = push | (valid & ~pop);

  // entry state
  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++)
        pending[e] <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (push[e])
          pending[e] <= bank_decode;
        else if (pop[e])
          pending[e] <= '0;
      end
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (push[j])
            age[pair_index(i, j)] <= 1'b1;
          else if (push[i])
            age[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // ready for the next cycle counts the entry leaving at this edge
  always_ff @(posedge gpu_clk) begin
    if (rst)
      fetch_req_ready <= 1'b0;
    else
      fetch_req_ready <= !init_busy && !(&occupied_after);
  end

  // entry words, written straight from the pins
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [44:0] stored;

    clock_gate u_gate (
      .clk        (gpu_clk),
      .enable     (push[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {fetch_req_vaddr[39:8], fetch_req_vaddr[5:4], fetch_req_asid, fetch_req_id};
    end

    assign word[e] = stored;
  end
endmodule
