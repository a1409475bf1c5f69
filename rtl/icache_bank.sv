module icache_bank #(
  parameter int MSHR_ENTRIES = 17
) (
  input  logic         gpu_clk,
  input  logic         bank_rst,

  input  logic         req_valid,
  input  logic         req_replay,
  input  logic [5:0]   req_target,
  input  logic [26:0]  req_tag,
  input  logic [4:0]   req_set,
  input  logic [1:0]   req_block,
  input  logic [7:0]   req_asid,
  input  logic [2:0]   req_port,
  input  logic [2:0]   req_id,

  output logic [3:0]   rsp_n_valid,
  output logic [2:0]   rsp_n_id,
  output logic [127:0] rsp_n_data,
  output logic         rsp_n_fault,
  output logic [3:0]   rsp_s_valid,
  output logic [2:0]   rsp_s_id,
  output logic [127:0] rsp_s_data,
  output logic         rsp_s_fault,

  output logic         slot_busy,
  output logic         slot_init,
  output logic         slot_replay_push,
  output logic [2:0]   slot_replay_port,
  output logic [5:0]   slot_replay_target,
  input  logic         slot_replay_credit,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [4:0]   miss_entry,
  output logic [26:0]  miss_tag,
  output logic [4:0]   miss_set,
  output logic [7:0]   miss_asid,

  input  logic         xlat_valid,
  input  logic [2:0]   xlat_kind,
  input  logic [4:0]   xlat_entry,
  input  logic [4:0]   xlat_queue,
  input  logic         xlat_wake,
  input  logic         xlat_queue_full,

  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic [127:0] fill_data,
  input  logic         fill_last,
  input  logic         fill_error,

  input  logic         inv_start,
  input  logic [7:0]   inv_asid,
  input  logic         inv_window,
  output logic         inv_sweep_busy,
  output logic         inv_stale_busy,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);
  // chains are stitched in the layout
  assign scan_out = 2'b00;

  logic [3:0]        tag_enable;
  logic [3:0]        tag_write;
  logic [4:0]        tag_address;
  logic [45:0]       tag_write_data;
  logic [3:0][45:0]  tag_read_data;
  logic [1:0]        data_enable;
  logic              data_write;
  logic [7:0]        data_address;
  logic [127:0]      data_write_data;
  logic [1:0][127:0] data_read_data;

  logic        replay_hit;
  logic        replay_fault;
  logic        replay_retry;
  logic [26:0] replay_tag;
  logic [4:0]  replay_set;
  logic [1:0]  replay_block;
  logic [7:0]  replay_asid;
  logic [2:0]  replay_port;
  logic [2:0]  replay_id;
  logic [4:0]  replay_entry;
  logic [1:0]  replay_way;

  logic        own_valid;
  logic        own_beat;
  logic        own_tag_write;
  logic        own_sweep_read;
  logic [4:0]  own_set;
  logic [26:0] own_tag;
  logic [7:0]  own_asid;
  logic        own_tag_valid;
  logic [3:0]  own_tag_enable;
  logic [3:0]  own_tag_write_mask;
  logic [4:0]  own_entry;
  logic [1:0]  own_way;
  logic [1:0]  own_block;
  logic        own_last;

  logic        sweep_result_valid;
  logic [4:0]  sweep_result_set;
  logic [3:0]  sweep_result_mask;
  logic        beat_take;
  logic [127:0] beat_data;

  logic        s2_lookup_miss;
  logic        s2_touch;
  logic        s2_answer;
  logic        s2_count_down;
  logic        s2_beat_done;
  logic        s2_tag_done;
  logic        s2_has_target;
  logic [5:0]  s2_target;
  logic [26:0] s2_tag;
  logic [4:0]  s2_set;
  logic [7:0]  s2_asid;
  logic [1:0]  s2_block;
  logic [2:0]  s2_port;
  logic [2:0]  s2_id;
  logic [4:0]  s2_entry;
  logic [1:0]  s2_way;
  logic [3:0]  s2_way_valid;

  logic        merge;
  logic [4:0]  merge_entry;
  logic        merge_ready;
  logic [1:0]  merge_way;
  logic        alloc;
  logic [4:0]  alloc_entry;
  logic [1:0]  alloc_way;
  logic [1:0]  lru_way;
  logic        entry_event_valid;
  logic        entry_event_fault;
  logic        wake;

  logic        beat_pending;
  logic [3:0]  beat_waiting;
  logic [4:0]  beat_entry;
  logic [1:0]  beat_block;
  logic        beat_last;
  logic [4:0]  beat_set;
  logic [1:0]  beat_way;
  logic [1:0]  fill_block;
  logic        tag_pending;
  logic [4:0]  tag_entry;
  logic [4:0]  tag_set;
  logic [1:0]  tag_way;
  logic [26:0] tag_tag;
  logic [7:0]  tag_asid;
  logic        tag_stale;
  logic        victim_pending;
  logic [4:0]  victim_set;
  logic [1:0]  victim_way;
  logic        sweep_write_pending;
  logic [4:0]  sweep_write_set;
  logic [3:0]  sweep_write_mask;
  logic        sweep_read_ready;
  logic [4:0]  sweep_read_set;
  logic        init_pending;
  logic [4:0]  init_set;
  logic [2:0]  sweep_items;
  logic        beat_issue;
  logic        tag_issue;
  logic        victim_issue;
  logic        sweep_write_issue;
  logic        sweep_read_issue;
  logic        init_issue;

  // macros
  sram_tag u_tag0 (
    .clk       (gpu_clk),
    .enable    (tag_enable[0]),
    .write     (tag_write[0]),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_read_data[0])
  );

  sram_tag u_tag1 (
    .clk       (gpu_clk),
    .enable    (tag_enable[1]),
    .write     (tag_write[1]),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_read_data[1])
  );

  sram_tag u_tag2 (
    .clk       (gpu_clk),
    .enable    (tag_enable[2]),
    .write     (tag_write[2]),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_read_data[2])
  );

  sram_tag u_tag3 (
    .clk       (gpu_clk),
    .enable    (tag_enable[3]),
    .write     (tag_write[3]),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_read_data[3])
  );

  sram_data u_data0 (
    .clk       (gpu_clk),
    .enable    (data_enable[0]),
    .write     (data_write),
    .address   (data_address),
    .write_data(data_write_data),
    .read_data (data_read_data[0])
  );

  sram_data u_data1 (
    .clk       (gpu_clk),
    .enable    (data_enable[1]),
    .write     (data_write),
    .address   (data_address),
    .write_data(data_write_data),
    .read_data (data_read_data[1])
  );

  // hit pipeline
  bank_pipeline u_pipeline (
    .gpu_clk           (gpu_clk),
    .rst               (bank_rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_replay        (req_replay),
    .req_target        (req_target),
    .req_tag           (req_tag),
    .req_set           (req_set),
    .req_block         (req_block),
    .req_asid          (req_asid),
    .req_port          (req_port),
    .req_id            (req_id),
    .replay_hit        (replay_hit),
    .replay_fault      (replay_fault),
    .replay_retry      (replay_retry),
    .replay_tag        (replay_tag),
    .replay_set        (replay_set),
    .replay_block      (replay_block),
    .replay_asid       (replay_asid),
    .replay_port       (replay_port),
    .replay_id         (replay_id),
    .replay_entry      (replay_entry),
    .replay_way        (replay_way),
    .own_valid         (own_valid),
    .own_beat          (own_beat),
    .own_tag_write     (own_tag_write),
    .own_sweep_read    (own_sweep_read),
    .own_set           (own_set),
    .own_tag           (own_tag),
    .own_asid          (own_asid),
    .own_tag_valid     (own_tag_valid),
    .own_tag_enable    (own_tag_enable),
    .own_tag_write_mask(own_tag_write_mask),
    .own_entry         (own_entry),
    .own_way           (own_way),
    .own_block         (own_block),
    .own_last          (own_last),
    .tag_enable        (tag_enable),
    .tag_write         (tag_write),
    .tag_address       (tag_address),
    .tag_write_data    (tag_write_data),
    .tag_read_data     (tag_read_data),
    .data_enable       (data_enable),
    .data_write        (data_write),
    .data_address      (data_address),
    .data_write_data   (data_write_data),
    .data_read_data    (data_read_data),
    .inv_asid          (inv_asid),
    .sweep_result_valid(sweep_result_valid),
    .sweep_result_set  (sweep_result_set),
    .sweep_result_mask (sweep_result_mask),
    .beat_take         (beat_take),
    .beat_data         (beat_data),
    .s2_lookup_miss    (s2_lookup_miss),
    .s2_touch          (s2_touch),
    .s2_answer         (s2_answer),
    .s2_count_down     (s2_count_down),
    .s2_beat_done      (s2_beat_done),
    .s2_tag_done       (s2_tag_done),
    .s2_has_target     (s2_has_target),
    .s2_target         (s2_target),
    .s2_tag            (s2_tag),
    .s2_set            (s2_set),
    .s2_asid           (s2_asid),
    .s2_block          (s2_block),
    .s2_port           (s2_port),
    .s2_id             (s2_id),
    .s2_entry          (s2_entry),
    .s2_way            (s2_way),
    .s2_way_valid      (s2_way_valid),
    .rsp_n_valid       (rsp_n_valid),
    .rsp_n_id          (rsp_n_id),
    .rsp_n_data        (rsp_n_data),
    .rsp_n_fault       (rsp_n_fault),
    .rsp_s_valid       (rsp_s_valid),
    .rsp_s_id          (rsp_s_id),
    .rsp_s_data        (rsp_s_data),
    .rsp_s_fault       (rsp_s_fault)
  );

  // line entries and miss requests
  bank_mshr #(.MSHR_ENTRIES(MSHR_ENTRIES)) u_mshr (
    .gpu_clk          (gpu_clk),
    .rst              (bank_rst),
    .scan_en          (scan_en),
    .lookup_miss      (s2_lookup_miss),
    .lookup_tag       (s2_tag),
    .lookup_set       (s2_set),
    .lookup_asid      (s2_asid),
    .lookup_port      (s2_port),
    .lookup_way_valid (s2_way_valid),
    .lru_way          (lru_way),
    .merge             (merge),
    .merge_entry       (merge_entry),
    .merge_ready       (merge_ready),
    .merge_way         (merge_way),
    .alloc            (alloc),
    .alloc_entry      (alloc_entry),
    .alloc_way        (alloc_way),
    .op_entry         (s2_entry),
    .answer           (s2_count_down),
    .beat_done        (s2_beat_done),
    .tag_done         (s2_tag_done),
    .entry_event_valid(entry_event_valid),
    .entry_event_fault(entry_event_fault),
    .wake             (wake),
    .beat_entry       (beat_entry),
    .beat_set         (beat_set),
    .beat_way         (beat_way),
    .tag_pending      (tag_pending),
    .tag_entry        (tag_entry),
    .tag_set          (tag_set),
    .tag_way          (tag_way),
    .tag_tag          (tag_tag),
    .tag_asid         (tag_asid),
    .tag_stale        (tag_stale),
    .tag_issue        (tag_issue),
    .victim_pending   (victim_pending),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .victim_issue     (victim_issue),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_error       (fill_error),
    .fill_block       (fill_block),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_entry       (miss_entry),
    .miss_tag         (miss_tag),
    .miss_set         (miss_set),
    .miss_asid        (miss_asid),
    .xlat_valid       (xlat_valid),
    .xlat_kind        (xlat_kind),
    .xlat_entry       (xlat_entry),
    .xlat_wake        (xlat_wake),
    .xlat_queue_full  (xlat_queue_full),
    .inv_start        (inv_start),
    .inv_asid         (inv_asid),
    .inv_window       (inv_window),
    .inv_stale_busy   (inv_stale_busy)
  );

  // target pool and replay tokens
  bank_targets #(.MSHR_ENTRIES(MSHR_ENTRIES)) u_targets (
    .gpu_clk           (gpu_clk),
    .rst               (bank_rst),
    .scan_en           (scan_en),
    .read_valid        (req_valid && req_replay),
    .read_index        (req_target),
    .read_hit          (replay_hit),
    .read_fault        (replay_fault),
    .read_retry        (replay_retry),
    .read_tag          (replay_tag),
    .read_set          (replay_set),
    .read_asid         (replay_asid),
    .read_block        (replay_block),
    .read_port         (replay_port),
    .read_id           (replay_id),
    .read_entry        (replay_entry),
    .read_way          (replay_way),
    .answer            (s2_answer),
    .answer_index      (s2_target),
    .miss              (s2_lookup_miss),
    .miss_has_target   (s2_has_target),
    .miss_target       (s2_target),
    .miss_tag          (s2_tag),
    .miss_set          (s2_set),
    .miss_asid         (s2_asid),
    .miss_block        (s2_block),
    .miss_port         (s2_port),
    .miss_id           (s2_id),
    .merge              (merge),
    .merge_entry        (merge_entry),
    .merge_ready        (merge_ready),
    .merge_way          (merge_way),
    .alloc             (alloc),
    .alloc_entry       (alloc_entry),
    .alloc_way         (alloc_way),
    .entry_event_valid (entry_event_valid),
    .entry_event_entry (s2_entry),
    .entry_event_fault (entry_event_fault),
    .xlat_valid        (xlat_valid),
    .xlat_kind         (xlat_kind),
    .xlat_entry        (xlat_entry),
    .xlat_queue        (xlat_queue),
    .wake              (wake),
    .slot_replay_credit(slot_replay_credit),
    .slot_replay_push  (slot_replay_push),
    .slot_replay_port  (slot_replay_port),
    .slot_replay_target(slot_replay_target)
  );

  // fill beat queue
  bank_fill u_fill (
    .gpu_clk     (gpu_clk),
    .rst         (bank_rst),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_entry  (fill_entry),
    .fill_data   (fill_data),
    .fill_last   (fill_last),
    .fill_block  (fill_block),
    .beat_issue  (beat_issue),
    .beat_take   (beat_take),
    .beat_pending(beat_pending),
    .beat_waiting(beat_waiting),
    .beat_entry  (beat_entry),
    .beat_block  (beat_block),
    .beat_last   (beat_last),
    .beat_data   (beat_data)
  );

  bank_lru u_lru (
    .gpu_clk   (gpu_clk),
    .rst       (bank_rst),
    .scan_en   (scan_en),
    .set       (s2_set),
    .victim_way(lru_way),
    .touch     (s2_touch || alloc),
    .touch_way (alloc ? alloc_way : s2_way)
  );

  // invalidation and reset sweeps
  bank_sweep u_sweep (
    .gpu_clk            (gpu_clk),
    .rst                (bank_rst),
    .inv_start          (inv_start),
    .sweep_read_issue   (sweep_read_issue),
    .sweep_write_issue  (sweep_write_issue),
    .init_issue         (init_issue),
    .result_valid       (sweep_result_valid),
    .result_set         (sweep_result_set),
    .result_mask        (sweep_result_mask),
    .sweep_read_ready   (sweep_read_ready),
    .sweep_read_set     (sweep_read_set),
    .sweep_write_pending(sweep_write_pending),
    .sweep_write_set    (sweep_write_set),
    .sweep_write_mask   (sweep_write_mask),
    .init_pending       (init_pending),
    .init_set           (init_set),
    .items              (sweep_items),
    .slot_init          (slot_init),
    .inv_sweep_busy     (inv_sweep_busy)
  );

  // own slots
  bank_slots u_slots (
    .gpu_clk            (gpu_clk),
    .rst                (bank_rst),
    .req_valid          (req_valid),
    .beat_pending       (beat_pending),
    .beat_waiting       (beat_waiting),
    .beat_entry         (beat_entry),
    .beat_block         (beat_block),
    .beat_last          (beat_last),
    .beat_set           (beat_set),
    .beat_way           (beat_way),
    .tag_pending        (tag_pending),
    .tag_entry          (tag_entry),
    .tag_set            (tag_set),
    .tag_way            (tag_way),
    .tag_tag            (tag_tag),
    .tag_asid           (tag_asid),
    .tag_stale          (tag_stale),
    .victim_pending     (victim_pending),
    .victim_set         (victim_set),
    .victim_way         (victim_way),
    .sweep_write_pending(sweep_write_pending),
    .sweep_write_set    (sweep_write_set),
    .sweep_write_mask   (sweep_write_mask),
    .sweep_read_ready   (sweep_read_ready),
    .sweep_read_set     (sweep_read_set),
    .init_pending       (init_pending),
    .init_set           (init_set),
    .sweep_items        (sweep_items),
    .slot_busy          (slot_busy),
    .beat_issue         (beat_issue),
    .tag_issue          (tag_issue),
    .victim_issue       (victim_issue),
    .sweep_write_issue  (sweep_write_issue),
    .sweep_read_issue   (sweep_read_issue),
    .init_issue         (init_issue),
    .own_valid          (own_valid),
    .own_beat           (own_beat),
    .own_tag_write      (own_tag_write),
    .own_sweep_read     (own_sweep_read),
    .own_set            (own_set),
    .own_tag            (own_tag),
    .own_asid           (own_asid),
    .own_tag_valid      (own_tag_valid),
    .own_tag_enable     (own_tag_enable),
    .own_tag_write_mask (own_tag_write_mask),
    .own_entry          (own_entry),
    .own_way            (own_way),
    .own_block          (own_block),
    .own_last           (own_last)
  );
endmodule
