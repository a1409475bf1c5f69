module icache (
  input  logic           gpu_clk,
  input  logic           gpu_rst_n,
  input  logic           fab_clk,
  input  logic           fab_rst_n,

  input  logic [7:0]     fetch_req_valid,
  output logic [7:0]     fetch_req_ready,
  input  logic [319:0]   fetch_req_vaddr,
  input  logic [63:0]    fetch_req_asid,
  input  logic [23:0]    fetch_req_id,
  output logic [7:0]     fetch_rsp_valid,
  output logic [1023:0]  fetch_rsp_data,
  output logic [7:0]     fetch_rsp_fault,
  output logic [23:0]    fetch_rsp_id,

  output logic           l2_req_valid,
  input  logic           l2_req_ready,
  output logic [35:0]    l2_req_addr,
  output logic           l2_req_line,
  output logic [7:0]     l2_req_id,
  input  logic           l2_rsp_valid,
  output logic           l2_rsp_ready,
  input  logic [127:0]   l2_rsp_data,
  input  logic [7:0]     l2_rsp_id,
  input  logic           l2_rsp_last,
  input  logic           l2_rsp_error,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,
  output logic           ahb_irq,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [8:0]     scan_in,
  output logic [8:0]     scan_out
);

  // resets
  logic rst;
  logic fab_rst;
  logic fab_released;
  logic [3:0] bank_rst;

  reset_sync u_gpu_reset (
    .clk      (gpu_clk),
    .rst_n_in (gpu_rst_n),
    .test_mode(test_mode),
    .rst      (rst),
    .released ()
  );

  reset_sync u_fab_reset (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .test_mode(test_mode),
    .rst      (fab_rst),
    .released (fab_released)
  );

  // one copy per bank, placed beside it
  always_ff @(posedge gpu_clk) begin
    bank_rst <= {4{rst}};
  end

  // bank-side buses, packed by bank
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

  logic [3:0]    miss_valid;
  logic [3:0]    miss_ready;
  logic [19:0]   miss_entry;
  logic [107:0]  miss_tag;
  logic [19:0]   miss_set;
  logic [31:0]   miss_asid;

  logic [3:0]    xlat_valid;
  logic [11:0]   xlat_kind;
  logic [19:0]   xlat_entry;
  logic [19:0]   xlat_queue;
  logic [3:0]    xlat_wake;
  logic [3:0]    xlat_queue_full;

  logic [3:0]    fill_valid;
  logic [4:0]    fill_entry;
  logic [127:0]  fill_data;
  logic          fill_last;
  logic          fill_error;

  logic [3:0]    inv_start;
  logic [31:0]   inv_asid;
  logic [3:0]    inv_window;
  logic [3:0]    inv_sweep_busy;
  logic [3:0]    inv_stale_busy;

  logic [7:0]    bank_scan_out;

  // register bus
  logic [15:0]   ctx_valid;
  logic [127:0]  ctx_asid;
  logic [431:0]  ctx_root;
  logic          inv_cmd_valid;
  logic [7:0]    inv_cmd_asid;
  logic          inv_cmd_ready;
  logic          inv_busy;
  logic          rq_cmd_valid;
  logic [4:0]    rq_cmd_index;
  logic          rq_cmd_abort;
  logic          rq_read_valid;
  logic [4:0]    rq_read_index;
  logic          rq_read_done;
  logic [45:0]   rq_read_data;
  logic [31:0]   rq_valid;
  logic          fault_parked;
  logic          l2_error;

  // translation to fill unit
  logic          line_req_valid;
  logic          line_req_ready;
  logic [33:0]   line_req_addr;
  logic [6:0]    line_req_id;
  logic          walk_req_valid;
  logic          walk_req_ready;
  logic [35:0]   walk_req_addr;
  logic          walk_req_walker;
  logic          walk_rsp_valid;
  logic          walk_rsp_walker;
  logic [127:0]  walk_rsp_data;
  logic          walk_rsp_error;

  // initialization after reset
  logic          xlat_init_busy;
  logic          fill_init_busy;
  logic          init_busy;

  assign init_busy = (|slot_init) | xlat_init_busy | fill_init_busy;

  request_path u_request (
    .gpu_clk           (gpu_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_vaddr   (fetch_req_vaddr),
    .fetch_req_asid    (fetch_req_asid),
    .fetch_req_id      (fetch_req_id),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_data    (fetch_rsp_data),
    .fetch_rsp_fault   (fetch_rsp_fault),
    .fetch_rsp_id      (fetch_rsp_id),
    .req_valid         (req_valid),
    .req_replay        (req_replay),
    .req_target        (req_target),
    .req_tag           (req_tag),
    .req_set           (req_set),
    .req_block         (req_block),
    .req_asid          (req_asid),
    .req_port          (req_port),
    .req_id            (req_id),
    .rsp_n_valid       (rsp_n_valid),
    .rsp_n_id          (rsp_n_id),
    .rsp_n_data        (rsp_n_data),
    .rsp_n_fault       (rsp_n_fault),
    .rsp_s_valid       (rsp_s_valid),
    .rsp_s_id          (rsp_s_id),
    .rsp_s_data        (rsp_s_data),
    .rsp_s_fault       (rsp_s_fault),
    .slot_busy         (slot_busy),
    .slot_init         (slot_init),
    .slot_replay_push  (slot_replay_push),
    .slot_replay_port  (slot_replay_port),
    .slot_replay_target(slot_replay_target),
    .slot_replay_credit(slot_replay_credit)
  );

  translation u_translation (
    .gpu_clk        (gpu_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_entry     (miss_entry),
    .miss_tag       (miss_tag),
    .miss_set       (miss_set),
    .miss_asid      (miss_asid),
    .xlat_valid     (xlat_valid),
    .xlat_kind      (xlat_kind),
    .xlat_entry     (xlat_entry),
    .xlat_queue     (xlat_queue),
    .xlat_wake      (xlat_wake),
    .xlat_queue_full(xlat_queue_full),
    .inv_start      (inv_start),
    .inv_asid       (inv_asid),
    .inv_window     (inv_window),
    .inv_sweep_busy (inv_sweep_busy),
    .inv_stale_busy (inv_stale_busy),
    .ctx_valid      (ctx_valid),
    .ctx_asid       (ctx_asid),
    .ctx_root       (ctx_root),
    .inv_cmd_valid  (inv_cmd_valid),
    .inv_cmd_asid   (inv_cmd_asid),
    .inv_cmd_ready  (inv_cmd_ready),
    .inv_busy       (inv_busy),
    .rq_cmd_valid   (rq_cmd_valid),
    .rq_cmd_index   (rq_cmd_index),
    .rq_cmd_abort   (rq_cmd_abort),
    .rq_read_valid  (rq_read_valid),
    .rq_read_index  (rq_read_index),
    .rq_read_done   (rq_read_done),
    .rq_read_data   (rq_read_data),
    .rq_valid       (rq_valid),
    .fault_parked   (fault_parked),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_addr  (line_req_addr),
    .line_req_id    (line_req_id),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_walker(walk_req_walker),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_walker(walk_rsp_walker),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_error (walk_rsp_error),
    .xlat_init_busy (xlat_init_busy)
  );

  fill_unit u_fill (
    .gpu_clk        (gpu_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .fill_init_busy (fill_init_busy),
    .l2_error       (l2_error),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_line    (l2_req_line),
    .l2_req_id      (l2_req_id),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_last    (l2_rsp_last),
    .l2_rsp_error   (l2_rsp_error),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_addr  (line_req_addr),
    .line_req_id    (line_req_id),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_walker(walk_req_walker),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_walker(walk_rsp_walker),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_error (walk_rsp_error),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_error     (fill_error)
  );

  control u_control (
    .gpu_clk       (gpu_clk),
    .rst           (rst),
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .fab_released  (fab_released),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .ctx_valid     (ctx_valid),
    .ctx_asid      (ctx_asid),
    .ctx_root      (ctx_root),
    .inv_cmd_valid (inv_cmd_valid),
    .inv_cmd_asid  (inv_cmd_asid),
    .inv_cmd_ready (inv_cmd_ready),
    .inv_busy      (inv_busy),
    .rq_cmd_valid  (rq_cmd_valid),
    .rq_cmd_index  (rq_cmd_index),
    .rq_cmd_abort  (rq_cmd_abort),
    .rq_read_valid (rq_read_valid),
    .rq_read_index (rq_read_index),
    .rq_read_done  (rq_read_done),
    .rq_read_data  (rq_read_data),
    .rq_valid      (rq_valid),
    .fault_parked  (fault_parked),
    .l2_error      (l2_error),
    .init_busy     (init_busy)
  );

  // banks, west to east
  icache_bank u_bank0 (
    .gpu_clk           (gpu_clk),
    .bank_rst          (bank_rst[0]),
    .req_valid         (req_valid[0]),
    .req_replay        (req_replay[0]),
    .req_target        (req_target[5:0]),
    .req_tag           (req_tag[26:0]),
    .req_set           (req_set[4:0]),
    .req_block         (req_block[1:0]),
    .req_asid          (req_asid[7:0]),
    .req_port          (req_port[2:0]),
    .req_id            (req_id[2:0]),
    .rsp_n_valid       (rsp_n_valid[3:0]),
    .rsp_n_id          (rsp_n_id[2:0]),
    .rsp_n_data        (rsp_n_data[127:0]),
    .rsp_n_fault       (rsp_n_fault[0]),
    .rsp_s_valid       (rsp_s_valid[3:0]),
    .rsp_s_id          (rsp_s_id[2:0]),
    .rsp_s_data        (rsp_s_data[127:0]),
    .rsp_s_fault       (rsp_s_fault[0]),
    .slot_busy         (slot_busy[0]),
    .slot_init         (slot_init[0]),
    .slot_replay_push  (slot_replay_push[0]),
    .slot_replay_port  (slot_replay_port[2:0]),
    .slot_replay_target(slot_replay_target[5:0]),
    .slot_replay_credit(slot_replay_credit[0]),
    .miss_valid        (miss_valid[0]),
    .miss_ready        (miss_ready[0]),
    .miss_entry        (miss_entry[4:0]),
    .miss_tag          (miss_tag[26:0]),
    .miss_set          (miss_set[4:0]),
    .miss_asid         (miss_asid[7:0]),
    .xlat_valid        (xlat_valid[0]),
    .xlat_kind         (xlat_kind[2:0]),
    .xlat_entry        (xlat_entry[4:0]),
    .xlat_queue        (xlat_queue[4:0]),
    .xlat_wake         (xlat_wake[0]),
    .xlat_queue_full   (xlat_queue_full[0]),
    .fill_valid        (fill_valid[0]),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .inv_start         (inv_start[0]),
    .inv_asid          (inv_asid[7:0]),
    .inv_window        (inv_window[0]),
    .inv_sweep_busy    (inv_sweep_busy[0]),
    .inv_stale_busy    (inv_stale_busy[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (bank_scan_out[1:0])
  );

  icache_bank u_bank1 (
    .gpu_clk           (gpu_clk),
    .bank_rst          (bank_rst[1]),
    .req_valid         (req_valid[1]),
    .req_replay        (req_replay[1]),
    .req_target        (req_target[11:6]),
    .req_tag           (req_tag[53:27]),
    .req_set           (req_set[9:5]),
    .req_block         (req_block[3:2]),
    .req_asid          (req_asid[15:8]),
    .req_port          (req_port[5:3]),
    .req_id            (req_id[5:3]),
    .rsp_n_valid       (rsp_n_valid[7:4]),
    .rsp_n_id          (rsp_n_id[5:3]),
    .rsp_n_data        (rsp_n_data[255:128]),
    .rsp_n_fault       (rsp_n_fault[1]),
    .rsp_s_valid       (rsp_s_valid[7:4]),
    .rsp_s_id          (rsp_s_id[5:3]),
    .rsp_s_data        (rsp_s_data[255:128]),
    .rsp_s_fault       (rsp_s_fault[1]),
    .slot_busy         (slot_busy[1]),
    .slot_init         (slot_init[1]),
    .slot_replay_push  (slot_replay_push[1]),
    .slot_replay_port  (slot_replay_port[5:3]),
    .slot_replay_target(slot_replay_target[11:6]),
    .slot_replay_credit(slot_replay_credit[1]),
    .miss_valid        (miss_valid[1]),
    .miss_ready        (miss_ready[1]),
    .miss_entry        (miss_entry[9:5]),
    .miss_tag          (miss_tag[53:27]),
    .miss_set          (miss_set[9:5]),
    .miss_asid         (miss_asid[15:8]),
    .xlat_valid        (xlat_valid[1]),
    .xlat_kind         (xlat_kind[5:3]),
    .xlat_entry        (xlat_entry[9:5]),
    .xlat_queue        (xlat_queue[9:5]),
    .xlat_wake         (xlat_wake[1]),
    .xlat_queue_full   (xlat_queue_full[1]),
    .fill_valid        (fill_valid[1]),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .inv_start         (inv_start[1]),
    .inv_asid          (inv_asid[15:8]),
    .inv_window        (inv_window[1]),
    .inv_sweep_busy    (inv_sweep_busy[1]),
    .inv_stale_busy    (inv_stale_busy[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (bank_scan_out[3:2])
  );

  icache_bank u_bank2 (
    .gpu_clk           (gpu_clk),
    .bank_rst          (bank_rst[2]),
    .req_valid         (req_valid[2]),
    .req_replay        (req_replay[2]),
    .req_target        (req_target[17:12]),
    .req_tag           (req_tag[80:54]),
    .req_set           (req_set[14:10]),
    .req_block         (req_block[5:4]),
    .req_asid          (req_asid[23:16]),
    .req_port          (req_port[8:6]),
    .req_id            (req_id[8:6]),
    .rsp_n_valid       (rsp_n_valid[11:8]),
    .rsp_n_id          (rsp_n_id[8:6]),
    .rsp_n_data        (rsp_n_data[383:256]),
    .rsp_n_fault       (rsp_n_fault[2]),
    .rsp_s_valid       (rsp_s_valid[11:8]),
    .rsp_s_id          (rsp_s_id[8:6]),
    .rsp_s_data        (rsp_s_data[383:256]),
    .rsp_s_fault       (rsp_s_fault[2]),
    .slot_busy         (slot_busy[2]),
    .slot_init         (slot_init[2]),
    .slot_replay_push  (slot_replay_push[2]),
    .slot_replay_port  (slot_replay_port[8:6]),
    .slot_replay_target(slot_replay_target[17:12]),
    .slot_replay_credit(slot_replay_credit[2]),
    .miss_valid        (miss_valid[2]),
    .miss_ready        (miss_ready[2]),
    .miss_entry        (miss_entry[14:10]),
    .miss_tag          (miss_tag[80:54]),
    .miss_set          (miss_set[14:10]),
    .miss_asid         (miss_asid[23:16]),
    .xlat_valid        (xlat_valid[2]),
    .xlat_kind         (xlat_kind[8:6]),
    .xlat_entry        (xlat_entry[14:10]),
    .xlat_queue        (xlat_queue[14:10]),
    .xlat_wake         (xlat_wake[2]),
    .xlat_queue_full   (xlat_queue_full[2]),
    .fill_valid        (fill_valid[2]),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .inv_start         (inv_start[2]),
    .inv_asid          (inv_asid[23:16]),
    .inv_window        (inv_window[2]),
    .inv_sweep_busy    (inv_sweep_busy[2]),
    .inv_stale_busy    (inv_stale_busy[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (bank_scan_out[5:4])
  );

  icache_bank u_bank3 (
    .gpu_clk           (gpu_clk),
    .bank_rst          (bank_rst[3]),
    .req_valid         (req_valid[3]),
    .req_replay        (req_replay[3]),
    .req_target        (req_target[23:18]),
    .req_tag           (req_tag[107:81]),
    .req_set           (req_set[19:15]),
    .req_block         (req_block[7:6]),
    .req_asid          (req_asid[31:24]),
    .req_port          (req_port[11:9]),
    .req_id            (req_id[11:9]),
    .rsp_n_valid       (rsp_n_valid[15:12]),
    .rsp_n_id          (rsp_n_id[11:9]),
    .rsp_n_data        (rsp_n_data[511:384]),
    .rsp_n_fault       (rsp_n_fault[3]),
    .rsp_s_valid       (rsp_s_valid[15:12]),
    .rsp_s_id          (rsp_s_id[11:9]),
    .rsp_s_data        (rsp_s_data[511:384]),
    .rsp_s_fault       (rsp_s_fault[3]),
    .slot_busy         (slot_busy[3]),
    .slot_init         (slot_init[3]),
    .slot_replay_push  (slot_replay_push[3]),
    .slot_replay_port  (slot_replay_port[11:9]),
    .slot_replay_target(slot_replay_target[23:18]),
    .slot_replay_credit(slot_replay_credit[3]),
    .miss_valid        (miss_valid[3]),
    .miss_ready        (miss_ready[3]),
    .miss_entry        (miss_entry[19:15]),
    .miss_tag          (miss_tag[107:81]),
    .miss_set          (miss_set[19:15]),
    .miss_asid         (miss_asid[31:24]),
    .xlat_valid        (xlat_valid[3]),
    .xlat_kind         (xlat_kind[11:9]),
    .xlat_entry        (xlat_entry[19:15]),
    .xlat_queue        (xlat_queue[19:15]),
    .xlat_wake         (xlat_wake[3]),
    .xlat_queue_full   (xlat_queue_full[3]),
    .fill_valid        (fill_valid[3]),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .inv_start         (inv_start[3]),
    .inv_asid          (inv_asid[31:24]),
    .inv_window        (inv_window[3]),
    .inv_sweep_busy    (inv_sweep_busy[3]),
    .inv_stale_busy    (inv_stale_busy[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (bank_scan_out[7:6])
  );

  // chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;
endmodule
