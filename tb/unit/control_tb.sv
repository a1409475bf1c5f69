`timescale 1ns / 1ps

module control_tb;
  logic         gpu_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst = 1'b1;
  logic         fab_rst = 1'b1;
  logic         fab_released = 1'b0;
  logic         scan_en = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic [15:0]  ctx_valid;
  logic [127:0] ctx_asid;
  logic [431:0] ctx_root;
  logic         inv_cmd_valid;
  logic [7:0]   inv_cmd_asid;
  logic         inv_cmd_ready = 1'b0;
  logic         inv_busy = 1'b0;
  logic         rq_cmd_valid;
  logic [4:0]   rq_cmd_index;
  logic         rq_cmd_abort;
  logic         rq_read_valid;
  logic [4:0]   rq_read_index;
  logic         rq_read_done = 1'b0;
  logic [45:0]  rq_read_data = '0;
  logic [31:0]  rq_valid = '0;
  logic         fault_parked = 1'b0;
  logic         l2_error = 1'b0;
  logic         init_busy = 1'b0;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // unrelated clocks, fabric phase offset from the gpu clock
  always #0.588 gpu_clk = !gpu_clk;

  realtime fab_phase = 0.31;

  initial begin
    void'($value$plusargs("fab_phase=%f", fab_phase));
    #(fab_phase);
    forever #1.25 fab_clk = !fab_clk;
  end

  assign ahb_hready = ahb_hreadyout;

  control dut (.*);

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("BENCH FAIL %s (time %0t)", message, $realtime);
  endtask

  // gpu side models: invalidation control and replay queue
  int          gpu_reset_count = 8;
  logic        previous_rst = 1'b1;
  int          inv_left = 0;
  int          inv_duration = 4;
  logic        inv_hold = 1'b0;
  logic [7:0]  inv_log [$];
  realtime     inv_accept_time [$];
  realtime     inv_end_time = 0;
  logic        inv_pending = 1'b0;
  logic [7:0]  inv_pending_asid;

  logic [45:0] queue_memory [32];
  int          read_left = 0;
  logic [45:0] read_word;
  int          queue_reads = 0;
  logic [5:0]  replay_log [$];
  logic        previous_rq_cmd = 1'b0;

  always @(posedge gpu_clk) begin
    rst <= gpu_reset_count != 0;
    if (gpu_reset_count != 0)
      gpu_reset_count--;

    // command held until accepted
    if (inv_pending && !rst && !previous_rst && (!inv_cmd_valid || inv_cmd_asid !== inv_pending_asid))
      fail("inv_cmd dropped or changed before it was accepted");
    inv_pending = inv_cmd_valid && !inv_cmd_ready;
    inv_pending_asid = inv_cmd_asid;

    if (rst) begin
      inv_left = 0;
    end else if (inv_cmd_valid && inv_cmd_ready) begin
      inv_log.push_back(inv_cmd_asid);
      inv_accept_time.push_back($realtime);
      inv_left = inv_duration;
    end else if (inv_left > 0 && !inv_hold) begin
      inv_left--;
      if (inv_left == 0)
        inv_end_time = $realtime;
    end
    inv_busy <= inv_left > 0;
    inv_cmd_ready <= inv_left == 0 && !inv_hold && !rst;

    // queue reads some cycles later, a word of zero for an invalid entry
    rq_read_done <= 1'b0;
    rq_read_data <= {$urandom, 14'($urandom)};
    if (rst) begin
      read_left = 0;
    end else if (rq_read_valid) begin
      if (read_left != 0)
        fail("queue read issued while one is pending");
      read_left = 1 + int'($urandom_range(0, 4));
      read_word = rq_valid[rq_read_index] ? queue_memory[rq_read_index] : '0;
      queue_reads++;
    end else if (read_left > 0) begin
      read_left--;
      if (read_left == 0) begin
        rq_read_done <= 1'b1;
        rq_read_data <= read_word;
      end
    end

    if (!rst && rq_cmd_valid) begin
      replay_log.push_back({rq_cmd_abort, rq_cmd_index});
      if (previous_rq_cmd)
        fail("rq_cmd_valid longer than one cycle");
    end
    previous_rq_cmd = rq_cmd_valid && !rst;
    previous_rst = rst;
  end

  // ahb-lite master
  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic [2:0]  size;
  } transfer_t;

  typedef struct {
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    logic        abandoned;
  } result_t;

  transfer_t bus_queue [$];
  result_t   results [$];
  int        fab_reset_count = 5;
  logic      previous_fab_rst = 1'b1;
  logic      address_active = 1'b0;
  transfer_t address_phase;
  logic      data_active = 1'b0;
  transfer_t data_phase;
  int        data_waits = 0;
  logic      idle_phase = 1'b0;
  logic      error_first = 1'b0;
  int        fab_cycles = 0;
  logic      fab_rst_next_high = 1'b1;
  int        waits_min = 1000;
  int        waits_max = 0;

  task automatic drive_address(transfer_t transfer);
    ahb_hsel <= 1'b1;
    ahb_haddr <= transfer.addr;
    ahb_hwrite <= transfer.write;
    ahb_htrans <= transfer.trans;
    ahb_hsize <= transfer.size;
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
  endtask

  always @(posedge fab_clk) begin
    result_t result;

    fab_cycles++;
    fab_rst_next_high = fab_reset_count != 0;
    fab_rst <= fab_rst_next_high;
    // the pin's release reaches the slave two cycles before its reset ends
    fab_released <= fab_reset_count <= 2;
    if (fab_reset_count != 0)
      fab_reset_count--;

    if (fab_rst) begin
      if (previous_fab_rst && fab_cycles > 2 && (!ahb_hreadyout || ahb_irq || ahb_hresp))
        fail("slave outputs not at reset values during the fabric reset");
      if (data_active) begin
        result = '{resp: 1'b0, rdata: '0, waits: data_waits, abandoned: 1'b1};
        results.push_back(result);
      end
      if (address_active && address_phase.trans[1])
        bus_queue.push_front(address_phase);
      data_active = 1'b0;
      idle_phase = 1'b0;
      error_first = 1'b0;
      address_active = 1'b0;
      drive_idle();
      // the reset input falls after this edge, so the next transfer goes out in the first cycle without it
      if (fab_reset_count == 0 && !fab_rst_next_high && bus_queue.size() != 0) begin
        address_phase = bus_queue.pop_front();
        address_active = 1'b1;
        drive_address(address_phase);
      end
    end else begin
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("second cycle of the error response");
      if (ahb_hresp && !ahb_hreadyout && !data_active)
        fail("error response with no transfer");
      if (ahb_hresp && ahb_hreadyout && !error_first)
        fail("error response without its first cycle");
      error_first = ahb_hresp && !ahb_hreadyout;
      if (idle_phase && (!ahb_hreadyout || ahb_hresp))
        fail("idle or busy transfer not answered with a zero-wait okay");
      idle_phase = 1'b0;

      if (ahb_hreadyout) begin
        if (data_active) begin
          result = '{resp: ahb_hresp, rdata: ahb_hrdata, waits: data_waits, abandoned: 1'b0};
          results.push_back(result);
          if (!ahb_hresp && data_waits < waits_min)
            waits_min = data_waits;
          if (!ahb_hresp && data_waits > waits_max)
            waits_max = data_waits;
          data_active = 1'b0;
        end
        if (address_active) begin
          if (address_phase.trans[1]) begin
            data_active = 1'b1;
            data_phase = address_phase;
            data_waits = 0;
            ahb_hwdata <= address_phase.wdata;
          end else begin
            idle_phase = 1'b1;
            ahb_hwdata <= $urandom;
          end
          address_active = 1'b0;
        end
        if (bus_queue.size() != 0) begin
          address_phase = bus_queue.pop_front();
          address_active = 1'b1;
          drive_address(address_phase);
        end else begin
          drive_idle();
        end
      end else begin
        if (data_active)
          data_waits++;
        else
          fail("wait state with no transfer");
      end
      // a master shares the fabric reset, so it drives IDLE from the cycle the reset reaches the slave
      if (fab_rst_next_high)
        drive_idle();
    end
    previous_fab_rst = fab_rst;
  end

  // test helpers
  task automatic queue_transfer(logic [11:0] addr, logic write, logic [31:0] wdata, logic [1:0] trans = NONSEQ, logic [2:0] size = 3'd2);
    transfer_t transfer;
    transfer = '{addr: addr, write: write, wdata: wdata, trans: trans, size: size};
    bus_queue.push_back(transfer);
  endtask

  task automatic take_result(output result_t result);
    while (results.size() == 0)
      @(negedge fab_clk);
    result = results.pop_front();
  endtask

  task automatic read_word_check(logic [11:0] addr, logic [31:0] expected, string name);
    result_t result;
    @(negedge fab_clk);
    queue_transfer(addr, 1'b0, $urandom);
    take_result(result);
    if (result.resp || result.abandoned)
      fail($sformatf("%s: read of %h not okay", name, addr));
    else if (result.rdata !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", name, addr, result.rdata, expected));
  endtask

  task automatic write_word(logic [11:0] addr, logic [31:0] value, logic [2:0] size = 3'd2);
    result_t result;
    @(negedge fab_clk);
    queue_transfer(addr, 1'b1, value, NONSEQ, size);
    take_result(result);
    if (result.resp || result.abandoned)
      fail($sformatf("write of %h not okay", addr));
  endtask

  task automatic expect_error(logic [11:0] addr, logic write, string name);
    result_t result;
    @(negedge fab_clk);
    queue_transfer(addr, write, $urandom);
    take_result(result);
    if (!result.resp || result.abandoned)
      fail($sformatf("%s: transfer to %h not answered with error", name, addr));
  endtask

  task automatic gpu_pulse(ref logic signal);
    @(negedge gpu_clk);
    signal = 1'b1;
    @(negedge gpu_clk);
    signal = 1'b0;
  endtask

  task automatic fab_wait(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic gpu_reset(int length);
    @(negedge gpu_clk);
    gpu_reset_count = length;
  endtask

  task automatic fab_reset(int length);
    @(negedge fab_clk);
    fab_reset_count = length;
  endtask

  function automatic logic [7:0] slot_asid(int slot, int round);
    return 8'(8'h31 + 8'(slot) * 8'd7 + 8'(round) * 8'd53);
  endfunction

  function automatic logic [26:0] slot_root(int slot, int round);
    return 27'(32'h0513_2f61 * (slot + 1) + 32'(round) * 32'h0012_3457);
  endfunction

  task automatic expect_inv(logic [7:0] asid, string name);
    fab_wait(2);
    if (inv_log.size() == 0)
      fail($sformatf("%s: no invalidation started", name));
    else if (inv_log.pop_front() !== asid)
      fail($sformatf("%s: invalidation of the wrong asid", name));
    void'(inv_accept_time.pop_front());
  endtask

  task automatic check_slot_outputs(int slot, logic valid, logic [7:0] asid, logic [26:0] root);
    if (ctx_valid[slot] !== valid || ctx_asid[8*slot +: 8] !== asid || ctx_root[27*slot +: 27] !== root)
      fail($sformatf("context slot %0d outputs", slot));
  endtask

  int   slot_valid_model [16];
  logic [7:0] slot_asid_model [16];
  logic [26:0] slot_root_model [16];

  task automatic check_all_slots(string name);
    for (int s = 0; s < 16; s++) begin
      read_word_check(12'h100 + 12'(8 * s), {1'(slot_valid_model[s]), 23'b0, slot_asid_model[s]}, name);
      read_word_check(12'h104 + 12'(8 * s), {5'b0, slot_root_model[s]}, name);
      check_slot_outputs(s, 1'(slot_valid_model[s]), slot_asid_model[s], slot_root_model[s]);
    end
  endtask

  task automatic clear_slot_model();
    for (int s = 0; s < 16; s++) begin
      slot_valid_model[s] = 0;
      slot_asid_model[s] = '0;
      slot_root_model[s] = '0;
    end
  endtask

  logic [11:0] ignored_writes [13] = '{12'h000, 12'h004, 12'h014, 12'h01C, 12'h0FC, 12'h180, 12'h1FC,
                                     12'h3FC, 12'h400, 12'h404, 12'h500, 12'h800, 12'hFFC};
  logic [11:0] unmapped_reads [12] = '{12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h1FC, 12'h204, 12'h3FC,
                                     12'h500, 12'h7F8, 12'h800, 12'h904, 12'hFFC};
  int queue_entries [7] = '{0, 1, 2, 4, 10, 31, 30};
  int reset_lengths [2] = '{40, 2};

  initial begin
    result_t result;
    result_t second;
    logic [31:0] value;
    logic [31:0] previous;
    int count;
    int inv_count;
    realtime start_time;
    int abandoned;

    abandoned = 0;
    clear_slot_model();
    for (int q = 0; q < 32; q++)
      queue_memory[q] = {$urandom, 14'($urandom)};

    // power-up, gpu released first
    fab_wait(12);

    // id and wait states
    read_word_check(12'h000, 32'h1CAC_0110, "ID");
    if (waits_min < 3)
      fail("register access finished with fewer than three wait states");

    // reset values
    read_word_check(12'h004, 32'h0, "STATUS after reset");
    read_word_check(12'h008, 32'h0, "IRQ_ENABLE after reset");
    read_word_check(12'h00C, 32'h0, "IRQ_STATUS after reset");
    read_word_check(12'h014, 32'h0, "QUEUE_VALID after reset");
    check_all_slots("slots after reset");

    // irq enable
    write_word(12'h008, 32'hffff_ffff);
    read_word_check(12'h008, 32'h7, "IRQ_ENABLE");
    write_word(12'h008, 32'h0000_0002);
    read_word_check(12'h008, 32'h2, "IRQ_ENABLE");
    write_word(12'h008, 32'h0);

    // context slots, each write starts an invalidation of the slot's new asid
    for (int s = 0; s < 16; s++) begin
      slot_valid_model[s] = s % 3 != 1;
      slot_asid_model[s] = slot_asid(s, 0);
      write_word(12'h100 + 12'(8 * s), {1'(slot_valid_model[s]), 7'h55, 16'hAAAA, slot_asid_model[s]});
      expect_inv(slot_asid_model[s], "CONTEXT_ASID write");
      slot_root_model[s] = slot_root(s, 0);
      write_word(12'h104 + 12'(8 * s), {5'b10101, slot_root_model[s]});
      expect_inv(slot_asid_model[s], "CONTEXT_ROOT write");
    end
    check_all_slots("slots");

    // a byte write writes the whole word
    slot_root_model[3] = 27'h5a5_a5a5;
    write_word(12'h11C, {5'b0, slot_root_model[3]}, 3'd0);
    expect_inv(slot_asid_model[3], "narrow write");
    read_word_check(12'h11C, {5'b0, slot_root_model[3]}, "narrow write");

    // read-only and unmapped addresses
    inv_count = inv_log.size();
    foreach (ignored_writes[i])
      write_word(ignored_writes[i], 32'hffff_ffff);
    foreach (unmapped_reads[i])
      read_word_check(unmapped_reads[i], 32'h0, "unmapped read");
    read_word_check(12'h000, 32'h1CAC_0110, "ID after write");
    read_word_check(12'h004, 32'h0, "STATUS after write");
    fab_wait(4);
    if (inv_log.size() != inv_count || replay_log.size() != 0)
      fail("write to a read-only or unmapped address had an effect");
    check_all_slots("slots after unmapped writes");

    // interrupt status, write one to clear
    // the invalidations above have left INV_DONE set
    read_word_check(12'h00C, 32'h4, "IRQ_STATUS after the invalidations");
    write_word(12'h00C, 32'h4);
    gpu_pulse(l2_error);
    gpu_pulse(fault_parked);
    fab_wait(2);
    read_word_check(12'h00C, 32'h3, "IRQ_STATUS set");
    read_word_check(12'h004, 32'h8, "STATUS.L2_ERROR set");
    write_word(12'h00C, 32'h0);
    read_word_check(12'h00C, 32'h3, "IRQ_STATUS after writing zero");
    write_word(12'h00C, 32'h1);
    read_word_check(12'h00C, 32'h2, "IRQ_STATUS bit 0 cleared");
    read_word_check(12'h004, 32'h8, "STATUS.L2_ERROR held");
    write_word(12'h00C, 32'hffff_fffe);
    read_word_check(12'h00C, 32'h0, "IRQ_STATUS bit 1 cleared");
    read_word_check(12'h004, 32'h0, "STATUS.L2_ERROR cleared");

    // interrupt line
    write_word(12'h008, 32'h1);
    gpu_pulse(l2_error);
    fab_wait(20);
    if (ahb_irq)
      fail("irq raised by a disabled source");
    gpu_pulse(fault_parked);
    fab_wait(8);
    if (!ahb_irq)
      fail("irq not raised for a parked fault");
    write_word(12'h00C, 32'h1);
    fab_wait(8);
    if (ahb_irq)
      fail("irq not lowered after the clear");
    write_word(12'h008, 32'h2);
    fab_wait(8);
    if (!ahb_irq)
      fail("irq not raised for an l2 error when enabled");
    write_word(12'h00C, 32'h2);
    write_word(12'h008, 32'h0);
    fab_wait(8);
    if (ahb_irq)
      fail("irq still high");

    // status inputs
    @(negedge gpu_clk);
    init_busy = 1'b1;
    read_word_check(12'h004, 32'h2, "STATUS.INIT_BUSY");
    @(negedge gpu_clk);
    init_busy = 1'b0;

    // INV_CMD held while the invalidation cannot start
    inv_hold = 1'b1;
    @(negedge fab_clk);
    queue_transfer(12'h010, 1'b1, 32'h1234_56A5);
    fab_wait(60);
    if (results.size() != 0 || ahb_hreadyout)
      fail("INV_CMD finished while inv_cmd_ready was low");
    if (inv_log.size() != inv_count)
      fail("invalidation accepted while not ready");
    @(negedge gpu_clk);
    inv_hold = 1'b0;
    take_result(result);
    if (result.resp)
      fail("INV_CMD answered with error");
    expect_inv(8'hA5, "INV_CMD");

    // INV_CMD and a context write while an invalidation runs
    inv_duration = 60;
    write_word(12'h010, 32'h11);
    read_word_check(12'h004, 32'h1, "STATUS.INV_BUSY");
    start_time = $realtime;
    write_word(12'h010, 32'h22);
    if (inv_accept_time.size() != 2 || inv_accept_time[1] < inv_end_time || inv_end_time < start_time)
      fail("second INV_CMD started before the running invalidation ended");
    expect_inv(8'h11, "first INV_CMD");
    expect_inv(8'h22, "second INV_CMD");
    slot_asid_model[9] = 8'hE9;
    write_word(12'h148, {1'(slot_valid_model[9]), 23'b0, 8'hE9});
    if (inv_log.size() != 1 || inv_accept_time[0] < inv_end_time)
      fail("context write did not wait for the running invalidation");
    expect_inv(8'hE9, "context write during an invalidation");
    check_slot_outputs(9, 1'(slot_valid_model[9]), 8'hE9, slot_root_model[9]);
    inv_duration = 4;
    fab_wait(80);

    // replay queue
    @(negedge gpu_clk);
    rq_valid = 32'h8000_0413;
    read_word_check(12'h014, 32'h8000_0413, "QUEUE_VALID");
    read_word_check(12'h004, {18'b0, 6'd5, 4'b0, 4'b0100}, "STATUS queue count");
    foreach (queue_entries[i]) begin
      count = queue_entries[i];
      if (rq_valid[count]) begin
        value = queue_memory[count][43:12];
        previous = {1'b1, 17'b0, queue_memory[count][1:0], queue_memory[count][3:2], queue_memory[count][11:4], queue_memory[count][45:44]};
      end else begin
        value = '0;
        previous = '0;
      end
      read_word_check(12'h400 + 12'(8 * count), value, "QUEUE_ADDR");
      read_word_check(12'h404 + 12'(8 * count), previous, "QUEUE_INFO");
    end
    if (queue_reads != 14)
      fail("queue registers not read through the queue port");
    @(negedge gpu_clk);
    rq_valid = 32'h0;

    // replay and abort commands
    write_word(12'h018, 32'h0000_0105);
    write_word(12'h018, 32'hffff_fe1f);
    fab_wait(2);
    if (replay_log.size() != 2 || replay_log[0] !== 6'h25 || replay_log[1] !== 6'h1f)
      fail("REPLAY_CMD pulses");
    replay_log.delete();

    // idle and busy transfers get a zero-wait okay, and transfers may run back to back
    @(negedge fab_clk);
    queue_transfer(12'h008, 1'b1, 32'h3);
    queue_transfer(12'h000, 1'b0, 32'h0, IDLE);
    queue_transfer(12'h008, 1'b0, 32'h0, SEQ);
    queue_transfer(12'h004, 1'b0, 32'h0, BUSY);
    queue_transfer(12'h000, 1'b0, 32'h0, SEQ);
    take_result(result);
    take_result(second);
    if (result.resp || second.resp || second.rdata !== 32'h3)
      fail("back-to-back write and read");
    take_result(result);
    if (result.resp || result.rdata !== 32'h1CAC_0110)
      fail("read after a busy transfer");
    write_word(12'h008, 32'h0);

    // gpu reset while idle: every transfer gets error until it ends
    write_word(12'h008, 32'h3);
    gpu_reset(60);
    fab_wait(5);
    expect_error(12'h000, 1'b0, "read during gpu reset");
    @(negedge fab_clk);
    queue_transfer(12'h008, 1'b1, 32'h1);
    queue_transfer(12'h000, 1'b0, 32'h0);
    take_result(result);
    take_result(second);
    if (!result.resp || !second.resp)
      fail("back-to-back transfers during gpu reset not answered with error");
    fab_wait(40);
    clear_slot_model();
    read_word_check(12'h000, 32'h1CAC_0110, "ID after gpu reset");
    read_word_check(12'h008, 32'h0, "IRQ_ENABLE after gpu reset");
    check_all_slots("slots after gpu reset");

    // gpu reset with a transfer waiting for its acknowledge, long and short resets
    foreach (reset_lengths[i]) begin
      inv_hold = 1'b1;
      @(negedge fab_clk);
      queue_transfer(12'h010, 1'b1, 32'h77);
      fab_wait(30);
      if (results.size() != 0)
        fail("INV_CMD finished while held");
      gpu_reset(reset_lengths[i]);
      take_result(result);
      if (!result.resp)
        fail($sformatf("transfer in flight across a gpu reset of %0d cycles not answered with error", reset_lengths[i]));
      @(negedge gpu_clk);
      inv_hold = 1'b0;
      fab_wait(40);
      if (inv_log.size() != 0)
        fail("the transfer answered with error started an invalidation");
      read_word_check(12'h000, 32'h1CAC_0110, "ID after gpu reset in flight");
    end

    // fabric reset in the middle of a crossing, with the next transfer in the first cycle after it
    write_word(12'h008, 32'h1);
    gpu_pulse(fault_parked);
    fab_wait(8);
    if (!ahb_irq)
      fail("irq not raised before the fabric reset");
    for (int offset = 0; offset < 16; offset++) begin
      previous = {5'b0, slot_root_model[5]};
      value = {5'b0, slot_root(5, offset + 1)};
      inv_count = inv_log.size();
      @(negedge fab_clk);
      queue_transfer(12'h12C, 1'b1, value);
      fab_wait(offset);
      @(negedge fab_clk);
      fab_reset_count = 2;
      queue_transfer(12'h12C, 1'b0, 32'h0);
      take_result(result);
      if (result.abandoned)
        abandoned++;
      else if (result.resp)
        fail("write before the fabric reset answered with error");
      take_result(result);
      if (result.resp || result.abandoned)
        fail("transfer after the fabric reset not okay");
      else if (result.rdata !== previous && result.rdata !== value)
        fail($sformatf("context root after the fabric reset is %h", result.rdata));
      fab_wait(2);
      if (ctx_root[27*5 +: 27] !== result.rdata[26:0])
        fail("context root output differs from the register");
      if (inv_log.size() != inv_count + int'(result.rdata == value && value != previous))
        fail("invalidations after an abandoned context write");
      inv_log.delete();
      inv_accept_time.delete();
      slot_root_model[5] = result.rdata[26:0];
      fab_wait(8);
      if (!ahb_irq)
        fail("irq not restored after the fabric reset");
    end

    if (abandoned < 6)
      fail($sformatf("only %0d writes were caught by the fabric reset", abandoned));

    // fabric reset while the gpu side still holds the abandoned access
    inv_hold = 1'b1;
    @(negedge fab_clk);
    queue_transfer(12'h010, 1'b1, 32'h5C);
    fab_wait(20);
    @(negedge fab_clk);
    fab_reset_count = 2;
    queue_transfer(12'h00C, 1'b0, 32'h0);
    take_result(result);
    if (!result.abandoned)
      fail("held INV_CMD not abandoned by the fabric reset");
    fab_wait(30);
    if (results.size() != 0 || ahb_hreadyout)
      fail("transfer after the fabric reset did not wait for the abandoned access");
    @(negedge gpu_clk);
    inv_hold = 1'b0;
    take_result(result);
    // INV_DONE is left set by the invalidations of the context writes above
    if (result.resp || result.rdata !== 32'h5)
      fail("transfer after the abandoned access");
    expect_inv(8'h5C, "abandoned INV_CMD");
    check_all_slots("slots after the fabric resets");

    fab_wait(10);
    if (inv_log.size() != 0 || results.size() != 0 || bus_queue.size() != 0)
      fail("left-over transfers or invalidations");
    $display("control_tb: register access took %0d to %0d wait states, %0d of 16 writes abandoned by the fabric reset", waits_min, waits_max, abandoned);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #60000;
    fail("watchdog");
    $finish;
  end
endmodule
