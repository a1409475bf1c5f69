`timescale 1ns / 1ps

module request_path_tb;
  localparam int PERIOD = 10;
  localparam int BANK_DELAY = 5;
  // from the edge that writes the buffer entry to the edge at which the core samples fetch_rsp_valid
  localparam int HIT_LATENCY = 8;
  localparam int WAIT_BOUND = 32;

  logic          gpu_clk = 1'b0;
  logic          rst;
  logic          scan_en;
  logic          init_busy;
  logic [7:0]    fetch_req_valid;
  logic [7:0]    fetch_req_ready;
  logic [319:0]  fetch_req_vaddr;
  logic [63:0]   fetch_req_asid;
  logic [23:0]   fetch_req_id;
  logic [7:0]    fetch_rsp_valid;
  logic [1023:0] fetch_rsp_data;
  logic [7:0]    fetch_rsp_fault;
  logic [23:0]   fetch_rsp_id;
  logic [3:0]    req_valid;
  logic [3:0]    req_replay;
  logic [23:0]   req_target;
  logic [107:0]  req_tag;
  logic [19:0]   req_set;
  logic [7:0]    req_block;
  logic [31:0]   req_asid;
  logic [11:0]   req_port;
  logic [11:0]   req_id;
  logic [15:0]   rsp_n_valid;
  logic [11:0]   rsp_n_id;
  logic [511:0]  rsp_n_data;
  logic [3:0]    rsp_n_fault;
  logic [15:0]   rsp_s_valid;
  logic [11:0]   rsp_s_id;
  logic [511:0]  rsp_s_data;
  logic [3:0]    rsp_s_fault;
  logic [3:0]    slot_busy;
  logic [3:0]    slot_init;
  logic [3:0]    slot_replay_push;
  logic [11:0]   slot_replay_port;
  logic [23:0]   slot_replay_target;
  logic [3:0]    slot_replay_credit;

  request_path dut (.*);

  logic [3:0] buffer_valid [8];

  for (genvar p = 0; p < 8; p++) begin : g_probe
    assign buffer_valid[p] = dut.g_port[p].u_buffer.valid;
  end

  always #(PERIOD / 2) gpu_clk = !gpu_clk;

  typedef struct {
    logic [39:0] vaddr;
    logic [7:0]  asid;
  } fetch_t;

  typedef struct {
    int target;
    int ready_cycle;
  } token_t;

  // bench controls
  int  request_rate;
  int  bank_choice;
  int  busy_rate;
  bit  busy_force [4];
  int  miss_rate;
  int  fault_rate;
  bit  rst_drive;
  bit  init_busy_drive;

  // core models
  fetch_t      port_queue [8][$];
  bit          held [8];
  fetch_t      held_fetch [8];
  logic [2:0]  held_id [8];
  bit          out_valid [8][8];
  bit          out_granted [8][8];
  fetch_t      out_fetch [8][8];
  int          out_edge [8][8];
  bit          out_fault [8][8];

  // stand-in banks
  bit           ring_valid [4][8];
  logic [2:0]   ring_port [4][8];
  logic [2:0]   ring_id [4][8];
  logic [127:0] ring_data [4][8];
  bit           ring_fault [4][8];
  bit           target_valid [4][64];
  bit           target_silent [4][64];
  logic [2:0]   target_port [4][64];
  logic [2:0]   target_id [4][64];
  logic [127:0] target_data [4][64];
  bit           target_fault [4][64];
  token_t       token_wait [4][$];
  int           token_sent [4][$];
  int           credits [4];
  bit           busy_now [4];
  bit           busy_prev [4];
  bit           hold_prev;

  // next drive values, applied just after the clock edge
  bit           next_valid [8];
  fetch_t       next_fetch [8];
  logic [2:0]   next_id [8];
  bit           next_push [4];
  logic [2:0]   next_push_port [4];
  logic [5:0]   next_push_target [4];

  // measurements
  int cycle;
  int grants;
  int replays;
  int responses;
  int latency_low;
  int latency_high;
  int unserved_run [8][4];
  int unserved_worst;

  task automatic fail(input string message);
    $error("BENCH FAIL %s", message);
    $finish;
  endtask

  function automatic logic [127:0] block_data(input logic [26:0] tag, input logic [4:0] set,
                                              input logic [1:0] bank, input logic [1:0] block,
                                              input logic [7:0] asid, input logic [2:0] port,
                                              input logic [2:0] id);
    logic [63:0] half;
    half = {tag, set, bank, block, asid, port, id, 14'h2c5a};
    return {half, ~half};
  endfunction

  function automatic logic [127:0] expected_data(input fetch_t fetch, input int port, input int id);
    return block_data(fetch.vaddr[39:13], fetch.vaddr[12:8], fetch.vaddr[7:6], fetch.vaddr[5:4],
                      fetch.asid, 3'(port), 3'(id));
  endfunction

  function automatic fetch_t random_fetch(input int bank);
    fetch_t fetch;
    fetch.vaddr = {$urandom(), $urandom()};
    fetch.vaddr[7:6] = 2'(bank);
    fetch.asid = 8'($urandom());
    return fetch;
  endfunction

  // bank_choice: a bank, -1 for random banks, -2 to keep banks 0 and 1 both requested
  function automatic int pick_bank(input int port);
    int waiting [2];
    if (bank_choice >= 0)
      return bank_choice;
    if (bank_choice == -1)
      return int'($urandom_range(3));
    waiting[0] = 0;
    waiting[1] = 0;
    for (int i = 0; i < 8; i++) begin
      if (out_valid[port][i] && !out_granted[port][i] && out_fetch[port][i].vaddr[7:6] < 2)
        waiting[int'(out_fetch[port][i].vaddr[6])]++;
    end
    return (waiting[0] <= waiting[1]) ? 0 : 1;
  endfunction

  function automatic int free_id(input int port);
    int start;
    start = int'($urandom_range(7));
    for (int k = 0; k < 8; k++) begin
      if (!out_valid[port][(start + k) % 8] && !(held[port] && held_id[port] == 3'((start + k) % 8)))
        return (start + k) % 8;
    end
    return -1;
  endfunction

  function automatic int free_target(input int bank);
    int start;
    start = int'($urandom_range(63));
    for (int k = 0; k < 64; k++) begin
      if (!target_valid[bank][(start + k) % 64])
        return (start + k) % 64;
    end
    return -1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < 8; p++) begin
      count += port_queue[p].size() + int'(held[p]);
      for (int i = 0; i < 8; i++)
        count += int'(out_valid[p][i]);
    end
    for (int b = 0; b < 4; b++)
      for (int t = 0; t < 64; t++)
        count += int'(target_valid[b][t]);
    return count;
  endfunction

  // drive registers just after the edge
  always @(posedge gpu_clk) begin
    cycle <= cycle + 1;
    #1;
    rst = rst_drive;
    init_busy = init_busy_drive;
    for (int p = 0; p < 8; p++) begin
      fetch_req_valid[p] = next_valid[p];
      fetch_req_vaddr[40*p +: 40] = next_valid[p] ? next_fetch[p].vaddr : 40'($urandom());
      fetch_req_asid[8*p +: 8] = next_fetch[p].asid;
      fetch_req_id[3*p +: 3] = next_id[p];
    end

    for (int b = 0; b < 4; b++) begin
      int slot;
      slot = cycle % 8;
      busy_prev[b] = busy_now[b];
      busy_now[b] = busy_force[b] || (int'($urandom_range(99)) < busy_rate);
      slot_busy[b] = busy_now[b];
      slot_replay_push[b] = next_push[b];
      slot_replay_port[3*b +: 3] = next_push[b] ? next_push_port[b] : 3'($urandom());
      slot_replay_target[6*b +: 6] = next_push[b] ? next_push_target[b] : 6'($urandom());
      rsp_n_valid[4*b +: 4] = '0;
      rsp_s_valid[4*b +: 4] = '0;
      rsp_n_id[3*b +: 3] = 3'($urandom());
      rsp_s_id[3*b +: 3] = 3'($urandom());
      rsp_n_data[128*b +: 128] = {4{$urandom()}};
      rsp_s_data[128*b +: 128] = {4{$urandom()}};
      rsp_n_fault[b] = 1'($urandom());
      rsp_s_fault[b] = 1'($urandom());
      if (ring_valid[b][slot]) begin
        if (ring_port[b][slot] < 4) begin
          rsp_n_valid[4*b + int'(ring_port[b][slot])] = 1'b1;
          rsp_n_id[3*b +: 3] = ring_id[b][slot];
          rsp_n_data[128*b +: 128] = ring_data[b][slot];
          rsp_n_fault[b] = ring_fault[b][slot];
        end else begin
          rsp_s_valid[4*b + int'(ring_port[b][slot]) - 4] = 1'b1;
          rsp_s_id[3*b +: 3] = ring_id[b][slot];
          rsp_s_data[128*b +: 128] = ring_data[b][slot];
          rsp_s_fault[b] = ring_fault[b][slot];
        end
        ring_valid[b][slot] = 1'b0;
      end
    end

    for (int p = 0; p < 8; p++) begin
      int answers;
      answers = 0;
      for (int b = 0; b < 4; b++)
        answers += (p < 4) ? int'(rsp_n_valid[4*b + p]) : int'(rsp_s_valid[4*b + p - 4]);
      if (answers > 1)
        fail($sformatf("port %0d gets %0d responses in cycle %0d", p, answers, cycle));
    end
  end

  // sample mid-cycle and decide the next cycle
  always @(negedge gpu_clk) begin
    // ready is a register of the previous cycle's reset and init_busy
    if (hold_prev && fetch_req_ready != 8'h00)
      fail($sformatf("fetch_req_ready %h under reset or init_busy in cycle %0d", fetch_req_ready, cycle));
    hold_prev = rst || init_busy;

    // responses at the ports
    for (int p = 0; p < 8; p++) begin
      int id;
      id = int'(fetch_rsp_id[3*p +: 3]);
      if (!fetch_rsp_valid[p]) begin
        if (fetch_rsp_data[128*p +: 128] != '0 || fetch_rsp_id[3*p +: 3] != '0 || fetch_rsp_fault[p])
          fail($sformatf("port %0d response fields not zero while invalid", p));
      end else begin
        int latency;
        if (!out_valid[p][id] || !out_granted[p][id])
          fail($sformatf("port %0d response for ID %0d that is not outstanding", p, id));
        if (fetch_rsp_fault[p] != out_fault[p][id])
          fail($sformatf("port %0d ID %0d fault flag %0d", p, id, fetch_rsp_fault[p]));
        if (fetch_rsp_fault[p] && fetch_rsp_data[128*p +: 128] != '0)
          fail($sformatf("port %0d ID %0d fault with data", p, id));
        if (!fetch_rsp_fault[p] && fetch_rsp_data[128*p +: 128] != expected_data(out_fetch[p][id], p, id))
          fail($sformatf("port %0d ID %0d data %h", p, id, fetch_rsp_data[128*p +: 128]));
        latency = cycle + 1 - out_edge[p][id];
        if (latency < latency_low)
          latency_low = latency;
        if (latency > latency_high)
          latency_high = latency;
        out_valid[p][id] = 1'b0;
        responses++;
      end
    end

    // requests at the banks
    for (int b = 0; b < 4; b++) begin
      int slot;
      slot = (cycle + BANK_DELAY) % 8;
      if (busy_prev[b] && req_valid[b])
        fail($sformatf("bank %0d granted after slot_busy in cycle %0d", b, cycle));
      if (req_replay[b] && !req_valid[b])
        fail($sformatf("bank %0d req_replay without req_valid", b));
      if (slot_replay_credit[b] != (req_valid[b] && req_replay[b]))
        fail($sformatf("bank %0d credit %0d with replay %0d", b, slot_replay_credit[b], req_replay[b]));
      if (slot_replay_credit[b])
        credits[b]++;
      if (credits[b] > 4)
        fail($sformatf("bank %0d holds %0d credits", b, credits[b]));

      if (req_valid[b] && req_replay[b]) begin
        int target;
        target = int'(req_target[6*b +: 6]);
        replays++;
        if (token_sent[b].size() == 0 || token_sent[b][0] != target)
          fail($sformatf("bank %0d replays target %0d out of order", b, target));
        void'(token_sent[b].pop_front());
        if (!target_valid[b][target] || req_port[3*b +: 3] != target_port[b][target])
          fail($sformatf("bank %0d replay target %0d port %0d", b, target, req_port[3*b +: 3]));
        if (!target_silent[b][target]) begin
          ring_valid[b][slot] = 1'b1;
          ring_port[b][slot] = target_port[b][target];
          ring_id[b][slot] = target_id[b][target];
          ring_data[b][slot] = target_data[b][target];
          ring_fault[b][slot] = target_fault[b][target];
        end
        target_valid[b][target] = 1'b0;
      end else if (req_valid[b]) begin
        int     port;
        int     id;
        fetch_t fetch;
        bit     fault;
        port = int'(req_port[3*b +: 3]);
        id = int'(req_id[3*b +: 3]);
        fetch = out_fetch[port][id];
        grants++;
        if (!out_valid[port][id] || out_granted[port][id])
          fail($sformatf("bank %0d grant of port %0d ID %0d that is not waiting", b, port, id));
        if (req_tag[27*b +: 27] != fetch.vaddr[39:13] || req_set[5*b +: 5] != fetch.vaddr[12:8] ||
            req_block[2*b +: 2] != fetch.vaddr[5:4] || req_asid[8*b +: 8] != fetch.asid ||
            fetch.vaddr[7:6] != 2'(b))
          fail($sformatf("bank %0d request fields of port %0d ID %0d", b, port, id));
        for (int i = 0; i < 8; i++) begin
          if (out_valid[port][i] && !out_granted[port][i] && out_fetch[port][i].vaddr[7:6] == 2'(b) &&
              out_edge[port][i] < out_edge[port][id])
            fail($sformatf("bank %0d took port %0d ID %0d ahead of older ID %0d", b, port, id, i));
        end
        out_granted[port][id] = 1'b1;
        fault = int'($urandom_range(99)) < fault_rate;
        out_fault[port][id] = fault;
        if (int'($urandom_range(99)) < miss_rate) begin
          int target;
          token_t token;
          target = free_target(b);
          target_valid[b][target] = 1'b1;
          target_silent[b][target] = 1'b0;
          target_port[b][target] = 3'(port);
          target_id[b][target] = 3'(id);
          target_data[b][target] = fault ? '0 : block_data(req_tag[27*b +: 27], req_set[5*b +: 5], 2'(b),
                                                           req_block[2*b +: 2], req_asid[8*b +: 8], 3'(port), 3'(id));
          target_fault[b][target] = fault;
          token.target = target;
          token.ready_cycle = cycle + 2 + int'($urandom_range(30));
          token_wait[b].push_back(token);
        end else begin
          ring_valid[b][slot] = 1'b1;
          ring_port[b][slot] = 3'(port);
          ring_id[b][slot] = 3'(id);
          ring_data[b][slot] = fault ? '0 : block_data(req_tag[27*b +: 27], req_set[5*b +: 5], 2'(b),
                                                       req_block[2*b +: 2], req_asid[8*b +: 8], 3'(port), 3'(id));
          ring_fault[b][slot] = fault;
        end
      end

      // token push, one credit each
      next_push[b] = 1'b0;
      if (token_wait[b].size() > 0 && credits[b] > 0 && token_wait[b][0].ready_cycle <= cycle) begin
        int target;
        target = token_wait[b][0].target;
        void'(token_wait[b].pop_front());
        next_push[b] = 1'b1;
        next_push_port[b] = target_port[b][target];
        next_push_target[b] = 6'(target);
        token_sent[b].push_back(target);
        credits[b]--;
      end
    end

    // wait of each port and bank pair while the allocator runs plain iSLIP
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (dut.request[4*p+b] && !dut.issue[4*p+b] && !slot_busy[b] && !dut.u_allocator.head_valid[b])
          unserved_run[p][b]++;
        else
          unserved_run[p][b] = 0;
        if (busy_rate == 0 && miss_rate == 0 && unserved_run[p][b] > unserved_worst)
          unserved_worst = unserved_run[p][b];
      end
    end

    // transfers and the next request of each core
    for (int p = 0; p < 8; p++) begin
      if (fetch_req_valid[p] && fetch_req_ready[p]) begin
        int id;
        id = int'(held_id[p]);
        out_valid[p][id] = 1'b1;
        out_granted[p][id] = 1'b0;
        out_fetch[p][id] = held_fetch[p];
        out_edge[p][id] = cycle + 1;
        held[p] = 1'b0;
      end
      if (!held[p]) begin
        int id;
        id = free_id(p);
        if (id >= 0 && port_queue[p].size() > 0) begin
          held_fetch[p] = port_queue[p].pop_front();
          held_id[p] = 3'(id);
          held[p] = 1'b1;
        end else if (id >= 0 && int'($urandom_range(99)) < request_rate) begin
          held_fetch[p] = random_fetch(pick_bank(p));
          held_id[p] = 3'(id);
          held[p] = 1'b1;
        end
      end
      next_valid[p] = held[p];
      next_fetch[p] = held_fetch[p];
      next_id[p] = held_id[p];
    end
  end

  // directed steps run just after the drive of each cycle
  task automatic next_cycle();
    @(posedge gpu_clk);
    #3;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic all_busy(input bit value);
    for (int b = 0; b < 4; b++)
      busy_force[b] = value;
  endtask

  task automatic wait_drained(input int limit);
    int spent;
    spent = 0;
    while (outstanding() > 0) begin
      next_cycle();
      spent++;
      if (spent > limit)
        fail($sformatf("%0d fetches still outstanding after %0d cycles", outstanding(), limit));
    end
    wait_cycles(2);
  endtask

  task automatic wait_buffered(input int port, input int count);
    int spent;
    spent = 0;
    while (port_queue[port].size() > 0 || held[port] || buffer_valid[port] != 4'((1 << count) - 1)) begin
      next_cycle();
      spent++;
      if (spent > 20)
        fail($sformatf("port %0d requests not buffered", port));
    end
  endtask

  function automatic fetch_t tagged_fetch(input int bank, input int tag);
    fetch_t fetch;
    fetch = random_fetch(bank);
    fetch.vaddr[39:13] = 27'(tag);
    return fetch;
  endfunction

  task automatic expect_grants(input string step, input logic [7:0] bank0, input logic [7:0] bank1,
                               input logic [7:0] bank2, input logic [7:0] bank3, input logic [31:0] issue);
    if (dut.u_allocator.new_grant[0] != bank0 || dut.u_allocator.new_grant[1] != bank1 ||
        dut.u_allocator.new_grant[2] != bank2 || dut.u_allocator.new_grant[3] != bank3)
      fail($sformatf("%s grants %b %b %b %b", step, dut.u_allocator.new_grant[0], dut.u_allocator.new_grant[1],
                     dut.u_allocator.new_grant[2], dut.u_allocator.new_grant[3]));
    if (dut.issue != issue)
      fail($sformatf("%s accepts %h", step, dut.issue));
  endtask

  task automatic expect_pointers(input string step, input int grant0, input int grant1, input int accept0,
                                 input int accept1, input int accept5);
    for (int b = 0; b < 4; b++) begin
      int expected;
      expected = (b == 0) ? grant0 : (b == 1) ? grant1 : 0;
      if (int'(dut.u_allocator.grant_pointer[b]) != expected)
        fail($sformatf("%s g[%0d] = %0d", step, b, dut.u_allocator.grant_pointer[b]));
    end
    for (int p = 0; p < 8; p++) begin
      int expected;
      expected = (p == 0) ? accept0 : (p == 1) ? accept1 : (p == 5) ? accept5 : 0;
      if (int'(dut.u_allocator.accept_pointer[p]) != expected)
        fail($sformatf("%s a[%0d] = %0d", step, p, dut.u_allocator.accept_pointer[p]));
    end
  endtask

  task automatic expect_request(input string step, input int bank, input int port, input int tag);
    if (!req_valid[bank] || req_replay[bank] || int'(req_port[3*bank +: 3]) != port ||
        int'(req_tag[27*bank +: 27]) != tag)
      fail($sformatf("%s bank %0d request valid %0d port %0d tag %0d", step, bank, req_valid[bank],
                     req_port[3*bank +: 3], req_tag[27*bank +: 27]));
  endtask

  task automatic inject_token(input int bank, input int port, input int target);
    token_t token;
    target_valid[bank][target] = 1'b1;
    target_silent[bank][target] = 1'b1;
    target_port[bank][target] = 3'(port);
    token.target = target;
    token.ready_cycle = 0;
    token_wait[bank].push_back(token);
  endtask

  task automatic expect_replay(input string step, input int bank, input int port, input int target);
    if (!req_valid[bank] || !req_replay[bank] || int'(req_port[3*bank +: 3]) != port ||
        int'(req_target[6*bank +: 6]) != target)
      fail($sformatf("%s bank %0d replay valid %0d port %0d target %0d", step, bank, req_valid[bank],
                     req_port[3*bank +: 3], req_target[6*bank +: 6]));
  endtask

  task automatic snapshot_pointers(output int grant_pointer [4], output int accept_pointer [8]);
    for (int b = 0; b < 4; b++)
      grant_pointer[b] = int'(dut.u_allocator.grant_pointer[b]);
    for (int p = 0; p < 8; p++)
      accept_pointer[p] = int'(dut.u_allocator.accept_pointer[p]);
  endtask

  task automatic expect_same_pointers(input string step, input int grant_pointer [4], input int accept_pointer [8]);
    for (int b = 0; b < 4; b++)
      if (int'(dut.u_allocator.grant_pointer[b]) != grant_pointer[b])
        fail($sformatf("%s moved g[%0d]", step, b));
    for (int p = 0; p < 8; p++)
      if (int'(dut.u_allocator.accept_pointer[p]) != accept_pointer[p])
        fail($sformatf("%s moved a[%0d]", step, p));
  endtask

  // reset
  task automatic check_reset();
    rst_drive = 1'b1;
    wait_cycles(6);
    rst_drive = 1'b0;
    wait_cycles(3);
    if (fetch_req_ready != 8'hff)
      fail($sformatf("fetch_req_ready %h after reset", fetch_req_ready));
    $display("reset: fetch_req_ready low through reset and high after release");
  endtask

  // allocation example of the interface specification, pointers at zero
  task automatic check_example();
    all_busy(1'b1);
    port_queue[0].push_back(tagged_fetch(0, 100));
    port_queue[0].push_back(tagged_fetch(1, 101));
    port_queue[1].push_back(tagged_fetch(0, 110));
    port_queue[5].push_back(tagged_fetch(1, 150));
    wait_buffered(0, 2);
    wait_buffered(1, 1);
    wait_buffered(5, 1);
    expect_pointers("before", 0, 0, 0, 0, 0);

    all_busy(1'b0);
    next_cycle();
    expect_grants("cycle 1", 8'h01, 8'h01, 8'h00, 8'h00, 32'h0000_0001);

    next_cycle();
    expect_pointers("cycle 1", 1, 0, 1, 0, 0);
    expect_request("cycle 1", 0, 0, 100);
    expect_grants("cycle 2", 8'h02, 8'h01, 8'h00, 8'h00, 32'h0000_0012);

    next_cycle();
    expect_pointers("cycle 2", 2, 1, 2, 1, 0);
    expect_request("cycle 2", 0, 1, 110);
    expect_request("cycle 2", 1, 0, 101);
    expect_grants("cycle 3", 8'h00, 8'h20, 8'h00, 8'h00, 32'h0020_0000);

    next_cycle();
    expect_pointers("cycle 3", 2, 6, 2, 1, 2);
    expect_request("cycle 3", 1, 5, 150);
    wait_drained(40);
    $display("example: grants, accepts and pointers of the three cycles match");
  endtask

  // latency from every port to every bank into an idle path
  task automatic check_latency();
    latency_low = 1000;
    latency_high = 0;
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 4; b++) begin
        port_queue[p].push_back(random_fetch(b));
        wait_drained(30);
      end
    end
    if (latency_low != HIT_LATENCY || latency_high != HIT_LATENCY)
      fail($sformatf("hit latency %0d to %0d cycles", latency_low, latency_high));
    $display("latency: 32 single fetches, %0d cycles from the transfer edge to the sampling edge", latency_high);
  endtask

  // replays win at the bank and at the port, and move no pointer
  task automatic check_replay_priority();
    int grant_pointer [4];
    int accept_pointer [8];
    int first_bank;
    int second_bank;

    all_busy(1'b1);
    port_queue[2].push_back(tagged_fetch(1, 201));
    inject_token(3, 2, 5);
    wait_buffered(2, 1);
    wait_cycles(3);
    snapshot_pointers(grant_pointer, accept_pointer);
    all_busy(1'b0);
    next_cycle();
    if (dut.u_allocator.new_grant[1] != 8'h04 || dut.u_allocator.replay_grant[3] != 8'h04)
      fail("replay and new grant to port 2 not both offered");
    if (dut.issue != '0 || dut.u_allocator.replay_issue != 4'b1000)
      fail("port 2 did not take its replay first");
    next_cycle();
    expect_same_pointers("replay", grant_pointer, accept_pointer);
    expect_replay("replay", 3, 2, 5);
    if (req_valid[1])
      fail("bank 1 request issued beside the replay of its port");
    next_cycle();
    expect_request("after replay", 1, 2, 201);
    wait_drained(40);

    all_busy(1'b1);
    inject_token(0, 4, 10);
    inject_token(2, 4, 11);
    wait_cycles(4);
    snapshot_pointers(grant_pointer, accept_pointer);
    first_bank = (accept_pointer[4] == 1 || accept_pointer[4] == 2) ? 2 : 0;
    second_bank = 2 - first_bank;
    all_busy(1'b0);
    next_cycle();
    next_cycle();
    expect_replay("two replays", first_bank, 4, first_bank == 0 ? 10 : 11);
    if (req_valid[second_bank])
      fail("port 4 took two replays in one cycle");
    next_cycle();
    expect_replay("second replay", second_bank, 4, second_bank == 0 ? 10 : 11);
    expect_same_pointers("two replays", grant_pointer, accept_pointer);
    wait_drained(40);

    all_busy(1'b1);
    port_queue[1].push_back(tagged_fetch(0, 301));
    inject_token(0, 6, 20);
    wait_buffered(1, 1);
    wait_cycles(3);
    all_busy(1'b0);
    next_cycle();
    if (dut.u_allocator.new_grant[0] != 8'h00)
      fail("bank 0 grants a new request while holding a replay");
    next_cycle();
    expect_replay("held bank", 0, 6, 20);
    next_cycle();
    expect_request("held bank", 0, 1, 301);
    wait_drained(40);
    $display("replay: bank and port priority, accept order by a[p], pointers unmoved");
  endtask

  // sustained rate with every port requesting random banks
  task automatic check_throughput();
    int grants_before;
    int window;
    real rate;
    request_rate = 100;
    bank_choice = -1;
    unserved_worst = 0;
    wait_cycles(200);
    grants_before = grants;
    window = 4000;
    wait_cycles(window);
    rate = real'(grants - grants_before) / real'(window);
    request_rate = 0;
    wait_drained(100);
    $display("throughput: %0.3f grants per cycle over %0d cycles, longest unserved wait %0d cycles", rate, window,
             unserved_worst);
    if (rate < 3.4)
      fail($sformatf("throughput %0.3f grants per cycle", rate));
  endtask

  // every port keeps requesting banks 0 and 1, so the requesters of each bank never change
  task automatic check_wait_bound();
    request_rate = 100;
    bank_choice = -2;
    unserved_worst = 0;
    wait_cycles(3000);
    request_rate = 0;
    bank_choice = -1;
    wait_drained(200);
    $display("wait bound: eight ports on two banks, longest unserved wait %0d cycles (bound %0d)", unserved_worst,
             WAIT_BOUND);
    if (unserved_worst >= WAIT_BOUND)
      fail($sformatf("a port waited %0d cycles for a free bank", unserved_worst));
  endtask

  // random traffic with busy slots, replays, faults and init_busy
  task automatic check_random();
    int responses_before;
    int replays_before;
    request_rate = 70;
    bank_choice = -1;
    busy_rate = 20;
    miss_rate = 25;
    fault_rate = 10;
    responses_before = responses;
    replays_before = replays;
    for (int step = 0; step < 40; step++) begin
      wait_cycles(200 + int'($urandom_range(100)));
      init_busy_drive = 1'b1;
      wait_cycles(1 + int'($urandom_range(20)));
      init_busy_drive = 1'b0;
    end
    request_rate = 0;
    busy_rate = 0;
    miss_rate = 0;
    wait_drained(2000);
    $display("random: %0d fetches answered once each, %0d replays, 40 init_busy pulses", responses - responses_before,
             replays - replays_before);
  endtask

  initial begin
    for (int b = 0; b < 4; b++) begin
      credits[b] = 4;
      busy_force[b] = 1'b0;
      busy_now[b] = 1'b0;
      busy_prev[b] = 1'b0;
      next_push[b] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      held[p] = 1'b0;
      next_valid[p] = 1'b0;
      for (int i = 0; i < 8; i++)
        out_valid[p][i] = 1'b0;
      for (int b = 0; b < 4; b++)
        unserved_run[p][b] = 0;
    end
    cycle = 0;
    request_rate = 0;
    bank_choice = -1;
    busy_rate = 0;
    miss_rate = 0;
    fault_rate = 0;
    rst_drive = 1'b1;
    init_busy_drive = 1'b0;
    hold_prev = 1'b1;
    scan_en = 1'b0;
    slot_init = '0;
    rst = 1'b1;
    init_busy = 1'b0;

    check_reset();
    check_example();
    check_latency();
    check_replay_priority();
    check_throughput();
    check_wait_bound();
    check_random();
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    fail("watchdog");
  end
endmodule
