module cdc_handshake (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        gpu_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fab_start,
  input  logic        fab_abort,
  input  logic [9:0]  fab_addr,
  input  logic        fab_write,
  input  logic [31:0] fab_wdata,
  output logic        fab_idle,
  output logic        fab_gpu_reset,
  output logic        fab_done,
  output logic [31:0] fab_rdata,
  output logic        fab_irq,

  output logic        access_valid,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq
);
  logic        fab_req;
  logic [1:0]  fab_settle;
  logic        payload_clk;
  logic [42:0] payload;
  logic        ready_sync;
  logic        busy_sync;
  logic        ack_sync;

  logic        gpu_req;
  logic [1:0]  gpu_settle;
  logic        gpu_ready;
  logic        gpu_busy;
  logic        gpu_ack;
  logic        capture;

  // fabric side

  // the synchronizers show their reset value for two cycles after fab_rst, so nothing is decided before then.
  // a request that the gpu side caught as the reset dropped it raises gpu_busy within two gpu_clk cycles,
  // well inside the two cycles that fab_rst lasts, so the busy flag is always seen here.
  always_ff @(posedge fab_clk) begin
    if (fab_rst)
      fab_settle <= '0;
    else
      fab_settle <= {fab_settle[0], 1'b1};
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst)
      fab_req <= 1'b0;
    else if (fab_start)
      fab_req <= 1'b1;
    else if (fab_done || fab_abort)
      fab_req <= 1'b0;
  end

  // payload is not reset, so it holds for an access that a fabric reset abandoned
  clock_gate u_payload_gate (
    .clk        (fab_clk),
    .enable     (fab_start),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {fab_write, fab_addr, fab_wdata};
  end

  sync_2ff #(
    .WIDTH(3)
  ) u_status_sync (
    .clk(fab_clk),
    .rst(fab_rst),
    .d  ({gpu_ready, gpu_busy, gpu_ack}),
    .q  ({ready_sync, busy_sync, ack_sync})
  );

  sync_2ff u_irq_sync (
    .clk(fab_clk),
    .rst(fab_rst),
    .d  (irq),
    .q  (fab_irq)
  );

  // a new request waits until the gpu side has closed the previous cycle, including an abandoned one
  assign fab_idle = fab_settle[1] && ready_sync && !fab_req && !busy_sync && !ack_sync;
  assign fab_gpu_reset = fab_settle[1] && !ready_sync;
  assign fab_done = fab_req && ack_sync;
  assign fab_rdata = access_rdata;

  // gpu side
  sync_2ff u_req_sync (
    .clk(gpu_clk),
    .rst(rst),
    .d  (fab_req),
    .q  (gpu_req)
  );

  always_ff @(posedge gpu_clk) begin
    if (rst)
      gpu_settle <= '0;
    else
      gpu_settle <= {gpu_settle[0], 1'b1};
  end

  // ready rises only once the request is seen low, so a request raised before the reset gets ERROR and is not executed
  always_ff @(posedge gpu_clk) begin
    if (rst)
      gpu_ready <= 1'b0;
    else if (gpu_settle[1] && !gpu_req)
      gpu_ready <= 1'b1;
  end

  assign capture = gpu_ready && gpu_req && !gpu_busy;

  always_ff @(posedge gpu_clk) begin
    if (rst) begin
      gpu_busy <= 1'b0;
      gpu_ack <= 1'b0;
    end else if (gpu_ack && !gpu_req) begin
      gpu_busy <= 1'b0;
      gpu_ack <= 1'b0;
    end else begin
      if (capture)
        gpu_busy <= 1'b1;
      if (access_done)
        gpu_ack <= 1'b1;
    end
  end

  // the payload holds from the request until gpu_busy falls, so it is read without a synchronizer
  assign access_valid = capture;
  assign access_write = payload[42];
  assign access_addr = payload[41:32];
  assign access_wdata = payload[31:0];
endmodule
