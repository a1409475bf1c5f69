`timescale 1ns / 1ps

module translation_tb;
  localparam logic [2:0] KIND_RETRY = 3'd0;
  localparam logic [2:0] KIND_PARKED = 3'd1;
  localparam logic [2:0] KIND_FAULT_WAIT = 3'd2;
  localparam logic [2:0] KIND_REPLAY = 3'd3;
  localparam logic [2:0] KIND_ABORT = 3'd4;
  localparam logic [2:0] KIND_WALK = 3'd5;
  localparam int WATCHDOG_CYCLES = 60000;

  logic         gpu_clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;

  logic [3:0]   miss_valid = '0;
  logic [3:0]   miss_ready;
  logic [19:0]  miss_entry = '0;
  logic [107:0] miss_tag = '0;
  logic [19:0]  miss_set = '0;
  logic [31:0]  miss_asid = '0;
  logic [3:0]   xlat_valid;
  logic [11:0]  xlat_kind;
  logic [19:0]  xlat_entry;
  logic [19:0]  xlat_queue;
  logic [3:0]   xlat_wake;
  logic [3:0]   xlat_queue_full;
  logic [3:0]   inv_start;
  logic [31:0]  inv_asid;
  logic [3:0]   inv_window;
  logic [3:0]   inv_sweep_busy = '0;
  logic [3:0]   inv_stale_busy = '0;

  logic [15:0]  ctx_valid = '0;
  logic [127:0] ctx_asid = '0;
  logic [431:0] ctx_root = '0;
  logic         inv_cmd_valid = 1'b0;
  logic [7:0]   inv_cmd_asid = '0;
  logic         inv_cmd_ready;
  logic         inv_busy;
  logic         rq_cmd_valid = 1'b0;
  logic [4:0]   rq_cmd_index = '0;
  logic         rq_cmd_abort = 1'b0;
  logic         rq_read_valid = 1'b0;
  logic [4:0]   rq_read_index = '0;
  logic         rq_read_done;
  logic [45:0]  rq_read_data;
  logic [31:0]  rq_valid;
  logic         fault_parked;

  logic         line_req_valid;
  logic         line_req_ready = 1'b0;
  logic [33:0]  line_req_addr;
  logic [6:0]   line_req_id;
  logic         walk_req_valid;
  logic         walk_req_ready = 1'b0;
  logic [35:0]  walk_req_addr;
  logic         walk_req_walker;
  logic         walk_rsp_valid = 1'b0;
  logic         walk_rsp_walker = 1'b0;
  logic [127:0] walk_rsp_data = '0;
  logic         walk_rsp_error = 1'b0;
  logic         xlat_init_busy;

  translation dut (.*);

  always #1 gpu_clk = ~gpu_clk;

  int cycle = 0;

  always @(posedge gpu_clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $error("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  bit verbose;

  initial verbose = $test$plusargs("verbose");

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("BENCH FAIL %s (cycle %0d)", message, cycle);
  endtask

  // page tables, keyed by PA[39:3]
  logic [63:0] table_memory [logic [36:0]];
  bit          table_error [logic [35:0]];
  logic [27:0] next_frame = 28'h0_0400;

  function automatic logic [63:0] memory_entry(logic [39:0] address);
    if (table_memory.exists(address[39:3])) return table_memory[address[39:3]];
    return 64'd0;
  endfunction

  function automatic logic [39:0] make_va(logic [9:0] l1, logic [8:0] l2, logic [8:0] l3, logic [11:0] offset);
    return {l1, l2, l3, offset};
  endfunction

  function automatic logic [8:0] level_index(logic [39:0] va, int level);
    case (level)
      1: return va[38:30];
      2: return va[29:21];
      default: return va[20:12];
    endcase
  endfunction

  task automatic new_root(output logic [26:0] root);
    next_frame = next_frame + 28'd2;
    root = next_frame[27:1];
    next_frame = next_frame + 28'd2;
  endtask

  task automatic map_page(logic [26:0] root, logic [39:0] va, logic [27:0] page, bit executable);
    logic [27:0] frame;
    logic [39:0] address;
    logic [63:0] value;
    frame = {root, va[39]};
    for (int level = 1; level <= 2; level++) begin
      address = {frame, level_index(va, level), 3'b000};
      value = memory_entry(address);
      if (!value[0]) begin
        next_frame = next_frame + 28'd1;
        value = {24'hA5A5A5, next_frame, 10'h155, 2'b01};
        table_memory[address[39:3]] = value;
      end
      frame = value[39:12];
    end
    address = {frame, level_index(va, 3), 3'b000};
    table_memory[address[39:3]] = {24'h5A5A5A, page, 10'h2AA, executable, 1'b1};
  endtask

  // PA of the entry read at a level, following valid entries only
  function automatic logic [39:0] entry_address(logic [26:0] root, logic [39:0] va, int level);
    logic [27:0] frame;
    logic [39:0] address;
    frame = {root, va[39]};
    address = {frame, level_index(va, 1), 3'b000};
    for (int step = 2; step <= level; step++) begin
      frame = memory_entry(address)[39:12];
      address = {frame, level_index(va, step), 3'b000};
    end
    return address;
  endfunction

  function automatic logic [35:0] entry_beat(logic [26:0] root, logic [39:0] va, int level);
    logic [39:0] address;
    address = entry_address(root, va, level);
    return address[39:4];
  endfunction

  // context slots
  task automatic set_context(int slot, bit valid, logic [7:0] asid, logic [26:0] root);
    ctx_valid[slot] = valid;
    ctx_asid[8*slot +: 8] = asid;
    ctx_root[27*slot +: 27] = root;
  endtask

  typedef struct packed {
    logic        fault;
    logic [1:0]  cause;
    logic [1:0]  level;
    logic [27:0] page;
  } walk_result_t;

  function automatic walk_result_t reference_walk(logic [7:0] asid, logic [39:0] va);
    walk_result_t result;
    bit found;
    logic [26:0] root;
    logic [39:0] address;
    logic [63:0] value;
    found = 0;
    root = '0;
    result = '0;
    for (int slot = 0; slot < 16; slot++) begin
      if (!found && ctx_valid[slot] && ctx_asid[8*slot +: 8] == asid) begin
        found = 1;
        root = ctx_root[27*slot +: 27];
      end
    end
    if (!found) begin
      result.fault = 1'b1;
      result.cause = 2'd3;
      result.level = 2'd0;
      return result;
    end
    address = {root, va[39:30], 3'b000};
    for (int level = 1; level <= 3; level++) begin
      result.level = 2'(level);
      if (table_error.exists(address[39:4])) begin
        result.fault = 1'b1;
        result.cause = 2'd2;
        return result;
      end
      value = memory_entry(address);
      if (!value[0]) begin
        result.fault = 1'b1;
        result.cause = 2'd0;
        return result;
      end
      if (level == 3) begin
        if (!value[1]) begin
          result.fault = 1'b1;
          result.cause = 2'd1;
        end
        result.page = value[39:12];
        return result;
      end
      address = {value[39:12], level_index(va, level + 1), 3'b000};
    end
    return result;
  endfunction

  // bank models
  typedef enum int {
    E_FREE,
    E_SEND,
    E_XLAT,
    E_RETRY_WAIT,
    E_FAULT_WAIT,
    E_PARKED,
    E_WALK,
    E_DONE,
    E_ABORTED
  } entry_state_t;

  entry_state_t entry_state [4][32];
  logic [39:0]  entry_va [4][32];
  logic [7:0]   entry_asid [4][32];
  walk_result_t entry_expect [4][32];
  int           entry_queue [4][32];
  int           send_queue [4][$];
  int           miss_current [4];
  bit           miss_accepted [4];

  // fill model
  typedef struct {
    logic [35:0] address;
    logic        walker;
    int          due;
  } table_read_t;

  table_read_t  table_reads [$];
  logic [35:0]  read_log [$];
  int           walk_latency = 6;
  int           line_ready_percent = 100;
  int           walk_ready_percent = 100;
  int           walker_reads [2];

  // bank invalidation model
  int           sweep_delay = 2;
  int           sweep_cycles = 12;
  int           stale_cycles = 20;
  int           sweep_wait [4];
  int           late_wait [4];
  bit           window_before [4];
  int           sweep_left [4];
  int           stale_left [4];
  bit           sweep_driven;
  bit           stale_driven;
  int           window_length;

  // counters
  int           wake_count = 0;
  int           retry_count = 0;
  int           retry_wake_count = 0;
  int           park_count = 0;
  int           walk_count = 0;
  int           walk_end_count = 0;
  int           fault_wait_count = 0;
  int           broadcast_count = 0;
  int           line_count = 0;
  int           fault_parked_count = 0;
  bit           parked_outstanding [32];
  logic [4:0]   last_broadcast_queue;
  logic [2:0]   last_broadcast_kind;

  task automatic model_reset();
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 32; entry++) entry_state[bank][entry] = E_FREE;
      send_queue[bank].delete();
      miss_accepted[bank] = 0;
      sweep_wait[bank] = 0;
      late_wait[bank] = 0;
      window_before[bank] = 0;
      sweep_left[bank] = 0;
      stale_left[bank] = 0;
    end
    for (int index = 0; index < 32; index++) parked_outstanding[index] = 0;
    table_reads.delete();
    miss_valid = '0;
    walk_rsp_valid = 1'b0;
    inv_sweep_busy = '0;
    inv_stale_busy = '0;
  endtask

  task automatic request(int bank, int entry, logic [39:0] va, logic [7:0] asid);
    if (va[7:6] != 2'(bank)) fail($sformatf("bench error: VA %h is not in bank %0d", va, bank));
    if (entry_state[bank][entry] inside {E_SEND, E_XLAT, E_WALK, E_RETRY_WAIT, E_FAULT_WAIT, E_PARKED}) begin
      fail($sformatf("bench error: bank %0d entry %0d is busy", bank, entry));
    end
    entry_va[bank][entry] = va;
    entry_asid[bank][entry] = asid;
    entry_expect[bank][entry] = reference_walk(asid, va);
    entry_state[bank][entry] = E_SEND;
    send_queue[bank].push_back(entry);
  endtask

  // every sample and every drive happens at the falling edge
  always @(negedge gpu_clk) begin
    if (rst) begin
      model_reset();
      if (miss_ready != 4'd0 || xlat_valid != 4'd0 || line_req_valid || walk_req_valid) begin
        if (cycle > 8) fail("outputs active during reset");
      end
    end else begin
      if ($isunknown({miss_ready, xlat_valid, xlat_wake, xlat_queue_full, inv_start, inv_window, inv_cmd_ready, inv_busy,
                      rq_read_done, rq_valid, fault_parked, line_req_valid, walk_req_valid, xlat_init_busy})) begin
        fail("unknown control output");
      end
      if ($isunknown(xlat_kind & {{3{xlat_valid[3]}}, {3{xlat_valid[2]}}, {3{xlat_valid[1]}}, {3{xlat_valid[0]}}})) fail("unknown result kind");
      if (line_req_valid && $isunknown({line_req_addr, line_req_id})) fail("unknown line read");
      if (walk_req_valid && $isunknown({walk_req_addr, walk_req_walker})) fail("unknown table read");

      // results from the translation unit
      if (xlat_wake != 4'h0 && xlat_wake != 4'hF) fail("wake not sent to every bank");
      if (xlat_wake[0]) wake_count++;

      if (verbose && (|xlat_valid || xlat_wake[0])) begin
        $display("%0d: xlat valid %b kind %h entry %h queue %h wake %b full %b", cycle, xlat_valid, xlat_kind, xlat_entry, xlat_queue, xlat_wake, xlat_queue_full);
      end
      if (verbose && walk_rsp_valid) $display("%0d: table response walker %0d", cycle, walk_rsp_walker);
      if (verbose && dut.u_xlat_unit.walker_done != 0 && dut.qcmd_valid) $display("%0d: walk end meets queue command %0d", cycle, dut.qcmd_index);
      if (verbose && |(miss_valid & miss_ready)) $display("%0d: miss sent %b", cycle, miss_valid & miss_ready);

      if (|xlat_valid) begin
        logic [2:0] broadcast_kind;
        broadcast_kind = xlat_kind[2:0];
        if (xlat_valid[0] && (broadcast_kind == KIND_REPLAY || broadcast_kind == KIND_ABORT)) begin
          if (xlat_valid != 4'hF) fail("queue command missed a bank");
          for (int bank = 1; bank < 4; bank++) begin
            if (xlat_kind[3*bank +: 3] != broadcast_kind || xlat_queue[5*bank +: 5] != xlat_queue[4:0]) fail("queue command differs between banks");
          end
          if (!parked_outstanding[xlat_queue[4:0]]) fail($sformatf("command for queue entry %0d that was never parked", xlat_queue[4:0]));
          parked_outstanding[xlat_queue[4:0]] = 0;
          broadcast_count++;
          last_broadcast_queue = xlat_queue[4:0];
          last_broadcast_kind = broadcast_kind;
        end
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (xlat_valid[bank]) begin
          logic [2:0] kind;
          int entry;
          int queue;
          kind = xlat_kind[3*bank +: 3];
          entry = int'(xlat_entry[5*bank +: 5]);
          queue = int'(xlat_queue[5*bank +: 5]);
          case (kind)
            KIND_RETRY: begin
              if (!(entry_state[bank][entry] inside {E_XLAT, E_WALK})) fail($sformatf("RETRY for idle bank %0d entry %0d", bank, entry));
              if (entry_state[bank][entry] == E_WALK && !xlat_wake[bank]) fail($sformatf("walk of bank %0d entry %0d ended without a wake", bank, entry));
              if (entry_state[bank][entry] == E_WALK)
                walk_end_count++;
              else
                retry_count++;
              if (xlat_wake[bank]) begin
                retry_wake_count++;
                entry_state[bank][entry] = E_SEND;
                send_queue[bank].push_back(entry);
              end else begin
                entry_state[bank][entry] = E_RETRY_WAIT;
              end
            end
            KIND_WALK: begin
              if (entry_state[bank][entry] != E_XLAT) fail($sformatf("WALK for idle bank %0d entry %0d", bank, entry));
              entry_state[bank][entry] = E_WALK;
              walk_count++;
            end
            KIND_PARKED: begin
              if (entry_state[bank][entry] != E_WALK) fail($sformatf("PARKED for idle bank %0d entry %0d", bank, entry));
              if (!entry_expect[bank][entry].fault) fail($sformatf("bank %0d entry %0d parked but should translate", bank, entry));
              if (parked_outstanding[queue]) fail($sformatf("queue entry %0d parked again before its command", queue));
              parked_outstanding[queue] = 1;
              entry_state[bank][entry] = E_PARKED;
              entry_queue[bank][entry] = queue;
              park_count++;
            end
            KIND_FAULT_WAIT: begin
              if (entry_state[bank][entry] != E_WALK) fail($sformatf("FAULT_WAIT for idle bank %0d entry %0d", bank, entry));
              if (!entry_expect[bank][entry].fault) fail($sformatf("bank %0d entry %0d fault-waits but should translate", bank, entry));
              if (!xlat_queue_full[bank]) fail("FAULT_WAIT while the queue is not full");
              entry_state[bank][entry] = E_FAULT_WAIT;
              fault_wait_count++;
            end
            KIND_REPLAY, KIND_ABORT: begin
              for (int index = 0; index < 32; index++) begin
                if (entry_state[bank][index] == E_PARKED && entry_queue[bank][index] == queue) begin
                  if (kind == KIND_REPLAY) begin
                    entry_state[bank][index] = E_SEND;
                    send_queue[bank].push_back(index);
                  end else begin
                    entry_state[bank][index] = E_ABORTED;
                  end
                end
              end
            end
            default: fail($sformatf("unknown result kind %0d", kind));
          endcase
        end

        for (int index = 0; index < 32; index++) begin
          if (entry_state[bank][index] == E_RETRY_WAIT && xlat_wake[bank]) begin
            entry_state[bank][index] = E_SEND;
            send_queue[bank].push_back(index);
          end
          if (entry_state[bank][index] == E_FAULT_WAIT && !xlat_queue_full[bank]) begin
            entry_state[bank][index] = E_SEND;
            send_queue[bank].push_back(index);
          end
        end
      end

      if (fault_parked) fault_parked_count++;

      // line reads, taken at the next rising edge
      line_req_ready = $urandom_range(99) < line_ready_percent;
      if (verbose && line_req_valid && line_req_ready) $display("%0d: line %h id %h", cycle, line_req_addr, line_req_id);
      if (line_req_valid && line_req_ready) begin
        int bank;
        int entry;
        walk_result_t expect_result;
        bank = int'(line_req_id[6:5]);
        entry = int'(line_req_id[4:0]);
        expect_result = entry_expect[bank][entry];
        if (entry_state[bank][entry] != E_XLAT) begin
          fail($sformatf("line read for idle bank %0d entry %0d", bank, entry));
        end else if (expect_result.fault) begin
          fail($sformatf("line read for bank %0d entry %0d, which should fault", bank, entry));
        end else if (line_req_addr != {expect_result.page, entry_va[bank][entry][11:6]}) begin
          fail($sformatf("line read for bank %0d entry %0d at %h, expected %h", bank, entry, line_req_addr, {expect_result.page, entry_va[bank][entry][11:6]}));
        end
        entry_state[bank][entry] = E_DONE;
        line_count++;
      end

      // table reads
      walk_req_ready = $urandom_range(99) < walk_ready_percent;
      if (verbose && walk_req_valid && walk_req_ready) $display("%0d: table read %h walker %0d", cycle, walk_req_addr, walk_req_walker);
      if (walk_req_valid && walk_req_ready) begin
        table_reads.push_back('{walk_req_addr, walk_req_walker, cycle + walk_latency});
        read_log.push_back(walk_req_addr);
        walker_reads[walk_req_walker]++;
      end
      walk_rsp_valid = 1'b0;
      if (table_reads.size() > 0 && table_reads[0].due <= cycle) begin
        table_read_t read;
        read = table_reads.pop_front();
        walk_rsp_valid = 1'b1;
        walk_rsp_walker = read.walker;
        walk_rsp_data = {memory_entry({read.address, 4'h8}), memory_entry({read.address, 4'h0})};
        walk_rsp_error = table_error.exists(read.address);
      end

      // miss channels
      for (int bank = 0; bank < 4; bank++) begin
        if (miss_accepted[bank]) begin
          miss_valid[bank] = 1'b0;
          miss_accepted[bank] = 0;
        end
        if (!miss_valid[bank] && send_queue[bank].size() > 0) begin
          int entry;
          entry = send_queue[bank].pop_front();
          miss_current[bank] = entry;
          miss_valid[bank] = 1'b1;
          miss_entry[5*bank +: 5] = 5'(entry);
          miss_tag[27*bank +: 27] = entry_va[bank][entry][39:13];
          miss_set[5*bank +: 5] = entry_va[bank][entry][12:8];
          miss_asid[8*bank +: 8] = entry_asid[bank][entry];
        end
        if (miss_valid[bank] && miss_ready[bank]) begin
          miss_accepted[bank] = 1;
          entry_state[bank][miss_current[bank]] = E_XLAT;
        end
      end

      // invalidation checks and the banks' busy flags
      if (sweep_driven && inv_window != 4'hF) fail("window closed while a bank sweep was busy");
      if (stale_driven && !inv_busy) fail("invalidation ended while a bank had stale entries");
      if (dut.wc_sweep_busy && inv_window != 4'hF) fail("window closed while the walk cache was swept");
      if (dut.walk_stale_busy && !inv_busy) fail("invalidation ended with a stale walk");
      if (inv_window[0]) window_length++;
      else if (window_length != 0) begin
        if (window_length < 4) fail("window shorter than four cycles");
        window_length = 0;
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (inv_start[bank]) begin
          if (!inv_window[bank]) fail("inv_start without the window");
          sweep_wait[bank] = sweep_delay;
          sweep_left[bank] = sweep_cycles;
          stale_left[bank] = stale_cycles;
        end else if (sweep_wait[bank] > 0) begin
          sweep_wait[bank]--;
        end else begin
          if (sweep_left[bank] > 0) sweep_left[bank]--;
          if (stale_left[bank] > 0) stale_left[bank]--;
        end
        // an entry allocated in the last cycle of the window is stale a little later
        if (window_before[bank] && !inv_window[bank]) late_wait[bank] = 3;
        else if (late_wait[bank] > 0) late_wait[bank]--;
        window_before[bank] = inv_window[bank];
        inv_sweep_busy[bank] = sweep_wait[bank] == 0 && sweep_left[bank] > 0;
        inv_stale_busy[bank] = (sweep_wait[bank] == 0 && stale_left[bank] > 0) || (late_wait[bank] > 0);
      end
      sweep_driven = |inv_sweep_busy;
      stale_driven = |inv_stale_busy;
    end
  end

  // register side
  task automatic invalidate(logic [7:0] asid);
    step();
    inv_cmd_valid = 1'b1;
    inv_cmd_asid = asid;
    while (!inv_cmd_ready) step();
    step();
    inv_cmd_valid = 1'b0;
  endtask

  task automatic queue_command(int index, bit abort);
    step();
    rq_cmd_valid = 1'b1;
    rq_cmd_index = 5'(index);
    rq_cmd_abort = abort;
    step();
    rq_cmd_valid = 1'b0;
  endtask

  task automatic queue_read(int index, output logic [45:0] word);
    int waited;
    step();
    rq_read_valid = 1'b1;
    rq_read_index = 5'(index);
    step();
    rq_read_valid = 1'b0;
    waited = 0;
    while (!rq_read_done) begin
      step();
      waited++;
      if (waited > 20) begin
        fail("queue read never returned");
        break;
      end
    end
    word = rq_read_data;
  endtask

  // the bench acts just after the falling edge, once the models have run
  task automatic step();
    @(negedge gpu_clk);
    #0.2;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic wait_state(int bank, int entry, entry_state_t state, int limit);
    int waited;
    waited = 0;
    while (entry_state[bank][entry] != state) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("bank %0d entry %0d stuck in %s, waiting for %s", bank, entry, entry_state[bank][entry].name(), state.name()));
        break;
      end
    end
  endtask

  task automatic wait_inv_idle(int limit);
    int waited;
    waited = 0;
    do begin
      step();
      waited++;
      if (waited > limit) begin
        fail("invalidation never ended");
        break;
      end
    end while (inv_busy || !inv_cmd_ready);
  endtask

  task automatic wait_window_closed();
    while (!inv_window[0]) step();
    while (inv_window[0]) step();
  endtask

  task automatic expect_reads(string name, int start, int count);
    if (read_log.size() - start != count) fail($sformatf("%s: %0d table reads, expected %0d", name, read_log.size() - start, count));
  endtask

  task automatic check_parked(int bank, int entry, logic [1:0] cause, logic [1:0] level);
    logic [45:0] word;
    int queue;
    wait_state(bank, entry, E_PARKED, 400);
    queue = entry_queue[bank][entry];
    if (entry_expect[bank][entry].cause != cause || entry_expect[bank][entry].level != level) begin
      fail($sformatf("bench error: bank %0d entry %0d is not a cause %0d level %0d fault", bank, entry, cause, level));
    end
    wait_cycles(2);
    if (!rq_valid[queue]) fail($sformatf("queue entry %0d not valid after PARKED", queue));
    queue_read(queue, word);
    if (word != {entry_va[bank][entry][39:6], entry_asid[bank][entry], cause, level}) begin
      fail($sformatf("queue entry %0d holds %h", queue, word));
    end
  endtask

  function automatic int valid_count();
    return $countones(rq_valid);
  endfunction

  // walk-cache contents, for the reset clear only
  function automatic int cache_words_set();
    int count;
    count = 0;
    for (int index = 0; index < 128; index++) begin
      if (dut.u_xlat_unit.u_walk_cache.u_sram.u_macro.memory[index] != 64'd0) count++;
    end
    return count;
  endfunction

  task automatic reset_and_clear(int hold);
    int busy_cycles;
    step();
    rst = 1'b1;
    repeat (hold) step();
    rst = 1'b0;
    busy_cycles = 0;
    step();
    while (xlat_init_busy) begin
      step();
      busy_cycles++;
      if (busy_cycles > 200) begin
        fail("walk-cache clear never ended");
        break;
      end
    end
    if (busy_cycles < 126) fail($sformatf("walk-cache clear took only %0d cycles", busy_cycles));
    wait_cycles(2);
    if (cache_words_set() != 0) fail($sformatf("%0d walk-cache words not cleared", cache_words_set()));
  endtask

  logic [26:0] root_11;
  logic [26:0] root_11_high;
  logic [26:0] root_22;
  logic [26:0] root_33;
  logic [26:0] root_51;
  logic [39:0] va_a;
  logic [39:0] va_b;
  logic [39:0] va_c;
  logic [39:0] va_d;

  initial begin
    int start;
    int wakes;
    int retries;
    int queue;
    logic [45:0] word;

    // tables and contexts
    new_root(root_11);
    new_root(root_11_high);
    new_root(root_22);
    new_root(root_33);
    new_root(root_51);
    va_a = make_va(10'h004, 9'h010, 9'h020, 12'h000);
    va_b = make_va(10'h004, 9'h010, 9'h021, 12'h000);
    va_c = make_va(10'h004, 9'h011, 9'h030, 12'h000);
    va_d = make_va(10'h006, 9'h001, 9'h001, 12'h000);
    map_page(root_11, va_a, 28'h00A_0001, 1);
    map_page(root_11, va_b, 28'h00A_0002, 1);
    map_page(root_11, va_c, 28'h00A_0003, 1);
    map_page(root_11, va_d, 28'h00A_0004, 1);
    map_page(root_11, make_va(10'h004, 9'h010, 9'h022, 12'h000), 28'h00A_0005, 1);
    map_page(root_11, make_va(10'h004, 9'h010, 9'h0F1, 12'h000), 28'h00A_0006, 0);
    map_page(root_11, make_va(10'h004, 9'h010, 9'h023, 12'h000), 28'h00A_0007, 1);
    for (int index = 0; index < 3; index++) begin
      map_page(root_11, make_va(10'(10'h008 + index), 9'h000, 9'h000, 12'h000), 28'(28'h00B_0000 + index), 1);
    end
    map_page(root_11, make_va(10'h130, 9'h100, 9'h000, 12'h000), 28'h00C_0001, 1);
    table_error[entry_beat(root_11, make_va(10'h130, 9'h002, 9'h000, 12'h000), 2)] = 1;
    map_page(root_11, make_va(10'h140, 9'h005, 9'h100, 12'h000), 28'h00C_0002, 1);
    table_error[entry_beat(root_11, make_va(10'h140, 9'h005, 9'h007, 12'h000), 3)] = 1;
    table_error[entry_beat(root_11, make_va(10'h120, 9'h000, 9'h000, 12'h000), 1)] = 1;
    // slot 5 also holds ASID 0x11 and maps va_a elsewhere, so only the lower slot gives the expected page
    map_page(root_11_high, va_a, 28'h0DE_AD00, 1);
    // these level-1 entries of ASID 0x22 land in walk-cache words 0 and 1, which the sweep passes
    // long before a slow table read returns, so a stale write there would survive the sweep
    map_page(root_22, make_va(10'h062, 9'h010, 9'h001, 12'h000), 28'h00D_0001, 1);
    map_page(root_22, make_va(10'h062, 9'h010, 9'h002, 12'h000), 28'h00D_0002, 1);
    map_page(root_22, make_va(10'h023, 9'h003, 9'h004, 12'h000), 28'h00D_0003, 1);
    map_page(root_33, make_va(10'h005, 9'h007, 9'h009, 12'h000), 28'h00E_0001, 1);
    map_page(root_51, va_b, 28'h00F_0001, 1);

    set_context(0, 1, 8'h11, root_11);
    set_context(1, 0, 8'h22, 27'h7FF_FFFF);
    set_context(2, 1, 8'h33, root_33);
    set_context(3, 0, 8'h44, 27'h123_4567);
    set_context(4, 1, 8'h22, root_22);
    set_context(5, 1, 8'h11, root_11_high);
    set_context(6, 1, 8'h51, root_51);

    // reset clear: before it every word would hit for va_a in ASID 0x11
    for (int index = 0; index < 128; index++) begin
      dut.u_xlat_unit.u_walk_cache.u_sram.u_macro.memory[index] = {14'd0, 1'b1, 8'h11, index < 64 ? {9'd0, va_a[39:36]} : va_a[39:27], 28'(index)};
    end
    repeat (4) step();
    reset_and_clear(2);

    // TLB miss: a walk through three levels, then the line read
    start = read_log.size();
    wakes = wake_count;
    request(0, 8, va_a, 8'h11);
    wait_state(0, 8, E_DONE, 200);
    expect_reads("first walk", start, 3);
    if (read_log[start] != entry_beat(root_11, va_a, 1)) fail("level-1 read at the wrong address");
    if (read_log[start + 2] != entry_beat(root_11, va_a, 3)) fail("level-3 read at the wrong address");
    wait_cycles(4);
    if (wake_count != wakes + 1) fail("a walk did not wake the banks exactly once");

    // TLB hit
    start = read_log.size();
    wakes = wake_count;
    request(1, 9, va_a + 40'h040, 8'h11);
    wait_state(1, 9, E_DONE, 40);
    expect_reads("TLB hit", start, 0);
    if (wake_count != wakes) fail("a TLB hit woke the banks");

    // walk-cache hit at level 2, then at level 1
    line_ready_percent = 60;
    walk_ready_percent = 60;
    start = read_log.size();
    request(2, 1, va_b + 40'h080, 8'h11);
    wait_state(2, 1, E_DONE, 200);
    expect_reads("level-2 walk-cache hit", start, 1);
    if (read_log[start] != entry_beat(root_11, va_b, 3)) fail("level-2 hit read the wrong table");
    start = read_log.size();
    request(3, 1, va_c + 40'h0C0, 8'h11);
    wait_state(3, 1, E_DONE, 200);
    expect_reads("level-1 walk-cache hit", start, 2);

    // ASID 0x51 indexes the same walk-cache words as 0x11 and must not hit them
    start = read_log.size();
    request(1, 1, va_b + 40'h040, 8'h51);
    wait_state(1, 1, E_DONE, 200);
    expect_reads("walk cache with another ASID", start, 3);

    // two misses of one page share one walk
    walk_latency = 20;
    start = read_log.size();
    wakes = wake_count;
    retries = retry_count;
    request(0, 2, va_d, 8'h11);
    request(2, 2, va_d + 40'h080, 8'h11);
    wait_state(0, 2, E_DONE, 400);
    wait_state(2, 2, E_DONE, 400);
    expect_reads("two misses of one page", start, 3);
    if (wake_count != wakes + 1) fail("two misses of one page gave more than one walk end");
    if (retry_count != retries + 1) fail("the second miss of a walked page was not retried once");

    // both walkers busy
    walk_latency = 40;
    start = read_log.size();
    retries = retry_count;
    walker_reads[0] = 0;
    walker_reads[1] = 0;
    request(0, 3, make_va(10'h008, 9'h000, 9'h000, 12'h000), 8'h11);
    request(1, 3, make_va(10'h009, 9'h000, 9'h000, 12'h040), 8'h11);
    request(2, 3, make_va(10'h00A, 9'h000, 9'h000, 12'h080), 8'h11);
    wait_state(0, 3, E_DONE, 800);
    wait_state(1, 3, E_DONE, 800);
    wait_state(2, 3, E_DONE, 800);
    if (retry_count == retries) fail("no RETRY with both walkers busy");
    if (walker_reads[0] == 0 || walker_reads[1] == 0) fail("both walkers were not used");
    expect_reads("both walkers busy", start, 9);

    // faults, one per cause and level
    walk_latency = 6;
    request(0, 10, make_va(10'h100, 9'h000, 9'h000, 12'h000), 8'h11);
    check_parked(0, 10, 2'd0, 2'd1);
    request(1, 10, make_va(10'h004, 9'h050, 9'h000, 12'h040), 8'h11);
    check_parked(1, 10, 2'd0, 2'd2);
    request(2, 10, make_va(10'h004, 9'h010, 9'h0F0, 12'h080), 8'h11);
    check_parked(2, 10, 2'd0, 2'd3);
    request(3, 10, make_va(10'h004, 9'h010, 9'h0F1, 12'h0C0), 8'h11);
    check_parked(3, 10, 2'd1, 2'd3);
    request(0, 11, make_va(10'h120, 9'h000, 9'h000, 12'h000), 8'h11);
    check_parked(0, 11, 2'd2, 2'd1);
    request(1, 11, make_va(10'h130, 9'h002, 9'h000, 12'h040), 8'h11);
    check_parked(1, 11, 2'd2, 2'd2);
    request(2, 11, make_va(10'h140, 9'h005, 9'h007, 12'h080), 8'h11);
    check_parked(2, 11, 2'd2, 2'd3);
    request(3, 11, make_va(10'h004, 9'h010, 9'h020, 12'h0C0), 8'h44);
    check_parked(3, 11, 2'd3, 2'd0);
    if (park_count != 8 || fault_parked_count != 8) fail("each fault did not park once");
    if (valid_count() != 8) fail("queue does not hold eight faults");

    // abort and replay
    start = broadcast_count;
    queue = entry_queue[0][10];
    queue_command(queue, 1);
    wait_state(0, 10, E_ABORTED, 40);
    wait_cycles(2);
    if (rq_valid[queue]) fail("aborted entry still valid");
    queue_read(queue, word);
    if (word != 46'd0) fail("read of an invalid entry is not zero");
    queue = entry_queue[3][10];
    queue_command(queue, 0);
    wait_state(3, 10, E_XLAT, 40);
    wait_state(3, 10, E_PARKED, 400);
    if (last_broadcast_kind != KIND_REPLAY || last_broadcast_queue != 5'(queue)) fail("REPLAY not broadcast");
    if (broadcast_count != start + 2) fail("abort and replay did not give two broadcasts");
    queue_command(31, 0);
    queue_command(31, 1);
    wait_cycles(20);
    if (broadcast_count != start + 2) fail("a command for an invalid entry was broadcast");

    // queue full
    for (int index = 0; valid_count() < 32; index++) begin
      int bank;
      int entry;
      bank = index % 4;
      entry = 12 + index / 4;
      request(bank, entry, make_va(10'h004, 9'h010, 9'(9'h0A0 + index), 12'(bank * 64)), 8'h11);
      wait_state(bank, entry, E_PARKED, 400);
      wait_cycles(2);
    end
    start = fault_wait_count;
    request(1, 31, make_va(10'h004, 9'h010, 9'h0FF, 12'h040), 8'h11);
    wait_state(1, 31, E_FAULT_WAIT, 400);
    if (xlat_queue_full != 4'hF) fail("queue_full not sent to the banks");
    wait_cycles(30);
    if (entry_state[1][31] != E_FAULT_WAIT) fail("a fault-waiting miss was sent while the queue was full");
    queue = entry_queue[2][12];
    queue_command(queue, 1);
    wait_state(1, 31, E_PARKED, 400);
    if (entry_queue[1][31] != queue) fail("the freed queue entry was not reused");

    // a fault ending near an abort of a full queue, at every offset
    walk_latency = 12;
    for (int offset = 0; offset < 12; offset++) begin
      int bank;
      int entry;
      bank = offset % 4;
      entry = 24 + offset / 4;
      queue = entry_queue[(offset + 3) % 4][13 + (offset + 3) / 4];
      start = read_log.size();
      request(bank, entry, make_va(10'h004, 9'h010, 9'(9'h0C0 + offset), 12'(bank * 64)), 8'h11);
      while (read_log.size() == start) step();
      wait_cycles(offset);
      queue_command(queue, 1);
      wait_state(bank, entry, E_PARKED, 400);
      wait_cycles(2);
      if (valid_count() != 32) fail("queue not full again after a reuse");
    end
    for (int index = 0; index < 32; index++) begin
      if (rq_valid[index]) queue_command(index, 1);
    end
    wait_cycles(10);
    if (rq_valid != 32'd0) fail("queue not empty after aborting every entry");
    if (xlat_queue_full != 4'h0) fail("queue_full still set");

    // invalidation with two walks in flight, one waiting on a level-1 read
    line_ready_percent = 100;
    walk_ready_percent = 100;
    walk_latency = 6;
    request(0, 20, make_va(10'h062, 9'h010, 9'h001, 12'h000), 8'h22);
    wait_state(0, 20, E_DONE, 200);
    request(1, 20, make_va(10'h005, 9'h007, 9'h009, 12'h040), 8'h33);
    wait_state(1, 20, E_DONE, 200);
    walk_latency = 80;
    start = read_log.size();
    retries = retry_wake_count;
    request(1, 21, make_va(10'h062, 9'h010, 9'h002, 12'h040), 8'h22);
    request(2, 21, make_va(10'h023, 9'h003, 9'h004, 12'h080), 8'h22);
    while (read_log.size() < start + 2) wait_cycles(1);
    sweep_cycles = 30;
    stale_cycles = 60;
    invalidate(8'h22);
    wait_window_closed();
    if (retry_wake_count == retries) fail("stale walks did not answer RETRY with the wake");
    start = read_log.size();
    walk_latency = 6;
    wait_state(1, 21, E_DONE, 400);
    wait_state(2, 21, E_DONE, 400);
    expect_reads("walks after a stale walk", start, 6);
    wait_inv_idle(400);
    start = read_log.size();
    request(3, 20, make_va(10'h062, 9'h010, 9'h001, 12'h0C0), 8'h22);
    wait_state(3, 20, E_DONE, 200);
    expect_reads("TLB entry of an invalidated ASID", start, 1);
    start = read_log.size();
    request(2, 20, make_va(10'h005, 9'h007, 9'h009, 12'h080), 8'h33);
    wait_state(2, 20, E_DONE, 200);
    expect_reads("TLB entry of another ASID", start, 0);

    // a walk started during the window is stale from its start
    sweep_cycles = 600;
    stale_cycles = 640;
    retries = retry_wake_count;
    invalidate(8'h33);
    start = read_log.size();
    request(3, 21, make_va(10'h005, 9'h007, 9'h009, 12'h0C0), 8'h33);
    wait_cycles(100);
    if (entry_state[3][21] == E_DONE) fail("a walk in the window translated");
    if (retry_wake_count == retries) fail("a walk in the window was not stale");
    wait_window_closed();
    expect_reads("walks in the window", start, 0);
    wait_state(3, 21, E_DONE, 400);
    expect_reads("walk after the window", start, 3);
    wait_inv_idle(800);
    start = read_log.size();
    request(0, 21, make_va(10'h004, 9'h010, 9'h022, 12'h000), 8'h11);
    wait_state(0, 21, E_DONE, 200);
    expect_reads("walk cache of another ASID after a sweep", start, 1);

    // invalidation with nothing in flight
    sweep_cycles = 12;
    stale_cycles = 0;
    invalidate(8'h51);
    wait_inv_idle(800);

    // reset with a walk in flight
    walk_latency = 60;
    request(1, 22, make_va(10'h004, 9'h010, 9'h023, 12'h040), 8'h11);
    while (table_reads.size() == 0) wait_cycles(1);
    reset_and_clear(3);
    walk_latency = 6;
    start = read_log.size();
    request(3, 22, va_a + 40'h0C0, 8'h11);
    wait_state(3, 22, E_DONE, 200);
    expect_reads("walk after reset", start, 3);

    wait_cycles(10);
    if (fault_parked_count != park_count) fail($sformatf("%0d fault_parked pulses for %0d parks", fault_parked_count, park_count));
    $display("translation_tb: %0d line reads, %0d table reads, %0d wakes, %0d retries, %0d parks, %0d fault waits, %0d queue commands",
             line_count, read_log.size(), wake_count, retry_count, park_count, fault_wait_count, broadcast_count);
    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
