`timescale 1ns/1ps

package icache_bench_pkg;
  import icache_ref_pkg::*;
  import ahb_master_pkg::*;

  class icache_runs;
    virtual icache_bench_if vif;
    ahb_master ahb;

    function new(virtual icache_bench_if vif, ahb_master ahb);
      this.vif = vif;
      this.ahb = ahb;
    endfunction

    // helpers
    task automatic wait_edges(int count);
      repeat (count) @(negedge vif.gpu_clk);
    endtask

    task automatic report_outstanding();
      int shown = 0;
      for (int port = 0; port < PORTS; port++)
        for (int id = 0; id < IDS; id++)
          if (outstanding[port][id] != null && shown < 12) begin
            $display("  outstanding: port %0d ID %0d asid %02h va %010h since edge %0d", port, id,
                     outstanding[port][id].asid, outstanding[port][id].va, outstanding[port][id].transfer_edge);
            shown++;
          end
    endtask

    task automatic wait_idle(int limit = 30000);
      int waited = 0;
      while (pending_count() != 0) begin
        @(negedge vif.gpu_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d fetches not answered within %0d cycles", pending_count(), limit));
          report_outstanding();
          return;
        end
      end
    endtask

    function automatic void set_traffic(int port_depth, int port_gap);
      for (int port = 0; port < PORTS; port++) begin
        depth[port] = port_depth;
        gap_percent[port] = port_gap;
      end
    endfunction

    function automatic void set_l2(int ready_percent, int gap, int line_min, int line_max, int walk_min, int walk_max);
      l2_ready_percent = ready_percent;
      l2_gap_percent = gap;
      l2_line_delay_min = line_min;
      l2_line_delay_max = line_max;
      l2_walk_delay_min = walk_min;
      l2_walk_delay_max = walk_max;
    endfunction

    bit pair_used [int];

    // Every region has a first-level entry of its own, and the other entry of its 16-byte block stays unused,
    // so regions never share a table block.
    function automatic bit [39:0] fresh_region();
      bit [39:0] va;
      int pair;
      do
        pair = $urandom_range(0, 511);
      while (pair_used.exists(pair));
      pair_used[pair] = 1'b1;
      va[39:30] = {9'(pair), 1'($urandom())};
      va[29:21] = 9'($urandom());
      va[20:13] = 8'($urandom());
      va[12:0] = 13'd0;
      return va;
    endfunction

    function automatic void map_region(bit [26:0] root, bit [39:0] region);
      model.memory.map_page(root, region, model.memory.new_page());
      model.memory.map_page(root, region + 40'h1000, model.memory.new_page());
    endfunction

    function automatic bit [33:0] physical_line(bit [7:0] asid, bit [39:0] va);
      translation_t translation;
      translation = model.translate(asid, va);
      return translation.pa[39:6];
    endfunction

    function automatic int table_read_count();
      int count = 0;
      foreach (table_reads[block])
        count += table_reads[block];
      return count;
    endfunction

    function automatic void clear_read_counts();
      line_reads.delete();
      table_reads.delete();
    endfunction

    function automatic int reads_of_line(bit [7:0] asid, bit [39:0] va);
      bit [33:0] line;
      line = physical_line(asid, va);
      return line_reads.exists(line) ? line_reads[line] : 0;
    endfunction

    // registers
    task automatic wait_invalidation();
      bit [31:0] status;
      int polls = 0;
      do begin
        ahb.read(REG_STATUS, status);
        polls++;
        if (polls > 400) begin
          fail("STATUS.INV_BUSY did not fall");
          return;
        end
      end while (status[STATUS_INV_BUSY]);
    endtask

    // A slot is never switched straight from one valid ASID to another, so that every state between
    // the two writes is one the model knows.
    task automatic write_context(int slot, bit valid, bit [7:0] asid, bit [26:0] root);
      if (model.context_valid[slot] && (model.context_asid[slot] != asid || !valid)) begin
        open_window();
        model.context_valid[slot] = 1'b0;
        widen_outstanding();
        ahb.write(REG_CONTEXT_ASID + 12'(8 * slot), {1'b0, 23'd0, model.context_asid[slot]});
        wait_invalidation();
        close_window();
      end
      if (!valid)
        return;
      open_window();
      model.context_root[slot] = root;
      model.context_asid[slot] = asid;
      model.context_valid[slot] = 1'b1;
      widen_outstanding();
      ahb.write(REG_CONTEXT_ROOT + 12'(8 * slot), {5'd0, root});
      ahb.write(REG_CONTEXT_ASID + 12'(8 * slot), {1'b1, 23'd0, asid});
      wait_invalidation();
      close_window();
    endtask

    task automatic setup_asid(int slot, bit [7:0] asid, output bit [26:0] root);
      root = model.memory.new_root();
      write_context(slot, 1'b1, asid, root);
    endtask

    task automatic invalidate(bit [7:0] asid);
      ahb.write(REG_INV_CMD, {24'd0, asid});
      wait_invalidation();
    endtask

    task automatic check_irq(bit expected, string what);
      int cycles = 0;
      while (vif.ahb_irq !== expected) begin
        @(negedge vif.fab_clk);
        cycles++;
        if (cycles > 24) begin
          fail($sformatf("ahb_irq not %0b %s", expected, what));
          return;
        end
      end
      register_checks++;
    endtask

    // replay queue service
    repair_t   repairs [$];
    icache_ref broken_view = null;
    bit        service_enabled = 1'b0;
    bit        service_busy = 1'b0;
    bit        check_freed = 1'b0;

    function automatic void add_repair(int kind, bit [7:0] asid, bit [26:0] root, bit [39:0] va, int level, int slot = 0);
      repair_t repair;
      repair.page = {asid, va[39:12]};
      repair.kind = kind;
      repair.root = root;
      repair.va = va;
      repair.level = level;
      repair.slot = slot;
      repair.asid = asid;
      repair.done = 1'b0;
      repairs.push_back(repair);
    endfunction

    function automatic bit repair_pending(bit [35:0] page);
      foreach (repairs[i])
        if (!repairs[i].done && repairs[i].page == page)
          return 1'b1;
      return 1'b0;
    endfunction

    task automatic apply_repairs(bit [35:0] page);
      foreach (repairs[i]) begin
        if (repairs[i].done || repairs[i].page != page)
          continue;
        repairs[i].done = 1'b1;
        case (repairs[i].kind)
          REPAIR_VALID:
            model.memory.set_entry_bit(repairs[i].root, repairs[i].va, repairs[i].level, 0, 1'b1);
          REPAIR_EXEC:
            model.memory.set_entry_bit(repairs[i].root, repairs[i].va, 3, 1, 1'b1);
          REPAIR_ERROR:
            model.memory.table_error.delete(model.memory.entry_block(repairs[i].root, repairs[i].va, repairs[i].level));
          REPAIR_CONTEXT:
            write_context(repairs[i].slot, 1'b1, repairs[i].asid, repairs[i].root);
          default:
            fail("unknown repair");
        endcase
      end
    endtask

    function automatic bit fault_matches(icache_ref view, bit [7:0] asid, bit [39:0] va, int cause, int level);
      translation_t translation;
      if (view == null)
        return 1'b0;
      translation = view.translate(asid, va);
      return translation.fault && translation.cause == cause && translation.level == level;
    endfunction

    task automatic check_entry(int index, bit [31:0] address, bit [31:0] info, output bit [7:0] asid, output bit [39:0] va);
      int cause;
      int level;
      va = {info[1:0], address, 6'd0};
      asid = info[9:2];
      cause = info[11:10];
      level = info[13:12];
      queue_entries_checked++;
      if (!info[31])
        fail($sformatf("QUEUE_INFO[%0d] valid bit clear for an entry set in QUEUE_VALID", index));
      if (waiting_fetches(asid, va[39:6]) == 0)
        fail($sformatf("queue entry %0d holds asid %02h line %010h, which no fetch waits for", index, asid, va));
      if (!fault_matches(model, asid, va, cause, level) && !fault_matches(broken_view, asid, va, cause, level))
        fail($sformatf("queue entry %0d (asid %02h va %010h) reports cause %0d level %0d", index, asid, va, cause, level));
    endtask

    task automatic service_queue(output int handled);
      bit [31:0] status;
      bit [31:0] valid_bits;
      bit [31:0] address;
      bit [31:0] info;
      bit [7:0]  asid;
      bit [39:0] va;
      bit        aborted;

      handled = 0;
      ahb.read(REG_STATUS, status);
      if (status[STATUS_FAULT_PENDING] != (status[13:8] != 0))
        fail($sformatf("STATUS.FAULT_PENDING %0b with %0d queue entries", status[STATUS_FAULT_PENDING], status[13:8]));
      if (!status[STATUS_FAULT_PENDING])
        return;
      ahb.read(REG_QUEUE_VALID, valid_bits);
      for (int index = 0; index < QUEUE_ENTRIES; index++) begin
        if (!valid_bits[index])
          continue;
        ahb.read(REG_QUEUE_ADDR + 12'(8 * index), address);
        ahb.read(REG_QUEUE_INFO + 12'(8 * index), info);
        check_entry(index, address, info, asid, va);
        // A fault that no repair will mend is aborted, which is the outcome the model expects for it.
        aborted = model.outcome(asid, va).fault && !repair_pending({asid, va[39:12]});
        if (!aborted)
          apply_repairs({asid, va[39:12]});
        ahb.write(REG_REPLAY_CMD, {23'd0, aborted, 3'd0, 5'(index)});
        if (aborted)
          aborts_sent++;
        else
          replays_sent++;
        if (check_freed)
          ahb.check(REG_QUEUE_INFO + 12'(8 * index), 32'h8000_0000, 32'd0, "QUEUE_INFO valid after its command");
        handled++;
      end
    endtask

    task automatic service_loop();
      forever begin
        @(negedge vif.fab_clk);
        if (service_enabled && vif.gpu_rst_n && vif.fab_rst_n) begin
          int handled;
          service_busy = 1'b1;
          service_queue(handled);
          service_busy = 1'b0;
          repeat (16) @(negedge vif.fab_clk);
        end
      end
    endtask

    task automatic stop_service();
      service_enabled = 1'b0;
      while (service_busy)
        @(negedge vif.fab_clk);
    endtask

    task automatic wait_queue_count(int expected, int limit = 6000);
      bit [31:0] status;
      longint start = gpu_edge;
      forever begin
        ahb.read(REG_STATUS, status);
        if (status[13:8] == expected)
          return;
        if (gpu_edge - start > limit) begin
          fail($sformatf("replay queue holds %0d entries, expected %0d", status[13:8], expected));
          return;
        end
      end
    endtask

    // resets
    task automatic assert_gpu_reset(bit probe_ahb);
      bit [31:0] data;
      bit error;
      bit abandoned;

      stop_service();
      ahb.errors_allowed = 1'b1;
      @(negedge vif.gpu_clk);
      #(gpu_period * $urandom_range(5, 45) / 100.0);
      vif.gpu_rst_n = 1'b0;
      model.clear_contexts();
      broken_view = model.copy();

      if (probe_ahb) begin
        wait_edges(12);
        ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, abandoned);
        register_checks++;
        if (abandoned || !error)
          fail("AHB read in the gpu_clk reset not answered ERROR");
        ahb.transfer(1'b1, REG_IRQ_ENABLE, 32'h3, 3'd2, data, error, abandoned);
        register_checks++;
        if (abandoned || !error)
          fail("AHB write in the gpu_clk reset not answered ERROR");
      end
    endtask

    // release and first access
    task automatic release_gpu_reset(int hold_edges, output bit [31:0] status, output longint status_edge);
      bit [31:0] data;
      bit error;
      bit abandoned;
      int polls;

      while (reset_edges < hold_edges)
        @(negedge vif.gpu_clk);
      vif.gpu_rst_n = 1'b1;

      polls = 0;
      do begin
        ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, abandoned);
        polls++;
      end while ((error || abandoned) && polls < 12);
      if (error || abandoned)
        fail("AHB still answering ERROR after the gpu_clk reset release");
      else if (data !== ID_VALUE)
        fail($sformatf("ID read %08h after the gpu_clk reset", data));
      ahb.transfer(1'b0, REG_STATUS, 32'd0, 3'd2, status, error, abandoned);
      status_edge = gpu_edge;
      ahb.errors_allowed = 1'b0;
    endtask

    // The queue and interrupt registers are read first, before fetches of the first ready cycle can fault.
    task automatic check_reset_registers(bit during_init = 1'b0, int slot_step = 5);
      ahb.check(REG_STATUS, during_init ? 32'h0000_3F0D : 32'h0000_3F0F, 32'd0, "STATUS after reset");
      ahb.check(REG_QUEUE_VALID, 32'hFFFF_FFFF, 32'd0, "QUEUE_VALID after reset");
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'd0, "IRQ_STATUS after reset");
      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'd0, "IRQ_ENABLE after reset");
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high after reset");
      ahb.check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      for (int slot = 0; slot < CONTEXT_SLOTS; slot += slot_step) begin
        ahb.check(REG_CONTEXT_ASID + 12'(8 * slot), 32'h8000_00FF, 32'd0, "CONTEXT_ASID after reset");
        ahb.check(REG_CONTEXT_ROOT + 12'(8 * slot), 32'h07FF_FFFF, 32'd0, "CONTEXT_ROOT after reset");
      end
      ahb.check(REG_QUEUE_INFO + 12'(8 * 31), 32'hFFFF_FFFF, 32'd0, "QUEUE_INFO of an empty entry");
      ahb.check(REG_QUEUE_ADDR + 12'(8 * 29), 32'hFFFF_FFFF, 32'd0, "QUEUE_ADDR of an empty entry");
    endtask

    task automatic check_register_access();
      bit [31:0] data;
      ahb.check(12'h020, 32'hFFFF_FFFF, 32'd0, "unmapped address 020");
      ahb.check(12'h7FC, 32'hFFFF_FFFF, 32'd0, "unmapped address 7FC");
      ahb.write(12'h024, 32'hFFFF_FFFF);
      ahb.write(REG_ID, 32'h0);
      ahb.check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      ahb.write(REG_IRQ_ENABLE, 32'h2, 3'd0);
      ahb.check(REG_IRQ_ENABLE, 32'h3, 32'h2, "IRQ_ENABLE after a byte write");
      ahb.write_then_read(REG_IRQ_ENABLE, 32'h1, REG_IRQ_ENABLE, data);
      register_checks++;
      if (data[1:0] !== 2'b01)
        fail($sformatf("IRQ_ENABLE read %08h straight after a pipelined write of 1", data));
      ahb.write(REG_IRQ_ENABLE, 32'h0);
      ahb.write(REG_CONTEXT_ROOT + 12'(8 * 15), 32'h0555_AAAA);
      ahb.check(REG_CONTEXT_ROOT + 12'(8 * 15), 32'h07FF_FFFF, 32'h0555_AAAA, "CONTEXT_ROOT[15]");
      ahb.write(REG_CONTEXT_ROOT + 12'(8 * 15), 32'h0);
      wait_invalidation();
    endtask

    task automatic power_on_reset();
      vif.gpu_rst_n = 1'b0;
      vif.fab_rst_n = 1'b0;
      repeat (12) @(posedge vif.gpu_clk);
      checking = 1'b1;
      repeat (12) @(posedge vif.gpu_clk);
      @(posedge vif.fab_clk);
      #0.3;
      vif.fab_rst_n = 1'b1;
      @(negedge vif.gpu_clk);
      vif.gpu_rst_n = 1'b1;
      wait_ready();
    endtask

    task automatic wait_ready();
      int waited = 0;
      #0.01;
      while (!initialized) begin
        @(negedge vif.gpu_clk);
        waited++;
        if (waited > 400) begin
          fail("cache not ready after its reset");
          return;
        end
      end
    endtask

    // allocation predictor
    int grant_pointer [BANKS];
    int accept_pointer [PORTS];

    function automatic void check_allocation(fetch_record batch [$], string what);
      int        count;
      int        remaining;
      bit        granted [$];
      longint    predicted [$];
      longint    cycle;
      longint    first;
      int        grant [BANKS];
      int        accepted;
      int        chosen;

      count = batch.size();
      if (count == 0)
        return;
      first = batch[0].transfer_edge;
      foreach (batch[i]) begin
        granted.push_back(1'b0);
        predicted.push_back(0);
        if (batch[i].transfer_edge < first)
          first = batch[i].transfer_edge;
      end
      remaining = count;
      cycle = first + 2;

      while (remaining > 0 && cycle < first + 400) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          grant[bank] = -1;
          for (int step = 0; step < PORTS && grant[bank] < 0; step++) begin
            int port = (grant_pointer[bank] + step) % PORTS;
            foreach (batch[i])
              if (!granted[i] && batch[i].port == port && batch[i].va[7:6] == bank && batch[i].transfer_edge + 2 <= cycle)
                grant[bank] = port;
          end
        end
        for (int port = 0; port < PORTS; port++) begin
          accepted = -1;
          for (int step = 0; step < BANKS && accepted < 0; step++) begin
            int bank = (accept_pointer[port] + step) % BANKS;
            if (grant[bank] == port)
              accepted = bank;
          end
          if (accepted < 0)
            continue;
          chosen = -1;
          foreach (batch[i])
            if (!granted[i] && batch[i].port == port && batch[i].va[7:6] == accepted && batch[i].transfer_edge + 2 <= cycle)
              if (chosen < 0 || batch[i].transfer_edge < batch[chosen].transfer_edge)
                chosen = i;
          granted[chosen] = 1'b1;
          predicted[chosen] = cycle + 6;
          remaining--;
          grant_pointer[accepted] = (port + 1) % PORTS;
          accept_pointer[port] = (accepted + 1) % BANKS;
        end
        cycle++;
      end

      foreach (batch[i]) begin
        protocol_checks++;
        if (batch[i].response_edge != predicted[i])
          fail($sformatf("%s: port %0d bank %0d transferred at edge %0d answered at edge %0d, allocation gives %0d",
                         what, batch[i].port, batch[i].va[7:6], batch[i].transfer_edge, batch[i].response_edge, predicted[i]));
      end
    endfunction

    // run helpers
    function automatic void send_lines(bit [7:0] asid, bit [39:0] lines [$], int first_port = 0);
      foreach (lines[i])
        send((first_port + i) % PORTS, asid, lines[i] + any_block());
    endfunction

    task automatic warm(bit [7:0] asid, bit [39:0] lines [$]);
      send_lines(asid, lines);
      wait_idle();
    endtask

    task automatic wait_outstanding(int count, int limit = 20000);
      int waited = 0;
      while (pending_count() > count) begin
        @(negedge vif.gpu_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d fetches still waiting, expected %0d", pending_count(), count));
          report_outstanding();
          return;
        end
      end
    endtask

    function automatic int port_load(int port);
      int count = commands[port].size() + in_hand[port];
      for (int id = 0; id < IDS; id++)
        if (outstanding[port][id] != null)
          count++;
      return count;
    endfunction

    function automatic int finished_with_tag(int tag);
      int count = 0;
      foreach (finished_fetches[i])
        if (finished_fetches[i].tag == tag)
          count++;
      return count;
    endfunction

    task automatic wait_tag(int tag, int count, int limit, string what);
      int waited = 0;
      while (finished_with_tag(tag) < count) begin
        @(negedge vif.gpu_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d of %0d fetches answered within %0d cycles", what, finished_with_tag(tag), count, limit));
          return;
        end
      end
    endtask

    task automatic write_irq_status(bit [2:0] bits);
      ahb.write(REG_IRQ_STATUS, {29'd0, bits});
    endtask

    // broken pages
    function automatic bit [39:0] broken_region(bit [7:0] asid, bit [26:0] root, int cause, int level, bit aborted);
      bit [39:0] region;
      region = fresh_region();
      map_region(root, region);
      case (cause)
        CAUSE_NOT_VALID: model.memory.set_entry_bit(root, region, level, 0, 1'b0);
        CAUSE_NOT_EXECUTABLE: model.memory.set_entry_bit(root, region, 3, 1, 1'b0);
        CAUSE_L2_ERROR: model.memory.table_error[model.memory.entry_block(root, region, level)] = 1'b1;
        default: ;
      endcase
      if (aborted)
        model.abort_page[{asid, region[39:12]}] = 1'b1;
      else if (cause == CAUSE_NOT_VALID)
        add_repair(REPAIR_VALID, asid, root, region, level);
      else if (cause == CAUSE_NOT_EXECUTABLE)
        add_repair(REPAIR_EXEC, asid, root, region, 3);
      else if (cause == CAUSE_L2_ERROR)
        add_repair(REPAIR_ERROR, asid, root, region, level);
      refresh_resolved();
      return region;
    endfunction

    // The resolved view is the live one with every pending repair made.
    function automatic void refresh_resolved();
      icache_ref view;
      view = model.copy();
      view.resolved = null;
      foreach (repairs[i]) begin
        if (repairs[i].done)
          continue;
        case (repairs[i].kind)
          REPAIR_VALID: view.memory.set_entry_bit(repairs[i].root, repairs[i].va, repairs[i].level, 0, 1'b1);
          REPAIR_EXEC: view.memory.set_entry_bit(repairs[i].root, repairs[i].va, 3, 1, 1'b1);
          REPAIR_ERROR: view.memory.table_error.delete(view.memory.entry_block(repairs[i].root, repairs[i].va, repairs[i].level));
          default: begin
            view.context_valid[repairs[i].slot] = 1'b1;
            view.context_asid[repairs[i].slot] = repairs[i].asid;
            view.context_root[repairs[i].slot] = repairs[i].root;
          end
        endcase
      end
      model.resolved = view;
    endfunction

    // workload
    task automatic run_workload();
      bit [26:0] root_a;
      bit [26:0] root_b;
      bit [39:0] region_a;
      bit [39:0] region_b;
      longint    reads_before;
      longint    reads_in_window;
      longint    faults_before;
      real       rate;

      setup_asid(0, 8'hA6, root_a);
      setup_asid(1, 8'h59, root_b);
      region_a = fresh_region();
      region_b = fresh_region();
      map_region(root_a, region_a);
      map_region(root_b, region_b);

      // warm-up
      set_traffic(8, 0);
      set_l2(80, 5, 6, 20, 6, 20);
      for (int line = 0; line < 128; line++) begin
        send(line % 4, 8'hA6, region_a + {27'd0, line[6:0], 2'($urandom_range(0, 3)), 4'h0});
        send(4 + line % 4, 8'h59, region_b + {27'd0, line[6:0], 2'($urandom_range(0, 3)), 4'h0});
      end
      wait_idle();

      for (int port = 0; port < PORTS; port++) begin
        stream_region[port].asid = (port < 4) ? 8'hA6 : 8'h59;
        stream_region[port].region = (port < 4) ? region_a : region_b;
        stream_pc[port] = stream_region[port].region + any_region_block();
      end
      streaming = 1'b1;
      wait_edges(150);

      latency_sum = 0;
      latency_count = 0;
      measured_blocks = 0;
      measured_cycles = 0;
      reads_before = l2_reads;
      faults_before = faults_checked;
      measuring = 1'b1;
      wait_edges(1500);
      measuring = 1'b0;
      reads_in_window = l2_reads - reads_before;
      streaming = 1'b0;
      wait_idle();

      rate = real'(measured_blocks) / real'(measured_cycles);
      $display("workload: %0d blocks in %0d cycles, mean latency %.2f cycles over %0d fetches",
               measured_blocks, measured_cycles, real'(latency_sum) / real'(latency_count), latency_count);
      $display("FIGURE fetch_blocks_per_cycle %.3f", rate);
      $display("FIGURE loaded_latency_mean_cycles %.2f", real'(latency_sum) / real'(latency_count));
      if (reads_in_window != 0)
        fail($sformatf("%0d L2 reads in the measured window, whose working set was warmed", reads_in_window));
      if (faults_checked != faults_before)
        fail("faults in the measured window");
    endtask

    // latency and allocation
    // Every port fetches from every bank, one hit at a time, which also leaves every allocator pointer known.
    task automatic single_hits(bit [7:0] asid, bit [39:0] lines [$], output int largest);
      int latency;
      keep_finished = 1'b1;
      largest = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          finished_fetches.delete();
          @(posedge vif.gpu_clk);
          send(port, asid, lines[bank] + any_block());
          wait_idle();
          wait_edges(4);
          if (finished_fetches.size() != 1) begin
            fail("latency probe not answered once");
            continue;
          end
          latency = int'(finished_fetches[0].response_edge - finished_fetches[0].transfer_edge);
          protocol_checks++;
          if (latency != 8)
            fail($sformatf("hit from port %0d to bank %0d took %0d cycles, not 8", port, bank, latency));
          if (latency > largest)
            largest = latency;
          grant_pointer[bank] = (port + 1) % PORTS;
          accept_pointer[port] = (bank + 1) % BANKS;
        end
      end
    endtask

    // Port 0 is granted by banks 0 and 1 in one cycle and takes bank 0, the first at its accept pointer.
    task automatic accept_conflict(bit [7:0] asid, bit [39:0] lines [$]);
      finished_fetches.delete();
      @(posedge vif.gpu_clk);
      send(4, asid, lines[1]);
      wait_idle();
      wait_edges(4);
      check_allocation(finished_fetches, "single fetch");
      finished_fetches.delete();
      @(posedge vif.gpu_clk);
      send(5, asid, lines[1]);
      send(6, asid, lines[1]);
      send(0, asid, lines[1]);
      send(1, asid, lines[0]);
      send(2, asid, lines[0]);
      send(0, asid, lines[0]);
      wait_idle();
      wait_edges(4);
      check_allocation(finished_fetches, "accept conflict");
    endtask

    task automatic run_latency();
      bit [26:0]   root;
      bit [39:0]   region;
      bit [39:0]   lines [$];
      int          largest;

      setup_asid(2, 8'hA6, root);
      region = fresh_region();
      map_region(root, region);
      for (int bank = 0; bank < BANKS; bank++)
        lines.push_back(line_va(region, 3 + 5 * bank, bank));
      set_traffic(8, 0);
      warm(8'hA6, lines);
      wait_edges(40);

      single_hits(8'hA6, lines, largest);
      $display("latency: 32 single hits into an idle cache, largest %0d cycles", largest);
      $display("FIGURE hit_latency_cycles %0d", largest);
      accept_conflict(8'hA6, lines);

      // random bursts
      for (int burst = 0; burst < 30; burst++) begin
        finished_fetches.delete();
        @(posedge vif.gpu_clk);
        for (int port = 0; port < PORTS; port++)
          if ($urandom_range(0, 99) < 70)
            for (int count = $urandom_range(1, 4); count > 0; count--)
              send(port, 8'hA6, lines[$urandom_range(0, BANKS - 1)] + any_block());
        wait_idle();
        wait_edges(4);
        check_allocation(finished_fetches, $sformatf("burst %0d", burst));
      end
      keep_finished = 1'b0;
      finished_fetches.delete();
    endtask

    // misses
    task automatic run_misses();
      bit [26:0] root;
      bit [39:0] region;
      bit [39:0] regions [$];
      bit        used [int];
      bit [39:0] lines [$];
      bit [39:0] order [$];
      bit [39:0] line;

      setup_asid(3, 8'hA6, root);

      // merged misses
      region = fresh_region();
      map_region(root, region);
      for (int index = 0; index < 24; index++)
        lines.push_back(line_va(region, index, index % 4));
      set_l2(70, 20, 8, 60, 6, 30);
      set_traffic(8, 30);
      clear_read_counts();
      for (int port = 0; port < PORTS; port++) begin
        order = lines;
        order.shuffle();
        foreach (order[i])
          send(port, 8'hA6, order[i] + any_block());
      end
      wait_idle();
      foreach (lines[i]) begin
        protocol_checks++;
        if (reads_of_line(8'hA6, lines[i]) != 1)
          fail($sformatf("shared line %010h read %0d times from the L2", lines[i], reads_of_line(8'hA6, lines[i])));
      end

      // eight lines of one set
      lines.delete();
      for (int index = 0; index < 8; index++) begin
        region = fresh_region();
        map_region(root, region);
        lines.push_back(line_va(region, 9, 2));
      end
      set_l2(80, 30, 5, 80, 5, 20);
      set_traffic(4, 40);
      for (int round = 0; round < 30; round++) begin
        for (int port = 0; port < PORTS; port++)
          send(port, 8'hA6, lines[$urandom_range(0, 7)] + any_block());
        wait_edges(12);
      end
      wait_idle();

      // fetches during a fill
      for (int trial = 0; trial < 3; trial++) begin
        region = fresh_region();
        map_region(root, region);
        line = line_va(region, 4 + trial, trial);
        send(0, 8'hA6, line_va(region, 12, 3 - trial));
        wait_idle();
        set_l2(100, 60, 20 + 5 * trial, 20 + 5 * trial, 5, 5);
        set_traffic(8, 70);
        clear_read_counts();
        for (int port = 0; port < PORTS; port++)
          for (int count = 0; count < 10; count++)
            send(port, 8'hA6, line + any_block());
        wait_idle();
        protocol_checks++;
        if (reads_of_line(8'hA6, line) != 1)
          fail($sformatf("line %010h fetched during its fill was read %0d times", line, reads_of_line(8'hA6, line)));
      end

      // capacity misses
      traffic_pool.delete();
      for (int index = 0; index < 3; index++) begin
        region_t target;
        target.asid = 8'hA6;
        target.region = fresh_region();
        map_region(root, target.region);
        traffic_pool.push_back(target);
      end
      target_pool_from(lines, 8'hA6);
      set_l2(75, 15, 5, 40, 5, 20);
      set_traffic(8, 20);
      traffic_on = 1'b1;
      wait_edges(400);
      traffic_on = 1'b0;
      wait_idle();

      // every line entry and target of each bank
      set_l2(100, 0, 30, 60, 5, 10);
      set_traffic(8, 0);
      for (int bank = 0; bank < BANKS; bank++) begin
        region = fresh_region();
        map_region(root, region);
        send(0, 8'hA6, line_va(region, 0, (bank + 1) % BANKS));
        wait_idle();
        clear_read_counts();
        @(posedge vif.gpu_clk);
        // Lines 0 and 1 take twelve targets each and the other fourteen lines share the rest.
        used.delete();
        for (int port = 0; port < PORTS; port++)
          for (int count = 0; count < IDS; count++) begin
            int set;
            set = (count < 3) ? port % 2 : 2 + (port * 5 + count) % 14;
            used[set] = 1'b1;
            send(port, 8'hA6, line_va(region, set, bank, count % 4));
          end
        wait_idle();
        foreach (used[set]) begin
          protocol_checks++;
          if (reads_of_line(8'hA6, line_va(region, set, bank)) != 1)
            fail($sformatf("line of a full bank %0d read %0d times", bank, reads_of_line(8'hA6, line_va(region, set, bank))));
        end
      end

      // A working set as large as the cache, filled after an invalidation has emptied it, needs no eviction
      // as long as an invalid way is always taken before a valid line is evicted.
      invalidate(8'hA6);
      set_l2(90, 5, 5, 20, 5, 20);
      regions.delete();
      for (int index = 0; index < 4; index++) begin
        region = fresh_region();
        map_region(root, region);
        regions.push_back(region);
        lines.delete();
        for (int line = 0; line < 128; line++)
          lines.push_back(region + {27'd0, 7'(line), 6'd0});
        warm(8'hA6, lines);
      end
      clear_read_counts();
      lines.delete();
      foreach (regions[i])
        for (int line = 0; line < 128; line++)
          lines.push_back(regions[i] + {27'd0, 7'(line), 6'd0});
      lines.shuffle();
      warm(8'hA6, lines);
      protocol_checks++;
      if (line_reads.size() != 0)
        fail($sformatf("%0d lines of a working set that fits the cache were read again", line_reads.size()));

      invalidate(8'hA6);
      replacement_order(root);
      for (int bank = 0; bank < BANKS; bank += 3)
        port_entries_with_victims(root, bank);
      replay_after_wrap(root);
      set_beside_stalled(root);
      way_taken_during_walk(root);
    endtask

    task automatic timed_fetch(int port, bit [7:0] asid, bit [39:0] va, int limit, output longint latency);
      int waited = 0;
      keep_finished = 1'b1;
      finished_fetches.delete();
      send(port, asid, va, 61);
      while (finished_with_tag(61) == 0 && waited < limit) begin
        @(negedge vif.gpu_clk);
        waited++;
      end
      latency = -1;
      foreach (finished_fetches[i])
        if (finished_fetches[i].tag == 61)
          latency = finished_fetches[i].response_edge - finished_fetches[i].transfer_edge;
      keep_finished = 1'b0;
      finished_fetches.delete();
    endtask

    // Every valid entry is aborted without being read, which is quicker than the full service.
    task automatic abort_queue(int limit = 6000);
      bit [31:0] valid_bits;
      longint    start;
      start = gpu_edge;
      while (pending_count() != 0 && gpu_edge - start < limit) begin
        ahb.read(REG_QUEUE_VALID, valid_bits);
        for (int index = 0; index < QUEUE_ENTRIES; index++)
          if (valid_bits[index]) begin
            ahb.write(REG_REPLAY_CMD, 32'h100 | 32'(index));
            aborts_sent++;
          end
      end
      if (pending_count() != 0)
        fail($sformatf("%0d fetches still waiting after every queue entry was aborted for %0d cycles", pending_count(), limit));
    endtask

    function automatic string cycles_text(longint latency, int limit);
      if (latency < 0)
        return $sformatf("not answered within %0d cycles", limit);
      return $sformatf("answered in %0d cycles", latency);
    endfunction

    // Core 0 holds every way of set 5 of bank 0 with misses that wait on walks, then with misses that wait for
    // replay queue space. Core 1 then misses a fifth line of the set, whose page of another ASID is in the TLB.
    task automatic set_beside_stalled(bit [26:0] root);
      bit [26:0] other_root;
      bit [39:0] other_regions [3];
      bit [39:0] regions [4];
      bit [39:0] abort_region;
      longint    alone;
      longint    beside_walks;
      longint    beside_faults;
      longint    beside_unlock;
      // the L2 takes no request for the first 30 cycles of the unlock case
      int        stall = 30;
      // A TLB hit and a 4-cycle line read take a few tens of cycles, so a miss that waits for nothing of
      // another core is answered well within 100.
      int        bound = 100;

      setup_asid(4, 8'h4B, other_root);
      foreach (other_regions[i]) begin
        other_regions[i] = fresh_region();
        map_region(other_root, other_regions[i]);
      end
      set_traffic(8, 0);
      set_l2(100, 0, 4, 4, 4, 4);

      // pages of ASID 4B in the TLB, and the same miss into an idle set
      send(1, 8'h4B, line_va(other_regions[0], 6, 2));
      send(1, 8'h4B, line_va(other_regions[1], 6, 2));
      send(1, 8'h4B, line_va(other_regions[2], 6, 2));
      wait_idle();
      timed_fetch(1, 8'h4B, line_va(other_regions[1], 7, 0), 200, alone);

      // four walks, every table read answered after 300 cycles
      foreach (regions[i]) begin
        regions[i] = fresh_region();
        map_region(root, regions[i]);
      end
      set_l2(100, 0, 4, 4, 300, 300);
      foreach (regions[i])
        send(0, 8'hA6, line_va(regions[i], 5, 0));
      wait_edges(200);
      timed_fetch(1, 8'h4B, line_va(other_regions[0], 5, 0), 3000, beside_walks);
      wait_idle();

      // 32 parked faults of other cores in other banks fill the queue, then four faults wait for space
      set_l2(100, 0, 4, 4, 4, 4);
      abort_region = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
      foreach (regions[i])
        regions[i] = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
      broken_view = model.copy();
      for (int index = 0; index < QUEUE_ENTRIES; index++)
        send(2 + index % 6, 8'hA6, line_va(abort_region, index % 16, 1 + index / 16));
      wait_queue_count(QUEUE_ENTRIES);
      send(1, 8'h4B, line_va(other_regions[1], 6, 3));
      wait_outstanding(QUEUE_ENTRIES, 200);
      foreach (regions[i])
        send(0, 8'hA6, line_va(regions[i], 5, 0));
      wait_edges(400);
      timed_fetch(1, 8'h4B, line_va(other_regions[1], 5, 0), 600, beside_faults);
      abort_queue();
      write_irq_status(2'b11);
      wait_idle();

      // Line reads of other cores that the L2 does not take stop the lookups, so four new misses of core 0
      // hold every way of the set locked, and core 1's miss into the set waits. When the L2 takes requests
      // again, those lookups start walks and unlock the ways, and the unlock must wake core 1's miss.
      foreach (regions[i]) begin
        regions[i] = fresh_region();
        map_region(root, regions[i]);
      end
      set_l2(0, 0, 4, 4, 300, 300);
      for (int index = 0; index < 6; index++)
        send(2 + index % 6, 8'h4B, line_va(other_regions[index % 3], 8 + index, 1 + index % 3));
      wait_edges(10);
      foreach (regions[i])
        send(0, 8'hA6, line_va(regions[i], 5, 0));
      wait_edges(10);
      fork
        timed_fetch(1, 8'h4B, line_va(other_regions[2], 5, 0), 3000, beside_unlock);
        begin
          wait_edges(stall);
          set_l2(100, 0, 4, 4, 300, 300);
        end
      join
      wait_idle();

      $display("misses: fifth line of a set %s beside four walking misses of another core and %s beside four waiting for queue space (at most %0d), %0d cycles alone",
               cycles_text(beside_walks, 3000), cycles_text(beside_faults, 600), bound, alone);
      $display("misses: fifth line of a set %s beside four locked misses that unlock after a %0d-cycle L2 stall (at most %0d)",
               cycles_text(beside_unlock, 3000), stall, stall + bound);
      protocol_checks++;
      if (beside_walks < 0 || beside_walks > bound)
        fail($sformatf("miss of core 1 %s beside misses of core 0 waiting on walks in its set",
                       cycles_text(beside_walks, 3000)));
      if (beside_faults < 0 || beside_faults > bound)
        fail($sformatf("miss of core 1 %s beside misses of core 0 waiting for replay queue space in its set",
                       cycles_text(beside_faults, 600)));
      if (beside_unlock < 0 || beside_unlock > stall + bound)
        fail($sformatf("miss of core 1 %s beside misses of core 0 that unlocked their ways at the start of their walks",
                       cycles_text(beside_unlock, 3000)));
    endtask

    // Nine held misses take bank 0's shared line entries, three of them locking ways of set s. Core 7's miss
    // into the set then takes its own entry and the fourth way, and unlocks the way while its walk is held.
    // Core 0's miss of another line takes that way and is filled, and its line is fetched without a break
    // while core 7's walk ends and its entry refills the way. The entry must write the way invalid before
    // its own beats, or those fetches hit on the old tag and read the new line's data.
    task automatic way_taken_during_walk(bit [26:0] root);
      bit [39:0] regions [6];
      bit [39:0] holders [$];
      bit [39:0] walked;
      bit [39:0] taker;
      int        set;
      int        waited;
      int        tables;
      int        streamed = 0;

      // pages in the TLB: those of set s in the first four regions, and those of the other held lines
      set_traffic(8, 0);
      set_l2(100, 0, 4, 4, 4, 4);
      foreach (regions[i]) begin
        regions[i] = fresh_region();
        map_region(root, regions[i]);
        send(1 + i, 8'hA6, line_va(regions[i], i < 4 ? 16 : 0, 1));
      end
      wait_idle();

      for (int attempt = 0; attempt < 5; attempt++) begin
        set = 20 + attempt;
        holders.delete();
        for (int way = 0; way < 3; way++)
          holders.push_back(line_va(regions[way], set, 0));
        for (int index = 6 * attempt; index < 6 * attempt + 6; index++)
          holders.push_back(line_va(regions[4 + index / 16], index % 16, 0));
        taker = line_va(regions[3], set, 0);
        walked = fresh_region();
        map_region(root, walked);
        walked = line_va(walked, set, 0);

        l2_in_order = 1'b1;
        foreach (holders[i]) begin
          l2_held_lines[physical_line(8'hA6, holders[i])] = 1'b1;
          send(1 + i % 6, 8'hA6, holders[i]);
        end
        wait_line_reads(8'hA6, holders, 400);

        l2_hold_walks = 1'b1;
        tables = table_read_count();
        send(7, 8'hA6, walked);
        waited = 0;
        while (table_read_count() == tables && waited < 200) begin
          @(negedge vif.gpu_clk);
          waited++;
        end
        wait_edges(10);

        // One held line is let go 3 to 7 cycles after the L2 takes core 0's read, and the L2 returns it ahead
        // of core 0's later beats. The two fills end a different number of beats apart in each try, so that in
        // one of them core 0's tag write takes a slot reserved for the other fill's and issues at once.
        send(0, 8'hA6, taker);
        waited = 0;
        do begin
          @(posedge vif.gpu_clk);
          waited++;
        end while (reads_of_line(8'hA6, taker) == 0 && waited < 400);
        repeat (3 + attempt) @(posedge vif.gpu_clk);
        #0.1;
        l2_held_lines.delete(physical_line(8'hA6, holders[3]));
        while (waiting_fetches(8'hA6, taker[39:6]) != 0 && waited < 600) begin
          @(negedge vif.gpu_clk);
          waited++;
        end
        protocol_checks++;
        if (waited >= 600)
          fail($sformatf("set %0d: line of core 0 not filled into the way of a walking entry", set));
        else if (waiting_fetches(8'hA6, walked[39:6]) == 0)
          fail($sformatf("set %0d: miss of core 7 answered while its walk was held", set));

        // core 0's line fetched until core 7's refill has ended
        l2_hold_walks = 1'b0;
        waited = 0;
        while (waiting_fetches(8'hA6, walked[39:6]) != 0 && waited < 600) begin
          for (int port = 2; port < 6; port++)
            if (commands[port].size() < 2) begin
              send(port, 8'hA6, taker + any_block());
              streamed++;
            end
          @(negedge vif.gpu_clk);
          waited++;
        end
        if (waited >= 600)
          fail($sformatf("set %0d: miss of core 7 not answered after its walk", set));
        l2_held_lines.delete();
        l2_in_order = 1'b0;
        wait_idle();
      end
      $display("misses: a line filled into the way of core 7's walking entry, 5 times, fetched %0d times during the refills",
               streamed);
    endtask

    // Targets 54 and 55 of bank 0 become ready after every other target has been replayed or parked, so the
    // replay pointer has passed them.
    task automatic replay_after_wrap(bit [26:0] root);
      bit [39:0] broken;
      bit [39:0] walked;
      bit [39:0] translated;
      int        handled;

      set_traffic(8, 0);
      set_l2(100, 0, 3, 6, 3, 6);
      translated = fresh_region();
      map_region(root, translated);
      walked = fresh_region();
      map_region(root, walked);
      send(0, 8'hA6, line_va(translated, 15, 1));
      wait_idle();
      broken = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
      broken_view = model.copy();

      // targets 0 to 53 parked on one fault
      l2_hold_walks = 1'b1;
      for (int fetch = 0; fetch < 54; fetch++)
        send(fetch / 8, 8'hA6, line_va(broken, 3, 0, fetch % 4));
      wait_edges(120);
      l2_hold_walks = 1'b0;
      wait_queue_count(1);

      // 54 and 55 on a held walk, 56 to 63 replayed
      l2_hold_walks = 1'b1;
      send(6, 8'hA6, line_va(walked, 4, 0));
      send(6, 8'hA6, line_va(walked, 4, 0, 1));
      wait_edges(30);
      for (int fetch = 0; fetch < 8; fetch++)
        send(7, 8'hA6, line_va(translated, 5 + fetch % 2, 0, fetch % 4));
      wait_outstanding(56, 1000);
      l2_hold_walks = 1'b0;
      wait_outstanding(54, 3000);
      service_queue(handled);
      wait_idle(3000);
      write_irq_status(2'b11);
      $display("misses: targets replayed after the replay pointer wrapped");
    endtask

    // eight lines of each set in random order, one fetch per set at a time, from empty sets
    task automatic replacement_order(bit [26:0] root);
      int             banks [10] = '{0, 0, 0, 0, 1, 1, 2, 2, 3, 3};
      int             sets [10] = '{17, 5, 4, 28, 9, 22, 17, 26, 30, 11};
      bit [39:0]      lines [10][8];
      set_replacement sets_seen [10];
      int             chosen [10];
      int             earlier_reads [10];
      int             reads;
      string          outcome [2] = '{"hit", "missed"};

      set_traffic(8, 0);
      set_l2(100, 0, 2, 4, 2, 4);
      for (int line = 0; line < 8; line++) begin
        bit [39:0] region;
        region = fresh_region();
        map_region(root, region);
        foreach (sets[i])
          lines[i][line] = line_va(region, sets[i], banks[i]);
      end
      foreach (sets_seen[i])
        sets_seen[i] = new();

      for (int step = 0; step < 32; step++) begin
        foreach (sets[i]) begin
          chosen[i] = (step < 4) ? step : $urandom_range(0, 7);
          earlier_reads[i] = reads_of_line(8'hA6, lines[i][chosen[i]]);
          send(i % PORTS, 8'hA6, lines[i][chosen[i]] + any_block());
        end
        wait_idle();
        foreach (sets[i]) begin
          reads = reads_of_line(8'hA6, lines[i][chosen[i]]) - earlier_reads[i];
          protocol_checks++;
          if (reads > 1)
            fail($sformatf("line %010h read %0d times for one fetch", lines[i][chosen[i]], reads));
          else if (sets_seen[i].candidates.size() > 0 && sets_seen[i].access(chosen[i], reads == 0) == 0)
            fail($sformatf("bank %0d set %0d: fetch %0d of line %0d %s, which no way choice allows", banks[i], sets[i],
                           step, chosen[i], outcome[reads]));
        end
      end
      $display("misses: replacement order in ten sets, 32 fetches each");
    endtask

    // own line entries of a bank, each over a valid way
    task automatic port_entries_with_victims(bit [26:0] root, int bank);
      bit [39:0] regions [2];
      bit [39:0] lines [$];

      set_traffic(8, 0);
      set_l2(100, 0, 3, 6, 3, 6);
      for (int way = 0; way < 4; way++) begin
        bit [39:0] region;
        region = fresh_region();
        map_region(root, region);
        for (int set = 0; set < 8; set++)
          lines.push_back(line_va(region, set, bank));
      end
      warm(8'hA6, lines);

      foreach (regions[i]) begin
        regions[i] = fresh_region();
        map_region(root, regions[i]);
      end
      // the second round comes one port at a time from the top, so each victim write waits alone
      l2_hold_walks = 1'b1;
      for (int port = 0; port < PORTS; port++)
        send(port, 8'hA6, line_va(regions[0], port, bank, port % 4));
      wait_edges(60);
      for (int port = PORTS - 1; port >= 0; port--) begin
        send(port, 8'hA6, line_va(regions[1], port, bank, port % 4));
        wait_edges(16);
      end
      l2_hold_walks = 1'b0;
      wait_idle(3000);
      $display("misses: every line entry of bank %0d allocated over valid ways", bank);
    endtask

    function automatic void target_pool_from(bit [39:0] lines [$], bit [7:0] asid);
      foreach (lines[i]) begin
        region_t target;
        target.asid = asid;
        target.region = {lines[i][39:13], 13'd0};
        traffic_pool.push_back(target);
      end
    endfunction

    // walks
    task automatic run_walks();
      bit [26:0] root;
      bit [39:0] region;
      bit [39:0] regions [$];
      bit [39:0] lines [$];

      setup_asid(4, 8'hC3, root);

      // TLB misses
      traffic_pool.delete();
      for (int index = 0; index < 20; index++) begin
        region_t target;
        target.asid = 8'hC3;
        target.region = fresh_region();
        map_region(root, target.region);
        traffic_pool.push_back(target);
        regions.push_back(target.region);
      end
      set_l2(75, 10, 5, 40, 5, 25);
      set_traffic(8, 20);
      traffic_on = 1'b1;
      wait_edges(700);
      traffic_on = 1'b0;
      wait_idle();

      // both walkers busy
      set_l2(75, 10, 5, 20, 40, 60);
      regions.delete();
      for (int index = 0; index < 6; index++) begin
        region = fresh_region();
        map_region(root, region);
        regions.push_back(region);
      end
      @(posedge vif.gpu_clk);
      for (int port = 0; port < PORTS; port++)
        for (int count = 0; count < 4; count++)
          send(port, 8'hC3, regions[(port + count) % 6] + any_region_block());
      wait_idle();

      // Two walks are held at every level and their beats released back to back. A walk alone between the
      // trials shifts which response buffer entry a pair lands in.
      set_traffic(8, 0);
      set_l2(100, 0, 5, 10, 5, 8);
      for (int trial = 0; trial < 2; trial++) begin
        int issued;
        issued = table_read_count();
        l2_hold_walks = 1'b1;
        for (int port = 0; port < 2; port++) begin
          region = fresh_region();
          map_region(root, region);
          send(port, 8'hC3, line_va(region, port, port));
        end
        for (int level = 1; level <= 3; level++) begin
          for (int cycle = 0; cycle < 400 && table_read_count() < issued + 2 * level; cycle++)
            @(negedge vif.gpu_clk);
          wait_edges(12);
          l2_in_order = 1'b1;
          l2_hold_walks = 1'b0;
          wait_edges(3);
          l2_hold_walks = 1'b1;
        end
        l2_hold_walks = 1'b0;
        wait_idle();
        l2_in_order = 1'b0;
        region = fresh_region();
        map_region(root, region);
        send(2, 8'hC3, line_va(region, 2, 2));
        wait_idle();
      end

      // sixteen translations stay in the TLB
      invalidate(8'hC3);
      regions.delete();
      lines.delete();
      for (int index = 0; index < 8; index++) begin
        region = fresh_region();
        map_region(root, region);
        regions.push_back(region);
        lines.push_back(line_va(region, index, index % 4));
        lines.push_back(line_va(region, 16 + index, index % 4));
      end
      warm(8'hC3, lines);
      clear_read_counts();
      lines.delete();
      foreach (regions[i]) begin
        lines.push_back(line_va(regions[i], 8 + i, (i + 1) % 4));
        lines.push_back(line_va(regions[i], 24 + i, (i + 1) % 4));
      end
      warm(8'hC3, lines);
      protocol_checks++;
      if (table_reads.size() != 0)
        fail($sformatf("%0d table reads for sixteen pages whose translations were just made", table_reads.size()));

      tlb_round_robin(root);

      // the L2 is slow to take requests, so the table reads of both walkers queue
      traffic_pool.delete();
      for (int index = 0; index < 12; index++) begin
        region_t target;
        target.asid = 8'hC3;
        target.region = fresh_region();
        map_region(root, target.region);
        traffic_pool.push_back(target);
      end
      set_l2(12, 0, 5, 10, 5, 10);
      set_traffic(4, 0);
      traffic_on = 1'b1;
      wait_edges(150);
      traffic_on = 1'b0;
      wait_idle();

      // one walk per page
      set_l2(75, 0, 5, 20, 40, 60);
      for (int trial = 0; trial < 2; trial++) begin
        region = fresh_region();
        map_region(root, region);
        clear_read_counts();
        @(posedge vif.gpu_clk);
        for (int port = 0; port < PORTS; port++)
          send(port, 8'hC3, line_va(region, port + 8 * (trial % 2), port % 4, port / 4));
        wait_idle();
        check_walk_reads(root, region, "page missed by eight cores at once");
      end

      // walk after an invalidation
      invalidate(8'hC3);
      clear_read_counts();
      send(3, 8'hC3, line_va(region, 13, 2));
      wait_idle();
      check_walk_reads(root, region, "page missed after its ASID was invalidated");

      walker_fairness(root, 32000);
    endtask

    // round robin keeps the sixteen pages written last. each round fetches from the oldest of them, which must
    // not walk, together with a new page whose walk ends well after that lookup.
    task automatic tlb_round_robin(bit [26:0] root);
      bit [39:0] base;
      bit [39:0] pages [$];
      bit [35:0] block;
      int        reads;

      set_traffic(8, 0);
      set_l2(100, 0, 3, 5, 3, 5);
      base = fresh_region();
      for (int page = 0; page < 32; page++) begin
        pages.push_back({base[39:21], 9'(page), 12'h000});
        model.memory.map_page(root, pages[page], model.memory.new_page());
      end
      for (int page = 0; page < 16; page++) begin
        send(page % PORTS, 8'hC3, pages[page]);
        wait_idle();
      end

      for (int page = 16; page < 32; page++) begin
        block = model.memory.entry_block(root, pages[page - 16], 3);
        reads = table_reads.exists(block) ? table_reads[block] : 0;
        send(0, 8'hC3, pages[page - 16] + 40'h040);
        send(1, 8'hC3, pages[page]);
        wait_idle();
        protocol_checks++;
        if ((table_reads.exists(block) ? table_reads[block] : 0) != reads)
          fail($sformatf("page %010h walked again with fifteen newer pages in the TLB", pages[page - 16]));
      end

      // the page replaced last
      reads = table_read_count();
      send(0, 8'hC3, pages[15] + 40'h080);
      wait_idle();
      protocol_checks++;
      if (table_read_count() == reads)
        fail($sformatf("page %010h still translated after sixteen newer pages", pages[15]));
      $display("walks: TLB replacement in round-robin order over 32 pages");
    endtask

    // Eight cores fetch alike from 64 pages, four times what the TLB holds, so most misses walk and wait for
    // one of the two walkers.
    task automatic walker_fairness(bit [26:0] root, int window_cycles);
      bit [39:0] base;
      bit [39:0] pages [$];
      int        answers [PORTS];
      longint    window_start;
      longint    window_end;
      longint    wait_sum;
      longint    wait_count;
      longint    longest;
      int        longest_port;
      int        fewest;
      real       mean_answers;
      real       mean_wait;
      real       fewest_bound;
      real       longest_bound;
      string     text;

      base = fresh_region();
      for (int page = 0; page < 64; page++) begin
        pages.push_back({base[39:21], 9'(page), 12'h000});
        model.memory.map_page(root, pages[page], model.memory.new_page());
      end
      set_traffic(8, 0);
      set_l2(100, 0, 100, 200, 100, 200);
      keep_finished = 1'b1;
      finished_fetches.delete();

      // random set, line and block of bank 0
      for (int cycle = 0; cycle < 300 + window_cycles; cycle++) begin
        if (cycle == 300)
          window_start = gpu_edge;
        for (int port = 0; port < PORTS; port++)
          if (commands[port].size() == 0)
            send(port, 8'hC3, pages[$urandom_range(0, 63)] + {28'd0, 4'($urandom()), 2'd0, 2'($urandom()), 4'd0}, 55);
        @(negedge vif.gpu_clk);
      end
      window_end = gpu_edge;

      // The fetches left are drained with a fast L2, to keep the run short. Each of them is still counted with
      // a wait that reaches past the end of the window.
      set_l2(100, 0, 5, 10, 5, 10);
      wait_idle();

      foreach (answers[port])
        answers[port] = 0;
      wait_sum = 0;
      wait_count = 0;
      longest = 0;
      longest_port = 0;
      foreach (finished_fetches[i]) begin
        fetch_record record = finished_fetches[i];
        if (record.tag != 55)
          continue;
        if (record.response_edge >= window_start && record.response_edge < window_end)
          answers[record.port]++;
        if (record.transfer_edge >= window_start && record.transfer_edge < window_end) begin
          wait_sum += record.response_edge - record.transfer_edge;
          wait_count++;
          if (record.response_edge - record.transfer_edge > longest) begin
            longest = record.response_edge - record.transfer_edge;
            longest_port = record.port;
          end
        end
      end
      keep_finished = 1'b0;
      finished_fetches.delete();

      mean_answers = 0.0;
      fewest = answers[0];
      text = "";
      foreach (answers[port]) begin
        mean_answers += real'(answers[port]) / PORTS;
        if (answers[port] < fewest)
          fewest = answers[port];
        text = {text, $sformatf(" %0d", answers[port])};
      end
      mean_wait = real'(wait_sum) / real'(wait_count);

      // Cores that ask alike are served alike. A fair share of the answers varies by the square root of its
      // count, so a core more than three of those below the mean is served less.
      fewest_bound = mean_answers - 3.0 * $sqrt(mean_answers);

      // Waits that end in random order have an exponential tail, whose largest of n lies within
      // ln(n) + 4 means in about 98% of windows. A miss passed over by later ones waits longer.
      longest_bound = ($ln(real'(wait_count)) + 4.0) * mean_wait;

      $display("walks: fairness over %0d cycles, answers per core%s, min/mean %.2f (at least %.2f)",
               window_cycles, text, real'(fewest) / mean_answers, fewest_bound / mean_answers);
      $display("walks: mean wait %.0f cycles over %0d fetches, longest %0d at core %0d, longest/mean %.2f (at most %.2f)",
               mean_wait, wait_count, longest, longest_port, real'(longest) / mean_wait, longest_bound / mean_wait);
      protocol_checks++;
      if (real'(fewest) < fewest_bound)
        fail($sformatf("a core got %0d answers against a mean of %.1f", fewest, mean_answers));
      if (real'(longest) > longest_bound)
        fail($sformatf("a miss waited %0d cycles against a mean wait of %.0f", longest, mean_wait));
    endtask

    task automatic check_walk_reads(bit [26:0] root, bit [39:0] va, string what);
      for (int level = 1; level <= 3; level++) begin
        bit [35:0] block;
        int count;
        block = model.memory.entry_block(root, va, level);
        count = table_reads.exists(block) ? table_reads[block] : 0;
        protocol_checks++;
        if (count != 1)
          fail($sformatf("%s: level %0d entry read %0d times, expected once", what, level, count));
      end
    endtask

    // faults and the replay queue
    task automatic run_faults();
      bit [26:0] root;
      bit [26:0] other_root;
      bit [26:0] lower_root;
      bit [26:0] upper_root;
      bit [39:0] region_ok;
      bit [39:0] region;
      bit [39:0] abort_region;
      bit [39:0] replay_region;
      bit [39:0] ok_lines [$];
      bit [39:0] lines [$];
      bit [7:0]  asid;
      bit [31:0] data;
      int        handled;
      int        index;
      int        spare;
      int        case_cause [12];
      int        case_level [12];
      bit        case_abort [12];
      bit        table_error;

      setup_asid(5, 8'h9D, root);
      region_ok = fresh_region();
      map_region(root, region_ok);
      for (int index = 0; index < 16; index++)
        ok_lines.push_back(line_va(region_ok, 16 + index, index % 4));
      set_traffic(8, 0);
      set_l2(80, 10, 5, 30, 5, 30);
      warm(8'h9D, ok_lines);
      ahb.write(REG_IRQ_ENABLE, 32'h1);
      check_irq(1'b0, "with no fault parked");

      // each cause and level
      case_cause = '{0, 0, 0, 1, 2, 2, 2, 0, 1, 2, 3, 3};
      case_level = '{1, 2, 3, 3, 1, 2, 3, 3, 3, 2, 0, 0};
      case_abort = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
      for (int i = 0; i < 12; i++) begin
        if (case_cause[i] == CAUSE_NO_CONTEXT) begin
          asid = case_abort[i] ? 8'h0F : 8'hF6;
          other_root = model.memory.new_root();
          region = fresh_region();
          map_region(other_root, region);
          if (case_abort[i])
            model.abort_page[{asid, region[39:12]}] = 1'b1;
          else
            add_repair(REPAIR_CONTEXT, asid, other_root, region, 0, 6);
          refresh_resolved();
        end else begin
          asid = 8'h9D;
          region = broken_region(asid, root, case_cause[i], case_level[i], case_abort[i]);
        end
        broken_view = model.copy();
        send(i % PORTS, asid, line_va(region, i, i % 4));
        wait_queue_count(1);
        check_irq(1'b1, "after a fault was parked");
        // Whether an L2 error on a table read also sets the L2_ERROR bits is left open, so they are masked.
        table_error = (case_cause[i] == CAUSE_L2_ERROR);
        ahb.check(REG_IRQ_STATUS, table_error ? 32'h1 : 32'h3, 32'h1, "IRQ_STATUS after a fault");
        ahb.check(REG_STATUS, table_error ? 32'h3F04 : 32'h3F0C, 32'h0104, "STATUS with one parked fault");
        ahb.read(REG_QUEUE_VALID, data);
        register_checks++;
        if (popcount32(data) != 1)
          fail($sformatf("QUEUE_VALID %08h with one parked fault", data));

        if (i == 2) begin
          // replay without a repair
          index = 0;
          while (!data[index])
            index++;
          ahb.write(REG_REPLAY_CMD, 32'(index));
          wait_edges(40);
          wait_queue_count(1);
          ahb.read(REG_QUEUE_VALID, data);
          spare = 0;
          while (data[spare])
            spare++;
          // commands to an empty entry
          ahb.write(REG_REPLAY_CMD, 32'h100 | 32'(spare));
          ahb.write(REG_REPLAY_CMD, 32'(spare));
          wait_edges(80);
          ahb.check(REG_STATUS, 32'h3F04, 32'h0104, "STATUS after commands to an empty entry");
          if (pending_count() != 1)
            fail("a command to an empty queue entry answered a fetch");
        end

        check_freed = 1'b1;
        service_queue(handled);
        check_freed = 1'b0;
        if (handled != 1)
          fail($sformatf("%0d queue entries serviced, expected one", handled));
        wait_idle();
        write_irq_status(2'b11);
        check_irq(1'b0, "after IRQ_STATUS was cleared");
      end

      // full replay queue
      abort_region = broken_region(8'h9D, root, 0, 3, 1);
      replay_region = broken_region(8'h9D, root, 0, 3, 0);
      broken_view = model.copy();
      set_traffic(8, 0);
      for (int index = 0; index < 40; index++)
        send(index % PORTS, 8'h9D, line_va((index % 2 == 1) ? abort_region : replay_region, (index / 2) % 16, index / 32 + 2 * (index % 2)));
      wait_queue_count(32);
      wait_edges(150);
      ahb.check(REG_STATUS, 32'h3F04, 32'h2004, "STATUS with the replay queue full");
      ahb.check(REG_QUEUE_VALID, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "QUEUE_VALID with the replay queue full");
      keep_finished = 1'b1;
      finished_fetches.delete();
      for (int port = 0; port < PORTS; port++)
        for (int count = 0; count < 2; count++)
          send(port, 8'h9D, ok_lines[$urandom_range(0, 15)], 77);
      wait_tag(77, 16, 600, "hits with the replay queue full");
      foreach (finished_fetches[i])
        if (finished_fetches[i].tag == 77 && finished_fetches[i].response_edge - finished_fetches[i].transfer_edge > 16)
          fail($sformatf("hit took %0d cycles with the replay queue full",
                         finished_fetches[i].response_edge - finished_fetches[i].transfer_edge));
      keep_finished = 1'b0;
      finished_fetches.delete();
      service_enabled = 1'b1;
      wait_idle();
      stop_service();
      write_irq_status(2'b11);

      // every target of each bank parked, then all replayed, then all aborted
      set_traffic(8, 0);
      for (int round = 0; round < 2 * BANKS; round++) begin
        region = broken_region(8'h9D, root, CAUSE_NOT_VALID, 3, round % 2 == 1);
        broken_view = model.copy();
        @(posedge vif.gpu_clk);
        for (int port = 0; port < PORTS; port++)
          for (int count = 0; count < IDS; count++)
            send(port, 8'h9D, line_va(region, (port + count) % 4, round / 2, count % 4));
        wait_edges(120);
        service_enabled = 1'b1;
        wait_idle();
        stop_service();
      end
      write_irq_status(2'b11);

      // interrupt enable
      ahb.write(REG_IRQ_ENABLE, 32'h2);
      region = broken_region(8'h9D, root, 1, 3, 1);
      broken_view = model.copy();
      send(2, 8'h9D, line_va(region, 3, 1));
      wait_queue_count(1);
      ahb.check(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS with the fault interrupt disabled");
      wait_edges(40);
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high with the fault interrupt disabled");
      ahb.write(REG_IRQ_ENABLE, 32'h1);
      check_irq(1'b1, "once the fault interrupt was enabled");
      // bit 0 holds while the queue holds the fault
      write_irq_status(2'b11);
      ahb.check(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a clear with the fault queued");
      check_irq(1'b1, "after a clear with the fault queued");
      service_queue(handled);
      wait_idle();
      write_irq_status(2'b01);
      ahb.check(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS after a clear with the queue empty");
      check_irq(1'b0, "after a clear with the queue empty");

      // two slots, one ASID
      lower_root = model.memory.new_root();
      upper_root = model.memory.new_root();
      region = fresh_region();
      map_region(lower_root, region);
      map_region(upper_root, region);
      write_context(8, 1'b1, 8'h99, lower_root);
      write_context(9, 1'b1, 8'h99, upper_root);
      lines.delete();
      for (int index = 0; index < 12; index++)
        lines.push_back(line_va(region, index * 2, index % 4));
      warm(8'h99, lines);
      write_context(8, 1'b0, 8'h99, 27'd0);
      warm(8'h99, lines);

      // replay grant against the other banks
      replay_beside_hits(root, region_ok, ok_lines);

      irq_driven_service(root, 40);
    endtask

    // A STATUS read that shows a queue entry while ahb_irq is low. The interrupt follows IRQ_STATUS within six
    // fab_clk cycles, and two more are left for its synchronizer, so it must be high by then. The figure is the
    // number of fab_clk cycles from the start of the read for which ahb_irq stayed low, up to 400.
    task automatic probe_queue(output bit missed, output bit [31:0] status, output int low_cycles);
      bit rose;
      bit reading;
      missed = 1'b0;
      low_cycles = 0;
      rose = 1'b0;
      reading = 1'b1;
      fork
        begin
          ahb.read(REG_STATUS, status);
          reading = 1'b0;
        end
        while (reading) begin
          rose |= (vif.ahb_irq === 1'b1);
          @(negedge vif.fab_clk);
          low_cycles++;
        end
      join
      if (rose || status[13:8] == 0)
        return;
      for (int cycle = 0; cycle < 8; cycle++) begin
        @(negedge vif.fab_clk);
        low_cycles++;
        if (vif.ahb_irq === 1'b1)
          return;
      end
      missed = 1'b1;
      while (vif.ahb_irq !== 1'b1 && low_cycles < 400) begin
        @(negedge vif.fab_clk);
        low_cycles++;
      end
    endtask

    // Faults of every core at random moments, served by interrupt in the order that the integration notes give
    // under Driver sequence. Each fault has a page of its own, because a page is mended once.
    task automatic irq_driven_service(bit [26:0] root, int fault_count);
      bit [39:0] base;
      bit [39:0] pages [$];
      bit        loading;
      bit        missed;
      bit        stalled;
      bit [31:0] status;
      bit [31:0] valid_bits;
      bit [31:0] address;
      bit [31:0] info;
      bit [7:0]  asid;
      bit [39:0] va;
      int        rounds;
      int        served;
      int        probes;
      int        waited;
      int        low_cycles;
      longint    start;

      base = fresh_region();
      for (int page = 0; page < fault_count; page++) begin
        pages.push_back({base[39:21], 9'(page), 12'h000});
        model.memory.map_page(root, pages[page], model.memory.new_page());
        model.memory.set_entry_bit(root, pages[page], 3, 0, 1'b0);
        add_repair(REPAIR_VALID, 8'h9D, root, pages[page], 3);
      end
      refresh_resolved();
      broken_view = model.copy();
      set_traffic(8, 0);
      set_l2(80, 10, 5, 30, 5, 30);
      write_irq_status(2'b11);
      ahb.write(REG_IRQ_ENABLE, 32'h1);

      loading = 1'b1;
      missed = 1'b0;
      stalled = 1'b0;
      rounds = 0;
      served = 0;
      probes = 0;
      start = gpu_edge;
      fork
        begin
          foreach (pages[page]) begin
            send($urandom_range(0, PORTS - 1), 8'h9D, pages[page] + {28'd0, 8'($urandom()), 4'd0});
            wait_edges($urandom_range(1, 79));
          end
          loading = 1'b0;
        end
        while (!missed && !stalled && (loading || pending_count() != 0)) begin
          // wait for the interrupt, looking at the queue now and then
          waited = 0;
          while (vif.ahb_irq !== 1'b1 && !missed && !stalled && (loading || pending_count() != 0)) begin
            @(negedge vif.fab_clk);
            waited++;
            if (waited % 64 == 8) begin
              probe_queue(missed, status, low_cycles);
              probes++;
            end
            stalled = (waited > 4000);
          end
          if (vif.ahb_irq !== 1'b1)
            continue;

          // serve every valid entry, then clear bit 0
          rounds++;
          ahb.read(REG_QUEUE_VALID, valid_bits);
          for (int index = 0; index < QUEUE_ENTRIES; index++) begin
            if (!valid_bits[index])
              continue;
            ahb.read(REG_QUEUE_ADDR + 12'(8 * index), address);
            ahb.read(REG_QUEUE_INFO + 12'(8 * index), info);
            check_entry(index, address, info, asid, va);
            apply_repairs({asid, va[39:12]});
            ahb.write(REG_REPLAY_CMD, 32'(index));
            replays_sent++;
            served++;
          end
          write_irq_status(3'b001);
          repeat (8) @(negedge vif.fab_clk);
        end
      join

      $display("faults: %0d faults, %0d entries served by interrupt in %0d rounds, %0d looks at the queue with ahb_irq low",
               fault_count, served, rounds, probes);
      protocol_checks++;
      if (missed)
        fail($sformatf("faults: %0d queue entries valid (STATUS %08h) with ahb_irq low for %s fab_clk cycles after interrupt round %0d (at most 8)",
                       status[13:8], status, (low_cycles >= 400) ? "at least 400" : $sformatf("%0d", low_cycles), rounds));
      if (stalled)
        fail($sformatf("faults: %0d fetches waiting with no fault interrupt for 4000 fab_clk cycles", pending_count()));

      // after a miss the queue is left to polling, so that the run ends
      if (missed || stalled) begin
        service_enabled = 1'b1;
        wait_idle();
        stop_service();
      end
      write_irq_status(2'b11);
    endtask

    // Parked faults from ports 0, 1, 4 and 5 hold targets 0 to 18 of bank 0, so each miss below, from port 2, 3,
    // 6 or 7, takes target 19. The port requests hits from the other banks while the miss is filled, and it must
    // take the replay alone in the cycle of its grant.
    task automatic replay_beside_hits(bit [26:0] root, bit [39:0] region_ok, bit [39:0] ok_lines [$]);
      int        holders [4] = '{0, 1, 4, 5};
      int        ports [4] = '{2, 3, 6, 7};
      bit [39:0] region;
      bit [39:0] other_banks [$];
      int        handled;
      int        waited;

      foreach (ok_lines[i])
        if (ok_lines[i][7:6] != 2'd0)
          other_banks.push_back(ok_lines[i]);
      warm(8'h9D, other_banks);

      region = broken_region(8'h9D, root, CAUSE_NOT_VALID, 3, 1'b1);
      broken_view = model.copy();
      for (int index = 0; index < 19; index++)
        send(holders[index % 4], 8'h9D, line_va(region, index % 4, 0, (index / 4) % 4));
      while (pending_count() != outstanding_count())
        @(negedge vif.gpu_clk);
      wait_edges(20);

      keep_finished = 1'b1;
      for (int trial = 0; trial < 8; trial++) begin
        int port = ports[trial % 4];
        finished_fetches.delete();
        send(port, 8'h9D, line_va(region_ok, trial, 0, trial % 4), 91);
        waited = 0;
        while (finished_with_tag(91) == 0 && waited < 2000) begin
          if (commands[port].size() < 2)
            send(port, 8'h9D, other_banks[$urandom_range(0, other_banks.size() - 1)] + any_block());
          @(negedge vif.gpu_clk);
          waited++;
        end
        if (finished_with_tag(91) == 0)
          fail($sformatf("miss of port %0d on target 19 of bank 0 not answered", port));
        wait_outstanding(19, 2000);
      end
      keep_finished = 1'b0;
      finished_fetches.delete();

      service_queue(handled);
      wait_idle();
      write_irq_status(2'b11);
    endtask

    // L2 errors
    task automatic run_l2_error();
      bit [26:0] root;
      bit [39:0] region;
      bit [39:0] error_lines [$];
      bit [39:0] good_lines [$];
      int        handled;

      setup_asid(12, 8'hA6, root);
      ahb.write(REG_IRQ_ENABLE, 32'h2);

      // line beat errors
      region = fresh_region();
      map_region(root, region);
      for (int index = 0; index < 6; index++) begin
        error_lines.push_back(line_va(region, index, index % 4));
        good_lines.push_back(line_va(region, 8 + index, index % 4));
        model.memory.line_error[physical_line(8'hA6, error_lines[index])] = 1'b1;
      end
      set_l2(80, 10, 10, 40, 5, 20);
      set_traffic(8, 0);
      clear_read_counts();
      @(posedge vif.gpu_clk);
      for (int index = 0; index < 6; index++) begin
        for (int copy = 0; copy < 3; copy++)
          send((index + 3 * copy) % PORTS, 8'hA6, error_lines[index] + any_block());
        send((index + 5) % PORTS, 8'hA6, good_lines[index]);
      end
      wait_idle();
      foreach (error_lines[i])
        if (reads_of_line(8'hA6, error_lines[i]) < 1)
          fail("line with an error never read");
      ahb.check(REG_STATUS, 32'h8, 32'h8, "STATUS.L2_ERROR after an L2 error");
      ahb.check(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after an L2 error");
      check_irq(1'b1, "after an L2 error");

      // errored lines not installed
      model.memory.line_error.delete();
      write_irq_status(2'b10);
      ahb.check(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after its clear");
      ahb.check(REG_STATUS, 32'h8, 32'h0, "STATUS.L2_ERROR after IRQ_STATUS was cleared");
      check_irq(1'b0, "after IRQ_STATUS was cleared");
      clear_read_counts();
      warm(8'hA6, error_lines);
      foreach (error_lines[i]) begin
        protocol_checks++;
        if (reads_of_line(8'hA6, error_lines[i]) != 1)
          fail($sformatf("line %010h read %0d times after its error, expected once", error_lines[i],
                         reads_of_line(8'hA6, error_lines[i])));
      end

      // table read errors
      ahb.write(REG_IRQ_ENABLE, 32'h3);
      for (int level = 1; level <= 3; level++) begin
        region = broken_region(8'hA6, root, CAUSE_L2_ERROR, level, 1'b0);
        broken_view = model.copy();
        send(level, 8'hA6, line_va(region, 5, 2));
        wait_queue_count(1);
        check_freed = 1'b1;
        service_queue(handled);
        check_freed = 1'b0;
        wait_idle();
        write_irq_status(2'b11);
      end

      // every target of each bank on lines with an error
      set_l2(100, 0, 20, 40, 5, 10);
      for (int bank = 0; bank < BANKS; bank++) begin
        region = fresh_region();
        map_region(root, region);
        send(0, 8'hA6, line_va(region, 8, (bank + 1) % BANKS));
        wait_idle();
        for (int set = 0; set < 4; set++)
          model.memory.line_error[physical_line(8'hA6, line_va(region, set, bank))] = 1'b1;
        @(posedge vif.gpu_clk);
        for (int port = 0; port < PORTS; port++)
          for (int count = 0; count < IDS; count++)
            send(port, 8'hA6, line_va(region, (port + count) % 4, bank, count % 4));
        wait_idle();
      end
      model.memory.line_error.delete();
      write_irq_status(2'b11);

      // random errors under traffic
      ahb.write(REG_IRQ_ENABLE, 32'h0);
      traffic_pool.delete();
      for (int index = 0; index < 2; index++) begin
        region_t target;
        target.asid = 8'hA6;
        target.region = fresh_region();
        map_region(root, target.region);
        traffic_pool.push_back(target);
        for (int line = 0; line < 128; line++)
          if ($urandom_range(0, 7) == 0)
            model.memory.line_error[physical_line(8'hA6, target.region + {27'd0, line[6:0], 6'd0})] = 1'b1;
      end
      set_l2(75, 10, 5, 60, 5, 30);
      set_traffic(6, 20);
      traffic_on = 1'b1;
      wait_edges(600);
      traffic_on = 1'b0;
      wait_idle();
      ahb.check(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after errors with the interrupt disabled");
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high with its enables clear");
      model.memory.line_error.delete();
      write_irq_status(2'b11);
    endtask

    // invalidation
    task automatic run_invalidate();
      bit [26:0] root;
      bit [26:0] other_root;
      bit [26:0] second_root;
      bit [39:0] regions [2];
      bit [39:0] other_region;
      bit [39:0] lines [$];
      bit [39:0] other_lines [$];

      setup_asid(10, 8'h3A, root);
      setup_asid(11, 8'hE5, other_root);
      regions[0] = fresh_region();
      regions[1] = fresh_region();
      other_region = fresh_region();
      map_region(root, regions[0]);
      map_region(root, regions[1]);
      map_region(other_root, other_region);
      for (int index = 0; index < 16; index++) begin
        lines.push_back(line_va(regions[0], index, index % 4));
        other_lines.push_back(line_va(other_region, index, index % 4));
      end
      set_traffic(8, 0);
      set_l2(80, 10, 5, 30, 5, 30);
      warm(8'h3A, lines);
      warm(8'hE5, other_lines);

      // other ASID untouched
      clear_read_counts();
      invalidate(8'hE5);
      warm(8'h3A, lines);
      foreach (lines[i])
        if (reads_of_line(8'h3A, lines[i]) != 0)
          fail($sformatf("line %010h lost to the invalidation of another ASID", lines[i]));

      // own ASID cleared
      clear_read_counts();
      invalidate(8'h3A);
      warm(8'h3A, lines);
      foreach (lines[i]) begin
        protocol_checks++;
        if (reads_of_line(8'h3A, lines[i]) != 1)
          fail($sformatf("line %010h read %0d times after its ASID was invalidated", lines[i], reads_of_line(8'h3A, lines[i])));
      end
      check_walk_reads(root, regions[0], "page fetched after its ASID was invalidated");

      // remaps under traffic
      traffic_pool.delete();
      foreach (regions[i]) begin
        region_t target;
        target.asid = 8'h3A;
        target.region = regions[i];
        traffic_pool.push_back(target);
      end
      set_l2(70, 20, 10, 80, 10, 80);
      set_traffic(8, 20);
      traffic_on = 1'b1;
      // The first round remaps a page and the second replaces a third-level table.
      for (int round = 0; round < 2; round++) begin
        bit [39:0] region;
        bit [39:0] probes [$];
        region = regions[round];
        probes.delete();
        for (int bank = 0; bank < BANKS; bank++)
          for (int set = 0; set < 2; set++)
            probes.push_back(line_va(region, 31 - set, bank));
        send_lines(8'h3A, probes);
        wait_edges($urandom_range(60, 120));
        open_window();
        if (round == 1) begin
          model.memory.replace_third_table(root, region);
          model.memory.map_page(root, region, model.memory.new_page());
        end
        model.memory.map_page(root, region + 40'h1000, model.memory.new_page());
        widen_outstanding();
        invalidate(8'h3A);
        close_window();

        // last swept sets, straight after INV_BUSY
        send_lines(8'h3A, probes);
      end

      // new root
      second_root = model.memory.new_root();
      map_region(second_root, regions[0]);
      map_region(second_root, regions[1]);
      write_context(10, 1'b1, 8'h3A, second_root);
      wait_edges(100);

      // back-to-back commands
      open_window();
      model.memory.map_page(second_root, regions[0], model.memory.new_page());
      widen_outstanding();
      ahb.write(REG_INV_CMD, 32'h3A);
      ahb.write(REG_INV_CMD, 32'h3A);
      wait_invalidation();
      close_window();
      wait_edges(100);

      // A bank busy with fill beats sweeps late, and a second command written meanwhile must wait for the whole
      // invalidation. Every set holds a line of the remapped region and three fillers of the other ASID, so each
      // fill of that ASID writes a victim, and the lines filled meanwhile must stay.
      traffic_on = 1'b0;
      wait_idle();
      for (int bank = 2; bank >= 0; bank -= 2) begin
        bit [39:0] fillers [$];
        bit [39:0] feed [$];
        bit [39:0] pages [$];
        bit [39:0] probes [$];
        bit        feeding;

        lines.delete();
        other_lines.delete();
        for (int copy = 0; copy < 6; copy++) begin
          other_region = fresh_region();
          map_region(other_root, other_region);
          for (int set = 0; set < 32; set++) begin
            if (copy < 3)
              fillers.push_back(line_va(other_region, set, bank));
            else
              feed.push_back(line_va(other_region, set, bank));
          end
          if (copy >= 3) begin
            pages.push_back(line_va(other_region, 0, bank + 1));
            pages.push_back(line_va(other_region, 16, bank + 1));
          end
        end
        for (int set = 0; set < 32; set++)
          lines.push_back(line_va(regions[0], set, bank));
        probes = lines;
        probes.reverse();
        set_l2(100, 0, 5, 8, 5, 8);

        // full sets, the remapped line most recently used
        warm(8'hE5, fillers);
        warm(8'h3A, lines);
        warm(8'hE5, pages);

        // held fills, then two entries of each port kept busy
        clear_read_counts();
        l2_hold_lines = 1'b1;
        for (int index = 0; index < 16; index++) begin
          other_lines.push_back(feed[0]);
          send(index % PORTS, 8'hE5, feed.pop_front());
        end
        wait_edges(80);
        open_window();
        model.memory.map_page(second_root, regions[0], model.memory.new_page());
        model.memory.map_page(second_root, regions[0] + 40'h1000, model.memory.new_page());
        widen_outstanding();
        l2_in_order = 1'b1;
        feeding = 1'b1;
        fork
          begin
            ahb.write(REG_INV_CMD, 32'h3A);
            l2_hold_lines = 1'b0;
            ahb.write(REG_INV_CMD, 32'h5C);
            feeding = 1'b0;
          end
          while (feeding) begin
            for (int port = 0; port < PORTS; port++) begin
              if (port_load(port) < 2 && feed.size() > 0) begin
                other_lines.push_back(feed[0]);
                send(port, 8'hE5, feed.pop_front());
              end
            end
            @(negedge vif.gpu_clk);
          end
        join
        wait_invalidation();
        close_window();

        // last sets first
        send_lines(8'h3A, probes);
        wait_idle();
        l2_in_order = 1'b0;
        warm(8'hE5, other_lines);
        foreach (other_lines[i]) begin
          protocol_checks++;
          if (reads_of_line(8'hE5, other_lines[i]) != 1)
            fail($sformatf("line %010h of ASID E5 read %0d times around an invalidation of ASID 3A", other_lines[i],
                           reads_of_line(8'hE5, other_lines[i])));
        end
      end

      crowded_invalidations();
    endtask

    // crowded sets
    localparam bit [39:0] CROWD_BASE = 40'h00_1E00_0000;
    localparam int        CROWD_PAGES = 64;

    // INV_BUSY must fall within 3,000 cycles of the INV_CMD write. The sweeps end within about 512 cycles, and
    // every walk of the ASID until then is stale. Each of the bank's 17 line entries can then still be stale and
    // walk again on one of the two walkers, at worst nine walks in a row of three table reads of up to 80
    // cycles each (2,160 cycles), before its own line read of up to 80 cycles and four beats. A cache that
    // hangs here issues no L2 read after the write.
    localparam int CROWD_BOUND = 3000;
    localparam int CROWD_DRAIN = 4000;
    localparam int CROWD_ROUNDS = 2;

    function automatic bit [39:0] crowd_va(int page, int bank, int set, int block);
      return CROWD_BASE + 40'(page) * 40'h1000 + 40'(set) * 40'h100 + 40'(bank) * 40'h40 + 40'(block) * 40'h10;
    endfunction

    // A hung cache answers nothing more, so its fetches are dropped and the run ends with its summary rather
    // than at the watchdog.
    function automatic void abandon_fetches();
      for (int port = 0; port < PORTS; port++) begin
        commands[port].delete();
        in_hand[port] = 1'b0;
        for (int id = 0; id < IDS; id++)
          outstanding[port][id] = null;
      end
    endfunction

    // Every port keeps four fetches in flight to sets s and s + 16 of one bank, s for even pages and s + 16 for
    // odd ones, so the bank's line entries outnumber the eight ways, and the ASID is invalidated lead cycles into
    // the traffic while the cores go on fetching. Each round starts from an idle cache, because rounds started
    // while the round before was still being answered were seen to hide the hang.
    task automatic crowded_round(int round, bit [7:0] asid, bit [26:0] root, int bank, int set, int lead, bit remap,
                                 output bit hung);
      bit [31:0] status;
      bit [39:0] remapped [$];
      longint    write_edge;
      longint    reads_before;
      longint    fall_edge;
      longint    cycles;
      int        page;
      bit        feeding;

      // Two pages are cached in the next pair of sets, which the traffic leaves alone, so that only the sweep of
      // the crowded bank can clear them once they are remapped.
      if (remap) begin
        page = 2 * $urandom_range(0, CROWD_PAGES / 2 - 1);
        for (int odd = 0; odd < 2; odd++)
          for (int block = 0; block < 4; block++)
            remapped.push_back(crowd_va(page + odd, bank, (set + 1) % 16, block));
        foreach (remapped[index])
          send(index % PORTS, asid, remapped[index]);
        wait_idle();
      end

      feeding = 1'b1;
      fork
        while (feeding) begin
          for (int port = 0; port < PORTS; port++)
            if (port_load(port) < 5)
              send(port, asid, crowd_va($urandom_range(0, CROWD_PAGES - 1), bank, set, $urandom_range(0, 3)));
          @(negedge vif.gpu_clk);
        end
        begin
          wait_edges(lead);
          if (remap) begin
            open_window();
            for (int odd = 0; odd < 2; odd++)
              model.memory.map_page(root, crowd_va(page + odd, 0, 0, 0), model.memory.new_page());
            widen_outstanding();
          end
          ahb.write(REG_INV_CMD, {24'd0, asid});
          write_edge = gpu_edge;
          reads_before = l2_reads;
          do begin
            ahb.read(REG_STATUS, status);
            cycles = gpu_edge - write_edge;
          end while (status[STATUS_INV_BUSY] && cycles <= CROWD_BOUND);
          feeding = 1'b0;
        end
      join
      register_checks++;

      hung = status[STATUS_INV_BUSY];
      if (hung) begin
        fail({$sformatf("crowded round %0d, sets %0d and %0d of bank %0d: INV_BUSY still high %0d cycles after the ",
                        round, set, set + 16, bank, cycles),
              $sformatf("INV_CMD write, with %0d L2 reads since and %0d fetches waiting", l2_reads - reads_before,
                        outstanding_count())});
        report_outstanding();
        abandon_fetches();
        return;
      end
      close_window();

      // remapped lines seen new
      foreach (remapped[index])
        send(index % PORTS, asid, remapped[index]);
      fall_edge = gpu_edge;
      wait_idle(CROWD_DRAIN);
      if (pending_count() != 0) begin
        abandon_fetches();
        hung = 1'b1;
        return;
      end
      $display("invalidate: crowded round %0d, sets %0d and %0d of bank %0d: INV_BUSY fell after %0d cycles, the last fetch %0d later",
               round, set, set + 16, bank, cycles, gpu_edge - fall_edge);
    endtask

    // The first round, on sets 4 and 20 of bank 0 with the command 319 cycles into the traffic, is the sequence
    // that kept an earlier RTL busy for good. The next draws the bank, the sets and the lead, and remaps two
    // cached pages before the command.
    task automatic crowded_invalidations();
      bit [26:0] root;
      bit        hung;

      setup_asid(12, 8'h48, root);
      for (int page = 0; page < CROWD_PAGES; page++)
        model.memory.map_page(root, crowd_va(page, 0, 0, 0), model.memory.new_page());
      set_l2(100, 0, 20, 80, 20, 80);
      set_traffic(4, 0);

      crowded_round(0, 8'h48, root, 0, 4, 319, 1'b0, hung);
      for (int round = 1; round < CROWD_ROUNDS && !hung; round++)
        crowded_round(round, 8'h48, root, $urandom_range(0, BANKS - 1), $urandom_range(0, 15), $urandom_range(200, 400),
                      1'b1, hung);
    endtask

    // gpu_clk reset
    task automatic run_reset_gpu();
      bit [26:0] root;
      bit [26:0] later_root;
      bit [39:0] regions [2];
      bit [39:0] broken;
      bit [39:0] lines [$];
      region_t   target;

      setup_asid(13, 8'hA6, root);
      regions[0] = fresh_region();
      regions[1] = fresh_region();
      map_region(root, regions[0]);
      map_region(root, regions[1]);
      for (int set = 0; set < 32; set++)
        for (int bank = 0; bank < BANKS; bank++)
          lines.push_back(line_va(regions[0], set, bank));
      set_traffic(8, 0);
      set_l2(80, 10, 5, 30, 5, 30);
      warm(8'hA6, lines);

      // parked fault
      ahb.write(REG_IRQ_ENABLE, 32'h1);
      broken = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
      broken_view = model.copy();
      send(7, 8'hA6, line_va(broken, 2, 2));
      wait_queue_count(1);
      check_irq(1'b1, "with a fault parked");

      // reads in flight at the reset
      traffic_pool.delete();
      foreach (regions[i]) begin
        target.asid = 8'hA6;
        target.region = regions[i];
        traffic_pool.push_back(target);
      end
      set_l2(70, 20, 30, 150, 20, 80);
      set_traffic(6, 20);
      traffic_on = 1'b1;
      wait_edges(250);
      l2_hold_lines = 1'b1;
      wait_edges(60);
      traffic_on = 1'b0;

      // The ASID maps to other pages after the reset, so a line that outlived it would return the wrong code.
      later_root = model.memory.new_root();
      map_region(later_root, regions[0]);
      map_region(later_root, regions[1]);
      reset_with_first_fetches(13, later_root, lines, 1'b1, 40);
      if (stale_beats == 0)
        fail("no beat of a read from before the reset reached the drain");

      traffic_on = 1'b1;
      wait_edges(300);

      // reset with walks in flight
      target.region = fresh_region();
      map_region(later_root, target.region);
      traffic_pool.push_back(target);
      l2_hold_walks = 1'b1;
      wait_edges(100);
      traffic_on = 1'b0;
      reset_with_first_fetches(13, later_root, lines, 1'b0, 20);
      traffic_on = 1'b1;
      wait_edges(250);
      traffic_on = 1'b0;
      wait_idle();
      stop_service();

      // register reads back to back across a reset
      reads_across_gpu_reset();
    endtask

    // back-to-back reads leave the slave no idle cycle, so the read cut off by the reset must not block the rest
    task automatic reads_across_gpu_reset();
      bit        error [$];
      bit [31:0] data [$];
      int        errors_seen;
      int        last_error;
      bit        was_ready;

      stop_service();
      fork
        ahb.read_back_to_back(REG_ID, 40, error, data);
        begin
          repeat (16) @(negedge vif.fab_clk);
          was_ready = 1'b0;
          forever begin
            @(negedge vif.fab_clk);
            #0.001;
            if (was_ready && vif.ahb_hreadyout === 1'b0)
              break;
            was_ready = (vif.ahb_hreadyout === 1'b1);
          end
          @(negedge vif.fab_clk);
          #0.4;
          vif.gpu_rst_n = 1'b0;
          model.clear_contexts();
          broken_view = model.copy();
          repeat (12) @(negedge vif.gpu_clk);
          vif.gpu_rst_n = 1'b1;
        end
      join

      errors_seen = 0;
      last_error = -1;
      foreach (error[i]) begin
        register_checks++;
        if (error[i]) begin
          if (last_error >= 0 && last_error != i - 1)
            fail($sformatf("read %0d of a back-to-back stream answered ERROR after an OKAY that followed the gpu_clk reset", i));
          errors_seen++;
          last_error = i;
        end else if (data[i] !== ID_VALUE) begin
          fail($sformatf("read %0d of a back-to-back stream returned %08h", i, data[i]));
        end
      end
      if (error.size() != 40)
        fail($sformatf("%0d of 40 back-to-back reads completed", error.size()));
      else if (errors_seen == 0)
        fail("no read answered ERROR across the gpu_clk reset");
      else if (last_error >= 30)
        fail($sformatf("back-to-back read %0d of 40 still answered ERROR after the gpu_clk reset", last_error));
      $display("reset: %0d of 40 back-to-back reads across the gpu_clk reset answered ERROR", errors_seen);
      wait_ready();
      check_reset_registers(1'b0, 15);
    endtask

    // reset with fetches waiting
    task automatic reset_with_first_fetches(int slot, bit [26:0] root, bit [39:0] lines [$], bit probe_ahb, int hold_edges);
      icache_ref planned;
      bit [31:0] status;
      longint    status_edge;
      int        first_cycle;

      assert_gpu_reset(probe_ahb);
      planned = model.copy();
      planned.resolved = null;
      planned.context_valid[slot] = 1'b1;
      planned.context_asid[slot] = 8'hA6;
      planned.context_root[slot] = root;
      model.resolved = planned;
      l2_hold_lines = 1'b0;
      l2_hold_walks = 1'b0;

      keep_finished = 1'b1;
      finished_fetches.delete();
      for (int port = 0; port < PORTS; port++)
        send(port, 8'hA6, lines[$urandom_range(0, lines.size() - 1)] + any_block());
      release_gpu_reset(hold_edges, status, status_edge);
      check_reset_registers(1'b1);
      wait_ready();
      if (status_edge + 16 < ready_rise_edge && !status[STATUS_INIT_BUSY])
        fail("STATUS.INIT_BUSY low during the initialization");
      write_context(slot, 1'b1, 8'hA6, root);
      ahb.write(REG_IRQ_ENABLE, 32'h1);
      service_enabled = 1'b1;
      wait_idle();

      first_cycle = 0;
      foreach (finished_fetches[i])
        if (finished_fetches[i].transfer_edge == ready_rise_edge)
          first_cycle++;
      $display("reset: %0d fetches transferred in the cycle that fetch_req_ready rose", first_cycle);
      if (first_cycle == 0)
        fail("no fetch transferred in the cycle that fetch_req_ready rose");
      keep_finished = 1'b0;
      finished_fetches.delete();
    endtask

    // fabric reset
    task automatic run_reset_fab();
      bit [26:0] root;
      bit [39:0] regions [2];
      bit [39:0] broken;
      bit [39:0] lines [$];
      bit [31:0] data;
      bit        error;
      bit        abandoned;
      bit        crossing;
      longint    responses_before;
      int        handled;

      setup_asid(14, 8'hA6, root);
      regions[0] = fresh_region();
      regions[1] = fresh_region();
      map_region(root, regions[0]);
      map_region(root, regions[1]);
      for (int index = 0; index < 32; index++)
        lines.push_back(line_va(regions[0], index, index % 4));
      set_traffic(8, 0);
      set_l2(80, 10, 5, 30, 5, 30);
      warm(8'hA6, lines);

      // A parked fault keeps IRQ_STATUS set, so the interrupt must come back after each fabric reset.
      ahb.write(REG_IRQ_ENABLE, 32'h1);
      broken = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
      broken_view = model.copy();
      send(7, 8'hA6, line_va(broken, 4, 0));
      wait_queue_count(1);
      check_irq(1'b1, "with a fault parked");

      traffic_pool.delete();
      foreach (regions[i]) begin
        region_t target;
        target.asid = 8'hA6;
        target.region = regions[i];
        traffic_pool.push_back(target);
      end
      set_l2(75, 15, 5, 40, 5, 20);
      set_traffic(6, 30);
      traffic_on = 1'b1;
      wait_edges(100);

      for (int episode = 0; episode < 3; episode++) begin
        responses_before = responses_checked;
        crossing = 1'b0;
        if (episode < 2) begin
          // access cut off
          fork
            begin
              if (episode == 0)
                ahb.transfer(1'b1, REG_IRQ_ENABLE, 32'h3, 3'd2, data, error, abandoned);
              else
                ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, abandoned);
            end
            begin
              for (int cycle = 0; cycle < 8 && !crossing; cycle++) begin
                @(negedge vif.fab_clk);
                #0.001;
                crossing = (vif.ahb_hsel === 1'b0 && vif.ahb_hreadyout === 1'b0);
              end
              #0.4;
              vif.fab_rst_n = 1'b0;
            end
          join
          if (!crossing)
            fail("register access finished before the fabric reset could cut it off");
        end else begin
          @(negedge vif.fab_clk);
          #0.4;
          vif.fab_rst_n = 1'b0;
        end
        repeat (12) @(negedge vif.fab_clk);
        if (responses_checked == responses_before)
          fail("no fetch answered during the fabric reset");

        // first-cycle access
        @(posedge vif.fab_clk);
        #0.3;
        vif.fab_rst_n = 1'b1;
        case (episode)
          0: begin
            ahb.write(REG_CONTEXT_ASID + 12'(8 * 15), 32'h5A);
            ahb.check(REG_CONTEXT_ASID + 12'(8 * 15), 32'h8000_00FF, 32'h5A, "CONTEXT_ASID[15] written in the first cycle after the fabric reset");
          end
          1: ahb.check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read in the first cycle after the fabric reset");
          default: ahb.check(REG_CONTEXT_ASID + 12'(8 * 15), 32'h8000_00FF, 32'h5A, "CONTEXT_ASID[15] read in the first cycle after the fabric reset");
        endcase
        ahb.read(REG_IRQ_ENABLE, data);
        register_checks++;
        if (data[1:0] != 2'b01 && data[1:0] != 2'b11)
          fail($sformatf("IRQ_ENABLE %08h after a cut-off write of 3 over 1", data));
        ahb.write(REG_IRQ_ENABLE, 32'h1);
        check_irq(1'b1, "after the fabric reset with a fault still parked");
        wait_edges(50);
      end

      traffic_on = 1'b0;
      service_queue(handled);
      wait_idle();
      write_irq_status(2'b01);
      check_irq(1'b0, "after IRQ_STATUS was cleared");
      wait_invalidation();
    endtask

    // design review cases
    task automatic wait_line_reads(bit [7:0] asid, bit [39:0] lines [$], int limit);
      int waited = 0;
      forever begin
        bit all_read = 1'b1;
        foreach (lines[i])
          if (reads_of_line(asid, lines[i]) == 0)
            all_read = 1'b0;
        if (all_read)
          return;
        @(negedge vif.gpu_clk);
        waited++;
        if (waited > limit) begin
          fail("line reads not issued in time");
          return;
        end
      end
    endtask

    // R1: replays from two banks to one port
    task automatic review_replay_collision(bit [26:0] root);
      bit [39:0] region;
      bit [39:0] lines [$];
      int        ports [5] = '{0, 1, 2, 6, 3};
      for (int trial = 0; trial < 2; trial++) begin
        region = fresh_region();
        map_region(root, region);
        send(0, 8'hA6, line_va(region, 7, 3));
        wait_idle();
        lines.delete();
        lines.push_back(line_va(region, 2, trial));
        lines.push_back(line_va(region, 2, trial + 2));
        set_traffic(8, 0);
        set_l2(100, 0, 4, 4, 4, 4);
        clear_read_counts();
        l2_hold_lines = 1'b1;
        @(posedge vif.gpu_clk);
        foreach (ports[i])
          send(ports[i], 8'hA6, lines[trial] + any_block());
        send(3, 8'hA6, lines[1 - trial]);
        if (trial > 0) begin
          send(4, 8'hA6, lines[1]);
          send(5, 8'hA6, lines[0]);
        end
        wait_line_reads(8'hA6, lines, 400);
        wait_edges(10);
        l2_in_order = 1'b1;
        l2_hold_lines = 1'b0;
        wait_idle();
        l2_in_order = 1'b0;
      end
      $display("review R1: merged targets on two banks filled back to back, 2 trials");
    endtask

    // R2: victim fetched while evicted
    task automatic review_victim(bit [26:0] root);
      bit [39:0] region;
      bit [39:0] ways [$];
      bit [39:0] newcomer [$];
      int        reread;
      for (int way = 0; way < 4; way++) begin
        region = fresh_region();
        map_region(root, region);
        ways.push_back(line_va(region, 6, 3));
      end
      region = fresh_region();
      map_region(root, region);
      newcomer.push_back(line_va(region, 6, 3));
      send(0, 8'hA6, line_va(region, 1, 0));
      set_traffic(8, 0);
      set_l2(100, 0, 5, 10, 5, 10);
      warm(8'hA6, ways);
      clear_read_counts();
      l2_hold_lines = 1'b1;
      send(1, 8'hA6, newcomer[0]);
      wait_line_reads(8'hA6, newcomer, 400);
      for (int way = 0; way < 4; way++) begin
        send(2 + way, 8'hA6, ways[way] + any_block());
        send(6, 8'hA6, ways[way]);
      end
      wait_edges(60);
      reread = 0;
      foreach (ways[i])
        reread += reads_of_line(8'hA6, ways[i]);
      protocol_checks++;
      if (reread == 0)
        fail("every old line of the set still hit after the new line's read was issued");
      l2_hold_lines = 1'b0;
      set_l2(100, 60, 5, 30, 5, 10);
      for (int round = 0; round < 4; round++)
        for (int way = 0; way < 4; way++)
          send(way, 8'hA6, ways[way] + any_block());
      wait_idle();
      $display("review R2: victim fetched while evicted, %0d old lines read again", reread);
    endtask

    // R3: misses to one line
    task automatic review_back_to_back(bit [26:0] root);
      bit [39:0] region;
      bit [39:0] line;
      set_traffic(8, 0);
      set_l2(100, 10, 10, 30, 5, 10);
      for (int offset = 0; offset < 4; offset += 1 + (offset / 2)) begin
        region = fresh_region();
        map_region(root, region);
        line = line_va(region, 10, offset % 4);
        send(0, 8'hA6, line_va(region, 11, offset % 4));
        wait_idle();
        clear_read_counts();
        @(posedge vif.gpu_clk);
        send(0, 8'hA6, line);
        send(2, 8'hA6, line + 40'h10);
        repeat (offset) @(posedge vif.gpu_clk);
        send(1, 8'hA6, line + 40'h20);
        wait_idle();
        protocol_checks++;
        if (reads_of_line(8'hA6, line) != 1)
          fail($sformatf("misses %0d cycles apart read their line %0d times", offset, reads_of_line(8'hA6, line)));
      end
      $display("review R3: misses to one line 0, 1 and 3 cycles apart, one read each");
    endtask

    // R4, S5: full MSHR file
    task automatic review_bank_full(bit [26:0] root, int bank, int free_port, bit with_faults);
      bit [39:0] hit_region;
      bit [39:0] translated;
      bit [39:0] abort_region;
      bit [39:0] walk_regions [2];
      bit [39:0] hits [$];
      int        others [$];
      int        handled;
      longint    slowest;

      for (int port = 0; port < PORTS; port++)
        if (port != free_port)
          others.push_back(port);
      hit_region = fresh_region();
      map_region(root, hit_region);
      for (int index = 0; index < 4; index++)
        hits.push_back(line_va(hit_region, 20 + index, bank));
      set_traffic(8, 0);
      set_l2(100, 0, 5, 10, 5, 10);
      warm(8'hA6, hits);
      translated = fresh_region();
      map_region(root, translated);
      send(free_port, 8'hA6, line_va(translated, 1, (bank + 1) % BANKS));
      wait_idle();

      if (with_faults) begin
        abort_region = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
        broken_view = model.copy();
        foreach (others[k])
          for (int count = 0; count < 2; count++)
            send(others[k], 8'hA6, line_va(abort_region, 2 * k + count, bank));
        wait_queue_count(14);
      end

      walk_regions[0] = fresh_region();
      walk_regions[1] = fresh_region();
      map_region(root, walk_regions[0]);
      map_region(root, walk_regions[1]);
      l2_hold_walks = 1'b1;
      foreach (others[k])
        for (int count = 0; count < 6; count++)
          send(others[k], 8'hA6, line_va(walk_regions[(6 * k + count) / 32], (6 * k + count) % 32, bank));
      wait_edges(100);

      keep_finished = 1'b1;
      finished_fetches.delete();
      foreach (hits[i])
        send(free_port, 8'hA6, hits[i], 41);
      wait_tag(41, 4, 200, "hits to a bank whose line entries wait on walks");
      slowest = 0;
      foreach (finished_fetches[i])
        if (finished_fetches[i].response_edge - finished_fetches[i].transfer_edge > slowest)
          slowest = finished_fetches[i].response_edge - finished_fetches[i].transfer_edge;
      if (slowest > 16)
        fail($sformatf("hits took up to %0d cycles behind misses waiting on walks", slowest));
      send(free_port, 8'hA6, line_va(translated, 2, bank), 42);
      wait_tag(42, 1, 300, "miss of a translated page behind misses waiting on walks");
      keep_finished = 1'b0;
      finished_fetches.delete();

      l2_hold_walks = 1'b0;
      if (with_faults)
        service_queue(handled);
      wait_idle();
      write_irq_status(2'b01);
      $display("review %s: %0s42 misses on held walks in bank %0d, hits from port %0d within %0d cycles, its translated miss answered",
               with_faults ? "R4, S5" : "S5", with_faults ? "14 parked faults and " : "", bank, free_port, slowest);
    endtask

    // R7, S2: invalidation under traffic
    task automatic review_invalidation(bit [26:0] root);
      bit [39:0] regions [2];
      bit [39:0] lines [$];
      region_t   target;

      traffic_pool.delete();
      for (int index = 0; index < 2; index++) begin
        regions[index] = fresh_region();
        map_region(root, regions[index]);
        target.asid = 8'hA6;
        target.region = regions[index];
        traffic_pool.push_back(target);
      end
      set_l2(70, 20, 20, 100, 20, 100);
      set_traffic(6, 20);
      traffic_on = 1'b1;
      for (int round = 0; round < 2; round++) begin
        wait_edges(120);
        open_window();
        if (round == 1) begin
          model.memory.replace_third_table(root, regions[1]);
          model.memory.map_page(root, regions[1], model.memory.new_page());
          model.memory.map_page(root, regions[1] + 40'h1000, model.memory.new_page());
        end else begin
          model.memory.map_page(root, regions[0] + 40'h1000 * round[1], model.memory.new_page());
        end
        widen_outstanding();
        invalidate(8'hA6);
        close_window();
      end
      traffic_on = 1'b0;
      wait_idle();

      // walks during an invalidation
      set_l2(100, 0, 5, 10, 20, 30);
      set_traffic(8, 0);
      send(0, 8'hA6, line_va(regions[0], 0, 0));
      wait_idle();
      open_window();
      model.memory.replace_third_table(root, regions[0]);
      model.memory.map_page(root, regions[0], model.memory.new_page());
      model.memory.map_page(root, regions[0] + 40'h1000, model.memory.new_page());
      widen_outstanding();
      ahb.write(REG_INV_CMD, 32'hA6);
      for (int port = 0; port < PORTS; port++)
        send(port, 8'hA6, line_va(regions[0], port + 1, port % 4));
      wait_invalidation();
      close_window();
      wait_idle();
      for (int index = 0; index < 8; index++)
        lines.push_back(line_va(regions[0], 16 + index, index % 4));
      warm(8'hA6, lines);
      $display("review R7, S2: 2 invalidations under traffic, walks started during an invalidation");
    endtask

    // R8, R10: allocation rule, idle and loaded latency
    task automatic review_allocation(bit [26:0] root);
      bit [39:0] region;
      bit [39:0] lines [$];
      int        largest;

      region = fresh_region();
      map_region(root, region);
      for (int bank = 0; bank < BANKS; bank++)
        lines.push_back(line_va(region, 4 * bank + 1, bank));
      set_traffic(8, 0);
      warm(8'hA6, lines);
      wait_edges(40);
      single_hits(8'hA6, lines, largest);
      accept_conflict(8'hA6, lines);
      keep_finished = 1'b0;
      finished_fetches.delete();

      lines.delete();
      for (int line = 0; line < 128; line++)
        lines.push_back(region + {27'd0, 7'(line), 6'd0});
      warm(8'hA6, lines);
      latency_sum = 0;
      latency_count = 0;
      for (int port = 0; port < PORTS; port++) begin
        stream_region[port].asid = 8'hA6;
        stream_region[port].region = region;
        stream_pc[port] = line_va(region, 4 * (port % 4) + 1, port % 4);
      end
      streaming = 1'b1;
      wait_edges(200);
      streaming = 1'b0;
      wait_idle();
      $display("review R8, R10: 32 idle hits of %0d cycles, accept conflict as predicted; mean under load %.2f cycles, which has no limit",
               largest, real'(latency_sum) / real'(latency_count));
    endtask

    // S1: five lines of one set
    task automatic review_five_lines(bit [26:0] root);
      bit [39:0] region;
      bit [39:0] lines [$];
      set_traffic(8, 0);
      set_l2(100, 0, 10, 10, 5, 5);
      for (int index = 0; index < 5; index++) begin
        region = fresh_region();
        map_region(root, region);
        lines.push_back(line_va(region, 11, 1));
        send(index, 8'hA6, line_va(region, 12, 1));
      end
      wait_idle();
      clear_read_counts();
      l2_in_order = 1'b1;
      @(posedge vif.gpu_clk);
      foreach (lines[i]) begin
        send(i, 8'hA6, lines[i]);
        send(i + 3, 8'hA6, lines[i] + 40'h30);
      end
      wait_idle();
      l2_in_order = 1'b0;
      foreach (lines[i]) begin
        protocol_checks++;
        if (reads_of_line(8'hA6, lines[i]) != 1)
          fail($sformatf("line %0d of five in one set read %0d times", i, reads_of_line(8'hA6, lines[i])));
      end
      $display("review S1: five lines of one set filled back to back");
    endtask

    // S3: invalidation with a full queue
    task automatic review_queue_space(bit [26:0] root);
      bit [39:0] region;
      region = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b1);
      broken_view = model.copy();
      set_traffic(8, 0);
      set_l2(100, 0, 5, 10, 5, 10);
      for (int index = 0; index < 34; index++)
        send(index % PORTS, 8'hA6, line_va(region, index % 16, index / 16));
      wait_queue_count(32);
      wait_edges(100);
      invalidate(8'hA6);
      service_enabled = 1'b1;
      wait_idle();
      stop_service();
      write_irq_status(2'b01);
      $display("review S3: invalidation with two faulted misses waiting for queue space");
    endtask

    // S4: replay into a full bank
    task automatic review_replay_entries_held(bit [26:0] root);
      bit [39:0] broken;
      bit [39:0] walk_region;
      int        handled;
      broken = broken_region(8'hA6, root, CAUSE_NOT_VALID, 3, 1'b0);
      broken_view = model.copy();
      set_traffic(8, 0);
      set_l2(100, 0, 5, 10, 5, 10);
      send(0, 8'hA6, line_va(broken, 5, 2));
      wait_queue_count(1);
      walk_region = fresh_region();
      map_region(root, walk_region);
      l2_hold_walks = 1'b1;
      for (int port = 0; port < PORTS; port++)
        for (int count = 0; count < 3; count++)
          send(port, 8'hA6, line_va(walk_region, 3 * port + count, 2));
      wait_edges(100);
      check_freed = 1'b1;
      service_queue(handled);
      check_freed = 1'b0;
      wait_edges(60);
      l2_hold_walks = 1'b0;
      wait_idle();
      write_irq_status(2'b01);
      $display("review S4: replay into a bank with every line entry held");
    endtask

    // R5, R6: stale tags and beats
    task automatic review_reset(bit [26:0] root);
      bit [26:0] later_root;
      bit [39:0] region;
      bit [39:0] lines [$];
      region_t   target;
      longint    stale_before;

      region = fresh_region();
      map_region(root, region);
      for (int index = 0; index < 32; index++)
        lines.push_back(line_va(region, index, index % 4));
      set_traffic(8, 0);
      set_l2(80, 10, 5, 30, 5, 30);
      warm(8'hA6, lines);
      traffic_pool.delete();
      target.asid = 8'hA6;
      target.region = region;
      traffic_pool.push_back(target);
      target.region = fresh_region();
      map_region(root, target.region);
      traffic_pool.push_back(target);
      set_l2(70, 20, 30, 100, 20, 60);
      set_traffic(6, 20);
      traffic_on = 1'b1;
      wait_edges(150);
      l2_hold_lines = 1'b1;
      wait_edges(50);
      traffic_on = 1'b0;
      stale_before = stale_beats;
      later_root = model.memory.new_root();
      map_region(later_root, region);
      map_region(later_root, target.region);
      reset_with_first_fetches(7, later_root, lines, 1'b0, 24);
      if (stale_beats == stale_before)
        fail("no beat of a read from before the reset reached the drain");
      $display("review R5, R6: reset in mid-traffic, %0d stale beats discarded, cached lines fetched from the first ready cycle",
               stale_beats - stale_before);
    endtask

    // A second miss of a line reaches its line entry in the cycle in which the entry's walk faults and frees
    // it. The offset of the second miss is swept over the parking cycle.
    task automatic review_merge_at_park(bit [7:0] asid, bit [26:0] root, int first_offset, int last_offset);
      bit [39:0] base;
      bit [39:0] pages [$];
      bit [39:0] line;

      set_traffic(8, 0);
      set_l2(100, 0, 3, 3, 3, 3);
      base = fresh_region();
      for (int page = 0; page <= last_offset - first_offset + 1; page++) begin
        pages.push_back({base[39:21], 9'(page), 12'h000});
        model.memory.map_page(root, pages[page], model.memory.new_page());
        if (page > 0) begin
          model.memory.set_entry_bit(root, pages[page], 3, 0, 1'b0);
          add_repair(REPAIR_VALID, asid, root, pages[page], 3);
        end
      end
      refresh_resolved();
      broken_view = model.copy();

      // the first page leaves the upper levels in the walk cache
      send(0, asid, pages[0]);
      wait_idle();
      $display("review: second miss of a faulting line of bank 0, %0d to %0d cycles after the first", first_offset, last_offset);
      service_enabled = 1'b1;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        line = pages[offset - first_offset + 1] + {28'd0, 4'(offset), 2'd0, 6'd0};
        send(2, asid, line);
        wait_edges(offset);
        send(5, asid, line + 40'h10);
        wait_edges(100);
      end
      wait_idle();
      stop_service();
      write_irq_status(2'b01);
      $display("review: both misses of each faulting line answered after the replay");
    endtask

    task automatic run_review();
      bit [26:0] root;
      setup_asid(7, 8'hA6, root);
      ahb.write(REG_IRQ_ENABLE, 32'h1);
      review_replay_collision(root);
      review_victim(root);
      review_back_to_back(root);
      review_bank_full(root, 0, 7, 1'b1);
      review_bank_full(root, 3, 3, 1'b0);
      review_invalidation(root);
      review_allocation(root);
      review_five_lines(root);
      review_queue_space(root);
      review_replay_entries_held(root);
      review_reset(root);

      // the reset leaves slot 7 on another root
      setup_asid(8, 8'h6C, root);
      review_merge_at_park(8'h6C, root, 10, 30);
    endtask

    // invalidation-done interrupt
    // With the sweeps done and no other fill of the ASID in flight, INV_BUSY falls 18 edges after the last beat of
    // the held stale fill (its replay, the freed entry and the registered busy flags). The collision checks
    // count on that latency, and on the other ASID only hitting meanwhile.
    int        end_after_beat = 18;
    bit [7:0]  irq_asid = 8'h3A;
    int        irq_slot = 2;
    bit [26:0] irq_root;
    bit [39:0] irq_region;
    int        exact_hits = 0;
    bit [26:0] traffic_root;
    // the walk-cache sweep of an invalidation takes about 390 cycles
    int        sweep_edges = 420;

    task automatic check_id();
      bit [31:0] data;
      ahb.read(REG_ID, data);
      register_checks++;
      if (data[31:16] !== ID_BLOCK || data[15:8] !== ID_MAJOR || data[7:4] !== ID_REVISION || data[3:0] !== 4'd0)
        fail($sformatf("ID read %08h, expected block %04h, major %02h, revision %0d", data, ID_BLOCK, ID_MAJOR, ID_REVISION));
    endtask

    // the write's address phase, fab_req at the next fab_clk edge, two flops into gpu_clk, then the update edge
    task automatic write_arrival(bit [11:0] address, output longint update_edge);
      do
        @(posedge vif.fab_clk);
      while (!(vif.ahb_hsel === 1'b1 && vif.ahb_htrans[1] === 1'b1 && vif.ahb_hwrite === 1'b1 &&
               vif.ahb_haddr === address && vif.ahb_hreadyout === 1'b1));
      @(posedge vif.fab_clk);
      repeat (3)
        @(posedge vif.gpu_clk);
      #0.001;
      update_edge = gpu_edge;
    endtask

    task automatic irq_within(bit expected, int cycles, string what);
      repeat (cycles)
        @(posedge vif.fab_clk);
      #0.001;
      register_checks++;
      if (vif.ahb_irq !== expected)
        fail($sformatf("ahb_irq not %0b within %0d fab_clk cycles %s", expected, cycles, what));
    endtask

    task automatic write_timed(bit [11:0] address, bit [31:0] value, output longint update_edge, input int irq_after = -1);
      longint arrival;
      fork
        ahb.write(address, value);
        begin
          write_arrival(address, arrival);
          if (irq_after >= 0)
            irq_within(irq_after[0], 6, $sformatf("of a write of %08h to %03h", value, address));
        end
      join
      update_edge = arrival;
    endtask

    // a miss of the ASID whose line read the L2 holds back, so that its next invalidation lasts until the line is let go
    task automatic hold_fill(bit [39:0] va, int port);
      bit [33:0] line;
      int        read_count;
      int        waited;
      line = physical_line(irq_asid, va);
      l2_target_line = line;
      l2_hold_target = 1'b1;
      read_count = line_reads.exists(line) ? line_reads[line] : 0;
      send(port, irq_asid, va);
      waited = 0;
      while ((line_reads.exists(line) ? line_reads[line] : 0) == read_count) begin
        @(negedge vif.gpu_clk);
        waited++;
        if (waited > 600) begin
          fail($sformatf("line %010h of ASID %02h not read from the L2", va, irq_asid));
          return;
        end
      end
    endtask

    // let the held line go and return the edge at which the invalidation that waited for it ends
    task automatic release_fill(output longint end_edge);
      longint last_edge;
      int     waited;
      last_edge = l2_target_last_edge;
      @(posedge vif.gpu_clk);
      #0.1;
      l2_hold_target = 1'b0;
      waited = 0;
      while (l2_target_last_edge == last_edge && waited < 400) begin
        @(negedge vif.gpu_clk);
        waited++;
      end
      end_edge = l2_target_last_edge + end_after_beat;
    endtask

    // 0: INV_CMD, 1: CONTEXT_ASID, 2: CONTEXT_ROOT, none of which changes the mapping
    task automatic start_invalidation(int kind);
      case (kind)
        0: ahb.write(REG_INV_CMD, {24'd0, irq_asid});
        1: ahb.write(REG_CONTEXT_ASID + 12'(8 * irq_slot), {1'b1, 23'd0, irq_asid});
        default: ahb.write(REG_CONTEXT_ROOT + 12'(8 * irq_slot), {5'd0, irq_root});
      endcase
    endtask

    function automatic string start_name(int kind);
      case (kind)
        0: return "INV_CMD";
        1: return "CONTEXT_ASID";
        default: return "CONTEXT_ROOT";
      endcase
    endfunction

    function automatic bit [39:0] held_line(int index);
      return line_va(irq_region, index % 32, index % 4);
    endfunction

    // One attempt of a clear of INV_DONE against the end of an invalidation that a held fill keeps running. The
    // clear is issued at a fixed fab_clk edge and the fill is let go offset gpu_clk edges later, so that over the
    // sweep the end moves past the clear one cycle at a time. The bench sees neither edge inside, so it takes the
    // clear's update edge from its own address phase and the end from the held line's last beat. Up to and
    // including the update edge of the end's own set the bit must read set afterwards, and from the edge after
    // it clear.
    task automatic collision_attempt(int kind, int offset, int index);
      bit [31:0] data;
      longint    update_edge;
      longint    end_edge;
      bit        irq_seen;
      int        margin;

      hold_fill(held_line(index), index % PORTS);
      start_invalidation(kind);
      wait_edges(sweep_edges);
      @(negedge vif.fab_clk);
      fork
        begin
          repeat (8)
            @(negedge vif.fab_clk);
          ahb.write(REG_IRQ_STATUS, 32'h4);
        end
        write_arrival(REG_IRQ_STATUS, update_edge);
        begin
          repeat (offset)
            @(negedge vif.gpu_clk);
          release_fill(end_edge);
          while (gpu_edge < end_edge + 1)
            @(posedge vif.gpu_clk);
          repeat (6)
            @(posedge vif.fab_clk);
          #0.001;
          irq_seen = vif.ahb_irq;
        end
      join
      wait_invalidation();
      ahb.read(REG_IRQ_STATUS, data);
      register_checks++;
      margin = int'(update_edge - (end_edge + 1));
      if (margin == 0)
        exact_hits++;
      if (trace)
        $display("collision: %s, clear applied at edge %0d, end at edge %0d, INV_DONE %0b", start_name(kind),
                 update_edge, end_edge, data[IRQ_INV_DONE]);
      if (margin <= 0 && !data[IRQ_INV_DONE])
        fail($sformatf("INV_DONE lost: clear applied at edge %0d, invalidation by %s ended at edge %0d",
                       update_edge, start_name(kind), end_edge));
      else if (margin > 0 && data[IRQ_INV_DONE])
        fail($sformatf("INV_DONE kept: clear applied at edge %0d, after the end at edge %0d", update_edge, end_edge));
      if (margin <= 0 && irq_seen !== 1'b1)
        fail($sformatf("ahb_irq not high within 6 fab_clk cycles of INV_DONE set after the end at edge %0d", end_edge));
    endtask

    // a clear while the next invalidation runs removes the earlier ends only
    task automatic clear_while_running(int kind, int index);
      longint update_edge;
      longint end_edge;

      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS before a clear while an invalidation runs");
      hold_fill(held_line(index), index % PORTS);
      start_invalidation(kind);
      write_timed(REG_IRQ_STATUS, 32'h4, update_edge, 0);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after one clear of earlier ends, while an invalidation runs");
      ahb.check(REG_STATUS, 32'h1, 32'h1, "STATUS.INV_BUSY after a clear of INV_DONE");
      wait_edges(sweep_edges);
      ahb.check(REG_STATUS, 32'h1, 32'h1, "STATUS.INV_BUSY with a stale fill held");
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS before the end");
      fork
        release_fill(end_edge);
        begin
          wait (gpu_edge >= end_edge + 1 && end_edge != 0);
          irq_within(1'b1, 6, "of the end of the invalidation that ran through the clear");
        end
      join
      wait_invalidation();
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS after the end of the invalidation that ran through the clear");
    endtask

    // the second write waits for the first end, and the bit holds through both
    task automatic back_to_back(int index);
      longint end_edge;
      longint second_done;
      bit     watching;
      bit     dropped;

      hold_fill(held_line(index), index % PORTS);
      watching = 1'b0;
      dropped = 1'b0;
      fork
        begin
          start_invalidation(0);
          start_invalidation(2);
          second_done = gpu_edge;
        end
        begin
          wait_edges(sweep_edges);
          release_fill(end_edge);
          while (gpu_edge < end_edge + 1)
            @(posedge vif.gpu_clk);
          irq_within(1'b1, 6, "of the first of two ends");
          watching = 1'b1;
        end
      join
      fork
        while (watching) begin
          @(negedge vif.fab_clk);
          if (watching && vif.ahb_irq !== 1'b1)
            dropped = 1'b1;
        end
        begin
          register_checks++;
          if (second_done <= end_edge)
            fail($sformatf("second invalidation write completed at edge %0d, before the first ended at edge %0d", second_done, end_edge));
          ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS between two invalidations");
          wait_invalidation();
          ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS after two invalidations");
          watching = 1'b0;
        end
      join
      if (dropped)
        fail("ahb_irq fell between two invalidation ends");
    endtask

    // parked fault and L2 error beside INV_DONE
    task automatic other_sources(bit [39:0] region);
      bit [39:0] broken;
      bit [39:0] error_line;
      longint    update_edge;
      int        handled;

      traffic_on = 1'b0;
      wait_idle();
      ahb.write(REG_IRQ_ENABLE, 32'h3);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS with only INV_DONE set");
      irq_within(1'b0, 6, "with only INV_DONE set and its enable clear");

      broken = fresh_region();
      model.abort_page[{8'h0F, broken[39:12]}] = 1'b1;
      broken_view = model.copy();
      send(6, 8'h0F, line_va(broken, 3, 1));
      wait_queue_count(1);
      check_irq(1'b1, "with a fault parked");
      error_line = line_va(region, 20, 2);
      model.memory.line_error[physical_line(irq_asid, error_line)] = 1'b1;
      send(5, irq_asid, error_line);
      wait_outstanding(1);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h7, "IRQ_STATUS with all three sources set");

      // bit 0 holds while the queue holds the fault
      write_timed(REG_IRQ_STATUS, 32'h1, update_edge, 1);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h7, "IRQ_STATUS after a clear of bit 0 with the fault queued");
      write_timed(REG_IRQ_STATUS, 32'h4, update_edge, 1);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h3, "IRQ_STATUS after a clear of bit 2");
      ahb.check(REG_STATUS, 32'h8, 32'h8, "STATUS.L2_ERROR after a clear of INV_DONE");
      write_timed(REG_IRQ_ENABLE, 32'h4, update_edge, 0);
      write_timed(REG_IRQ_STATUS, 32'h2, update_edge, 0);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after a clear of bit 1");
      ahb.check(REG_STATUS, 32'h8, 32'h0, "STATUS.L2_ERROR after its clear");

      check_freed = 1'b1;
      service_queue(handled);
      check_freed = 1'b0;
      wait_outstanding(0);
      model.memory.line_error.delete();
      write_irq_status(3'b001);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after the abort");
    endtask

    task automatic irq_setup(output region_t target);
      bit [39:0] lines [$];

      setup_asid(irq_slot, irq_asid, irq_root);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS after the context writes");
      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after the context writes");
      check_irq(1'b0, "with INV_DONE set and its enable clear");
      setup_asid(3, 8'hC5, traffic_root);
      irq_region = fresh_region();
      map_region(irq_root, irq_region);
      target.asid = 8'hC5;
      target.region = fresh_region();
      map_region(traffic_root, target.region);
      for (int line = 0; line < 128; line++)
        lines.push_back(target.region + {27'd0, 7'(line), 6'd0});
      set_traffic(8, 0);
      set_l2(100, 0, 5, 8, 5, 8);
      warm(8'hC5, lines);

      // The other ASID only hits, so no fill but the held one moves the end.
      traffic_pool.delete();
      traffic_pool.push_back(target);
      set_traffic(2, 60);
      traffic_on = 1'b1;
    endtask

    // An invalidation clears the walk-cache words of its own ASID only. A page next to one just walked by the
    // other ASID is then translated from the cached second-level word, with one table read at level 3.
    task automatic walk_cache_kept(region_t target);
      bit [39:0] page;
      bit [35:0] block [3];
      int        reads [3];

      page = {target.region[39:21], ~target.region[20], 20'd0};
      model.memory.map_page(traffic_root, page, model.memory.new_page());
      model.memory.map_page(traffic_root, page + 40'h1000, model.memory.new_page());
      send(4, target.asid, page);
      wait_idle();

      traffic_on = 1'b1;
      invalidate(irq_asid);
      traffic_on = 1'b0;
      wait_idle();

      for (int level = 1; level <= 3; level++) begin
        block[level - 1] = model.memory.entry_block(traffic_root, page + 40'h1000, level);
        reads[level - 1] = table_reads.exists(block[level - 1]) ? table_reads[block[level - 1]] : 0;
      end
      send(5, target.asid, page + 40'h1040);
      wait_idle();
      for (int level = 1; level <= 3; level++) begin
        int count;
        count = (table_reads.exists(block[level - 1]) ? table_reads[block[level - 1]] : 0) - reads[level - 1];
        protocol_checks++;
        if (count != (level == 3))
          fail($sformatf("walk of ASID %02h after an invalidation of ASID %02h: level %0d entry read %0d times, expected %0d",
                         target.asid, irq_asid, level, count, level == 3));
      end
    endtask

    // Four lines fill one set of bank 1 and a fifth waits for a way. Three of the four are translated and wait
    // on line reads that the L2 holds back, and the fourth has four fetches waiting on its fill. Its way is
    // locked until the last of them is answered, and the waiting line takes it once the entry frees, through a
    // retry. The lines are missed in turn, so that the filled line takes the line entry that comes at its place
    // among the shared entries.
    task automatic way_release(int place, int set, output longint gap);
      bit [39:0] regions [5];
      bit [39:0] lines [5];
      longint    last_answer;
      longint    retry_answer;

      for (int index = 0; index < 5; index++) begin
        regions[index] = fresh_region();
        map_region(traffic_root, regions[index]);
        lines[index] = line_va(regions[index], set, 1);
      end
      set_traffic(8, 0);
      set_l2(100, 0, 40, 40, 5, 5);
      for (int index = 0; index < 5; index++)
        send(index, 8'hC5, line_va(regions[index], set ^ 1, 2));
      wait_idle();

      keep_finished = 1'b1;
      finished_fetches.delete();
      l2_held_lines.delete();
      for (int index = 0; index < 3; index++)
        l2_held_lines[physical_line(8'hC5, lines[index])] = 1'b1;
      for (int index = 0, held = 0; index < 4; index++) begin
        if (index == place) begin
          for (int port = 0; port < 4; port++)
            send(port, 8'hC5, lines[3] + 40'(16 * port), 1);
        end else begin
          send(4 + held, 8'hC5, lines[held], 2);
          held++;
        end
        wait_edges(4);
      end
      send(7, 8'hC5, lines[4], 3);
      wait_outstanding(3);

      last_answer = 0;
      retry_answer = 0;
      foreach (finished_fetches[i])
        if (finished_fetches[i].tag == 1 && finished_fetches[i].response_edge > last_answer)
          last_answer = finished_fetches[i].response_edge;
        else if (finished_fetches[i].tag == 3)
          retry_answer = finished_fetches[i].response_edge;
      protocol_checks++;
      if (finished_with_tag(1) != 4 || finished_with_tag(2) != 0)
        fail($sformatf("way release: %0d of 4 fetches of the filled line and %0d of 3 held lines answered",
                       finished_with_tag(1), finished_with_tag(2)));
      gap = retry_answer - last_answer;
      l2_held_lines.delete();
      wait_idle();
      keep_finished = 1'b0;
    endtask

    task automatic run_inv_irq();
      region_t target;
      longint  update_edge;
      longint  gaps [4];

      check_id();
      irq_setup(target);

      // enable with INV_DONE already set
      write_timed(REG_IRQ_ENABLE, 32'h4, update_edge, 1);

      // clear against end
      // the first round lands each clear in the cycle of the end, the second one cycle to either side
      for (int attempt = 0; attempt < 6; attempt++)
        collision_attempt(attempt % 3, (attempt < 3) ? 2 : 1 + 2 * (attempt % 2), attempt);
      $display("inv_irq: %0d of 6 clears applied in the cycle of the end", exact_hits);
      if (exact_hits == 0)
        fail("no clear applied in the cycle of the end");

      back_to_back(6);
      clear_while_running(0, 7);
      other_sources(irq_region);
      walk_cache_kept(target);

      // Every line entry frees one cycle after its count reaches zero, so the waiting line follows the last
      // answer by the same number of cycles whichever entry the filled line took.
      for (int place = 0; place < 4; place++) begin
        way_release(place, 9 + place, gaps[place]);
        protocol_checks++;
        if (gaps[place] <= 0 || gaps[place] != gaps[0])
          fail($sformatf("way release: waiting line answered %0d cycles after the way's last fetch with the filled line at place %0d, %0d at place 0",
                         gaps[place], place, gaps[0]));
      end
      $display("inv_irq: a line waiting for a way answered %0d cycles after the last fetch of the way's line, at each place", gaps[0]);
    endtask

    // resets during an invalidation
    task automatic run_inv_irq_reset();
      bit [39:0] broken;
      region_t   target;
      longint    end_edge;
      bit        error [$];
      bit [31:0] data [$];
      int        first;
      int        handled;

      setup_asid(irq_slot, irq_asid, irq_root);
      irq_region = fresh_region();
      map_region(irq_root, irq_region);
      target.asid = irq_asid;
      target.region = fresh_region();
      map_region(irq_root, target.region);
      traffic_pool.delete();
      traffic_pool.push_back(target);
      set_l2(80, 10, 5, 30, 5, 30);
      set_traffic(4, 30);
      traffic_on = 1'b1;

      // A parked fault keeps ahb_irq high up to the fabric reset.
      ahb.write(REG_IRQ_ENABLE, 32'h5);
      broken = fresh_region();
      model.abort_page[{8'h0F, broken[39:12]}] = 1'b1;
      broken_view = model.copy();
      send(6, 8'h0F, line_va(broken, 3, 1));
      wait_queue_count(1);
      write_irq_status(3'b100);
      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS with a fault parked");
      check_irq(1'b1, "with a fault parked");

      // fabric reset, the invalidation ending inside it
      hold_fill(held_line(0), 0);
      start_invalidation(2);
      @(negedge vif.fab_clk);
      #(fab_period * $urandom_range(5, 45) / 100.0);
      vif.fab_rst_n = 1'b0;
      irq_within(1'b0, 4, "of the fabric reset");

      // Every fetch of the ASID is answered, stale fills included, so the invalidation has ended before the release.
      traffic_on = 1'b0;
      wait_edges(sweep_edges);
      release_fill(end_edge);
      wait_outstanding(1);
      wait_edges(40);
      @(posedge vif.fab_clk);
      #0.3;
      vif.fab_rst_n = 1'b1;
      fork
        ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h5, "IRQ_STATUS read in the first cycle after the fabric reset");
        begin
          repeat (8)
            @(posedge vif.fab_clk);
          for (int cycle = 8; cycle < 14; cycle++) begin
            #0.001;
            register_checks++;
            if (vif.ahb_irq !== 1'b1)
              fail($sformatf("ahb_irq low in fab_clk cycle %0d after the fabric reset, with INV_DONE set and enabled", cycle));
            @(posedge vif.fab_clk);
          end
        end
      join
      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'h5, "IRQ_ENABLE after the fabric reset");
      ahb.check(REG_STATUS, 32'h1, 32'h0, "STATUS.INV_BUSY after the fabric reset");

      // gpu_clk reset, the invalidation abandoned
      traffic_on = 1'b1;
      check_freed = 1'b1;
      service_queue(handled);
      check_freed = 1'b0;
      write_irq_status(3'b001);
      ahb.write(REG_IRQ_ENABLE, 32'h4);
      check_irq(1'b1, "with INV_DONE set before the gpu_clk reset");
      hold_fill(held_line(1), 1);
      start_invalidation(0);
      wait_edges(40);
      assert_gpu_reset(1'b0);
      traffic_on = 1'b0;
      l2_hold_target = 1'b0;
      wait_edges(16);

      // back-to-back reads across the release, so that the first OKAY is the first transfer served
      fork
        ahb.read_back_to_back(REG_IRQ_STATUS, 16, error, data);
        begin
          repeat (12)
            @(negedge vif.fab_clk);
          vif.gpu_rst_n = 1'b1;
        end
      join
      first = -1;
      foreach (error[i])
        if (!error[i] && first < 0)
          first = i;
      register_checks++;
      if (first <= 0)
        fail($sformatf("no read of IRQ_STATUS answered ERROR then OKAY across the gpu_clk reset (first OKAY %0d)", first));
      else if (data[first] !== 32'd0)
        fail($sformatf("first IRQ_STATUS read served after the gpu_clk reset returned %08h", data[first]));
      for (int i = first + 1; i < error.size(); i++)
        if (!error[i] && data[i][IRQ_INV_DONE])
          fail($sformatf("INV_DONE set in read %0d after the gpu_clk reset, with no invalidation since", i));
      if (vif.ahb_irq !== 1'b0)
        fail("ahb_irq high after the gpu_clk reset");
      ahb.errors_allowed = 1'b0;
      wait_ready();
      ahb.check(REG_IRQ_STATUS, 32'h4, 32'h0, "INV_DONE after the initialization");
      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after the gpu_clk reset");
      invalidate(irq_asid);
      ahb.check(REG_IRQ_STATUS, 32'h4, 32'h4, "INV_DONE after the first invalidation that follows the gpu_clk reset");
      service_enabled = 1'b1;
      wait_idle();
      stop_service();
    endtask


    task automatic run(string name);
      $display("run %s, gpu_clk %.3f ns, fab_clk %.3f ns", name, gpu_period, fab_period);
      power_on_reset();
      check_reset_registers(1'b0, (name == "latency") ? 1 : 5);
      if (name == "latency" || name == "reset_fab")
        check_register_access();

      case (name)
        "workload":   run_workload();
        "latency":    run_latency();
        "misses":     run_misses();
        "walks":      run_walks();
        "faults":     run_faults();
        "invalidate": run_invalidate();
        "l2_error":   run_l2_error();
        "reset_gpu":  run_reset_gpu();
        "reset_fab":  run_reset_fab();
        "review":     run_review();
        "inv_irq":    run_inv_irq();
        "inv_irq_reset": run_inv_irq_reset();
        default:      fail($sformatf("unknown run %s", name));
      endcase

      streaming = 1'b0;
      traffic_on = 1'b0;
      wait_idle();
      stop_service();
      wait_edges(20);
    endtask
  endclass
endpackage
