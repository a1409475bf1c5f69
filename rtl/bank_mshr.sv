module bank_mshr #(
  parameter int MSHR_ENTRIES = 17
) (
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lookup_miss,
  input  logic [26:0] lookup_tag,
  input  logic [4:0]  lookup_set,
  input  logic [7:0]  lookup_asid,
  input  logic [2:0]  lookup_port,
  input  logic [3:0]  lookup_way_valid,
  input  logic [1:0]  lru_way,
  output logic        merge,
  output logic [4:0]  merge_entry,
  output logic        merge_ready,
  output logic [1:0]  merge_way,
  output logic        alloc,
  output logic [4:0]  alloc_entry,
  output logic [1:0]  alloc_way,

  input  logic [4:0]  op_entry,
  input  logic        answer,
  input  logic        beat_done,
  input  logic        tag_done,
  output logic        entry_event_valid,
  output logic        entry_event_fault,
  output logic        wake,

  input  logic [4:0]  beat_entry,
  output logic [4:0]  beat_set,
  output logic [1:0]  beat_way,
  output logic        tag_pending,
  output logic [4:0]  tag_entry,
  output logic [4:0]  tag_set,
  output logic [1:0]  tag_way,
  output logic [26:0] tag_tag,
  output logic [7:0]  tag_asid,
  output logic        tag_stale,
  input  logic        tag_issue,
  output logic        victim_pending,
  output logic [4:0]  victim_set,
  output logic [1:0]  victim_way,
  input  logic        victim_issue,

  input  logic        fill_valid,
  input  logic [4:0]  fill_entry,
  input  logic        fill_error,
  output logic [1:0]  fill_block,

  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [4:0]  miss_entry,
  output logic [26:0] miss_tag,
  output logic [4:0]  miss_set,
  output logic [7:0]  miss_asid,

  input  logic        xlat_valid,
  input  logic [2:0]  xlat_kind,
  input  logic [4:0]  xlat_entry,
  input  logic        xlat_wake,
  input  logic        xlat_queue_full,

  input  logic        inv_start,
  input  logic [7:0]  inv_asid,
  input  logic        inv_window,
  output logic        inv_stale_busy
);
  localparam logic [3:0] ENTRY_FREE = 4'd0;
  localparam logic [3:0] ENTRY_VICTIM = 4'd1;
  localparam logic [3:0] ENTRY_MISS = 4'd2;
  localparam logic [3:0] ENTRY_XLAT = 4'd3;
  localparam logic [3:0] ENTRY_RETRY_WAIT = 4'd4;
  localparam logic [3:0] ENTRY_FAULT_WAIT = 4'd5;
  localparam logic [3:0] ENTRY_FILL = 4'd6;
  localparam logic [3:0] ENTRY_TAG = 4'd7;
  localparam logic [3:0] ENTRY_TAG_BUSY = 4'd8;
  localparam logic [3:0] ENTRY_DONE = 4'd9;
  localparam logic [3:0] ENTRY_WALK = 4'd10;

  localparam logic [2:0] XLAT_RETRY = 3'd0;
  localparam logic [2:0] XLAT_PARKED = 3'd1;
  localparam logic [2:0] XLAT_FAULT_WAIT = 3'd2;
  localparam logic [2:0] XLAT_WALK = 3'd5;

  localparam int SHARED_FIRST = 8;

  logic [3:0]  entry_state [MSHR_ENTRIES];
  logic        entry_stale [MSHR_ENTRIES];
  logic [1:0]  entry_beats [MSHR_ENTRIES];
  logic        entry_error [MSHR_ENTRIES];
  logic [6:0]  entry_count [MSHR_ENTRIES];
  logic [26:0] entry_tag   [MSHR_ENTRIES];
  logic [4:0]  entry_set   [MSHR_ENTRIES];
  logic [7:0]  entry_asid  [MSHR_ENTRIES];
  logic [1:0]  entry_way   [MSHR_ENTRIES];
  logic        entry_locked [MSHR_ENTRIES];
  logic        entry_displaced [MSHR_ENTRIES];

  logic [MSHR_ENTRIES-1:0] busy;
  logic [MSHR_ENTRIES-1:0] same_set;
  logic [MSHR_ENTRIES-1:0] match;
  logic [MSHR_ENTRIES-1:0] done;
  logic [MSHR_ENTRIES-1:0] shared_free;
  logic [MSHR_ENTRIES-1:0] shared_grant;
  logic [MSHR_ENTRIES-1:0] alloc_grant;
  logic [MSHR_ENTRIES-1:0] tag_wait;
  logic [MSHR_ENTRIES-1:0] tag_grant;
  logic [MSHR_ENTRIES-1:0] victim_wait;
  logic [MSHR_ENTRIES-1:0] victim_grant;
  logic [MSHR_ENTRIES-1:0] send_wait;
  logic [MSHR_ENTRIES-1:0] send_grant;
  logic [MSHR_ENTRIES-1:0] op_select;
  logic [MSHR_ENTRIES-1:0] beat_select;
  logic [MSHR_ENTRIES-1:0] fill_select;
  logic [MSHR_ENTRIES-1:0] command_select;
  logic [MSHR_ENTRIES-1:0] freeing;
  logic [MSHR_ENTRIES-1:0] unlocking;
  logic [MSHR_ENTRIES-1:0] claim;
  logic [MSHR_ENTRIES-1:0] locked_entries;
  logic [MSHR_ENTRIES-1:0] clash;
  logic [MSHR_ENTRIES-1:0] relock_wait;
  logic [MSHR_ENTRIES-1:0] relock_grant;
  logic                    age_first [MSHR_ENTRIES][MSHR_ENTRIES];
  logic [MSHR_ENTRIES-1:0] older [MSHR_ENTRIES];
  logic [MSHR_ENTRIES-1:0] stale_busy;

  logic        shared_found;
  logic [6:0]  shared_index;
  logic        own_free;
  logic [MSHR_ENTRIES-1:0] port_select;
  logic        entry_found;
  logic [3:0]  held;
  logic [3:0]  available;
  logic [3:0]  kept;
  logic [3:0]  choice;
  logic [3:0]  fresh;
  logic        way_found;
  logic        alloc_victim;
  logic        stale_new;
  logic        tag_found;
  logic [6:0]  tag_index;
  logic        victim_found;
  logic [6:0]  victim_index;
  logic        send_found;
  logic [4:0]  send_index;
  logic        queue_full;
  logic        unlocked;
  logic [MSHR_ENTRIES-1:0] same_slot [MSHR_ENTRIES];
  logic        send;
  logic        op_error;
  logic        op_stale;
  logic        command;
  logic [26:0] send_tag;
  logic [4:0]  send_set;
  logic [7:0]  send_asid;

  function automatic logic [1:0] first_way(input logic [3:0] ways);
    casez (ways)
      4'b???1: first_way = 2'd0;
      4'b??10: first_way = 2'd1;
      4'b?100: first_way = 2'd2;
      default: first_way = 2'd3;
    endcase
  endfunction

  // line match and held ways of the looked-up set
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_match
    assign busy[e] = entry_state[e] != ENTRY_FREE;
    assign done[e] = entry_state[e] == ENTRY_DONE;
    assign same_set[e] = busy[e] && entry_set[e] == lookup_set;
    assign match[e] = same_set[e] && !entry_stale[e] && entry_tag[e] == lookup_tag && entry_asid[e] == lookup_asid;
    assign stale_busy[e] = entry_stale[e];
  end

  // An entry locks its way from allocation until it waits for a walk, a wake or queue space, and again from
  // before it sends its miss once more, so a miss that waits for translation holds no way. An entry ready to
  // lock again claims its way, so that no new allocation takes it in the meantime.
  always_comb begin
    held = 4'b0000;
    kept = 4'b0000;
    merge_entry = '0;
    merge_way = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      if (same_set[e] && (entry_locked[e] || claim[e]))
        held = held | 4'(1 << entry_way[e]);
      if (same_set[e] && !entry_locked[e] && !claim[e])
        kept = kept | 4'(1 << entry_way[e]);
      if (match[e]) begin
        merge_entry = merge_entry | 5'(e);
        merge_way = merge_way | entry_way[e];
      end
    end
  end

  assign merge = lookup_miss && match != '0;
  assign merge_ready = (match & done) != '0;

  // a free shared entry, else the port's own
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_shared
    if (e >= SHARED_FIRST) begin : g_pool
      assign shared_free[e] = !busy[e];
    end else begin : g_port
      assign shared_free[e] = 1'b0;
    end
  end

  bank_pick #(.WIDTH(MSHR_ENTRIES)) u_pick_shared (
    .request(shared_free),
    .found  (shared_found),
    .index  (shared_index),
    .grant  (shared_grant)
  );

  assign own_free = (busy & port_select) == '0;
  assign port_select = MSHR_ENTRIES'(1) << lookup_port;
  assign entry_found = shared_found || own_free;
  assign alloc_entry = shared_found ? shared_index[4:0] : {2'b00, lookup_port};
  assign alloc_grant = shared_found ? shared_grant : port_select;

  // way choice
  // A way that a waiting entry keeps for its line is taken only when no other way is free, since a line
  // filled there would be written invalid again before the entry's own fill.
  assign available = ~held;
  assign choice = (available & ~kept) != 4'b0000 ? available & ~kept : available;
  assign fresh = choice & ~lookup_way_valid;
  assign way_found = available != 4'b0000;
  assign alloc_way = fresh != 4'b0000 ? first_way(fresh) : (choice[lru_way] ? lru_way : first_way(choice));
  assign alloc_victim = lookup_way_valid[alloc_way];
  assign alloc = lookup_miss && match == '0 && entry_found && way_found;
  assign stale_new = (inv_window || inv_start) && lookup_asid == inv_asid;

  // own operations and miss requests waiting
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_wait
    assign tag_wait[e] = entry_state[e] == ENTRY_TAG;
    assign victim_wait[e] = entry_state[e] == ENTRY_VICTIM;
    assign send_wait[e] = entry_state[e] == ENTRY_MISS && entry_locked[e];
    assign claim[e] = !entry_locked[e]
                      && (entry_state[e] == ENTRY_MISS || (entry_state[e] == ENTRY_FAULT_WAIT && !queue_full));
    assign op_select[e] = op_entry == 5'(e);
    assign beat_select[e] = beat_entry == 5'(e);
    assign fill_select[e] = fill_entry == 5'(e);
    assign command_select[e] = xlat_entry == 5'(e);
  end

  bank_pick #(.WIDTH(MSHR_ENTRIES)) u_pick_tag (
    .request(tag_wait),
    .found  (tag_found),
    .index  (tag_index),
    .grant  (tag_grant)
  );

  bank_pick #(.WIDTH(MSHR_ENTRIES)) u_pick_victim (
    .request(victim_wait),
    .found  (victim_found),
    .index  (victim_index),
    .grant  (victim_grant)
  );

  // age order of the entries, by allocation: pair e < f holds whether f was allocated first
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_age
    for (genvar f = 0; f < MSHR_ENTRIES; f++) begin : g_pair
      if (f > e) begin : g_upper
        logic first;

        always_ff @(posedge gpu_clk) begin
          if (rst)
            first <= 1'b0;
          else if (alloc && (alloc_grant[e] || alloc_grant[f]))
            first <= alloc_grant[e];
        end

        assign age_first[e][f] = first;
      end else begin : g_lower
        assign age_first[e][f] = 1'b0;
      end
    end
  end

  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_older
    for (genvar f = 0; f < MSHR_ENTRIES; f++) begin : g_pair
      if (f > e) begin : g_upper
        assign older[e][f] = age_first[e][f];
      end else if (f < e) begin : g_lower
        assign older[e][f] = !age_first[f][e];
      end else begin : g_self
        assign older[e][f] = 1'b0;
      end
    end
  end

  // A miss refused for want of a walker competes again after the next wake. The oldest entry sends first, so
  // that no miss waits while later ones take every walker that frees.
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_oldest
    assign send_grant[e] = send_wait[e] && (send_wait & older[e]) == '0;
    assign relock_grant[e] = relock_wait[e] && (relock_wait & older[e]) == '0;
  end

  assign send_found = send_wait != '0;

  always_comb begin
    send_index = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++)
      if (send_grant[e])
        send_index = send_index | 5'(e);
  end

  // the queue's space is seen a cycle late by the entries that wait for it, which only delays their walk
  always_ff @(posedge gpu_clk) begin
    if (rst)
      queue_full <= 1'b1;
    else
      queue_full <= xlat_queue_full;
  end

  // pairs of entries on one way of one set
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_slot
    for (genvar f = 0; f < MSHR_ENTRIES; f++) begin : g_pair
      if (f > e) begin : g_upper
        assign same_slot[e][f] = entry_set[e] == entry_set[f] && entry_way[e] == entry_way[f];
      end else if (f < e) begin : g_lower
        assign same_slot[e][f] = same_slot[f][e];
      end else begin : g_self
        assign same_slot[e][f] = 1'b0;
      end
    end
  end

  // an entry locks its way again once no other entry has it locked, one entry a cycle
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_clash
    assign clash[e] = (same_slot[e] & busy & locked_entries) != '0;
    assign relock_wait[e] = claim[e] && !clash[e];
  end

  assign tag_pending = tag_found;
  assign tag_entry = tag_index[4:0];
  assign victim_pending = victim_found;

  always_comb begin
    tag_set = '0;
    tag_way = '0;
    tag_tag = '0;
    tag_asid = '0;
    tag_stale = 1'b0;
    victim_set = '0;
    victim_way = '0;
    beat_set = '0;
    beat_way = '0;
    fill_block = '0;
    send_tag = '0;
    send_set = '0;
    send_asid = '0;
    op_error = 1'b0;
    op_stale = 1'b0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      if (tag_grant[e]) begin
        tag_set = tag_set | entry_set[e];
        tag_way = tag_way | entry_way[e];
        tag_tag = tag_tag | entry_tag[e];
        tag_asid = tag_asid | entry_asid[e];
        tag_stale = tag_stale | entry_stale[e];
      end
      if (victim_grant[e]) begin
        victim_set = victim_set | entry_set[e];
        victim_way = victim_way | entry_way[e];
      end
      if (beat_select[e]) begin
        beat_set = beat_set | entry_set[e];
        beat_way = beat_way | entry_way[e];
      end
      if (send_grant[e]) begin
        send_tag = send_tag | entry_tag[e];
        send_set = send_set | entry_set[e];
        send_asid = send_asid | entry_asid[e];
      end
      if (fill_select[e])
        fill_block = fill_block | entry_beats[e];
      if (op_select[e]) begin
        op_error = op_error | entry_error[e];
        op_stale = op_stale | entry_stale[e];
      end
    end
  end

  // results for the targets of the entry in S2
  assign entry_event_valid = tag_done || (beat_done && (op_error || op_stale));
  assign entry_event_fault = beat_done && op_error;
  assign command = xlat_valid && (xlat_kind <= XLAT_FAULT_WAIT || xlat_kind == XLAT_WALK);
  // A way that unlocks is free for allocation from the next cycle, so its wake is sent then. A miss that
  // decides to wait in the cycle of the unlock still sees that wake.
  always_ff @(posedge gpu_clk) begin
    if (rst)
      unlocked <= 1'b0;
    else
      unlocked <= unlocking != '0;
  end

  assign wake = freeing != '0 || unlocked;

  // entries
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_entry
    logic       alloc_here;
    logic       merge_here;
    logic       answer_here;
    logic       command_here;
    logic       fill_here;
    logic       relock_here;
    logic       displace_here;
    logic       update;
    logic       next_locked;
    logic       next_displaced;
    logic [3:0] next_state;
    logic       next_stale;
    logic [1:0] next_beats;
    logic       next_error;
    logic [6:0] next_count;
    logic       control_clock;
    logic       line_clock;
    logic [3:0]  state;
    logic        stale;
    logic [1:0]  beats;
    logic        error;
    logic [6:0]  count;
    logic [26:0] tag;
    logic [4:0]  set;
    logic [7:0]  asid;
    logic [1:0]  way;
    logic        locked;
    logic        displaced;
    logic        displace_pending;

    assign entry_state[e] = state;
    assign entry_stale[e] = stale;
    assign entry_beats[e] = beats;
    assign entry_error[e] = error;
    assign entry_count[e] = count;
    assign entry_tag[e] = tag;
    assign entry_set[e] = set;
    assign entry_asid[e] = asid;
    assign entry_way[e] = way;
    assign entry_locked[e] = locked;
    assign locked_entries[e] = locked;
    assign entry_displaced[e] = displaced;

    assign alloc_here = alloc && alloc_grant[e];
    assign merge_here = merge && match[e];
    assign answer_here = answer && op_select[e];
    assign command_here = command && command_select[e];
    assign fill_here = fill_valid && fill_select[e];
    assign relock_here = relock_grant[e];
    assign freeing[e] = (done[e] && entry_count[e] == '0)
                        || (command_here && xlat_kind == XLAT_PARKED)
                        || (beat_done && op_select[e] && entry_error[e]);
    assign unlocking[e] = command_here && xlat_kind != XLAT_PARKED && entry_locked[e];

    // A line that another entry writes valid into this entry's way while it is unlocked has to be written
    // invalid again before this entry's own beats. Until then the way stays invalid, so a lock alone costs no
    // victim write. The mark lands a cycle later, and the entry cannot lock before then, since the writer
    // holds the way locked until it frees.
    always_ff @(posedge gpu_clk) begin
      if (rst)
        displace_pending <= 1'b0;
      else
        displace_pending <= tag_issue && !tag_stale && !tag_grant[e] && (tag_grant & same_slot[e]) != '0;
    end

    assign displace_here = displace_pending && busy[e] && !entry_locked[e];

    always_comb begin
      next_state = entry_state[e];
      next_stale = entry_stale[e];
      next_beats = entry_beats[e];
      next_error = entry_error[e];
      next_count = entry_count[e];
      next_locked = entry_locked[e];
      next_displaced = entry_displaced[e] || displace_here;

      if (alloc_here) begin
        next_state = alloc_victim ? ENTRY_VICTIM : ENTRY_MISS;
        next_stale = stale_new;
        next_beats = '0;
        next_error = 1'b0;
        next_count = 7'd1;
        next_locked = 1'b1;
        next_displaced = 1'b0;
      end else begin
        if (relock_here) begin
          next_locked = 1'b1;
          next_displaced = 1'b0;
        end
        if (command_here)
          next_locked = 1'b0;

        case (entry_state[e])
          ENTRY_VICTIM: begin
            if (victim_issue && victim_grant[e])
              next_state = ENTRY_MISS;
          end
          ENTRY_MISS, ENTRY_FAULT_WAIT: begin
            if (relock_here)
              next_state = entry_displaced[e] ? ENTRY_VICTIM : ENTRY_MISS;
            else if (send && send_grant[e])
              next_state = ENTRY_XLAT;
          end
          ENTRY_XLAT: begin
            if (command_here && xlat_kind == XLAT_RETRY)
              next_state = xlat_wake ? ENTRY_MISS : ENTRY_RETRY_WAIT;
            else if (command_here && xlat_kind == XLAT_WALK)
              next_state = ENTRY_WALK;
            else if (fill_here)
              next_state = ENTRY_FILL;
          end
          ENTRY_WALK: begin
            if (command_here && xlat_kind == XLAT_RETRY)
              next_state = ENTRY_MISS;
            else if (command_here && xlat_kind == XLAT_PARKED)
              next_state = ENTRY_FREE;
            else if (command_here && xlat_kind == XLAT_FAULT_WAIT)
              next_state = ENTRY_FAULT_WAIT;
          end
          ENTRY_RETRY_WAIT: begin
            if (xlat_wake)
              next_state = ENTRY_MISS;
          end
          ENTRY_FILL: begin
            if (beat_done && op_select[e])
              next_state = entry_error[e] ? ENTRY_FREE : (entry_stale[e] ? ENTRY_DONE : ENTRY_TAG);
          end
          ENTRY_TAG: begin
            if (tag_issue && tag_grant[e])
              next_state = ENTRY_TAG_BUSY;
          end
          ENTRY_TAG_BUSY: begin
            if (tag_done && op_select[e])
              next_state = ENTRY_DONE;
          end
          ENTRY_DONE: begin
            if (entry_count[e] == '0)
              next_state = ENTRY_FREE;
          end
          default: ;
        endcase

        if (fill_here) begin
          next_beats = entry_beats[e] + 2'd1;
          next_error = entry_error[e] || fill_error;
        end
        if (merge_here)
          next_count = entry_count[e] + 7'd1;
        if (answer_here)
          next_count = entry_count[e] - 7'd1;
        if (inv_start && busy[e] && entry_state[e] != ENTRY_FAULT_WAIT && entry_asid[e] == inv_asid)
          next_stale = 1'b1;

        // a miss held for queue space walks again and is never stale
        if (next_state == ENTRY_FAULT_WAIT || next_state == ENTRY_FREE)
          next_stale = 1'b0;
      end
    end

    assign update = alloc_here || merge_here || answer_here || command_here || fill_here || freeing[e]
                    || relock_here || displace_here
                    || (victim_issue && victim_grant[e]) || (send && send_grant[e])
                    || (tag_issue && tag_grant[e]) || ((beat_done || tag_done) && op_select[e])
                    || xlat_wake || inv_start;

    clock_gate u_control_gate (
      .clk        (gpu_clk),
      .enable     (update || rst),
      .test_enable(scan_en),
      .gated_clk  (control_clock)
    );

    always_ff @(posedge control_clock) begin
      if (rst) begin
        state <= ENTRY_FREE;
        stale <= 1'b0;
        beats <= '0;
        error <= 1'b0;
        count <= '0;
        locked <= 1'b0;
        displaced <= 1'b0;
      end else begin
        state <= next_state;
        stale <= next_stale;
        beats <= next_beats;
        error <= next_error;
        count <= next_count;
        locked <= next_locked;
        displaced <= next_displaced;
      end
    end

    clock_gate u_line_gate (
      .clk        (gpu_clk),
      .enable     (alloc_here),
      .test_enable(scan_en),
      .gated_clk  (line_clock)
    );

    always_ff @(posedge line_clock) begin
      tag <= lookup_tag;
      set <= lookup_set;
      asid <= lookup_asid;
      way <= alloc_way;
    end

  end

  // miss request to the translation unit
  assign send = send_found && (!miss_valid || miss_ready);

  always_ff @(posedge gpu_clk) begin
    if (rst)
      miss_valid <= 1'b0;
    else if (send)
      miss_valid <= 1'b1;
    else if (miss_ready)
      miss_valid <= 1'b0;
  end

  always_ff @(posedge gpu_clk) begin
    if (send) begin
      miss_entry <= send_index;
      miss_tag <= send_tag;
      miss_set <= send_set;
      miss_asid <= send_asid;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (rst)
      inv_stale_busy <= 1'b0;
    else
      inv_stale_busy <= stale_busy != '0;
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

  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_entry_checks
    a_command_state: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !g_entry[e].command_here
      || (entry_state[e] == ENTRY_XLAT && (xlat_kind == XLAT_RETRY || xlat_kind == XLAT_WALK))
      || (entry_state[e] == ENTRY_WALK && xlat_kind != XLAT_WALK));
    a_send_locked: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !(send && send_grant[e]) || entry_locked[e]);
    a_fill_state: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !g_entry[e].fill_here || (entry_state[e] == ENTRY_XLAT || entry_state[e] == ENTRY_FILL));
    a_count_room: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !g_entry[e].answer_here || entry_count[e] != '0);
    // a free by PARKED takes the merging target with it
    a_merge_kept: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !g_entry[e].merge_here || !freeing[e] || (g_entry[e].command_here && xlat_kind == XLAT_PARKED));
  end

  a_one_match: assert property (@(posedge gpu_clk) disable iff (checks_off) (match & (match - 1'b1)) == '0);
  a_one_send: assert property (@(posedge gpu_clk) disable iff (checks_off) (send_grant & (send_grant - 1'b1)) == '0);
  a_one_relock: assert property (@(posedge gpu_clk) disable iff (checks_off) (relock_grant & (relock_grant - 1'b1)) == '0);

  // no two busy entries hold one way of a set locked
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_lock_checks
    a_lock_alone: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !(busy[e] && entry_locked[e]) || !clash[e]);
  end
`endif
endmodule
