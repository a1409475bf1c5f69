`timescale 1ns / 1ps

module fill_unit_tb;
  logic         gpu_clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         init_busy;
  logic         fill_init_busy;
  logic         l2_error;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b0;
  logic [35:0]  l2_req_addr;
  logic         l2_req_line;
  logic [7:0]   l2_req_id;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic [127:0] l2_rsp_data = '0;
  logic [7:0]   l2_rsp_id = '0;
  logic         l2_rsp_last = 1'b0;
  logic         l2_rsp_error = 1'b0;
  logic         line_req_valid = 1'b0;
  logic         line_req_ready;
  logic [33:0]  line_req_addr = '0;
  logic [6:0]   line_req_id = '0;
  logic         walk_req_valid = 1'b0;
  logic         walk_req_ready;
  logic [35:0]  walk_req_addr = '0;
  logic         walk_req_walker = 1'b0;
  logic         walk_rsp_valid;
  logic         walk_rsp_walker;
  logic [127:0] walk_rsp_data;
  logic         walk_rsp_error;
  logic [3:0]   fill_valid;
  logic [4:0]   fill_entry;
  logic [127:0] fill_data;
  logic         fill_last;
  logic         fill_error;

  logic         extra_busy = 1'b1;

  assign init_busy = fill_init_busy || extra_busy;

  always #0.588 gpu_clk = !gpu_clk;

  fill_unit dut (.*);

  typedef struct packed {
    logic [35:0] addr;
    logic        line;
    logic [7:0]  id;
  } request_t;

  int cycle = 0;
  int low_edges = 0;
  logic previous_rst = 1'b1;

  task automatic fail(string message);
    $error("BENCH FAIL %s (cycle %0d)", message, cycle);
  endtask

  function automatic logic [127:0] beat_word(logic [7:0] id, logic [35:0] addr, int beat);
    return {addr, ~addr, id, 8'(beat), addr ^ {36{beat[0]}}, 4'(beat)};
  endfunction

  // l2 model state, indexed by read id
  logic        read_busy [256];
  logic [35:0] read_addr [256];
  logic        read_line [256];
  logic        read_stale [256];
  int          read_sent [256];
  int          read_due [256];
  int          beats_delivered [256];
  logic        id_busy [256];

  request_t    expected_requests [$];
  request_t    issued [$];
  int          stall_l2 = 0;
  int          ready_percent = 100;
  int          rsp_percent = 70;
  int          error_percent = 0;
  int          walk_errors = 0;
  int          walk_beats = 0;
  int          line_errors = 0;
  int          beats_checked = 0;
  int          discarded_beats = 0;

  // expected outputs for the next edge
  logic [3:0]   exp_fill_valid = '0;
  logic [4:0]   exp_fill_entry;
  logic         exp_walk_valid = 1'b0;
  logic         exp_walker;
  logic [127:0] exp_data;
  logic         exp_last;
  logic         exp_error;
  logic         exp_l2_error = 1'b0;

  logic         pending_request = 1'b0;
  request_t     pending_value;

  // traffic generator
  int  traffic_on = 0;
  int  line_percent = 30;
  int  walk_percent = 10;
  logic [1:0] walker_waiting = '0;

  int  queued_lines [$];
  int  queued_walks [$];

  always @(posedge gpu_clk) begin
    logic [7:0] id;
    int beat;
    int pick [$];
    request_t request;
    int found;
    logic deliver;

    cycle++;

    // reset and drain
    if (cycle > 2) begin
      if (rst && previous_rst) begin
        if (l2_rsp_ready)
          fail("l2_rsp_ready high during reset");
        if (l2_req_valid)
          fail("l2_req_valid high during reset");
        if (!fill_init_busy)
          fail("fill_init_busy low during reset");
      end
      if (!rst) begin
        if (low_edges == 0 && l2_rsp_ready)
          fail("l2_rsp_ready high before the drain");
        if (low_edges >= 1 && !l2_rsp_ready)
          fail("l2_rsp_ready low after reset");
        if (low_edges <= 256 && !fill_init_busy)
          fail("drain ended early");
        if (low_edges >= 257 && fill_init_busy)
          fail("drain longer than 256 cycles");
        if (init_busy && l2_req_valid)
          fail("l2_req_valid while init_busy");
      end
    end

    // registered response outputs
    if (cycle > 2) begin
      if (fill_valid !== exp_fill_valid)
        fail($sformatf("fill_valid %b, expected %b", fill_valid, exp_fill_valid));
      if (walk_rsp_valid !== exp_walk_valid)
        fail($sformatf("walk_rsp_valid %b, expected %b", walk_rsp_valid, exp_walk_valid));
      if (l2_error !== exp_l2_error)
        fail($sformatf("l2_error %b, expected %b", l2_error, exp_l2_error));
      if (exp_fill_valid != 0) begin
        if (fill_entry !== exp_fill_entry || fill_data !== exp_data || fill_last !== exp_last || fill_error !== exp_error)
          fail("fill beat fields");
        beats_checked++;
      end
      if (exp_walk_valid) begin
        if (walk_rsp_walker !== exp_walker || walk_rsp_data !== exp_data || walk_rsp_error !== exp_error)
          fail("walk beat fields");
        beats_checked++;
      end
    end

    exp_fill_valid <= '0;
    exp_walk_valid <= 1'b0;
    exp_l2_error <= 1'b0;

    // request handshake held until taken
    if (pending_request && !rst && !previous_rst) begin
      if (!l2_req_valid || {l2_req_addr, l2_req_line, l2_req_id} !== pending_value)
        fail("l2 request changed before it was accepted");
    end
    pending_request <= l2_req_valid && !l2_req_ready;
    pending_value <= {l2_req_addr, l2_req_line, l2_req_id};

    // requests from translation
    if (!rst && line_req_valid && line_req_ready)
      expected_requests.push_back({line_req_addr, 2'b00, 1'b1, 1'b0, line_req_id});
    if (!rst && walk_req_valid && walk_req_ready)
      expected_requests.push_back({walk_req_addr, 1'b0, 8'h80 | 8'(walk_req_walker)});

    // l2 accepts a request
    if (l2_req_valid && l2_req_ready) begin
      request = {l2_req_addr, l2_req_line, l2_req_id};
      id = l2_req_id;
      if (!rst) begin
        found = -1;
        foreach (expected_requests[i])
          if (found < 0 && expected_requests[i] == request)
            found = i;
        if (found < 0)
          fail($sformatf("unexpected l2 request %h", request));
        else
          expected_requests.delete(found);
        issued.push_back(request);
      end
      if (read_busy[id])
        fail($sformatf("l2 id %h reused while in flight", id));
      read_busy[id] = 1'b1;
      read_addr[id] = l2_req_addr;
      read_line[id] = l2_req_line;
      read_stale[id] = rst;
      read_sent[id] = 0;
      read_due[id] = cycle + 3 + int'($urandom_range(0, 12));
    end

    // l2 beat taken
    if (l2_rsp_valid && l2_rsp_ready) begin
      id = l2_rsp_id;
      beat = read_sent[id];
      read_sent[id]++;
      deliver = !rst && low_edges >= 257;
      if (deliver) begin
        if (read_stale[id])
          fail("beat of a read from before the reset delivered");
        exp_data <= l2_rsp_data;
        exp_last <= l2_rsp_last;
        exp_error <= l2_rsp_error;
        exp_l2_error <= l2_rsp_error;
        if (id[7]) begin
          exp_walk_valid <= 1'b1;
          exp_walker <= id[0];
          walker_waiting[id[0]] <= 1'b0;
        end else begin
          exp_fill_valid <= 4'b0001 << id[6:5];
          exp_fill_entry <= id[4:0];
        end
        if (id[7])
          walk_beats++;
        if (l2_rsp_error && id[7])
          walk_errors++;
        if (l2_rsp_error && !id[7])
          line_errors++;
      end else begin
        discarded_beats++;
      end
      if (read_sent[id] == (read_line[id] ? 4 : 1)) begin
        read_busy[id] = 1'b0;
        id_busy[id] = 1'b0;
      end
    end

    // l2 presents the next beat, reads from before the reset first, interleaving the rest
    if (!l2_rsp_valid || l2_rsp_ready) begin
      l2_rsp_valid <= 1'b0;
      pick.delete();
      for (int i = 0; i < 256; i++)
        if (read_busy[i] && read_stale[i] && read_sent[i] < (read_line[i] ? 4 : 1))
          pick.push_back(i);
      if (pick.size() == 0)
        for (int i = 0; i < 256; i++)
          if (read_busy[i] && read_due[i] <= cycle && read_sent[i] < (read_line[i] ? 4 : 1))
            pick.push_back(i);
      if (pick.size() != 0 && int'($urandom_range(0, 99)) < rsp_percent) begin
        id = 8'(pick[$urandom_range(0, pick.size() - 1)]);
        beat = read_sent[id];
        l2_rsp_valid <= 1'b1;
        l2_rsp_id <= id;
        l2_rsp_data <= beat_word(id, read_addr[id], beat);
        l2_rsp_last <= beat == (read_line[id] ? 3 : 0);
        l2_rsp_error <= int'($urandom_range(0, 99)) < (id[7] ? 4 * error_percent : error_percent);
      end
    end

    l2_req_ready <= stall_l2 == 0 && int'($urandom_range(0, 99)) < ready_percent;

    // translation side, random traffic
    if (line_req_valid && line_req_ready)
      line_req_valid <= 1'b0;
    if (walk_req_valid && walk_req_ready)
      walk_req_valid <= 1'b0;

    if (traffic_on != 0 && !rst) begin
      if (!(line_req_valid && !line_req_ready) && int'($urandom_range(0, 99)) < line_percent) begin
        id = {1'b0, 7'($urandom_range(0, 127))};
        if (!id_busy[id]) begin
          id_busy[id] = 1'b1;
          line_req_valid <= 1'b1;
          line_req_id <= id[6:0];
          line_req_addr <= {$urandom, 2'($urandom)};
        end
      end
      if (!(walk_req_valid && !walk_req_ready) && int'($urandom_range(0, 99)) < walk_percent) begin
        beat = int'($urandom_range(0, 1));
        if (!walker_waiting[beat]) begin
          walker_waiting[beat] <= 1'b1;
          walk_req_valid <= 1'b1;
          walk_req_walker <= beat[0];
          walk_req_addr <= {$urandom, 4'($urandom)};
        end
      end
    end

    // directed requests
    if (!(line_req_valid && !line_req_ready) && queued_lines.size() != 0) begin
      id = {1'b0, 7'(queued_lines[0])};
      void'(queued_lines.pop_front());
      id_busy[id] = 1'b1;
      line_req_valid <= 1'b1;
      line_req_id <= id[6:0];
      line_req_addr <= {26'(id), 8'h5a};
    end
    if (!(walk_req_valid && !walk_req_ready) && queued_walks.size() != 0) begin
      beat = queued_walks[0];
      void'(queued_walks.pop_front());
      walker_waiting[beat] <= 1'b1;
      walk_req_valid <= 1'b1;
      walk_req_walker <= beat[0];
      walk_req_addr <= {32'hc0de_0000 | 32'(beat), 4'h9};
    end

    if (rst) begin
      expected_requests.delete();
      walker_waiting <= '0;
      line_req_valid <= 1'b0;
      walk_req_valid <= 1'b0;
      for (int i = 0; i < 256; i++) begin
        if (read_busy[i])
          read_stale[i] = 1'b1;
        else
          id_busy[i] = 1'b0;
      end
    end

    if (rst)
      low_edges = 0;
    else
      low_edges++;
    previous_rst = rst;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge gpu_clk);
  endtask

  task automatic wait_quiet(int limit);
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge gpu_clk);
      limit--;
      if (limit == 0) begin
        fail("traffic did not drain");
        return;
      end
      idle++;
      if (line_req_valid || walk_req_valid || l2_req_valid || l2_rsp_valid || expected_requests.size() != 0)
        idle = 0;
      for (int i = 0; i < 256; i++)
        if (read_busy[i])
          idle = 0;
    end
  endtask

  // beats from reads abandoned by the reset come back during the drain
  task automatic preload_stale_reads();
    read_busy[8'h05] = 1'b1;
    read_addr[8'h05] = 36'h0_dead_0000;
    read_line[8'h05] = 1'b1;
    read_stale[8'h05] = 1'b1;
    read_sent[8'h05] = 0;
    read_busy[8'h81] = 1'b1;
    read_addr[8'h81] = 36'h0_dead_1110;
    read_line[8'h81] = 1'b0;
    read_stale[8'h81] = 1'b1;
    read_sent[8'h81] = 0;
  endtask

  task automatic reset_block(int length);
    @(posedge gpu_clk);
    rst <= 1'b1;
    extra_busy <= 1'b1;
    wait_cycles(length);
    rst <= 1'b0;
  endtask

  task automatic check_order(request_t expected [$], string name);
    if (issued.size() != expected.size()) begin
      fail($sformatf("%s: %0d requests issued, expected %0d", name, issued.size(), expected.size()));
      return;
    end
    foreach (expected[i])
      if (issued[i] !== expected[i])
        fail($sformatf("%s: request %0d is %h, expected %h", name, i, issued[i], expected[i]));
  endtask

  function automatic request_t line_request(int id);
    return {26'(id), 8'h5a, 2'b00, 1'b1, 8'(id)};
  endfunction

  function automatic request_t walk_request(int walker);
    return {32'hc0de_0000 | 32'(walker), 4'h9, 1'b0, 8'h80 | 8'(walker)};
  endfunction

  initial begin
    request_t expected [$];

    for (int i = 0; i < 256; i++) begin
      read_busy[i] = 1'b0;
      read_stale[i] = 1'b0;
      id_busy[i] = 1'b0;
      read_sent[i] = 0;
    end

    // reset, drain with old beats arriving, init held longer by the banks
    preload_stale_reads();
    wait_cycles(6);
    rst <= 1'b0;
    @(posedge gpu_clk);
    queued_lines.push_back('h11);
    wait_cycles(299);
    if (l2_req_valid)
      fail("l2 request before init_busy fell");
    extra_busy <= 1'b0;
    wait_quiet(2000);
    if (discarded_beats != 5)
      fail($sformatf("%0d beats discarded in the drain, expected 5", discarded_beats));
    expected = '{line_request('h11)};
    check_order(expected, "after init");

    // ids and routing
    issued.delete();
    queued_lines = '{'h00, 'h3f, 'h47, 'h70, 'h1f, 'h60};
    wait_quiet(2000);
    queued_walks.push_back(0);
    queued_walks.push_back(1);
    wait_quiet(2000);
    expected = '{line_request('h00), line_request('h3f), line_request('h47), line_request('h70),
                 line_request('h1f), line_request('h60), walk_request(0), walk_request(1)};
    check_order(expected, "ids");

    // table reads ahead of line reads, queues full under backpressure
    issued.delete();
    stall_l2 = 1;
    queued_lines.push_back('h21);
    wait_cycles(4);
    queued_lines.push_back('h22);
    queued_lines.push_back('h23);
    queued_lines.push_back('h24);
    queued_walks.push_back(0);
    queued_walks.push_back(1);
    wait_cycles(20);
    if (line_req_ready || walk_req_ready)
      fail("queues not full under backpressure");
    if (!(line_req_valid && line_req_id == 7'h24))
      fail("fourth line not held back");
    stall_l2 = 0;
    wait_quiet(2000);
    expected = '{line_request('h21), walk_request(0), walk_request(1), line_request('h22),
                 line_request('h23), line_request('h24)};
    check_order(expected, "priority");

    // random traffic with backpressure and errors
    ready_percent = 60;
    error_percent = 8;
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
    wait_quiet(3000);
    if (walk_errors == 0 || line_errors == 0)
      fail("no error beats were seen");

    // reset in mid traffic
    traffic_on = 1;
    wait_cycles(400);
    reset_block(3);
    traffic_on = 0;
    discarded_beats = 0;
    wait_cycles(300);
    extra_busy <= 1'b0;
    if (discarded_beats == 0)
      fail("no old beats arrived during the drain");
    traffic_on = 1;
    wait_cycles(600);
    traffic_on = 0;
    wait_quiet(3000);

    $display("fill_unit_tb: %0d beats checked, %0d of them table reads, %0d line errors, %0d walk errors",
             beats_checked, walk_beats, line_errors, walk_errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #50000;
    fail("watchdog");
    $finish;
  end
endmodule
