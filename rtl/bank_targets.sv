module bank_targets #(
  parameter int MSHR_ENTRIES = 17
) (
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [5:0]  read_index,
  output logic        read_hit,
  output logic        read_fault,
  output logic        read_retry,
  output logic [26:0] read_tag,
  output logic [4:0]  read_set,
  output logic [7:0]  read_asid,
  output logic [1:0]  read_block,
  output logic [2:0]  read_port,
  output logic [2:0]  read_id,
  output logic [4:0]  read_entry,
  output logic [1:0]  read_way,

  input  logic        answer,
  input  logic [5:0]  answer_index,

  input  logic        miss,
  input  logic        miss_has_target,
  input  logic [5:0]  miss_target,
  input  logic [26:0] miss_tag,
  input  logic [4:0]  miss_set,
  input  logic [7:0]  miss_asid,
  input  logic [1:0]  miss_block,
  input  logic [2:0]  miss_port,
  input  logic [2:0]  miss_id,
  input  logic        merge,
  input  logic [4:0]  merge_entry,
  input  logic        merge_ready,
  input  logic [1:0]  merge_way,
  input  logic        alloc,
  input  logic [4:0]  alloc_entry,
  input  logic [1:0]  alloc_way,

  input  logic        entry_event_valid,
  input  logic [4:0]  entry_event_entry,
  input  logic        entry_event_fault,
  input  logic        xlat_valid,
  input  logic [2:0]  xlat_kind,
  input  logic [4:0]  xlat_entry,
  input  logic [4:0]  xlat_queue,
  input  logic        wake,

  input  logic        slot_replay_credit,
  output logic        slot_replay_push,
  output logic [2:0]  slot_replay_port,
  output logic [5:0]  slot_replay_target
);
  // The ports can have 64 fetches outstanding, so a larger pool has targets that are never taken.
  localparam int OUTSTANDING = 64;
  localparam int TARGETS = 4 * MSHR_ENTRIES < OUTSTANDING ? 4 * MSHR_ENTRIES : OUTSTANDING;

  // a miss must always find a target, so the pool can never be smaller than the fetches outstanding
  if (TARGETS < OUTSTANDING) begin : g_pool_size
    $error("MSHR_ENTRIES of %0d gives %0d targets, fewer than the %0d fetches outstanding", MSHR_ENTRIES, TARGETS, OUTSTANDING);
  end

  localparam logic [2:0] TARGET_FREE = 3'd0;
  localparam logic [2:0] TARGET_ATTACHED = 3'd1;
  localparam logic [2:0] TARGET_WAITING = 3'd2;
  localparam logic [2:0] TARGET_PARKED = 3'd3;
  localparam logic [2:0] TARGET_HIT = 3'd4;
  localparam logic [2:0] TARGET_FAULT = 3'd5;
  localparam logic [2:0] TARGET_RETRY = 3'd6;

  localparam logic [2:0] XLAT_PARKED = 3'd1;
  localparam logic [2:0] XLAT_REPLAY = 3'd3;
  localparam logic [2:0] XLAT_ABORT = 3'd4;

  // fetch and line fields, written when a new request takes the target
  typedef struct packed {
    logic [26:0] tag;
    logic [4:0]  set;
    logic [7:0]  asid;
    logic [1:0]  block;
    logic [2:0]  port;
    logic [2:0]  id;
  } fetch_t;

  logic [2:0] target_state  [TARGETS];
  logic       target_pushed [TARGETS];
  logic [4:0] target_link   [TARGETS];
  logic [1:0] target_way    [TARGETS];
  fetch_t     target_fetch  [TARGETS];

  logic [TARGETS-1:0] free;
  logic [TARGETS-1:0] free_grant;
  logic [TARGETS-1:0] candidate;
  logic [TARGETS-1:0] above;
  logic [TARGETS-1:0] above_grant;
  logic [TARGETS-1:0] any_grant;
  logic [TARGETS-1:0] push_grant;
  logic [TARGETS-1:0] read_select;

  logic        free_found;
  logic [6:0]  free_index;
  logic        above_found;
  logic [6:0]  above_index;
  logic        any_found;
  logic [6:0]  any_index;
  logic        push;
  logic [5:0]  push_index;
  logic [2:0]  push_port;
  logic [2:0]  credits;
  logic [5:0]  pointer;

  logic        parked_merge;
  logic [2:0]  miss_state;
  logic [4:0]  miss_link;
  logic [1:0]  miss_way;
  logic [2:0]  read_state;
  logic        read_pushed;
  fetch_t      read_fetch;
  fetch_t      new_fetch;

  // replay read port
  always_comb begin
    read_state = '0;
    read_pushed = 1'b0;
    read_entry = '0;
    read_way = '0;
    read_fetch = '0;
    push_port = '0;
    for (int t = 0; t < TARGETS; t++) begin
      if (read_select[t]) begin
        read_state = read_state | target_state[t];
        read_pushed = read_pushed | target_pushed[t];
        read_entry = read_entry | target_link[t];
        read_way = read_way | target_way[t];
        read_fetch = read_fetch | target_fetch[t];
      end
      if (push_grant[t])
        push_port = push_port | target_fetch[t].port;
    end
  end

  // A replay only reads a target whose state has bit 2 set (a_replay_token), so only the low bits are decoded.
  assign read_hit = read_state[1:0] == TARGET_HIT[1:0];
  assign read_fault = read_state[1:0] == TARGET_FAULT[1:0];
  assign read_retry = read_state[1:0] == TARGET_RETRY[1:0];
  assign read_tag = read_fetch.tag;
  assign read_set = read_fetch.set;
  assign read_asid = read_fetch.asid;
  assign read_block = read_fetch.block;
  assign read_port = read_fetch.port;
  assign read_id = read_fetch.id;

  // free target for a new request that misses
  bank_pick #(.WIDTH(TARGETS)) u_pick_free (
    .request(free),
    .found  (free_found),
    .index  (free_index),
    .grant  (free_grant)
  );

  // outcome of a miss in S2
  assign parked_merge = xlat_valid && xlat_kind == XLAT_PARKED && xlat_entry == merge_entry;
  assign new_fetch = '{tag: miss_tag, set: miss_set, asid: miss_asid, block: miss_block, port: miss_port, id: miss_id};

  always_comb begin
    if (merge) begin
      // an entry parked in this cycle takes the merging target with it
      if (parked_merge)
        miss_state = TARGET_PARKED;
      else
        miss_state = merge_ready ? TARGET_HIT : TARGET_ATTACHED;
      miss_link = parked_merge ? xlat_queue : merge_entry;
      miss_way = merge_way;
    end else if (alloc) begin
      miss_state = TARGET_ATTACHED;
      miss_link = alloc_entry;
      miss_way = alloc_way;
    end else begin
      // this miss could not see an entry that frees now, and retries at once
      miss_state = wake ? TARGET_RETRY : TARGET_WAITING;
      miss_link = '0;
      miss_way = '0;
    end
  end

  // replay tokens, round robin from the last one pushed
  for (genvar t = 0; t < TARGETS; t++) begin : g_above
    assign above[t] = candidate[t] && 6'(t) >= pointer;
  end

  bank_pick #(.WIDTH(TARGETS)) u_pick_above (
    .request(above),
    .found  (above_found),
    .index  (above_index),
    .grant  (above_grant)
  );

  bank_pick #(.WIDTH(TARGETS)) u_pick_any (
    .request(candidate),
    .found  (any_found),
    .index  (any_index),
    .grant  (any_grant)
  );

  assign push = any_found && credits != 3'd0;
  assign push_index = above_found ? above_index[5:0] : any_index[5:0];
  assign push_grant = !push ? '0 : (above_found ? above_grant : any_grant);

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      slot_replay_push <= 1'b0;
      slot_replay_port <= '0;
      slot_replay_target <= '0;
      credits <= 3'd4;
      pointer <= '0;
    end else begin
      slot_replay_push <= push;
      if (push) begin
        slot_replay_port <= push_port;
        slot_replay_target <= push_index;
        pointer <= push_index + 6'd1;
      end
      credits <= credits - 3'(push) + 3'(slot_replay_credit);
    end
  end

  // targets
  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    logic       answer_here;
    logic       miss_here;
    logic       new_here;
    logic       event_here;
    logic       parked_here;
    logic       replay_here;
    logic       abort_here;
    logic       wake_here;
    logic       push_here;
    logic       update;
    logic [2:0] next_state;
    logic       next_pushed;
    logic [4:0] next_link;
    logic [1:0] next_way;
    logic       control_clock;
    logic       fetch_clock;
    logic [2:0] state;
    logic       pushed;
    logic [4:0] link;
    logic [1:0] way;
    fetch_t     fetch;

    assign target_state[t] = state;
    assign target_pushed[t] = pushed;
    assign target_link[t] = link;
    assign target_way[t] = way;
    assign target_fetch[t] = fetch;

    assign free[t] = target_state[t] == TARGET_FREE;
    assign candidate[t] = target_state[t][2] && !target_pushed[t];
    assign read_select[t] = read_index == 6'(t);

    assign answer_here = answer && answer_index == 6'(t);
    assign miss_here = miss && (miss_has_target ? miss_target == 6'(t) : free_grant[t]);
    assign new_here = miss && !miss_has_target && free_grant[t];
    assign event_here = entry_event_valid && target_state[t] == TARGET_ATTACHED && target_link[t] == entry_event_entry;
    assign parked_here = xlat_valid && xlat_kind == XLAT_PARKED && target_state[t] == TARGET_ATTACHED
                         && target_link[t] == xlat_entry;
    assign replay_here = xlat_valid && xlat_kind == XLAT_REPLAY && target_state[t] == TARGET_PARKED
                         && target_link[t] == xlat_queue;
    assign abort_here = xlat_valid && xlat_kind == XLAT_ABORT && target_state[t] == TARGET_PARKED
                        && target_link[t] == xlat_queue;
    assign wake_here = wake && target_state[t] == TARGET_WAITING;
    assign push_here = push_grant[t];

    always_comb begin
      next_state = target_state[t];
      next_pushed = target_pushed[t];
      next_link = target_link[t];
      next_way = target_way[t];
      if (answer_here) begin
        next_state = TARGET_FREE;
        next_pushed = 1'b0;
      end else if (miss_here) begin
        next_state = miss_state;
        next_pushed = 1'b0;
        next_link = miss_link;
        next_way = miss_way;
      end else if (event_here) begin
        next_state = entry_event_fault ? TARGET_FAULT : TARGET_HIT;
      end else if (parked_here) begin
        next_state = TARGET_PARKED;
        next_link = xlat_queue;
      end else if (replay_here) begin
        next_state = TARGET_RETRY;
      end else if (abort_here) begin
        next_state = TARGET_FAULT;
      end else if (wake_here) begin
        next_state = TARGET_RETRY;
      end else if (push_here) begin
        next_pushed = 1'b1;
      end
    end

    assign update = answer_here || miss_here || event_here || parked_here || replay_here || abort_here
                    || wake_here || push_here;

    clock_gate u_control_gate (
      .clk        (gpu_clk),
      .enable     (update || rst),
      .test_enable(scan_en),
      .gated_clk  (control_clock)
    );

    always_ff @(posedge control_clock) begin
      if (rst) begin
        state <= TARGET_FREE;
        pushed <= 1'b0;
        link <= '0;
        way <= '0;
      end else begin
        state <= next_state;
        pushed <= next_pushed;
        link <= next_link;
        way <= next_way;
      end
    end

    clock_gate u_fetch_gate (
      .clk        (gpu_clk),
      .enable     (new_here),
      .test_enable(scan_en),
      .gated_clk  (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
      fetch <= new_fetch;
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

  for (genvar t = 0; t < TARGETS; t++) begin : g_target_checks
    a_push_ready: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !g_target[t].push_here || (target_state[t][2] && !target_pushed[t]));
    a_answer_ready: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !g_target[t].answer_here || (target_state[t] == TARGET_HIT || target_state[t] == TARGET_FAULT || target_state[t] == TARGET_RETRY));

    // A free target leaves its state only when a miss takes it, which clears its pushed bit, so the reset
    // value of that bit is never read.
    a_taken_by_miss: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !(target_state[t] == TARGET_FREE && g_target[t].update) || g_target[t].miss_here);
  end

  // An entry is parked only from WALK and has its fill event only in FILL or TAG_BUSY, so the order of
  // the two in a target's update never decides.
  a_event_parked: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !(entry_event_valid && xlat_valid && xlat_kind == XLAT_PARKED && xlat_entry == entry_event_entry));

  a_target_room: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !miss || miss_has_target || free_found);
  a_replay_token: assert property (@(posedge gpu_clk) disable iff (checks_off)
      !read_valid || (read_state[2] && read_pushed));
  a_credits: assert property (@(posedge gpu_clk) disable iff (checks_off) credits <= 3'd4);
`endif
endmodule
