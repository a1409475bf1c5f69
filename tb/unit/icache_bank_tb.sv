module icache_bank_tb #(
  parameter int MSHR_ENTRIES = 17
);
  localparam int HIT_LATENCY = 5;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam int KIND_RETRY = 0;
  localparam int KIND_PARKED = 1;
  localparam int KIND_FAULT_WAIT = 2;
  localparam int KIND_REPLAY = 3;
  localparam int KIND_ABORT = 4;
  localparam int KIND_WALK = 5;
  localparam int WALK_CYCLES = 5;
  localparam int TABLE_WALK_CYCLES = 24;

  typedef enum int {ACT_OK, ACT_HOLD, ACT_RETRY_LATER, ACT_RETRY_SAME, ACT_PARK, ACT_FAULT_WAIT, ACT_ERROR,
                    ACT_WALK, ACT_TRANSLATE} action_e;

  typedef struct {
    logic [7:0]  asid;
    logic [26:0] tag;
    logic [4:0]  set;
  } line_t;

  typedef struct {
    int          port;
    int          id;
    line_t       line;
    int          block;
  } request_t;

  typedef struct {
    bit          valid;
    line_t       line;
    int          block;
    bit          expect_fault;
    bit          any_version;
    int          latency;
    int          issue_cycle;
  } fetch_t;

  typedef struct {
    int          port;
    int          target;
    int          ready_cycle;
  } token_t;

  typedef struct {
    int          cycle;
    int          entry;
    logic [127:0] data;
    bit          last;
    bit          error;
  } beat_t;

  typedef struct {
    int          cycle;
    int          kind;
    int          entry;
    int          queue;
    bit          wake;
  } command_t;

  typedef struct {
    logic [39:0] key;
    action_e     action;
    int          argument;
  } policy_t;

  typedef struct {
    logic [39:0] key;
    int          entry;
    int          version;
  } held_t;

  typedef struct {
    int          cycle;
    int          entry;
    logic [39:0] key;
  } transfer_t;

  logic         gpu_clk = 1'b0;
  logic         bank_rst = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_replay = 1'b0;
  logic [5:0]   req_target = '0;
  logic [26:0]  req_tag = '0;
  logic [4:0]   req_set = '0;
  logic [1:0]   req_block = '0;
  logic [7:0]   req_asid = '0;
  logic [2:0]   req_port = '0;
  logic [2:0]   req_id = '0;
  logic [3:0]   rsp_n_valid;
  logic [2:0]   rsp_n_id;
  logic [127:0] rsp_n_data;
  logic         rsp_n_fault;
  logic [3:0]   rsp_s_valid;
  logic [2:0]   rsp_s_id;
  logic [127:0] rsp_s_data;
  logic         rsp_s_fault;
  logic         slot_busy;
  logic         slot_init;
  logic         slot_replay_push;
  logic [2:0]   slot_replay_port;
  logic [5:0]   slot_replay_target;
  logic         slot_replay_credit = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [4:0]   miss_entry;
  logic [26:0]  miss_tag;
  logic [4:0]   miss_set;
  logic [7:0]   miss_asid;
  logic         xlat_valid = 1'b0;
  logic [2:0]   xlat_kind = '0;
  logic [4:0]   xlat_entry = '0;
  logic [4:0]   xlat_queue = '0;
  logic         xlat_wake = 1'b0;
  logic         xlat_queue_full = 1'b0;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_entry = '0;
  logic [127:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         fill_error = 1'b0;
  logic         inv_start = 1'b0;
  logic [7:0]   inv_asid = '0;
  logic         inv_window = 1'b0;
  logic         inv_sweep_busy;
  logic         inv_stale_busy;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  icache_bank #(.MSHR_ENTRIES(MSHR_ENTRIES)) u_bank (.*);

  always #5 gpu_clk = !gpu_clk;

  // environment state
  int          cycle = 0;
  fetch_t      outstanding [8][8];
  int          answer_cycle [8][8];
  request_t    request_queue [$];
  token_t      token_queue [$];
  beat_t       beat_queue [$];
  command_t    command_queue [$];
  policy_t     policy_list [$];
  held_t       held_list [$];
  held_t       walk_list [$];
  transfer_t   transfer_log [$];
  int          wake_cycles [$];
  int          miss_count [logic [39:0]];
  int          fill_version [logic [39:0]];
  int          memory_version [256];
  bit          previous_slot_busy = 1'b0;
  bit          requests_held = 1'b0;
  bit          miss_stall = 1'b0;
  bit          miss_ready_now = 1'b0;
  bit          miss_waiting = 1'b0;
  logic [44:0] miss_waiting_fields = '0;
  bit          reset_request = 1'b1;
  bit          queue_full_request = 1'b0;
  bit          inv_request = 1'b0;
  logic [7:0]  inv_request_asid = '0;
  bit          window_hold = 1'b0;
  int          walked_asid = -1;
  int          inv_start_cycle = 0;
  int          inv_end_cycle = 0;
  int          walker_end [2] = '{0, 0};
  int          stale_walk_cycles = 2;
  bit          tlb_lines [logic [39:0]];
  int          responses = 0;
  int          replays = 0;
  int          last_wake_cycle = -1;
  int          race_count = 0;
  int          previous_read_set = -1;
  int          busy_cycles_during_init = 0;

  function automatic logic [39:0] key_of(line_t line);
    return {line.asid, line.tag, line.set};
  endfunction

  function automatic line_t make_line(int asid, int tag, int set);
    line_t line;
    line.asid = 8'(asid);
    line.tag = 27'(tag);
    line.set = 5'(set);
    return line;
  endfunction

  function automatic logic [127:0] line_data(line_t line, int block, int version);
    logic [31:0] mix;
    mix = {line.tag[26:0], line.set} ^ {line.asid, 24'h0} ^ (32'(version) * 32'h9E3779B9) ^ (32'(block) * 32'h85EBCA6B);
    return {line.asid, line.tag, line.set, 2'(block), 16'(version), 2'b01, mix, mix ^ 32'h5A5A_5A5A, 4'hC};
  endfunction

  task automatic fail(string message);
    $error("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  // one translation action per miss transfer of a line
  task automatic set_policy(line_t line, action_e action, int argument = 0);
    policy_list.push_back('{key: key_of(line), action: action, argument: argument});
  endtask

  function automatic policy_t take_policy(logic [39:0] key);
    policy_t policy;
    for (int i = 0; i < policy_list.size(); i++) begin
      if (policy_list[i].key == key) begin
        policy = policy_list[i];
        policy_list.delete(i);
        return policy;
      end
    end
    policy.key = key;
    policy.action = ACT_OK;
    policy.argument = 0;
    return policy;
  endfunction

  task automatic schedule_fill(int entry, logic [39:0] key, int start, int error_beat, int version);
    line_t line;
    line.asid = key[39:32];
    line.tag = key[31:5];
    line.set = key[4:0];
    fill_version[key] = version;
    for (int b = 0; b < 4; b++) begin
      beat_t beat;
      int place;
      beat.cycle = start + b;
      beat.entry = entry;
      beat.data = line_data(line, b, version);
      beat.last = b == 3;
      beat.error = b == error_beat;
      place = beat_queue.size();
      for (int i = 0; i < beat_queue.size(); i++) begin
        if (beat_queue[i].cycle > beat.cycle) begin
          place = i;
          break;
        end
      end
      beat_queue.insert(place, beat);
    end
  endtask

  task automatic schedule_command(int at, int kind, int entry, int queue, bit wake);
    int place;
    place = command_queue.size();
    for (int i = 0; i < command_queue.size(); i++) begin
      if (command_queue[i].cycle > at) begin
        place = i;
        break;
      end
    end
    command_queue.insert(place, '{cycle: at, kind: kind, entry: entry, queue: queue, wake: wake});
  endtask

  task automatic miss_transfer(int entry, logic [39:0] key);
    policy_t policy;
    transfer_log.push_back('{cycle: cycle, entry: entry, key: key});
    if (miss_count.exists(key))
      miss_count[key] = miss_count[key] + 1;
    else
      miss_count[key] = 1;
    policy = take_policy(key);
    if (key[39:32] == walked_asid)
      policy.action = ACT_TRANSLATE;
    case (policy.action)
      ACT_OK: schedule_fill(entry, key, cycle + 4, -1, memory_version[key[39:32]]);
      ACT_HOLD: held_list.push_back('{key: key, entry: entry, version: memory_version[key[39:32]]});
      ACT_RETRY_LATER: begin
        schedule_command(cycle + 3, KIND_RETRY, entry, 0, 1'b0);
        wake_cycles.push_back(cycle + 3 + policy.argument);
      end
      ACT_RETRY_SAME: schedule_command(cycle + 3, KIND_RETRY, entry, 0, 1'b1);
      ACT_PARK: begin
        schedule_command(cycle + 3, KIND_WALK, entry, 0, 1'b0);
        schedule_command(cycle + 3 + WALK_CYCLES, KIND_PARKED, entry, policy.argument, 1'b1);
      end
      ACT_FAULT_WAIT: begin
        schedule_command(cycle + 3, KIND_WALK, entry, 0, 1'b0);
        schedule_command(cycle + 3 + WALK_CYCLES, KIND_FAULT_WAIT, entry, 0, 1'b1);
      end
      ACT_WALK: begin
        schedule_command(cycle + 3, KIND_WALK, entry, 0, 1'b0);
        walk_list.push_back('{key: key, entry: entry, version: memory_version[key[39:32]]});
      end
      ACT_ERROR: schedule_fill(entry, key, cycle + 4, policy.argument, memory_version[key[39:32]]);

      // Two walkers, and a TLB that holds a walked line until its next miss. A lookup that finds both walkers
      // busy gets RETRY alone and waits for a walk to end, so a walker counts as busy only if its wake comes
      // after that RETRY. While the window is open a walk of the ASID is stale from its start, ends with RETRY
      // and the wake before any table read, and writes no TLB entry.
      ACT_TRANSLATE: begin
        int walker;
        bit stale;
        stale = inv_window && key[39:32] == inv_asid;
        walker = walker_end[0] <= cycle + 3 ? 0 : walker_end[1] <= cycle + 3 ? 1 : -1;
        if (!stale && tlb_lines.exists(key) && tlb_lines[key]) begin
          tlb_lines.delete(key);
          schedule_fill(entry, key, cycle + 4, -1, memory_version[key[39:32]]);
        end else if (walker < 0) begin
          schedule_command(cycle + 3, KIND_RETRY, entry, 0, 1'b0);
        end else begin
          walker_end[walker] = cycle + 3 + (stale ? stale_walk_cycles : TABLE_WALK_CYCLES);
          schedule_command(cycle + 3, KIND_WALK, entry, 0, 1'b0);
          schedule_command(walker_end[walker], KIND_RETRY, entry, 0, 1'b1);
          tlb_lines[key] = !stale;
        end
      end
      default: fail("unknown policy");
    endcase
  endtask

  task automatic check_response(int port, logic [2:0] id, logic [127:0] data, logic fault);
    fetch_t fetch;
    fetch = outstanding[port][id];
    if (!fetch.valid)
      fail($sformatf("response to port %0d id %0d that is not outstanding", port, id));
    if (fetch.expect_fault) begin
      if (!fault || data != '0)
        fail($sformatf("port %0d id %0d expected a fault", port, id));
    end else begin
      bit good;
      if (fault)
        fail($sformatf("port %0d id %0d unexpected fault", port, id));
      good = data == line_data(fetch.line, fetch.block, fill_version[key_of(fetch.line)]);
      if (fetch.any_version)
        for (int v = 0; v <= memory_version[fetch.line.asid]; v++)
          good = good || data == line_data(fetch.line, fetch.block, v);
      if (!good)
        fail($sformatf("port %0d id %0d wrong data %h", port, id, data));
    end
    if (fetch.latency >= 0 && cycle - fetch.issue_cycle != fetch.latency)
      fail($sformatf("port %0d id %0d answered after %0d cycles, expected %0d", port, id,
                     cycle - fetch.issue_cycle, fetch.latency));
    outstanding[port][id].valid = 1'b0;
    answer_cycle[port][id] = cycle;
    responses++;
  endtask

  // allocator, translation, fill and invalidation models
  always @(negedge gpu_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog");
    bank_rst <= reset_request;
    xlat_queue_full <= queue_full_request;

    // responses
    if (!bank_rst) begin
      logic [7:0] valid_ports;
      valid_ports = {rsp_s_valid, rsp_n_valid};
      if ((valid_ports & (valid_ports - 8'd1)) != 8'd0)
        fail("two responses in one cycle");
      for (int p = 0; p < 8; p++)
        if (valid_ports[p])
          check_response(p, p < 4 ? rsp_n_id : rsp_s_id, p < 4 ? rsp_n_data : rsp_s_data,
                         p < 4 ? rsp_n_fault : rsp_s_fault);
    end

    // replay tokens
    if (!bank_rst && slot_replay_push) begin
      foreach (token_queue[i])
        if (token_queue[i].target == int'(slot_replay_target))
          fail("target pushed twice");
      if (token_queue.size() >= 4)
        fail("token pushed without a credit");
      token_queue.push_back('{port: int'(slot_replay_port), target: int'(slot_replay_target), ready_cycle: cycle + 2});
    end

    // own slot and tag write race monitor
    if (!bank_rst) begin
      if (slot_init && slot_busy)
        busy_cycles_during_init++;
      if (u_bank.tag_write != 4'b0000 && u_bank.tag_write_data[35] && int'(u_bank.tag_address) == previous_read_set)
        race_count++;
      previous_read_set = (u_bank.tag_enable == 4'b1111 && u_bank.tag_write == 4'b0000) ? int'(u_bank.tag_address) : -1;
    end

    // allocator
    req_valid <= 1'b0;
    req_replay <= 1'b0;
    slot_replay_credit <= 1'b0;
    req_tag <= 27'($urandom);
    req_set <= 5'($urandom);
    req_asid <= 8'($urandom);
    req_target <= 6'($urandom);
    if (!bank_rst && !slot_init && !previous_slot_busy) begin
      if (token_queue.size() > 0 && token_queue[0].ready_cycle <= cycle) begin
        token_t token;
        token = token_queue.pop_front();
        req_valid <= 1'b1;
        req_replay <= 1'b1;
        req_target <= 6'(token.target);
        slot_replay_credit <= 1'b1;
        replays++;
      end else if (request_queue.size() > 0 && !requests_held) begin
        request_t request;
        request = request_queue.pop_front();
        req_valid <= 1'b1;
        req_tag <= request.line.tag;
        req_set <= request.line.set;
        req_asid <= request.line.asid;
        req_block <= 2'(request.block);
        req_port <= 3'(request.port);
        req_id <= 3'(request.id);
        outstanding[request.port][request.id].issue_cycle = cycle;
      end
    end
    previous_slot_busy = slot_busy;

    // translation, with miss_ready low in a third of the cycles while stalling
    if (!bank_rst && miss_waiting && (!miss_valid || {miss_entry, miss_asid, miss_tag, miss_set} != miss_waiting_fields))
      fail("miss request changed before its transfer");
    miss_ready_now = !(miss_stall && $urandom_range(2) == 0);
    miss_ready <= miss_ready_now;
    if (!bank_rst && miss_valid && miss_ready_now)
      miss_transfer(int'(miss_entry), {miss_asid, miss_tag, miss_set});
    miss_waiting = !bank_rst && miss_valid && !miss_ready_now;
    miss_waiting_fields = {miss_entry, miss_asid, miss_tag, miss_set};
    xlat_valid <= 1'b0;
    xlat_wake <= 1'b0;
    if (command_queue.size() > 0 && command_queue[0].cycle <= cycle) begin
      command_t command;
      command = command_queue.pop_front();
      xlat_valid <= 1'b1;
      xlat_kind <= 3'(command.kind);
      xlat_entry <= 5'(command.entry);
      xlat_queue <= 5'(command.queue);
      if (command.wake) begin
        xlat_wake <= 1'b1;
        last_wake_cycle = cycle;
      end
    end
    foreach (wake_cycles[i]) begin
      if (wake_cycles[i] == cycle) begin
        xlat_wake <= 1'b1;
        last_wake_cycle = cycle;
      end
    end

    // fill
    fill_valid <= 1'b0;
    fill_data <= {4{$urandom}};
    if (beat_queue.size() > 0 && beat_queue[0].cycle <= cycle) begin
      beat_t beat;
      beat = beat_queue.pop_front();
      fill_valid <= 1'b1;
      fill_entry <= 5'(beat.entry);
      fill_data <= beat.data;
      fill_last <= beat.last;
      fill_error <= beat.error;
    end

    // invalidation
    inv_start <= 1'b0;
    if (inv_request) begin
      inv_start <= 1'b1;
      inv_asid <= inv_request_asid;
      inv_window <= 1'b1;
      inv_start_cycle = cycle;
      inv_request = 1'b0;
      foreach (tlb_lines[key])
        if (key[39:32] == inv_request_asid)
          tlb_lines[key] = 1'b0;
    end else if (inv_window && cycle >= inv_start_cycle + 4 && !inv_sweep_busy && !window_hold) begin
      inv_window <= 1'b0;
      inv_end_cycle = cycle;
    end
  end

  // test helpers
  task automatic cycles(int count);
    repeat (count) @(posedge gpu_clk);
  endtask

  task automatic fetch(int port, int id, line_t line, int block, bit expect_fault = 0, int latency = -1,
                       bit any_version = 0);
    if (outstanding[port][id].valid)
      fail($sformatf("test reuses port %0d id %0d", port, id));
    outstanding[port][id] = '{valid: 1'b1, line: line, block: block, expect_fault: expect_fault,
                              any_version: any_version, latency: latency, issue_cycle: -1};
    request_queue.push_back('{port: port, id: id, line: line, block: block});
  endtask

  function automatic int pending_fetches();
    int count = 0;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 8; i++)
        if (outstanding[p][i].valid)
          count++;
    return count;
  endfunction

  task automatic wait_idle(string name, int limit = 3000);
    int waited = 0;
    while (pending_fetches() != 0 || token_queue.size() != 0 || request_queue.size() != 0
           || beat_queue.size() != 0 || command_queue.size() != 0 || miss_valid) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d fetches never answered", name, pending_fetches()));
    end
    cycles(12);
    if (u_bank.u_mshr.busy != '0)
      fail($sformatf("%s: line entries still held %h", name, u_bank.u_mshr.busy));
    if (!(&u_bank.u_targets.free))
      fail($sformatf("%s: targets still held", name));
  endtask

  task automatic wait_answered(int port, int id, int limit = 400);
    int waited = 0;
    while (outstanding[port][id].valid) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("port %0d id %0d never answered", port, id));
    end
  endtask

  task automatic wait_transfers(line_t line, int count, int limit = 400);
    int waited = 0;
    while (misses(line) < count) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("expected %0d miss transfers, saw %0d", count, misses(line)));
    end
  endtask

  function automatic int misses(line_t line);
    return miss_count.exists(key_of(line)) ? miss_count[key_of(line)] : 0;
  endfunction

  function automatic int entry_of_last_transfer(line_t line);
    int entry = -1;
    foreach (transfer_log[i])
      if (transfer_log[i].key == key_of(line))
        entry = transfer_log[i].entry;
    return entry;
  endfunction

  function automatic int cycle_of_last_transfer(line_t line);
    int at = -1;
    foreach (transfer_log[i])
      if (transfer_log[i].key == key_of(line))
        at = transfer_log[i].cycle;
    return at;
  endfunction

  task automatic release_line(line_t line);
    for (int i = 0; i < held_list.size(); i++) begin
      if (held_list[i].key == key_of(line)) begin
        schedule_fill(held_list[i].entry, held_list[i].key, cycle + 2, -1, held_list[i].version);
        held_list.delete(i);
        return;
      end
    end
    fail("release of a line that is not held");
  endtask

  // a walk that the model holds ends with a park, a full queue or a retry of the miss
  task automatic end_walk(line_t line, int at, int kind, int queue = 0);
    for (int i = 0; i < walk_list.size(); i++) begin
      if (walk_list[i].key == key_of(line)) begin
        schedule_command(at, kind, walk_list[i].entry, queue, 1'b1);
        walk_list.delete(i);
        return;
      end
    end
    fail("end of a walk that is not held");
  endtask

  task automatic park_line(line_t line, int at, int queue);
    end_walk(line, at, KIND_PARKED, queue);
  endtask

  function automatic logic [45:0] tag_word(int way, int set);
    case (way)
      0: return u_bank.u_tag0.u_macro.memory[set];
      1: return u_bank.u_tag1.u_macro.memory[set];
      2: return u_bank.u_tag2.u_macro.memory[set];
      default: return u_bank.u_tag3.u_macro.memory[set];
    endcase
  endfunction

  function automatic int valid_words(logic [7:0] asid);
    int count = 0;
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 32; s++)
        if (tag_word(w, s)[35] && tag_word(w, s)[34:27] == asid)
          count++;
    return count;
  endfunction

  task automatic invalidate(logic [7:0] asid);
    inv_request_asid = asid;
    inv_request = 1'b1;
    cycles(2);
  endtask

  task automatic wait_window_end(int limit = 600);
    int waited = 0;
    while (inv_window || inv_request) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail("invalidation window never closed");
    end
  endtask

  // tests
  task automatic test_reset_sweep();
    int waited = 0;
    for (int s = 0; s < 32; s++) begin
      u_bank.u_tag0.u_macro.memory[s] = {10'h3FF, 1'b1, 8'h21, 27'(s)};
      u_bank.u_tag1.u_macro.memory[s] = {10'h000, 1'b1, 8'h22, 27'(s)};
      u_bank.u_tag2.u_macro.memory[s] = {10'h155, 1'b1, 8'h23, 27'(s)};
      u_bank.u_tag3.u_macro.memory[s] = {10'h2AA, 1'b1, 8'h24, 27'(s)};
    end
    // The bank's own checks start after four cycles of reset, so the reset is held for six.
    cycles(6);
    reset_request = 1'b0;
    cycles(3);
    if (!slot_init)
      fail("slot_init low after reset");
    while (slot_init) begin
      cycles(1);
      waited++;
      if (waited > 120)
        fail("reset sweep never ended");
    end
    cycles(2);
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 32; s++)
        if (tag_word(w, s) != '0)
          fail($sformatf("tag word way %0d set %0d not cleared by the reset sweep", w, s));
    $display("reset sweep: %0d cycles of slot_init", waited + 2);
  endtask

  task automatic test_hit_after_fill();
    line_t line;
    line = make_line(8'h11, 27'h123_4567, 3);
    fetch(0, 0, line, 1);
    wait_idle("miss");
    if (misses(line) != 1)
      fail("first miss not sent once");
    fetch(0, 1, line, 2, 0, HIT_LATENCY);
    wait_idle("north hit");
    fetch(5, 0, line, 3, 0, HIT_LATENCY);
    wait_idle("south hit");
    fetch(3, 0, line, 0, 0, HIT_LATENCY);
    fetch(7, 0, line, 1, 0, HIT_LATENCY);
    wait_idle("back-to-back hits");
  endtask

  task automatic test_merge();
    line_t line;
    line = make_line(8'h11, 27'h222_0001, 4);
    fetch(1, 0, line, 0);
    fetch(6, 0, line, 3);
    wait_idle("merge");
    if (misses(line) != 1)
      fail($sformatf("merge: %0d miss transfers", misses(line)));
    if (answer_cycle[6][0] - answer_cycle[1][0] > 3 || answer_cycle[1][0] - answer_cycle[6][0] > 3)
      fail("merge: the second miss did not join the first entry");
  endtask

  task automatic test_tag_write_race();
    line_t line;
    int start;
    line = make_line(8'h12, 27'h333_0002, 6);
    fetch(2, 0, line, 0);
    wait_transfers(line, 1);
    start = race_count;

    // fetches of the line are offered in every free slot around its tag write
    while (beat_queue.size() > 2)
      cycles(1);
    for (int i = 0; i < 8; i++) begin
      fetch(3, i, line, i % 4);
      fetch(4, i, line, (i + 1) % 4);
    end
    wait_idle("tag write race");
    if (misses(line) != 1)
      fail("race: line missed twice");
    if (race_count == start)
      fail("race: no lookup read the tag word in the slot before its write");
    $display("tag write race: %0d lookups in the slot before the tag write", race_count - start);
  endtask

  task automatic test_five_lines_one_set();
    line_t lines [5];
    for (int i = 0; i < 5; i++) begin
      lines[i] = make_line(8'h13, 27'h440_0000 + i, 9);
      set_policy(lines[i], ACT_HOLD);
    end
    miss_stall = 1'b1;
    for (int i = 0; i < 5; i++)
      fetch(i, 0, lines[i], i % 4);
    for (int i = 0; i < 5; i++)
      fetch(i + 3 > 7 ? i : i + 3, 1, lines[i], (i + 2) % 4);
    cycles(60);
    if (misses(lines[0]) + misses(lines[1]) + misses(lines[2]) + misses(lines[3]) + misses(lines[4]) != 4)
      fail("five lines: more than four ways reserved");
    for (int i = 0; i < 5; i++) begin
      if (misses(lines[i]) == 1) begin
        release_line(lines[i]);
        break;
      end
    end
    cycles(80);
    for (int i = 0; i < 5; i++)
      if (misses(lines[i]) != 1)
        fail("five lines: the waiting line did not retry after a way freed");
    while (held_list.size() > 0) begin
      release_line(make_line(held_list[0].key[39:32], held_list[0].key[31:5], held_list[0].key[4:0]));
      cycles(3);
    end
    wait_idle("five lines");
    for (int i = 0; i < 5; i++)
      fetch(i, 2, lines[i], 1);
    wait_idle("five lines, second pass");
    miss_stall = 1'b0;
  endtask

  // Four lines of one set wait on walks, then with the queue full. A fifth line of the set, from another port,
  // is translated at once and must take a way at once, since only entries past translation lock one.
  task automatic test_waits_hold_no_way(bit queue_full);
    line_t waiting [4];
    line_t other;
    int    set;

    set = queue_full ? 26 : 25;
    for (int i = 0; i < 4; i++) begin
      waiting[i] = make_line(8'h1A, 27'h4D0_0000 + i, set);
      set_policy(waiting[i], queue_full ? ACT_FAULT_WAIT : ACT_WALK);
      fetch(0, i, waiting[i], i % 4);
    end
    queue_full_request = queue_full;
    for (int i = 0; i < 4; i++)
      wait_transfers(waiting[i], 1);
    cycles(30);

    // the L2 answers in 4 cycles, so a few tens of cycles cover the translation, the read and the answer
    other = make_line(8'h1B, 27'h4D1_0000, set);
    fetch(1, 0, other, 2);
    wait_answered(1, 0, 40);

    for (int i = 0; i < 4; i++)
      if (!queue_full)
        end_walk(waiting[i], cycle + 1 + 2 * i, KIND_RETRY);
    queue_full_request = 1'b0;
    wait_idle(queue_full ? "faults waiting for the queue beside a translated line" : "walks beside a translated line");
    for (int i = 0; i < 4; i++)
      if (misses(waiting[i]) != 2)
        fail($sformatf("line %0d waiting on its translation sent %0d misses, expected two", i, misses(waiting[i])));
  endtask

  // Two misses wait for a walker to free, the later one in the lower entry. After the wake the older one is
  // sent first, so that a refused miss is never overtaken by later ones.
  task automatic test_send_order();
    line_t fillers [16];
    line_t first;
    line_t second;
    int    shared_count;
    int    first_cycle;
    int    second_cycle;

    shared_count = MSHR_ENTRIES - 8;
    for (int i = 0; i < shared_count; i++) begin
      fillers[i] = make_line(8'h1C, 27'h4E0_0000 + i, i);
      set_policy(fillers[i], ACT_HOLD);
      fetch(4 + i % 2, i / 2, fillers[i], 0);
    end
    for (int i = 0; i < shared_count; i++)
      wait_transfers(fillers[i], 1);

    first = make_line(8'h1C, 27'h4E1_0000, 27);
    second = make_line(8'h1C, 27'h4E1_0001, 28);
    set_policy(first, ACT_RETRY_LATER, 30);
    set_policy(second, ACT_RETRY_LATER, 1000);
    fetch(7, 0, first, 1);
    wait_transfers(first, 1);
    fetch(2, 0, second, 1);
    wait_transfers(second, 1);
    if (entry_of_last_transfer(first) != 7 || entry_of_last_transfer(second) != 2)
      fail("send order: the misses did not take the entries of their ports");
    wait_transfers(first, 2, 60);
    wait_transfers(second, 2, 60);
    first_cycle = cycle_of_last_transfer(first);
    second_cycle = cycle_of_last_transfer(second);
    if (first_cycle > second_cycle)
      fail($sformatf("send order: the later miss was sent again at cycle %0d, before the older one at %0d",
                     second_cycle, first_cycle));
    while (held_list.size() > 0) begin
      release_line(make_line(held_list[0].key[39:32], held_list[0].key[31:5], held_list[0].key[4:0]));
      cycles(2);
    end
    wait_idle("send order");
    wake_cycles.delete();
  endtask

  task automatic test_victim();
    line_t resident [4];
    line_t incoming;
    int victim;

    for (int i = 0; i < 4; i++) begin
      resident[i] = make_line(8'h19, 27'h4C0_0000 + i, 23);
      fetch(i, 6, resident[i], 0);
    end
    wait_idle("victim setup");

    // the victim's tag word is cleared before the new line's miss is sent
    incoming = make_line(8'h19, 27'h4C1_0000, 23);
    set_policy(incoming, ACT_HOLD);
    fetch(5, 6, incoming, 0);
    wait_transfers(incoming, 1);
    victim = -1;
    for (int i = 0; i < 4; i++) begin
      bit present = 0;
      for (int w = 0; w < 4; w++)
        if (tag_word(w, 23) == {10'b0, 1'b1, resident[i].asid, resident[i].tag})
          present = 1;
      if (!present)
        victim = i;
    end
    if (victim < 0)
      fail("victim still valid when the miss was sent");

    // a fetch of the old line misses and is refilled
    fetch(6, 6, resident[victim], 1);
    wait_answered(6, 6);
    if (misses(resident[victim]) != 2)
      fail("fetch of the victim line hit during its eviction");
    release_line(incoming);
    wait_idle("victim");
    fetch(5, 7, incoming, 3, 0, HIT_LATENCY);
    wait_idle("victim, new line");
  endtask

  task automatic test_entries();
    line_t shared [16];
    line_t first;
    line_t second;
    line_t third;
    line_t other;
    int entry;
    int shared_count;

    // ports 0 and 3 take every shared entry
    miss_stall = 1'b1;
    shared_count = MSHR_ENTRIES - 8;
    for (int i = 0; i < shared_count; i++) begin
      shared[i] = make_line(8'h14, 27'h550_0000 + i, i);
      set_policy(shared[i], ACT_HOLD);
      fetch(i < 8 ? 0 : 3, i % 8, shared[i], 0);
    end
    for (int i = 0; i < shared_count; i++) begin
      wait_transfers(shared[i], 1);
      entry = entry_of_last_transfer(shared[i]);
      if (entry < 8 || entry >= MSHR_ENTRIES)
        fail($sformatf("miss took entry %0d, not a shared one", entry));
    end

    // port 1 gets its own entry, then finds none
    first = make_line(8'h14, 27'h551_0000, 20);
    second = make_line(8'h14, 27'h551_0001, 21);
    third = make_line(8'h14, 27'h551_0002, 24);
    set_policy(first, ACT_HOLD);
    fetch(1, 0, first, 0);
    wait_transfers(first, 1);
    if (entry_of_last_transfer(first) != 1)
      fail($sformatf("port 1 miss took entry %0d", entry_of_last_transfer(first)));
    set_policy(second, ACT_WALK);
    fetch(1, 1, second, 1, 1);

    // port 2 still has its own entry
    other = make_line(8'h14, 27'h552_0000, 22);
    set_policy(other, ACT_HOLD);
    fetch(2, 0, other, 2);
    wait_transfers(other, 1);
    if (entry_of_last_transfer(other) != 2)
      fail($sformatf("port 2 miss took entry %0d", entry_of_last_transfer(other)));
    cycles(40);
    if (misses(second) != 0)
      fail("miss with no free entry was sent");

    // the port's own entry frees and the waiting miss takes it
    release_line(first);
    wait_transfers(second, 1);
    if (entry_of_last_transfer(second) != 1)
      fail($sformatf("retried miss took entry %0d", entry_of_last_transfer(second)));

    // a miss that finds no entry in the cycle an entry is parked retries at once
    fetch(1, 2, third, 3);
    while (outstanding[1][2].issue_cycle < 0)
      cycles(1);
    park_line(second, outstanding[1][2].issue_cycle + 3, 7);
    wait_transfers(third, 1, 40);
    if (entry_of_last_transfer(third) != 1)
      fail($sformatf("miss after the park took entry %0d", entry_of_last_transfer(third)));
    schedule_command(cycle + 2, KIND_ABORT, 0, 7, 1'b0);
    while (held_list.size() > 0) begin
      release_line(make_line(held_list[0].key[39:32], held_list[0].key[31:5], held_list[0].key[4:0]));
      cycles(2);
    end
    wait_idle("entries");
    miss_stall = 1'b0;
  endtask

  task automatic test_retry();
    line_t now_line;
    line_t later_line;
    int command_cycle;

    now_line = make_line(8'h15, 27'h660_0000, 12);
    set_policy(now_line, ACT_RETRY_SAME);
    fetch(3, 0, now_line, 2);
    wait_transfers(now_line, 1);
    command_cycle = cycle_of_last_transfer(now_line) + 3;
    wait_transfers(now_line, 2, 20);
    if (cycle_of_last_transfer(now_line) > command_cycle + 4)
      fail("retry with a wake in the same cycle was not sent at once");
    wait_idle("retry, same-cycle wake");

    later_line = make_line(8'h15, 27'h660_0001, 13);
    set_policy(later_line, ACT_RETRY_LATER, 12);
    fetch(4, 0, later_line, 1);
    fetch(0, 0, later_line, 3);
    wait_transfers(later_line, 1);
    command_cycle = cycle_of_last_transfer(later_line) + 3;
    wait_transfers(later_line, 2, 60);
    if (cycle_of_last_transfer(later_line) < command_cycle + 12)
      fail("retry was sent before its wake");
    wait_idle("retry, later wake");
  endtask

  task automatic test_parked();
    line_t replayed;
    line_t aborted;
    replayed = make_line(8'h16, 27'h770_0000, 14);
    aborted = make_line(8'h16, 27'h770_0001, 15);
    set_policy(replayed, ACT_PARK, 3);
    set_policy(aborted, ACT_PARK, 5);
    fetch(1, 2, replayed, 0);
    fetch(5, 2, replayed, 1);
    fetch(2, 2, aborted, 2, 1);
    fetch(6, 2, aborted, 3, 1);
    wait_transfers(replayed, 1);
    wait_transfers(aborted, 1);
    cycles(40);
    if (pending_fetches() != 4)
      fail("parked fetches were answered before the driver acted");
    if (u_bank.u_mshr.busy != '0)
      fail("parked entries were not freed");

    // an unused queue entry, then the two commands
    schedule_command(cycle + 1, KIND_REPLAY, 0, 9, 1'b0);
    schedule_command(cycle + 4, KIND_REPLAY, 0, 3, 1'b0);
    schedule_command(cycle + 9, KIND_ABORT, 0, 5, 1'b0);
    wait_idle("parked");
    if (misses(replayed) != 2)
      fail($sformatf("replayed line sent %0d misses", misses(replayed)));
    if (misses(aborted) != 1)
      fail("aborted line was looked up again");
  endtask

  // The translation parks a miss 8 cycles after its transfer. A second fetch of the line, issued 0 to 10 cycles
  // after the transfer, meets the park in its lookup in one of the trials.
  task automatic test_merge_at_park();
    line_t line;
    int transfer;
    for (int offset = 0; offset <= 10; offset++) begin
      line = make_line(8'h1A, 27'h7A0_0000 + offset, offset);
      set_policy(line, ACT_WALK);
      fetch(1, 4, line, 0);
      wait_transfers(line, 1);
      transfer = cycle_of_last_transfer(line);
      park_line(line, transfer + 8, 20 + offset);
      cycles(offset);
      fetch(6, 4, line, 2);
      cycles(30);
      schedule_command(cycle + 1, KIND_REPLAY, 0, 20 + offset, 1'b0);
      wait_idle($sformatf("second fetch %0d cycles after a miss parked at 8", offset));
    end
    $display("merge at park: second fetch 0 to 10 cycles after the miss transfer, parked at 8, MSHR_ENTRIES %0d",
             MSHR_ENTRIES);
  endtask

  task automatic test_fault_wait();
    line_t line;
    int start;

    line = make_line(8'h17, 27'h880_0000, 16);
    set_policy(line, ACT_FAULT_WAIT);
    queue_full_request = 1'b1;
    fetch(7, 3, line, 2);
    wait_transfers(line, 1);
    cycles(10);

    // an invalidation of the ASID must not make the waiting miss stale
    invalidate(8'h17);
    start = cycle;
    while (cycle < start + 30) begin
      if (inv_stale_busy)
        fail("an entry in FAULT_WAIT was counted as stale");
      cycles(1);
    end
    wait_window_end();
    if (misses(line) != 1)
      fail("miss resent while the queue was full");

    // the fill after the window must install the line
    queue_full_request = 1'b0;
    wait_transfers(line, 2, 40);
    wait_idle("fault wait");
    fetch(7, 4, line, 0, 0, HIT_LATENCY);
    wait_idle("fault wait, line installed");
  endtask

  task automatic test_l2_error();
    line_t line;
    line = make_line(8'h18, 27'h990_0000, 17);
    set_policy(line, ACT_ERROR, 2);
    fetch(0, 5, line, 0, 1);
    fetch(4, 5, line, 2, 1);
    wait_idle("L2 error");
    fetch(0, 6, line, 1);
    wait_idle("L2 error, second fill");
    if (misses(line) != 2)
      fail("line with an L2 error was installed");
  endtask

  task automatic test_stale_fill();
    line_t early;
    line_t during;
    int first_miss;

    early = make_line(8'h55, 27'hAA0_0000, 18);
    during = make_line(8'h55, 27'hAA0_0001, 19);
    set_policy(early, ACT_HOLD);
    fetch(1, 3, early, 2, 0, -1, 1);
    wait_transfers(early, 1);

    // the driver remaps the ASID and invalidates it
    memory_version[8'h55] = memory_version[8'h55] + 1;
    window_hold = 1'b1;
    invalidate(8'h55);
    cycles(3);
    if (!inv_stale_busy)
      fail("entry of the invalidated ASID not marked stale");

    // a miss in the window, after the sweep, is stale from allocation
    while (inv_sweep_busy || inv_request)
      cycles(1);
    fetch(5, 3, during, 1, 0, -1, 1);
    wait_answered(5, 3);
    release_line(early);
    wait_idle("stale fill");
    if (inv_stale_busy)
      fail("stale busy after the stale entries ended");
    window_hold = 1'b0;
    wait_window_end();

    first_miss = misses(early);
    fetch(1, 4, early, 0);
    fetch(5, 4, during, 3);
    wait_idle("refetch after invalidation");
    if (misses(early) != first_miss + 1 || misses(during) != 2)
      fail("a stale fill left its line valid");
  endtask

  task automatic test_sweep();
    line_t kept [4];
    line_t cleared [4];

    for (int i = 0; i < 4; i++) begin
      kept[i] = make_line(8'h78, 27'hBB0_0000 + i, 1 + (i % 2));
      cleared[i] = make_line(8'h77, 27'hBB1_0000 + i, 1 + (i % 3));
      fetch(i, 7, kept[i], 0);
      fetch(i + 4, 7, cleared[i], 0);
    end
    wait_idle("sweep setup");
    if (valid_words(8'h77) != 4 || valid_words(8'h78) != 4)
      fail("sweep setup did not install eight lines");

    invalidate(8'h77);
    for (int i = 0; i < 4; i++)
      fetch(i, 6, kept[i], 1, 0, -1);
    wait_window_end();
    wait_idle("hits during the sweep");
    if (valid_words(8'h77) != 0)
      fail($sformatf("sweep left %0d lines of the ASID", valid_words(8'h77)));
    if (valid_words(8'h78) != 4)
      fail("sweep cleared lines of another ASID");
    for (int i = 0; i < 4; i++) begin
      fetch(i, 5, kept[i], 2, 0, HIT_LATENCY);
      wait_idle("hit after the sweep");
    end
    fetch(4, 5, cleared[0], 1);
    wait_idle("miss after the sweep");
    if (misses(cleared[0]) != 2)
      fail("swept line still hit");
  endtask

  // each port keeps its fetches topped up, going round its own eight lines
  task automatic top_up(ref line_t lines [64], ref int issued [8], input int depth);
    for (int p = 0; p < 8; p++) begin
      int count = 0;
      for (int i = 0; i < 8; i++)
        if (outstanding[p][i].valid)
          count++;
      for (int i = 0; i < 8 && count < depth; i++) begin
        if (!outstanding[p][i].valid) begin
          fetch(p, i, lines[8 * p + issued[p] % 8], issued[p] % 4);
          issued[p]++;
          count++;
        end
      end
    end
  endtask

  // Line entries of one ASID crowd sets 4 and 20 while the ASID is invalidated again and again. In each
  // window every walk of the ASID is stale and no line is filled, so the entries go round relock, victim write,
  // send and unlock, and the tag sweep must still get its own slots.
  task automatic test_crowded_invalidation();
    // The sweep reads 32 sets and needs at most five cycles a set (the read, two cycles to its result, the
    // held write and one spare), 160 cycles. Only fill beats and tag writes may go ahead of it, because waiting
    // entries can ask for victim writes without end. In the window only the fills sent before the start are
    // left, four beats and a tag write for each of at most 20 entries. With the four-cycle minimum that is 264
    // cycles, so the bound is 300.
    localparam int WINDOW_BOUND = 300;
    localparam int WINDOW_LIMIT = 20000;
    localparam int SET = 4;
    localparam int DEPTH = 4;
    localparam int INVALIDATIONS = 8;
    logic [7:0] asid;
    line_t residents [8];
    line_t lines [64];
    int issued [8];
    int start;
    int length;
    int shortest;
    int longest;
    int crowd;
    int senders [int];

    asid = 8'h5C;

    // both sets full of valid lines
    for (int i = 0; i < 8; i++) begin
      residents[i] = make_line(asid, 27'hCC0_0000 + i, SET + 16 * (i % 2));
      fetch(i, 0, residents[i], 0);
    end
    wait_idle("crowded sets, setup");
    for (int w = 0; w < 4; w++)
      if (!tag_word(w, SET)[35] || !tag_word(w, SET + 16)[35])
        fail("crowded sets: setup left a way invalid");

    // 64 lines of the two sets, translated by the walkers
    for (int i = 0; i < 64; i++)
      lines[i] = make_line(asid, 27'hCC1_0000 + i, SET + 16 * (i % 2));
    for (int p = 0; p < 8; p++)
      issued[p] = 0;
    walked_asid = asid;
    start = cycle;
    while (cycle < start + 100) begin
      top_up(lines, issued, DEPTH);
      cycles(1);
    end

    // How long a stale walk takes at the top is not fixed, so each invalidation uses another length.
    shortest = WINDOW_LIMIT;
    longest = 0;
    crowd = 0;
    for (int k = 0; k < INVALIDATIONS; k++) begin
      stale_walk_cycles = 2 + 2 * k;
      invalidate(asid);
      while (inv_window && cycle - inv_start_cycle < WINDOW_LIMIT) begin
        top_up(lines, issued, DEPTH);
        cycles(1);
      end
      if (inv_window)
        fail($sformatf("crowded sets: invalidation %0d still open after %0d cycles, bound %0d", k, WINDOW_LIMIT,
                       WINDOW_BOUND));
      length = inv_end_cycle - inv_start_cycle;
      if (length > WINDOW_BOUND)
        fail($sformatf("crowded sets: invalidation %0d lasted %0d cycles, bound %0d", k, length, WINDOW_BOUND));
      if (valid_words(asid) != 0)
        fail($sformatf("crowded sets: %0d lines of the ASID valid after invalidation %0d", valid_words(asid), k));
      shortest = length < shortest ? length : shortest;
      longest = length > longest ? length : longest;

      senders.delete();
      foreach (transfer_log[i])
        if (transfer_log[i].cycle > inv_start_cycle && transfer_log[i].key[39:32] == asid)
          senders[transfer_log[i].entry] = 1;
      crowd = senders.num() > crowd ? senders.num() : crowd;

      // fills again between the windows
      start = cycle;
      while (cycle < start + 100) begin
        top_up(lines, issued, DEPTH);
        cycles(1);
      end
    end
    if (crowd <= 8)
      fail($sformatf("crowded sets: at most %0d line entries sent misses in a window, no more than the ways",
                     crowd));
    $display("crowded sets: %0d windows of %0d to %0d cycles (bound %0d), up to %0d entries sending, MSHR_ENTRIES %0d",
             INVALIDATIONS, shortest, longest, WINDOW_BOUND, crowd, MSHR_ENTRIES);

    wait_idle("crowded sets");
    walked_asid = -1;
  endtask

  initial begin
    for (int a = 0; a < 256; a++)
      memory_version[a] = 0;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 8; i++)
        outstanding[p][i].valid = 1'b0;

    test_reset_sweep();
    test_hit_after_fill();
    test_merge();
    test_tag_write_race();
    test_five_lines_one_set();
    test_waits_hold_no_way(0);
    test_waits_hold_no_way(1);
    test_send_order();
    test_victim();
    test_entries();
    test_retry();
    test_parked();
    test_fault_wait();
    test_l2_error();
    test_stale_fill();
    test_sweep();
    test_merge_at_park();
    test_crowded_invalidation();

    if (busy_cycles_during_init == 0)
      fail("no reserved slots seen during the reset sweep");
    $display("responses %0d, replays %0d, miss transfers %0d, cycles %0d", responses, replays,
             transfer_log.size(), cycle);
    $display("BENCH PASS");
    $finish;
  end
endmodule
