module xlat_unit (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [19:0]  miss_entry,
  input  logic [107:0] miss_tag,
  input  logic [19:0]  miss_set,
  input  logic [31:0]  miss_asid,

  output logic [3:0]   xlat_valid,
  output logic [11:0]  xlat_kind,
  output logic [19:0]  xlat_entry,
  output logic [19:0]  xlat_queue,
  output logic [3:0]   xlat_wake,
  output logic [3:0]   xlat_queue_full,

  input  logic [15:0]  ctx_valid,
  input  logic [127:0] ctx_asid,
  input  logic [431:0] ctx_root,

  input  logic         inv_start,
  input  logic [7:0]   inv_asid,
  input  logic         inv_window,
  output logic         wc_sweep_busy,
  output logic         walk_stale_busy,

  output logic         park_valid,
  output logic [45:0]  park_word,
  input  logic [4:0]   park_index,
  input  logic         queue_full,

  input  logic         qcmd_valid,
  output logic         qcmd_ready,
  input  logic [4:0]   qcmd_index,
  input  logic         qcmd_abort,

  output logic         line_req_valid,
  input  logic         line_req_ready,
  output logic [33:0]  line_req_addr,
  output logic [6:0]   line_req_id,

  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [35:0]  walk_req_addr,
  output logic         walk_req_walker,
  input  logic         walk_rsp_valid,
  input  logic         walk_rsp_walker,
  input  logic [127:0] walk_rsp_data,
  input  logic         walk_rsp_error,

  output logic         xlat_init_busy
);
  localparam logic [2:0] KIND_RETRY = 3'd0;
  localparam logic [2:0] KIND_PARKED = 3'd1;
  localparam logic [2:0] KIND_FAULT_WAIT = 3'd2;
  localparam logic [2:0] KIND_REPLAY = 3'd3;
  localparam logic [2:0] KIND_ABORT = 3'd4;
  localparam logic [2:0] KIND_WALK = 3'd5;

  logic        op_valid;
  logic        op_take;
  logic [1:0]  op_bank;
  logic [4:0]  op_entry;
  logic [33:0] op_va;
  logic [7:0]  op_asid;

  logic        tlb_hit;
  logic [27:0] tlb_frame;
  logic        tlb_write;

  logic [1:0]  walker_start;
  logic [1:0]  walker_retire;
  logic        start_stale;
  logic [1:0]  walker_context;
  logic [1:0]  walker_busy;
  logic [1:0]  walker_done;
  logic [1:0]  walker_stale;
  logic [1:0]  walker_stale_now;
  logic [1:0]  walker_bank [2];
  logic [4:0]  walker_entry [2];
  logic [33:0] walker_va [2];
  logic [7:0]  walker_asid [2];
  logic [1:0]  walker_success;
  logic [27:0] walker_frame [2];
  logic [1:0]  walker_cause [2];
  logic [1:0]  walker_level [2];
  logic [1:0]  walker_match;
  logic [1:0]  walker_ready;

  logic [7:0]  context_asid;
  logic [15:0] context_match;
  logic [15:0] context_first;
  logic        context_found;
  logic [26:0] context_root;

  logic [1:0]  cache_request;
  logic [1:0]  cache_write;
  logic [13:0] cache_address;
  logic [99:0] cache_write_data;
  logic [1:0]  cache_grant;
  logic [63:0] cache_read_data;

  logic [1:0]  table_request;
  logic [35:0] table_address [2];
  logic [1:0]  table_half;
  logic        table_free;
  logic [1:0]  table_grant;
  logic        rsp_valid;
  logic        rsp_walker;
  logic        rsp_error;
  logic        rsp_entry_valid;
  logic        rsp_entry_executable;
  logic [27:0] rsp_entry_next;
  logic [27:0] rsp_next;
  logic [1:0]  rsp_flags;

  logic        line_space;
  logic        line_push;
  logic [33:0] line_push_addr;
  logic [6:0]  line_push_id;

  logic        take_walker;
  logic        done_walker;
  logic        done_stale;
  logic        done_success;
  logic        done_fault;
  logic        lookup_take;
  logic        lookup_walk;
  logic        result_valid;
  logic [1:0]  result_bank;
  logic [2:0]  result_kind;
  logic [4:0]  result_entry;
  logic [4:0]  result_queue;

  miss_arbiter u_miss_arbiter (
    .gpu_clk   (gpu_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_entry(miss_entry),
    .miss_tag  (miss_tag),
    .miss_set  (miss_set),
    .miss_asid (miss_asid),
    .op_valid  (op_valid),
    .op_take   (op_take),
    .op_bank   (op_bank),
    .op_entry  (op_entry),
    .op_va     (op_va),
    .op_asid   (op_asid)
  );

  tlb u_tlb (
    .gpu_clk    (gpu_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lookup_asid(op_asid),
    .lookup_page(op_va[33:6]),
    .hit        (tlb_hit),
    .hit_frame  (tlb_frame),
    .write      (tlb_write),
    .write_asid (walker_asid[done_walker]),
    .write_page (walker_va[done_walker][33:6]),
    .write_frame(walker_frame[done_walker]),
    .clear      (inv_start),
    .clear_asid (inv_asid)
  );

  // walkers
  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    page_walker u_walker (
      .gpu_clk               (gpu_clk),
      .rst                   (rst),
      .scan_en               (scan_en),
      .start                 (walker_start[walker]),
      .start_bank            (op_bank),
      .start_entry           (op_entry),
      .start_va              (op_va),
      .start_asid            (op_asid),
      .start_stale           (start_stale),
      .retire                (walker_retire[walker]),
      .inv_start             (inv_start),
      .inv_asid              (inv_asid),
      .context_lookup        (walker_context[walker]),
      .context_found         (context_found),
      .context_root          (context_root),
      .cache_request         (cache_request[walker]),
      .cache_write           (cache_write[walker]),
      .cache_address         (cache_address[7*walker +: 7]),
      .cache_write_data      (cache_write_data[50*walker +: 50]),
      .cache_grant           (cache_grant[walker]),
      .cache_read_data       (cache_read_data),
      .table_request         (table_request[walker]),
      .table_address         (table_address[walker]),
      .table_half            (table_half[walker]),
      .table_grant           (table_grant[walker]),
      .table_rsp_valid       (rsp_valid && rsp_walker == 1'(walker)),
      .table_rsp_error       (rsp_error),
      .table_entry_valid     (rsp_entry_valid),
      .table_entry_executable(rsp_entry_executable),
      .table_entry_next      (rsp_entry_next),
      .busy                  (walker_busy[walker]),
      .done                  (walker_done[walker]),
      .stale                 (walker_stale[walker]),
      .stale_now             (walker_stale_now[walker]),
      .bank                  (walker_bank[walker]),
      .entry                 (walker_entry[walker]),
      .va                    (walker_va[walker]),
      .asid                  (walker_asid[walker]),
      .success               (walker_success[walker]),
      .frame                 (walker_frame[walker]),
      .cause                 (walker_cause[walker]),
      .level                 (walker_level[walker])
    );
  end

  assign walk_stale_busy = |(walker_busy & walker_stale);

  // context slot of the walker that has just started; only one can be in that state
  assign context_asid = (walker_context[0] ? walker_asid[0] : 8'd0) | (walker_context[1] ? walker_asid[1] : 8'd0);

  always_comb begin
    logic lower;
    lower = 1'b0;
    context_root = '0;
    for (int slot = 0; slot < 16; slot++) begin
      context_match[slot] = ctx_valid[slot] & (ctx_asid[8*slot +: 8] == context_asid);
      context_first[slot] = context_match[slot] & !lower;
      lower = lower | context_match[slot];
      context_root = context_root | (context_first[slot] ? ctx_root[27*slot +: 27] : 27'd0);
    end
  end

  assign context_found = |context_match;

  walk_cache u_walk_cache (
    .gpu_clk          (gpu_clk),
    .rst              (rst),
    .walker_request   (cache_request),
    .walker_write     (cache_write),
    .walker_address   (cache_address),
    .walker_write_data(cache_write_data),
    .walker_grant     (cache_grant),
    .read_data        (cache_read_data),
    .inv_start        (inv_start),
    .inv_asid         (inv_asid),
    .init_busy        (xlat_init_busy),
    .sweep_busy       (wc_sweep_busy)
  );

  // table reads
  assign table_free = !walk_req_valid | walk_req_ready;
  assign table_grant[0] = table_free & table_request[0];
  assign table_grant[1] = table_free & table_request[1] & !table_request[0];

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      walk_req_valid <= 1'b0;
    end else if (table_free) begin
      walk_req_valid <= |table_request;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (|table_grant) begin
      walk_req_addr <= table_grant[0] ? table_address[0] : table_address[1];
      walk_req_walker <= table_grant[1];
    end
  end

  // the response beat is captured before a walker uses it
  assign rsp_next = table_half[walk_rsp_walker] ? walk_rsp_data[103:76] : walk_rsp_data[39:12];
  assign rsp_flags = table_half[walk_rsp_walker] ? walk_rsp_data[65:64] : walk_rsp_data[1:0];

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= walk_rsp_valid;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (walk_rsp_valid) begin
      rsp_walker <= walk_rsp_walker;
      rsp_error <= walk_rsp_error;
      rsp_entry_valid <= rsp_flags[0];
      rsp_entry_executable <= rsp_flags[1];
      rsp_entry_next <= rsp_next;
    end
  end

  // finished walks, queue commands and lookups share this one stage, one per cycle in that order.
  // a RETRY therefore leaves before the wake of any walk that ends later, and a REPLAY or ABORT
  // leaves before any PARKED that reuses its queue entry.
  // A walk that succeeds only fills the TLB and tells its entry to send the miss again, since the entry
  // waited without a way and has to lock one before its line is read.
  assign walker_ready = walker_done;
  assign take_walker = |walker_ready;
  assign done_walker = !walker_ready[0];
  assign walker_retire[0] = walker_ready[0];
  assign walker_retire[1] = walker_ready[1] & !walker_ready[0];
  assign qcmd_ready = qcmd_valid & !take_walker;
  assign lookup_take = op_valid & line_space & !take_walker & !qcmd_valid;
  assign op_take = lookup_take;

  assign done_stale = walker_stale_now[done_walker];
  assign done_success = walker_success[done_walker] & !done_stale;
  assign done_fault = !walker_success[done_walker] & !done_stale;

  // lookup against the TLB and the walks in flight
  for (genvar walker = 0; walker < 2; walker++) begin : g_match
    assign walker_match[walker] = walker_busy[walker] & (walker_asid[walker] == op_asid) & (walker_va[walker][33:6] == op_va[33:6]);
  end

  assign lookup_walk = !tlb_hit & !(|walker_match) & !(&walker_busy);
  assign walker_start[0] = lookup_take & lookup_walk & !walker_busy[0];
  assign walker_start[1] = lookup_take & lookup_walk & walker_busy[0];
  assign start_stale = inv_window & (op_asid == inv_asid);

  assign tlb_write = take_walker & done_success;
  assign park_valid = take_walker & done_fault & !queue_full;
  assign park_word = {walker_va[done_walker], walker_asid[done_walker], walker_cause[done_walker], walker_level[done_walker]};

  // line reads
  assign line_push = lookup_take & tlb_hit;
  assign line_push_addr = {tlb_frame, op_va[5:0]};
  assign line_push_id = {op_bank, op_entry};

  xlat_buffer #(
    .WIDTH(41)
  ) u_line_queue (
    .gpu_clk  (gpu_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (line_push),
    .in_ready (line_space),
    .in_data  ({line_push_addr, line_push_id}),
    .out_valid(line_req_valid),
    .out_ready(line_req_ready),
    .out_data ({line_req_addr, line_req_id})
  );

  // results for one bank
  assign result_valid = (lookup_take & !tlb_hit) | take_walker;
  assign result_bank = take_walker ? walker_bank[done_walker] : op_bank;
  assign result_entry = take_walker ? walker_entry[done_walker] : op_entry;
  assign result_queue = park_index;

  always_comb begin
    result_kind = KIND_RETRY;
    if (take_walker && done_fault) result_kind = queue_full ? KIND_FAULT_WAIT : KIND_PARKED;
    if (!take_walker && lookup_walk) result_kind = KIND_WALK;
  end

  // result registers, one set per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_result
    always_ff @(posedge gpu_clk) begin
      if (rst) begin
        xlat_valid[bank] <= 1'b0;
        xlat_wake[bank] <= 1'b0;
        xlat_queue_full[bank] <= 1'b0;
      end else begin
        xlat_valid[bank] <= qcmd_ready | (result_valid & result_bank == 2'(bank));
        xlat_wake[bank] <= take_walker;
        xlat_queue_full[bank] <= queue_full;
      end
    end

    always_ff @(posedge gpu_clk) begin
      if (qcmd_ready) begin
        xlat_kind[3*bank +: 3] <= qcmd_abort ? KIND_ABORT : KIND_REPLAY;
        xlat_entry[5*bank +: 5] <= 5'd0;
        xlat_queue[5*bank +: 5] <= qcmd_index;
      end else if (result_valid && result_bank == 2'(bank)) begin
        xlat_kind[3*bank +: 3] <= result_kind;
        xlat_entry[5*bank +: 5] <= result_entry;
        xlat_queue[5*bank +: 5] <= result_queue;
      end
    end
  end
endmodule
