`timescale 1ns/1ps

package icache_ref_pkg;

  // register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_STATUS       = 12'h004;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam bit [11:0] REG_INV_CMD      = 12'h010;
  localparam bit [11:0] REG_QUEUE_VALID  = 12'h014;
  localparam bit [11:0] REG_REPLAY_CMD   = 12'h018;
  localparam bit [11:0] REG_CONTEXT_ASID = 12'h100;
  localparam bit [11:0] REG_CONTEXT_ROOT = 12'h104;
  localparam bit [11:0] REG_QUEUE_ADDR   = 12'h400;
  localparam bit [11:0] REG_QUEUE_INFO   = 12'h404;

  localparam bit [31:0] ID_VALUE = 32'h1CAC_0110;
  localparam bit [15:0] ID_BLOCK = 16'h1CAC;
  localparam bit [7:0]  ID_MAJOR = 8'h01;
  localparam bit [3:0]  ID_REVISION = 4'd1;

  localparam int IRQ_FAULT_PARKED = 0;
  localparam int IRQ_L2_ERROR     = 1;
  localparam int IRQ_INV_DONE     = 2;
  localparam bit [31:0] IRQ_BITS  = 32'h7;

  localparam int STATUS_INV_BUSY      = 0;
  localparam int STATUS_INIT_BUSY     = 1;
  localparam int STATUS_FAULT_PENDING = 2;
  localparam int STATUS_L2_ERROR      = 3;

  localparam int CAUSE_NOT_VALID      = 0;
  localparam int CAUSE_NOT_EXECUTABLE = 1;
  localparam int CAUSE_L2_ERROR       = 2;
  localparam int CAUSE_NO_CONTEXT     = 3;

  localparam int PORTS = 8;
  localparam int IDS   = 8;
  localparam int BANKS = 4;
  localparam int QUEUE_ENTRIES = 32;
  localparam int CONTEXT_SLOTS = 16;

  typedef struct packed {
    logic         fault;
    logic [127:0] data;
  } response_t;

  typedef struct packed {
    logic        fault;
    logic [1:0]  cause;
    logic [1:0]  level;
    logic [39:0] pa;
  } translation_t;

  typedef struct {
    bit [7:0]  asid;
    bit [39:0] va;
    int        tag;
  } fetch_command_t;

  // code by physical block
  function automatic bit [31:0] mix32(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  function automatic bit [127:0] block_data(bit [35:0] block);
    bit [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = mix32({26'd0, block, word[1:0]});
    return data;
  endfunction

  function automatic int popcount32(bit [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += value[i];
    return count;
  endfunction

  // memory behind the L2
  // Tables and code sit on random pages anywhere in the 40-bit space, so every address bit is used. The set of
  // table pages tells a walk read from a line read.
  class memory_image;
    bit [63:0] words [bit [36:0]];
    bit        table_error [bit [35:0]];
    bit        line_error [bit [33:0]];
    bit        table_page [bit [27:0]];
    bit        used_page [bit [27:0]];

    function memory_image copy();
      memory_image image = new();
      image.words       = words;
      image.table_error = table_error;
      image.line_error  = line_error;
      image.table_page  = table_page;
      image.used_page   = used_page;
      return image;
    endfunction

    function bit [63:0] read_word(bit [39:0] address);
      if (words.exists(address[39:3]))
        return words[address[39:3]];
      return 64'd0;
    endfunction

    function void write_word(bit [39:0] address, bit [63:0] value);
      words[address[39:3]] = value;
    endfunction

    function bit is_table(bit [35:0] block);
      return table_page.exists(block[35:8]);
    endfunction

    function bit [127:0] read_block(bit [35:0] block);
      if (is_table(block))
        return {read_word({block, 4'h8}), read_word({block, 4'h0})};
      return block_data(block);
    endfunction

    function bit block_has_error(bit [35:0] block);
      return table_error.exists(block);
    endfunction

    function bit line_has_error(bit [33:0] line);
      return line_error.exists(line);
    endfunction

    function bit [27:0] new_page();
      bit [27:0] page;
      do
        page = 28'($urandom());
      while (page == 28'd0 || used_page.exists(page));
      used_page[page] = 1'b1;
      return page;
    endfunction

    // first-level tables are 8 KB aligned
    function bit [26:0] new_root();
      bit [27:0] page;
      do
        page = {27'($urandom()), 1'b0};
      while (page == 28'd0 || used_page.exists(page) || used_page.exists(page + 28'd1));
      used_page[page] = 1'b1;
      used_page[page + 28'd1] = 1'b1;
      table_page[page] = 1'b1;
      table_page[page + 28'd1] = 1'b1;
      return page[27:1];
    endfunction

    function bit [27:0] new_table();
      bit [27:0] page;
      page = new_page();
      table_page[page] = 1'b1;
      return page;
    endfunction

    // Ignored entry bits are random, to catch a walker that uses them.
    function bit [63:0] make_entry(bit [27:0] target, bit executable, bit valid);
      bit [63:0] entry;
      entry = {$urandom(), $urandom()};
      entry[39:12] = target;
      entry[1] = executable;
      entry[0] = valid;
      return entry;
    endfunction

    function bit [39:0] entry_address(bit [26:0] root, bit [39:0] va, int level);
      bit [63:0] entry;
      bit [39:0] address;
      address = {root, va[39:30], 3'b000};
      if (level == 1)
        return address;
      entry = read_word(address);
      address = {entry[39:12], va[29:21], 3'b000};
      if (level == 2)
        return address;
      entry = read_word(address);
      return {entry[39:12], va[20:12], 3'b000};
    endfunction

    function void map_page(bit [26:0] root, bit [39:0] va, bit [27:0] page, bit executable = 1'b1);
      bit [39:0] address;
      bit [63:0] entry;
      address = {root, va[39:30], 3'b000};
      entry = read_word(address);
      if (!words.exists(address[39:3])) begin
        entry = make_entry(new_table(), 1'($urandom_range(0, 1)), 1'b1);
        write_word(address, entry);
      end
      address = {entry[39:12], va[29:21], 3'b000};
      entry = read_word(address);
      if (!words.exists(address[39:3])) begin
        entry = make_entry(new_table(), 1'($urandom_range(0, 1)), 1'b1);
        write_word(address, entry);
      end
      address = {entry[39:12], va[20:12], 3'b000};
      write_word(address, make_entry(page, executable, 1'b1));
    endfunction

    // new third-level table
    function void replace_third_table(bit [26:0] root, bit [39:0] va);
      bit [39:0] address;
      bit [63:0] entry;
      address = entry_address(root, va, 2);
      entry = read_word(address);
      entry[39:12] = new_table();
      write_word(address, entry);
    endfunction

    function void set_entry_bit(bit [26:0] root, bit [39:0] va, int level, int position, bit value);
      bit [39:0] address;
      bit [63:0] entry;
      address = entry_address(root, va, level);
      entry = read_word(address);
      entry[position] = value;
      write_word(address, entry);
    endfunction

    function bit [35:0] entry_block(bit [26:0] root, bit [39:0] va, int level);
      bit [39:0] address;
      address = entry_address(root, va, level);
      return address[39:4];
    endfunction
  endclass

  // reference model
  class icache_ref;
    memory_image memory;
    bit          context_valid [CONTEXT_SLOTS];
    bit [7:0]    context_asid [CONTEXT_SLOTS];
    bit [26:0]   context_root [CONTEXT_SLOTS];
    bit          abort_page [bit [35:0]];
    icache_ref   resolved;

    function new(memory_image image = null);
      if (image == null)
        memory = new();
      else
        memory = image;
      for (int slot = 0; slot < CONTEXT_SLOTS; slot++) begin
        context_valid[slot] = 1'b0;
        context_asid[slot] = 8'd0;
        context_root[slot] = 27'd0;
      end
      resolved = null;
    endfunction

    function icache_ref copy();
      icache_ref other = new(memory.copy());
      other.context_valid = context_valid;
      other.context_asid  = context_asid;
      other.context_root  = context_root;
      other.abort_page    = abort_page;
      other.resolved      = resolved;
      return other;
    endfunction

    function void clear_contexts();
      for (int slot = 0; slot < CONTEXT_SLOTS; slot++) begin
        context_valid[slot] = 1'b0;
        context_asid[slot] = 8'd0;
        context_root[slot] = 27'd0;
      end
    endfunction

    function int find_slot(bit [7:0] asid);
      for (int slot = 0; slot < CONTEXT_SLOTS; slot++)
        if (context_valid[slot] && context_asid[slot] == asid)
          return slot;
      return -1;
    endfunction

    function bit [26:0] root_of(bit [7:0] asid);
      int slot = find_slot(asid);
      return (slot < 0) ? 27'd0 : context_root[slot];
    endfunction

    function translation_t fault_of(int cause, int level);
      translation_t result;
      result.fault = 1'b1;
      result.cause = cause[1:0];
      result.level = level[1:0];
      result.pa = 40'd0;
      return result;
    endfunction

    function translation_t translate(bit [7:0] asid, bit [39:0] va);
      translation_t result;
      bit [39:0] address;
      bit [63:0] entry;
      int slot;

      slot = find_slot(asid);
      if (slot < 0)
        return fault_of(CAUSE_NO_CONTEXT, 0);

      address = {context_root[slot], va[39:30], 3'b000};
      if (memory.block_has_error(address[39:4]))
        return fault_of(CAUSE_L2_ERROR, 1);
      entry = memory.read_word(address);
      if (!entry[0])
        return fault_of(CAUSE_NOT_VALID, 1);

      address = {entry[39:12], va[29:21], 3'b000};
      if (memory.block_has_error(address[39:4]))
        return fault_of(CAUSE_L2_ERROR, 2);
      entry = memory.read_word(address);
      if (!entry[0])
        return fault_of(CAUSE_NOT_VALID, 2);

      address = {entry[39:12], va[20:12], 3'b000};
      if (memory.block_has_error(address[39:4]))
        return fault_of(CAUSE_L2_ERROR, 3);
      entry = memory.read_word(address);
      if (!entry[0])
        return fault_of(CAUSE_NOT_VALID, 3);
      if (!entry[1])
        return fault_of(CAUSE_NOT_EXECUTABLE, 3);

      result.fault = 1'b0;
      result.cause = 2'd0;
      result.level = 2'd0;
      result.pa = {entry[39:12], va[11:0]};
      return result;
    endfunction

    // A parked fault is either aborted, or replayed after the driver has mended the table, so its response is
    // that of the resolved view.
    function response_t outcome(bit [7:0] asid, bit [39:0] va);
      translation_t translation;
      response_t response;
      translation = translate(asid, va);
      response.fault = 1'b1;
      response.data = 128'd0;
      if (translation.fault) begin
        if (abort_page.exists({asid, va[39:12]}) || resolved == null)
          return response;
        return resolved.outcome(asid, va);
      end
      if (memory.line_has_error(translation.pa[39:6]))
        return response;
      response.fault = 1'b0;
      response.data = memory.read_block(translation.pa[39:4]);
      return response;
    endfunction
  endclass

  // replacement in one set of one bank
  // a new line may take any invalid way, so every choice is kept as a candidate until a hit or a miss disagrees
  // with it. the tree holds the half to replace next and the way to replace next in each half.
  class set_candidate;
    int line [4];
    int next_half;
    int next_way [2];

    function new();
      foreach (line[way])
        line[way] = -1;
      next_half = 0;
      next_way = '{0, 2};
    endfunction

    function set_candidate copy();
      set_candidate other = new();
      other.line = line;
      other.next_half = next_half;
      other.next_way = next_way;
      return other;
    endfunction

    function void touch(int way);
      next_half = 1 - way / 2;
      next_way[way / 2] = way ^ 1;
    endfunction

    function int find(int wanted);
      foreach (line[way])
        if (line[way] == wanted)
          return way;
      return -1;
    endfunction
  endclass

  class set_replacement;
    set_candidate candidates [$];

    function new();
      set_candidate empty = new();
      candidates.push_back(empty);
    endfunction

    // a fetch seen to hit or miss while no other line entry of the set is in flight
    function int access(int wanted, bit hit);
      set_candidate kept [$];
      foreach (candidates[i]) begin
        set_candidate current = candidates[i];
        int way = current.find(wanted);
        if ((way >= 0) != hit)
          continue;
        if (hit) begin
          current.touch(way);
          kept.push_back(current);
        end else if (current.find(-1) >= 0) begin
          foreach (current.line[free])
            if (current.line[free] < 0) begin
              set_candidate choice = current.copy();
              choice.line[free] = wanted;
              choice.touch(free);
              kept.push_back(choice);
            end
        end else begin
          way = current.next_way[current.next_half];
          current.line[way] = wanted;
          current.touch(way);
          kept.push_back(current);
        end
      end
      candidates = kept;
      return candidates.size();
    endfunction
  endclass

  // fetch in flight
  class fetch_record;
    int        port;
    bit [2:0]  id;
    bit [7:0]  asid;
    bit [39:0] va;
    int        tag;
    longint    transfer_edge;
    longint    response_edge;
    bit        fault;
    response_t accept [$];

    function void allow(response_t response);
      foreach (accept[i])
        if (accept[i] == response)
          return;
      accept.push_back(response);
    endfunction

    function bit allows(response_t response);
      foreach (accept[i])
        if (accept[i] == response)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // shared bench state
  icache_ref      model;
  icache_ref      views [$];
  fetch_command_t commands [PORTS][$];
  fetch_record    outstanding [PORTS][IDS];
  fetch_record    finished_fetches [$];
  bit             keep_finished = 1'b0;

  bit in_hand [PORTS];
  int depth [PORTS];
  int gap_percent [PORTS];

  real    gpu_period = 1.176;
  real    fab_period = 2.5;
  longint gpu_edge = 0;
  longint fab_edge = 0;
  int     reset_edges = 0;
  bit     checking = 1'b0;
  bit     trace = 1'b0;

  // failure reporting
  int  errors = 0;
  int  error_limit = 20;
  bit  finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", gpu_edge, message);
    if (errors >= error_limit && !finished) begin
      finished = 1'b1;
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // initialization after reset
  longint drain_start_edge = 0;
  longint ready_rise_edge = 0;
  bit     initialized = 1'b0;

  // workload window
  bit     measuring = 1'b0;
  longint measured_blocks = 0;
  longint measured_cycles = 0;

  // background traffic
  typedef struct {
    bit [7:0]  asid;
    bit [39:0] region;
  } region_t;

  bit        streaming = 1'b0;
  bit        traffic_on = 1'b0;
  region_t   traffic_pool [$];
  bit [39:0] stream_pc [PORTS];
  region_t   stream_region [PORTS];

  // table repairs
  typedef struct {
    bit [35:0] page;
    int        kind;
    bit [26:0] root;
    bit [39:0] va;
    int        level;
    int        slot;
    bit [7:0]  asid;
    bit        done;
  } repair_t;

  localparam int REPAIR_VALID   = 0;
  localparam int REPAIR_EXEC    = 1;
  localparam int REPAIR_ERROR   = 2;
  localparam int REPAIR_CONTEXT = 3;

  longint responses_checked = 0;
  longint faults_checked = 0;
  longint fetches_dropped = 0;
  longint latency_sum = 0;
  longint latency_count = 0;
  longint l2_reads = 0;
  longint l2_beats = 0;
  longint stale_beats = 0;
  longint ahb_transfers = 0;
  longint register_checks = 0;
  longint queue_entries_checked = 0;
  longint replays_sent = 0;
  longint aborts_sent = 0;
  longint protocol_checks = 0;

  // L2 behaviour
  int l2_ready_percent = 75;
  int l2_gap_percent = 10;
  int l2_line_delay_min = 6;
  int l2_line_delay_max = 30;
  int l2_walk_delay_min = 6;
  int l2_walk_delay_max = 30;
  bit l2_hold_lines = 1'b0;
  bit l2_hold_walks = 1'b0;
  bit l2_in_order = 1'b0;
  int l2_stale_in_flight = 0;

  // one line read held back by the L2, and the edge of its last beat
  bit        l2_hold_target = 1'b0;
  bit        l2_held_lines [bit [33:0]];
  bit [33:0] l2_target_line = 34'd0;
  longint    l2_target_last_edge = 0;

  // L2 read counts
  int line_reads [bit [33:0]];
  int table_reads [bit [35:0]];

  function automatic void expect_responses(fetch_record record);
    record.accept.delete();
    record.allow(model.outcome(record.asid, record.va));
    foreach (views[i])
      record.allow(views[i].outcome(record.asid, record.va));
  endfunction

  // A fetch in flight while a mapping changes may see the old or the new mapping, so both are accepted
  // until INV_BUSY is seen low.
  function automatic void open_window();
    views.push_back(model.copy());
  endfunction

  function automatic void widen_outstanding();
    for (int port = 0; port < PORTS; port++)
      for (int id = 0; id < IDS; id++)
        if (outstanding[port][id] != null)
          outstanding[port][id].allow(model.outcome(outstanding[port][id].asid, outstanding[port][id].va));
  endfunction

  function automatic void close_window();
    views.delete();
  endfunction

  function automatic int outstanding_count();
    int count = 0;
    for (int port = 0; port < PORTS; port++)
      for (int id = 0; id < IDS; id++)
        if (outstanding[port][id] != null)
          count++;
    return count;
  endfunction

  function automatic int pending_count();
    int count = outstanding_count();
    for (int port = 0; port < PORTS; port++)
      count += commands[port].size() + in_hand[port];
    return count;
  endfunction

  function automatic int waiting_fetches(bit [7:0] asid, bit [39:6] line);
    int count = 0;
    for (int port = 0; port < PORTS; port++)
      for (int id = 0; id < IDS; id++)
        if (outstanding[port][id] != null && outstanding[port][id].asid == asid &&
            outstanding[port][id].va[39:6] == line)
          count++;
    return count;
  endfunction

  function automatic void send(int port, bit [7:0] asid, bit [39:0] va, int tag = 0);
    fetch_command_t command;
    command.asid = asid;
    command.va = va;
    command.tag = tag;
    commands[port].push_back(command);
  endfunction

  function automatic bit [39:0] any_block();
    return {34'd0, 2'($urandom_range(0, 3)), 4'h0};
  endfunction

  function automatic bit [39:0] any_region_block();
    return {27'd0, 9'($urandom_range(0, 511)), 4'h0};
  endfunction

  // line address in an 8 KB region
  function automatic bit [39:0] line_va(bit [39:0] region_va, int set, int bank, int block = 0);
    bit [39:0] va;
    va = {region_va[39:13], 13'h0000};
    va[12] = set[4];
    va[11:8] = set[3:0];
    va[7:6] = bank[1:0];
    va[5:4] = block[1:0];
    return va;
  endfunction
endpackage
