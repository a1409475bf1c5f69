`timescale 1ns/1ps

module icache_tb;
  import icache_ref_pkg::*;
  import ahb_master_pkg::*;
  import icache_bench_pkg::*;

  logic           gpu_clk = 1'b0;
  logic           gpu_rst_n;
  logic           fab_clk = 1'b0;
  logic           fab_rst_n;
  logic [7:0]     fetch_req_valid;
  logic [7:0]     fetch_req_ready;
  logic [319:0]   fetch_req_vaddr;
  logic [63:0]    fetch_req_asid;
  logic [23:0]    fetch_req_id;
  logic [7:0]     fetch_rsp_valid;
  logic [1023:0]  fetch_rsp_data;
  logic [7:0]     fetch_rsp_fault;
  logic [23:0]    fetch_rsp_id;
  logic           l2_req_valid;
  logic           l2_req_ready;
  logic [35:0]    l2_req_addr;
  logic           l2_req_line;
  logic [7:0]     l2_req_id;
  logic           l2_rsp_valid;
  logic           l2_rsp_ready;
  logic [127:0]   l2_rsp_data;
  logic [7:0]     l2_rsp_id;
  logic           l2_rsp_last;
  logic           l2_rsp_error;
  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;
  logic           ahb_irq;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [8:0]     scan_in = 9'd0;
  logic [8:0]     scan_out;

  string  test_name = "workload";

  icache_bench_if bench ();

  assign bench.gpu_clk = gpu_clk;
  assign bench.fab_clk = fab_clk;
  assign bench.fetch_req_ready = fetch_req_ready;
  assign bench.ahb_hreadyout = ahb_hreadyout;
  assign bench.ahb_hrdata = ahb_hrdata;
  assign bench.ahb_hresp = ahb_hresp;
  assign bench.ahb_irq = ahb_irq;
  assign gpu_rst_n = bench.gpu_rst_n;
  assign fab_rst_n = bench.fab_rst_n;
  assign ahb_hsel = bench.ahb_hsel;
  assign ahb_haddr = bench.ahb_haddr;
  assign ahb_htrans = bench.ahb_htrans;
  assign ahb_hwrite = bench.ahb_hwrite;
  assign ahb_hsize = bench.ahb_hsize;
  assign ahb_hwdata = bench.ahb_hwdata;
  assign ahb_hready = ahb_hreadyout;

  icache dut (
    .gpu_clk        (gpu_clk),
    .gpu_rst_n      (gpu_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_vaddr(fetch_req_vaddr),
    .fetch_req_asid (fetch_req_asid),
    .fetch_req_id   (fetch_req_id),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data (fetch_rsp_data),
    .fetch_rsp_fault(fetch_rsp_fault),
    .fetch_rsp_id   (fetch_rsp_id),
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
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_core
    core_driver #(.PORT(port)) u_core (
      .gpu_clk    (gpu_clk),
      .gpu_rst_n  (gpu_rst_n),
      .req_valid  (fetch_req_valid[port]),
      .req_ready  (fetch_req_ready[port]),
      .req_vaddr  (fetch_req_vaddr[40*port +: 40]),
      .req_asid   (fetch_req_asid[8*port +: 8]),
      .req_id     (fetch_req_id[3*port +: 3]),
      .rsp_valid  (fetch_rsp_valid[port]),
      .rsp_data   (fetch_rsp_data[128*port +: 128]),
      .rsp_fault  (fetch_rsp_fault[port]),
      .rsp_id     (fetch_rsp_id[3*port +: 3])
    );
  end

  l2_model u_l2 (
    .gpu_clk     (gpu_clk),
    .gpu_rst_n   (gpu_rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr (l2_req_addr),
    .l2_req_line (l2_req_line),
    .l2_req_id   (l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data (l2_rsp_data),
    .l2_rsp_id   (l2_rsp_id),
    .l2_rsp_last (l2_rsp_last),
    .l2_rsp_error(l2_rsp_error)
  );

  // edge counts
  always @(posedge gpu_clk) begin
    gpu_edge++;
    reset_edges = gpu_rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge fab_clk)
    fab_edge++;

  // outputs low in reset
  always @(negedge gpu_clk) begin
    #0.001;
    if (checking && !gpu_rst_n && reset_edges >= 4) begin
      if (fetch_req_ready !== 8'd0)
        fail("fetch_req_ready not low in the gpu_clk reset");
      if (l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0)
        fail("l2_req_valid or l2_rsp_ready not low in the gpu_clk reset");
    end
  end

  // initialization and drain
  bit draining = 1'b0;

  always @(negedge gpu_clk) begin
    #0.001;
    if (!gpu_rst_n)
      draining = 1'b0;
    else if (checking && draining && l2_rsp_ready !== 1'b1)
      fail("l2_rsp_ready low outside the gpu_clk reset");
  end

  task automatic track_initialization();
    longint release_edge;
    int cycles;
    bit reported;

    release_edge = gpu_edge;
    cycles = 0;
    forever begin
      @(negedge gpu_clk);
      #0.001;
      if (!gpu_rst_n)
        return;
      cycles++;
      if (fetch_req_ready !== 8'd0 || l2_req_valid !== 1'b0) begin
        fail("fetch_req_ready or l2_req_valid high before the initialization");
        break;
      end
      if (l2_rsp_ready === 1'b1)
        break;
      if (cycles > 8) begin
        fail("l2_rsp_ready not high within 8 cycles of the gpu_clk reset release");
        break;
      end
    end
    drain_start_edge = gpu_edge + 1;
    draining = 1'b1;
    if (drain_start_edge != release_edge + 6)
      fail($sformatf("drain started %0d cycles after the gpu_clk reset release, not 4", drain_start_edge - release_edge - 2));

    reported = 1'b0;
    for (int cycle = 1; cycle < 256; cycle++) begin
      @(negedge gpu_clk);
      #0.001;
      if (!gpu_rst_n)
        return;
      if (!reported && l2_rsp_ready !== 1'b1) begin
        fail($sformatf("l2_rsp_ready low %0d cycles into the 256-cycle drain", cycle));
        reported = 1'b1;
      end
      if (!reported && (fetch_req_ready !== 8'd0 || l2_req_valid !== 1'b0)) begin
        fail($sformatf("fetch_req_ready or l2_req_valid high %0d cycles into the 256-cycle drain", cycle));
        reported = 1'b1;
      end
    end

    cycles = 0;
    forever begin
      @(negedge gpu_clk);
      #0.001;
      if (!gpu_rst_n)
        return;
      if (fetch_req_ready !== 8'd0)
        break;
      cycles++;
      if (cycles > 24) begin
        fail("fetch_req_ready not high within 24 cycles of the end of the drain");
        break;
      end
    end
    ready_rise_edge = gpu_edge + 1;
    if (l2_stale_in_flight != 0)
      fail($sformatf("%0d L2 reads from before the reset still had beats to return after the drain", l2_stale_in_flight));
    $display("gpu_clk reset released at edge %0d: drain from edge %0d, fetch_req_ready high at edge %0d",
             release_edge + 1, drain_start_edge, ready_rise_edge);
    initialized = 1'b1;
  endtask

  initial begin
    forever begin
      @(posedge gpu_rst_n);
      initialized = 1'b0;
      if (checking)
        track_initialization();
    end
  end

  // workload window
  always @(negedge gpu_clk) begin
    #0.001;
    if (measuring) begin
      measured_cycles++;
      for (int port = 0; port < PORTS; port++)
        measured_blocks += (fetch_rsp_valid[port] === 1'b1);
    end
  end

  // background traffic
  always @(negedge gpu_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (streaming && commands[port].size() < 2) begin
        send(port, stream_region[port].asid, stream_pc[port]);
        if ($urandom_range(0, 15) == 0)
          stream_pc[port] = stream_region[port].region + any_region_block();
        else
          stream_pc[port] = stream_region[port].region + ((stream_pc[port] - stream_region[port].region + 40'h10) & 40'h1FFF);
      end
      if (traffic_on && commands[port].size() < 2 && traffic_pool.size() > 0) begin
        region_t target;
        target = traffic_pool[$urandom_range(0, traffic_pool.size() - 1)];
        send(port, target.asid, target.region + any_region_block());
      end
    end
  end

  // AHB-Lite slave rules
  int   fab_reset_edges = 0;
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(negedge fab_clk) begin
    #0.001;
    fab_reset_edges = fab_rst_n ? 0 : fab_reset_edges + 1;
    if (checking) begin
      if (!fab_rst_n && fab_reset_edges >= 4) begin
        if (ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout not high in the fabric reset");
        if (ahb_irq !== 1'b0)
          fail("ahb_irq not low in the fabric reset");
      end
      if (fab_rst_n) begin
        protocol_checks++;
        if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
          fail("AHB slave outputs unknown");
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(previous_hresp === 1'b1 && previous_hreadyout === 1'b0))
          fail("AHB ERROR response without its first cycle");
        if (previous_hresp === 1'b1 && previous_hreadyout === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          fail("AHB ERROR response not completed in its second cycle");
      end
    end
    if (trace && (ahb_hsel || !ahb_hreadyout || !fab_rst_n))
      $display("fab %0d: rst_n %0b hsel %0b htrans %0d haddr %03h hwrite %0b hwdata %08h hreadyout %0b hresp %0b hrdata %08h",
               fab_edge, fab_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    previous_hresp = fab_rst_n ? ahb_hresp : 1'b0;
    previous_hreadyout = fab_rst_n ? ahb_hreadyout : 1'b1;
  end

  initial begin
    ahb_master   ahb;
    icache_runs  runs;
    longint      watchdog_edges;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", gpu_period))
      gpu_period = 1.176;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    for (int port = 0; port < PORTS; port++) begin
      depth[port] = 8;
      gap_percent[port] = 20;
      stream_pc[port] = 40'd0;
      in_hand[port] = 1'b0;
    end
    model = new();
    bench.gpu_rst_n = 1'b0;
    bench.fab_rst_n = 1'b0;
    ahb = new(bench);
    runs = new(bench, ahb);

    fork
      forever #(gpu_period / 2.0) gpu_clk = ~gpu_clk;
      forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      runs.service_loop();
    join_none

    watchdog_edges = 60000;
    fork
      begin
        while (gpu_edge < watchdog_edges)
          @(posedge gpu_clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_edges));
        runs.report_outstanding();
        finished = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    runs.run(test_name);

    $display("run %s checked, in %0d gpu_clk cycles:", test_name, gpu_edge);
    $display("  %0d fetch responses against the reference model (data, fault flag, ID), %0d of them faults", responses_checked, faults_checked);
    $display("  %0d fetches dropped by a reset, %0d still outstanding", fetches_dropped, outstanding_count());
    $display("  %0d L2 reads, %0d beats, %0d beats of reads from before a reset", l2_reads, l2_beats, stale_beats);
    $display("  %0d AHB transfers, %0d register values", ahb_transfers, register_checks);
    $display("  %0d replay queue entries, %0d replayed and %0d aborted", queue_entries_checked, replays_sent, aborts_sent);
    $display("  %0d cycle checks of the handshake and reset rules", protocol_checks);
    if (outstanding_count() != 0)
      fail("fetches still outstanding at the end of the run");
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
