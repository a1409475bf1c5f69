module translation (
  input  logic         gpu_clk,
  input  logic         rst,
  input  logic         scan_en,

  // banks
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
  output logic [3:0]   inv_start,
  output logic [31:0]  inv_asid,
  output logic [3:0]   inv_window,
  input  logic [3:0]   inv_sweep_busy,
  input  logic [3:0]   inv_stale_busy,

  // register bus
  input  logic [15:0]  ctx_valid,
  input  logic [127:0] ctx_asid,
  input  logic [431:0] ctx_root,
  input  logic         inv_cmd_valid,
  input  logic [7:0]   inv_cmd_asid,
  output logic         inv_cmd_ready,
  output logic         inv_busy,
  input  logic         rq_cmd_valid,
  input  logic [4:0]   rq_cmd_index,
  input  logic         rq_cmd_abort,
  input  logic         rq_read_valid,
  input  logic [4:0]   rq_read_index,
  output logic         rq_read_done,
  output logic [45:0]  rq_read_data,
  output logic [31:0]  rq_valid,
  output logic         fault_parked,

  // fill unit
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
  logic        unit_inv_start;
  logic [7:0]  unit_inv_asid;
  logic        unit_inv_window;
  logic        wc_sweep_busy;
  logic        walk_stale_busy;
  logic        park_valid;
  logic [45:0] park_word;
  logic [4:0]  park_index;
  logic        queue_full;
  logic        qcmd_valid;
  logic        qcmd_ready;
  logic [4:0]  qcmd_index;
  logic        qcmd_abort;

  xlat_unit u_xlat_unit (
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
    .ctx_valid      (ctx_valid),
    .ctx_asid       (ctx_asid),
    .ctx_root       (ctx_root),
    .inv_start      (unit_inv_start),
    .inv_asid       (unit_inv_asid),
    .inv_window     (unit_inv_window),
    .wc_sweep_busy  (wc_sweep_busy),
    .walk_stale_busy(walk_stale_busy),
    .park_valid     (park_valid),
    .park_word      (park_word),
    .park_index     (park_index),
    .queue_full     (queue_full),
    .qcmd_valid     (qcmd_valid),
    .qcmd_ready     (qcmd_ready),
    .qcmd_index     (qcmd_index),
    .qcmd_abort     (qcmd_abort),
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

  replay_queue u_replay_queue (
    .gpu_clk      (gpu_clk),
    .rst          (rst),
    .park_valid   (park_valid),
    .park_word    (park_word),
    .park_index   (park_index),
    .queue_full   (queue_full),
    .fault_parked (fault_parked),
    .rq_cmd_valid (rq_cmd_valid),
    .rq_cmd_index (rq_cmd_index),
    .rq_cmd_abort (rq_cmd_abort),
    .rq_read_valid(rq_read_valid),
    .rq_read_index(rq_read_index),
    .rq_read_done (rq_read_done),
    .rq_read_data (rq_read_data),
    .rq_valid     (rq_valid),
    .qcmd_valid   (qcmd_valid),
    .qcmd_ready   (qcmd_ready),
    .qcmd_index   (qcmd_index),
    .qcmd_abort   (qcmd_abort)
  );

  inv_control u_inv_control (
    .gpu_clk        (gpu_clk),
    .rst            (rst),
    .inv_cmd_valid  (inv_cmd_valid),
    .inv_cmd_asid   (inv_cmd_asid),
    .inv_cmd_ready  (inv_cmd_ready),
    .inv_busy       (inv_busy),
    .inv_sweep_busy (inv_sweep_busy),
    .inv_stale_busy (inv_stale_busy),
    .wc_sweep_busy  (wc_sweep_busy),
    .walk_stale_busy(walk_stale_busy),
    .inv_start      (unit_inv_start),
    .inv_asid       (unit_inv_asid),
    .inv_window     (unit_inv_window),
    .bank_inv_start (inv_start),
    .bank_inv_asid  (inv_asid),
    .bank_inv_window(inv_window)
  );
endmodule
