--- a/tb/icache_ref_pkg.sv
+++ b/tb/icache_ref_pkg.sv
@@ -15,7 +15,15 @@
   localparam bit [11:0] REG_QUEUE_ADDR   = 12'h400;
   localparam bit [11:0] REG_QUEUE_INFO   = 12'h404;
 
-  localparam bit [31:0] ID_VALUE = 32'h1CAC_0100;
+  localparam bit [31:0] ID_VALUE = 32'h1CAC_0110;
+  localparam bit [15:0] ID_BLOCK = 16'h1CAC;
+  localparam bit [7:0]  ID_MAJOR = 8'h01;
+  localparam bit [3:0]  ID_REVISION = 4'd1;
+
+  localparam int IRQ_FAULT_PARKED = 0;
+  localparam int IRQ_L2_ERROR     = 1;
+  localparam int IRQ_INV_DONE     = 2;
+  localparam bit [31:0] IRQ_BITS  = 32'h7;
 
   localparam int STATUS_INV_BUSY      = 0;
   localparam int STATUS_INIT_BUSY     = 1;
@@ -547,6 +555,11 @@
   bit l2_in_order = 1'b0;
   int l2_stale_in_flight = 0;
 
+  // one line read held back by the L2, and the edge of its last beat
+  bit        l2_hold_target = 1'b0;
+  bit [33:0] l2_target_line = 34'd0;
+  longint    l2_target_last_edge = 0;
+
   // L2 read counts
   int line_reads [bit [33:0]];
   int table_reads [bit [35:0]];
--- a/tb/icache_bench_pkg.sv
+++ b/tb/icache_bench_pkg.sv
@@ -363,8 +363,8 @@
     task automatic check_reset_registers(bit during_init = 1'b0, int slot_step = 5);
       ahb.check(REG_STATUS, during_init ? 32'h0000_3F0D : 32'h0000_3F0F, 32'd0, "STATUS after reset");
       ahb.check(REG_QUEUE_VALID, 32'hFFFF_FFFF, 32'd0, "QUEUE_VALID after reset");
-      ahb.check(REG_IRQ_STATUS, 32'h3, 32'd0, "IRQ_STATUS after reset");
-      ahb.check(REG_IRQ_ENABLE, 32'h3, 32'd0, "IRQ_ENABLE after reset");
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'd0, "IRQ_STATUS after reset");
+      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'd0, "IRQ_ENABLE after reset");
       if (vif.ahb_irq !== 1'b0)
         fail("ahb_irq high after reset");
       ahb.check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
@@ -544,8 +544,8 @@
       end
     endtask
 
-    task automatic write_irq_status(bit [1:0] bits);
-      ahb.write(REG_IRQ_STATUS, {30'd0, bits});
+    task automatic write_irq_status(bit [2:0] bits);
+      ahb.write(REG_IRQ_STATUS, {29'd0, bits});
     endtask
 
     // broken pages
@@ -2411,6 +2411,556 @@
       review_reset(root);
     endtask
 
+    // invalidation-done interrupt
+    // With the sweeps done and no other fill of the ASID in flight, INV_BUSY falls 18 edges after the last beat of
+    // the held stale fill (its replay, the freed entry and the registered busy flags). The collision checks
+    // count on that latency, and on the other ASID only hitting meanwhile.
+    int        end_after_beat = 18;
+    bit [7:0]  irq_asid = 8'h3A;
+    int        irq_slot = 2;
+    bit [26:0] irq_root;
+    bit [39:0] irq_region;
+    int        exact_hits = 0;
+    bit [26:0] traffic_root;
+    // the walk-cache sweep of an invalidation takes about 390 cycles
+    int        sweep_edges = 420;
+
+    task automatic check_id();
+      bit [31:0] data;
+      ahb.read(REG_ID, data);
+      register_checks++;
+      if (data[31:16] !== ID_BLOCK || data[15:8] !== ID_MAJOR || data[7:4] !== ID_REVISION || data[3:0] !== 4'd0)
+        fail($sformatf("ID read %08h, expected block %04h, major %02h, revision %0d", data, ID_BLOCK, ID_MAJOR, ID_REVISION));
+    endtask
+
+    // the write's address phase, fab_req at the next fab_clk edge, two flops into gpu_clk, then the update edge
+    task automatic write_arrival(bit [11:0] address, output longint update_edge);
+      do
+        @(posedge vif.fab_clk);
+      while (!(vif.ahb_hsel === 1'b1 && vif.ahb_htrans[1] === 1'b1 && vif.ahb_hwrite === 1'b1 &&
+               vif.ahb_haddr === address && vif.ahb_hreadyout === 1'b1));
+      @(posedge vif.fab_clk);
+      repeat (3)
+        @(posedge vif.gpu_clk);
+      #0.001;
+      update_edge = gpu_edge;
+    endtask
+
+    task automatic irq_within(bit expected, int cycles, string what);
+      repeat (cycles)
+        @(posedge vif.fab_clk);
+      #0.001;
+      register_checks++;
+      if (vif.ahb_irq !== expected)
+        fail($sformatf("ahb_irq not %0b within %0d fab_clk cycles %s", expected, cycles, what));
+    endtask
+
+    task automatic write_timed(bit [11:0] address, bit [31:0] value, output longint update_edge, input int irq_after = -1);
+      longint arrival;
+      fork
+        ahb.write(address, value);
+        begin
+          write_arrival(address, arrival);
+          if (irq_after >= 0)
+            irq_within(irq_after[0], 6, $sformatf("of a write of %08h to %03h", value, address));
+        end
+      join
+      update_edge = arrival;
+    endtask
+
+    // a miss of the ASID whose line read the L2 holds back, so that its next invalidation lasts until the line is let go
+    task automatic hold_fill(bit [39:0] va, int port);
+      bit [33:0] line;
+      int        read_count;
+      int        waited;
+      line = physical_line(irq_asid, va);
+      l2_target_line = line;
+      l2_hold_target = 1'b1;
+      read_count = line_reads.exists(line) ? line_reads[line] : 0;
+      send(port, irq_asid, va);
+      waited = 0;
+      while ((line_reads.exists(line) ? line_reads[line] : 0) == read_count) begin
+        @(negedge vif.gpu_clk);
+        waited++;
+        if (waited > 600) begin
+          fail($sformatf("line %010h of ASID %02h not read from the L2", va, irq_asid));
+          return;
+        end
+      end
+    endtask
+
+    // let the held line go and return the edge at which the invalidation that waited for it ends
+    task automatic release_fill(output longint end_edge);
+      longint last_edge;
+      int     waited;
+      last_edge = l2_target_last_edge;
+      @(posedge vif.gpu_clk);
+      #0.1;
+      l2_hold_target = 1'b0;
+      waited = 0;
+      while (l2_target_last_edge == last_edge && waited < 400) begin
+        @(negedge vif.gpu_clk);
+        waited++;
+      end
+      end_edge = l2_target_last_edge + end_after_beat;
+    endtask
+
+    // 0: INV_CMD, 1: CONTEXT_ASID, 2: CONTEXT_ROOT, none of which changes the mapping
+    task automatic start_invalidation(int kind);
+      case (kind)
+        0: ahb.write(REG_INV_CMD, {24'd0, irq_asid});
+        1: ahb.write(REG_CONTEXT_ASID + 12'(8 * irq_slot), {1'b1, 23'd0, irq_asid});
+        default: ahb.write(REG_CONTEXT_ROOT + 12'(8 * irq_slot), {5'd0, irq_root});
+      endcase
+    endtask
+
+    function automatic string start_name(int kind);
+      case (kind)
+        0: return "INV_CMD";
+        1: return "CONTEXT_ASID";
+        default: return "CONTEXT_ROOT";
+      endcase
+    endfunction
+
+    function automatic bit [39:0] held_line(int index);
+      return line_va(irq_region, index % 32, index % 4);
+    endfunction
+
+    // One attempt of a clear of INV_DONE against the end of an invalidation that a held fill keeps running. The
+    // clear is issued at a fixed fab_clk edge and the fill is let go offset gpu_clk edges later, so that over the
+    // sweep the end moves past the clear one cycle at a time. The bench sees neither edge inside, so it takes the
+    // clear's update edge from its own address phase and the end from the held line's last beat. Up to and
+    // including the update edge of the end's own set the bit must read set afterwards, and from the edge after
+    // it clear.
+    task automatic collision_attempt(int kind, int offset, int index);
+      bit [31:0] data;
+      longint    update_edge;
+      longint    end_edge;
+      bit        irq_seen;
+      int        margin;
+
+      hold_fill(held_line(index), index % PORTS);
+      start_invalidation(kind);
+      wait_edges(sweep_edges);
+      @(negedge vif.fab_clk);
+      fork
+        begin
+          repeat (8)
+            @(negedge vif.fab_clk);
+          ahb.write(REG_IRQ_STATUS, 32'h4);
+        end
+        write_arrival(REG_IRQ_STATUS, update_edge);
+        begin
+          repeat (offset)
+            @(negedge vif.gpu_clk);
+          release_fill(end_edge);
+          while (gpu_edge < end_edge + 1)
+            @(posedge vif.gpu_clk);
+          repeat (6)
+            @(posedge vif.fab_clk);
+          #0.001;
+          irq_seen = vif.ahb_irq;
+        end
+      join
+      wait_invalidation();
+      ahb.read(REG_IRQ_STATUS, data);
+      register_checks++;
+      margin = int'(update_edge - (end_edge + 1));
+      if (margin == 0)
+        exact_hits++;
+      if (trace)
+        $display("collision: %s, clear applied at edge %0d, end at edge %0d, INV_DONE %0b", start_name(kind),
+                 update_edge, end_edge, data[IRQ_INV_DONE]);
+      if (margin <= 0 && !data[IRQ_INV_DONE])
+        fail($sformatf("INV_DONE lost: clear applied at edge %0d, invalidation by %s ended at edge %0d",
+                       update_edge, start_name(kind), end_edge));
+      else if (margin > 0 && data[IRQ_INV_DONE])
+        fail($sformatf("INV_DONE kept: clear applied at edge %0d, after the end at edge %0d", update_edge, end_edge));
+      if (margin <= 0 && irq_seen !== 1'b1)
+        fail($sformatf("ahb_irq not high within 6 fab_clk cycles of INV_DONE set after the end at edge %0d", end_edge));
+    endtask
+
+    // a clear while the next invalidation runs removes the earlier ends only
+    task automatic clear_while_running(int kind, int index);
+      longint update_edge;
+      longint end_edge;
+
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS before a clear while an invalidation runs");
+      hold_fill(held_line(index), index % PORTS);
+      start_invalidation(kind);
+      write_timed(REG_IRQ_STATUS, 32'h4, update_edge, 0);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after one clear of earlier ends, while an invalidation runs");
+      ahb.check(REG_STATUS, 32'h1, 32'h1, "STATUS.INV_BUSY after a clear of INV_DONE");
+      wait_edges(sweep_edges);
+      ahb.check(REG_STATUS, 32'h1, 32'h1, "STATUS.INV_BUSY with a stale fill held");
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS before the end");
+      fork
+        release_fill(end_edge);
+        begin
+          wait (gpu_edge >= end_edge + 1 && end_edge != 0);
+          irq_within(1'b1, 6, "of the end of the invalidation that ran through the clear");
+        end
+      join
+      wait_invalidation();
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS after the end of the invalidation that ran through the clear");
+    endtask
+
+    // the second write waits for the first end, and the bit holds through both
+    task automatic back_to_back(int index);
+      longint end_edge;
+      longint second_done;
+      bit     watching;
+      bit     dropped;
+
+      hold_fill(held_line(index), index % PORTS);
+      watching = 1'b0;
+      dropped = 1'b0;
+      fork
+        begin
+          start_invalidation(0);
+          start_invalidation(2);
+          second_done = gpu_edge;
+        end
+        begin
+          wait_edges(sweep_edges);
+          release_fill(end_edge);
+          while (gpu_edge < end_edge + 1)
+            @(posedge vif.gpu_clk);
+          irq_within(1'b1, 6, "of the first of two ends");
+          watching = 1'b1;
+        end
+      join
+      fork
+        while (watching) begin
+          @(negedge vif.fab_clk);
+          if (watching && vif.ahb_irq !== 1'b1)
+            dropped = 1'b1;
+        end
+        begin
+          register_checks++;
+          if (second_done <= end_edge)
+            fail($sformatf("second invalidation write completed at edge %0d, before the first ended at edge %0d", second_done, end_edge));
+          ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS between two invalidations");
+          wait_invalidation();
+          ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS after two invalidations");
+          watching = 1'b0;
+        end
+      join
+      if (dropped)
+        fail("ahb_irq fell between two invalidation ends");
+    endtask
+
+    // parked fault and L2 error beside INV_DONE
+    task automatic other_sources(bit [39:0] region);
+      bit [39:0] broken;
+      bit [39:0] error_line;
+      longint    update_edge;
+      int        handled;
+
+      traffic_on = 1'b0;
+      wait_idle();
+      ahb.write(REG_IRQ_ENABLE, 32'h3);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS with only INV_DONE set");
+      irq_within(1'b0, 6, "with only INV_DONE set and its enable clear");
+
+      broken = fresh_region();
+      model.abort_page[{8'h0F, broken[39:12]}] = 1'b1;
+      broken_view = model.copy();
+      send(6, 8'h0F, line_va(broken, 3, 1));
+      wait_queue_count(1);
+      check_irq(1'b1, "with a fault parked");
+      error_line = line_va(region, 20, 2);
+      model.memory.line_error[physical_line(irq_asid, error_line)] = 1'b1;
+      send(5, irq_asid, error_line);
+      wait_outstanding(1);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h7, "IRQ_STATUS with all three sources set");
+
+      write_timed(REG_IRQ_STATUS, 32'h1, update_edge, 1);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h6, "IRQ_STATUS after a clear of bit 0");
+      write_timed(REG_IRQ_STATUS, 32'h4, update_edge, 1);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h2, "IRQ_STATUS after a clear of bit 2");
+      ahb.check(REG_STATUS, 32'h8, 32'h8, "STATUS.L2_ERROR after a clear of INV_DONE");
+      write_timed(REG_IRQ_ENABLE, 32'h5, update_edge, 0);
+      write_timed(REG_IRQ_STATUS, 32'h2, update_edge, 0);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after a clear of bit 1");
+      ahb.check(REG_STATUS, 32'h8, 32'h0, "STATUS.L2_ERROR after its clear");
+
+      check_freed = 1'b1;
+      service_queue(handled);
+      check_freed = 1'b0;
+      wait_outstanding(0);
+      model.memory.line_error.delete();
+      write_irq_status(3'b001);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after the abort");
+    endtask
+
+    task automatic irq_setup(output region_t target);
+      bit [39:0] lines [$];
+
+      setup_asid(irq_slot, irq_asid, irq_root);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h4, "IRQ_STATUS after the context writes");
+      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after the context writes");
+      check_irq(1'b0, "with INV_DONE set and its enable clear");
+      setup_asid(3, 8'hC5, traffic_root);
+      irq_region = fresh_region();
+      map_region(irq_root, irq_region);
+      target.asid = 8'hC5;
+      target.region = fresh_region();
+      map_region(traffic_root, target.region);
+      for (int line = 0; line < 128; line++)
+        lines.push_back(target.region + {27'd0, 7'(line), 6'd0});
+      set_traffic(8, 0);
+      set_l2(100, 0, 5, 8, 5, 8);
+      warm(8'hC5, lines);
+
+      // The other ASID only hits, so no fill but the held one moves the end.
+      traffic_pool.delete();
+      traffic_pool.push_back(target);
+      set_traffic(2, 60);
+      traffic_on = 1'b1;
+    endtask
+
+    // An invalidation clears the walk-cache words of its own ASID only. A page next to one just walked by the
+    // other ASID is then translated from the cached second-level word, with one table read at level 3.
+    task automatic walk_cache_kept(region_t target);
+      bit [39:0] page;
+      bit [35:0] block [3];
+      int        reads [3];
+
+      page = {target.region[39:21], ~target.region[20], 20'd0};
+      model.memory.map_page(traffic_root, page, model.memory.new_page());
+      model.memory.map_page(traffic_root, page + 40'h1000, model.memory.new_page());
+      send(4, target.asid, page);
+      wait_idle();
+
+      traffic_on = 1'b1;
+      invalidate(irq_asid);
+      traffic_on = 1'b0;
+      wait_idle();
+
+      for (int level = 1; level <= 3; level++) begin
+        block[level - 1] = model.memory.entry_block(traffic_root, page + 40'h1000, level);
+        reads[level - 1] = table_reads.exists(block[level - 1]) ? table_reads[block[level - 1]] : 0;
+      end
+      send(5, target.asid, page + 40'h1040);
+      wait_idle();
+      for (int level = 1; level <= 3; level++) begin
+        int count;
+        count = (table_reads.exists(block[level - 1]) ? table_reads[block[level - 1]] : 0) - reads[level - 1];
+        protocol_checks++;
+        if (count != (level == 3))
+          fail($sformatf("walk of ASID %02h after an invalidation of ASID %02h: level %0d entry read %0d times, expected %0d",
+                         target.asid, irq_asid, level, count, level == 3));
+      end
+    endtask
+
+    // Four lines fill one set of bank 1 and a fifth waits for a way. Three of the four wait on walks that the L2
+    // holds back, and the fourth has four fetches waiting on its fill. Its way is reserved until the last of them
+    // is answered, and the waiting line takes it once the entry frees, through a retry. The lines are missed in
+    // turn, so that the filled line takes the line entry that comes at its place among the shared entries.
+    task automatic way_release(int place, int set, output longint gap);
+      bit [39:0] regions [5];
+      bit [39:0] lines [5];
+      longint    last_answer;
+      longint    retry_answer;
+
+      for (int index = 0; index < 5; index++) begin
+        regions[index] = fresh_region();
+        map_region(traffic_root, regions[index]);
+        lines[index] = line_va(regions[index], set, 1);
+      end
+      set_traffic(8, 0);
+      set_l2(100, 0, 40, 40, 5, 5);
+      send(0, 8'hC5, line_va(regions[3], set ^ 1, 2));
+      send(1, 8'hC5, line_va(regions[4], set ^ 1, 2));
+      wait_idle();
+
+      keep_finished = 1'b1;
+      finished_fetches.delete();
+      l2_hold_walks = 1'b1;
+      for (int index = 0, held = 0; index < 4; index++) begin
+        if (index == place) begin
+          for (int port = 0; port < 4; port++)
+            send(port, 8'hC5, lines[3] + 40'(16 * port), 1);
+        end else begin
+          send(4 + held, 8'hC5, lines[held], 2);
+          held++;
+        end
+        wait_edges(4);
+      end
+      send(7, 8'hC5, lines[4], 3);
+      wait_outstanding(3);
+
+      last_answer = 0;
+      retry_answer = 0;
+      foreach (finished_fetches[i])
+        if (finished_fetches[i].tag == 1 && finished_fetches[i].response_edge > last_answer)
+          last_answer = finished_fetches[i].response_edge;
+        else if (finished_fetches[i].tag == 3)
+          retry_answer = finished_fetches[i].response_edge;
+      protocol_checks++;
+      if (finished_with_tag(1) != 4 || finished_with_tag(2) != 0)
+        fail($sformatf("way release: %0d of 4 fetches of the filled line and %0d of 3 held lines answered",
+                       finished_with_tag(1), finished_with_tag(2)));
+      gap = retry_answer - last_answer;
+      l2_hold_walks = 1'b0;
+      wait_idle();
+      keep_finished = 1'b0;
+    endtask
+
+    task automatic run_inv_irq();
+      region_t target;
+      longint  update_edge;
+      longint  gaps [4];
+
+      check_id();
+      irq_setup(target);
+
+      // enable with INV_DONE already set
+      write_timed(REG_IRQ_ENABLE, 32'h4, update_edge, 1);
+
+      // clear against end
+      // the first round lands each clear in the cycle of the end, the second one cycle to either side
+      for (int attempt = 0; attempt < 6; attempt++)
+        collision_attempt(attempt % 3, (attempt < 3) ? 2 : 1 + 2 * (attempt % 2), attempt);
+      $display("inv_irq: %0d of 6 clears applied in the cycle of the end", exact_hits);
+      if (exact_hits == 0)
+        fail("no clear applied in the cycle of the end");
+
+      back_to_back(6);
+      clear_while_running(0, 7);
+      other_sources(irq_region);
+      walk_cache_kept(target);
+
+      // Every line entry frees one cycle after its count reaches zero, so the waiting line follows the last
+      // answer by the same number of cycles whichever entry the filled line took.
+      for (int place = 0; place < 4; place++) begin
+        way_release(place, 9 + place, gaps[place]);
+        protocol_checks++;
+        if (gaps[place] <= 0 || gaps[place] != gaps[0])
+          fail($sformatf("way release: waiting line answered %0d cycles after the way's last fetch with the filled line at place %0d, %0d at place 0",
+                         gaps[place], place, gaps[0]));
+      end
+      $display("inv_irq: a line waiting for a way answered %0d cycles after the last fetch of the way's line, at each place", gaps[0]);
+    endtask
+
+    // resets during an invalidation
+    task automatic run_inv_irq_reset();
+      bit [39:0] broken;
+      region_t   target;
+      longint    end_edge;
+      bit        error [$];
+      bit [31:0] data [$];
+      int        first;
+      int        handled;
+
+      setup_asid(irq_slot, irq_asid, irq_root);
+      irq_region = fresh_region();
+      map_region(irq_root, irq_region);
+      target.asid = irq_asid;
+      target.region = fresh_region();
+      map_region(irq_root, target.region);
+      traffic_pool.delete();
+      traffic_pool.push_back(target);
+      set_l2(80, 10, 5, 30, 5, 30);
+      set_traffic(4, 30);
+      traffic_on = 1'b1;
+
+      // A parked fault keeps ahb_irq high up to the fabric reset.
+      ahb.write(REG_IRQ_ENABLE, 32'h5);
+      broken = fresh_region();
+      model.abort_page[{8'h0F, broken[39:12]}] = 1'b1;
+      broken_view = model.copy();
+      send(6, 8'h0F, line_va(broken, 3, 1));
+      wait_queue_count(1);
+      write_irq_status(3'b100);
+      ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS with a fault parked");
+      check_irq(1'b1, "with a fault parked");
+
+      // fabric reset, the invalidation ending inside it
+      hold_fill(held_line(0), 0);
+      start_invalidation(2);
+      @(negedge vif.fab_clk);
+      #(fab_period * $urandom_range(5, 45) / 100.0);
+      vif.fab_rst_n = 1'b0;
+      irq_within(1'b0, 4, "of the fabric reset");
+
+      // Every fetch of the ASID is answered, stale fills included, so the invalidation has ended before the release.
+      traffic_on = 1'b0;
+      wait_edges(sweep_edges);
+      release_fill(end_edge);
+      wait_outstanding(1);
+      wait_edges(40);
+      @(posedge vif.fab_clk);
+      #0.3;
+      vif.fab_rst_n = 1'b1;
+      fork
+        ahb.check(REG_IRQ_STATUS, IRQ_BITS, 32'h5, "IRQ_STATUS read in the first cycle after the fabric reset");
+        begin
+          repeat (8)
+            @(posedge vif.fab_clk);
+          for (int cycle = 8; cycle < 14; cycle++) begin
+            #0.001;
+            register_checks++;
+            if (vif.ahb_irq !== 1'b1)
+              fail($sformatf("ahb_irq low in fab_clk cycle %0d after the fabric reset, with INV_DONE set and enabled", cycle));
+            @(posedge vif.fab_clk);
+          end
+        end
+      join
+      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'h5, "IRQ_ENABLE after the fabric reset");
+      ahb.check(REG_STATUS, 32'h1, 32'h0, "STATUS.INV_BUSY after the fabric reset");
+
+      // gpu_clk reset, the invalidation abandoned
+      traffic_on = 1'b1;
+      check_freed = 1'b1;
+      service_queue(handled);
+      check_freed = 1'b0;
+      write_irq_status(3'b001);
+      ahb.write(REG_IRQ_ENABLE, 32'h4);
+      check_irq(1'b1, "with INV_DONE set before the gpu_clk reset");
+      hold_fill(held_line(1), 1);
+      start_invalidation(0);
+      wait_edges(40);
+      assert_gpu_reset(1'b0);
+      traffic_on = 1'b0;
+      l2_hold_target = 1'b0;
+      wait_edges(16);
+
+      // back-to-back reads across the release, so that the first OKAY is the first transfer served
+      fork
+        ahb.read_back_to_back(REG_IRQ_STATUS, 16, error, data);
+        begin
+          repeat (12)
+            @(negedge vif.fab_clk);
+          vif.gpu_rst_n = 1'b1;
+        end
+      join
+      first = -1;
+      foreach (error[i])
+        if (!error[i] && first < 0)
+          first = i;
+      register_checks++;
+      if (first <= 0)
+        fail($sformatf("no read of IRQ_STATUS answered ERROR then OKAY across the gpu_clk reset (first OKAY %0d)", first));
+      else if (data[first] !== 32'd0)
+        fail($sformatf("first IRQ_STATUS read served after the gpu_clk reset returned %08h", data[first]));
+      for (int i = first + 1; i < error.size(); i++)
+        if (!error[i] && data[i][IRQ_INV_DONE])
+          fail($sformatf("INV_DONE set in read %0d after the gpu_clk reset, with no invalidation since", i));
+      if (vif.ahb_irq !== 1'b0)
+        fail("ahb_irq high after the gpu_clk reset");
+      ahb.errors_allowed = 1'b0;
+      wait_ready();
+      ahb.check(REG_IRQ_STATUS, 32'h4, 32'h0, "INV_DONE after the initialization");
+      ahb.check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after the gpu_clk reset");
+      invalidate(irq_asid);
+      ahb.check(REG_IRQ_STATUS, 32'h4, 32'h4, "INV_DONE after the first invalidation that follows the gpu_clk reset");
+      service_enabled = 1'b1;
+      wait_idle();
+      stop_service();
+    endtask
+
 
     task automatic run(string name);
       $display("run %s, gpu_clk %.3f ns, fab_clk %.3f ns", name, gpu_period, fab_period);
@@ -2430,6 +2980,8 @@
         "reset_gpu":  run_reset_gpu();
         "reset_fab":  run_reset_fab();
         "review":     run_review();
+        "inv_irq":    run_inv_irq();
+        "inv_irq_reset": run_inv_irq_reset();
         default:      fail($sformatf("unknown run %s", name));
       endcase
 
--- a/tb/l2_model.sv
+++ b/tb/l2_model.sv
@@ -99,6 +99,8 @@
         continue;
       if (!reads[i].stale && !reads[i].line && l2_hold_walks)
         continue;
+      if (!reads[i].stale && reads[i].line && l2_hold_target && reads[i].address[35:2] == l2_target_line)
+        continue;
       due.push_back(reads[i]);
       if (l2_in_order)
         break;
@@ -113,6 +115,8 @@
     l2_beats++;
     if (current.stale)
       stale_beats++;
+    if (current.line && current.beat == 4 && current.address[35:2] == l2_target_line)
+      l2_target_last_edge = gpu_edge;
     if (current.beat == (current.line ? 4 : 1)) begin
       foreach (reads[i])
         if (reads[i] == current) begin
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -401,7 +401,7 @@
     fab_wait(12);
 
     // id and wait states
-    read_word_check(12'h000, 32'h1CAC_0100, "ID");
+    read_word_check(12'h000, 32'h1CAC_0110, "ID");
     if (waits_min < 3)
       fail("register access finished with fewer than three wait states");
 
@@ -414,7 +414,7 @@
 
     // irq enable
     write_word(12'h008, 32'hffff_ffff);
-    read_word_check(12'h008, 32'h3, "IRQ_ENABLE");
+    read_word_check(12'h008, 32'h7, "IRQ_ENABLE");
     write_word(12'h008, 32'h0000_0002);
     read_word_check(12'h008, 32'h2, "IRQ_ENABLE");
     write_word(12'h008, 32'h0);
@@ -443,7 +443,7 @@
       write_word(ignored_writes[i], 32'hffff_ffff);
     foreach (unmapped_reads[i])
       read_word_check(unmapped_reads[i], 32'h0, "unmapped read");
-    read_word_check(12'h000, 32'h1CAC_0100, "ID after write");
+    read_word_check(12'h000, 32'h1CAC_0110, "ID after write");
     read_word_check(12'h004, 32'h0, "STATUS after write");
     fab_wait(4);
     if (inv_log.size() != inv_count || replay_log.size() != 0)
@@ -451,6 +451,9 @@
     check_all_slots("slots after unmapped writes");
 
     // interrupt status, write one to clear
+    // the invalidations above have left INV_DONE set
+    read_word_check(12'h00C, 32'h4, "IRQ_STATUS after the invalidations");
+    write_word(12'h00C, 32'h4);
     gpu_pulse(l2_error);
     gpu_pulse(fault_parked);
     fab_wait(2);
@@ -573,7 +576,7 @@
     if (result.resp || second.resp || second.rdata !== 32'h3)
       fail("back-to-back write and read");
     take_result(result);
-    if (result.resp || result.rdata !== 32'h1CAC_0100)
+    if (result.resp || result.rdata !== 32'h1CAC_0110)
       fail("read after a busy transfer");
     write_word(12'h008, 32'h0);
 
@@ -591,7 +594,7 @@
       fail("back-to-back transfers during gpu reset not answered with error");
     fab_wait(40);
     clear_slot_model();
-    read_word_check(12'h000, 32'h1CAC_0100, "ID after gpu reset");
+    read_word_check(12'h000, 32'h1CAC_0110, "ID after gpu reset");
     read_word_check(12'h008, 32'h0, "IRQ_ENABLE after gpu reset");
     check_all_slots("slots after gpu reset");
 
@@ -612,7 +615,7 @@
       fab_wait(40);
       if (inv_log.size() != 0)
         fail("the transfer answered with error started an invalidation");
-      read_word_check(12'h000, 32'h1CAC_0100, "ID after gpu reset in flight");
+      read_word_check(12'h000, 32'h1CAC_0110, "ID after gpu reset in flight");
     end
 
     // fabric reset in the middle of a crossing, with the next transfer in the first cycle after it
@@ -674,7 +677,8 @@
     @(negedge gpu_clk);
     inv_hold = 1'b0;
     take_result(result);
-    if (result.resp || result.rdata !== 32'h1)
+    // INV_DONE is left set by the invalidations of the context writes above
+    if (result.resp || result.rdata !== 32'h5)
       fail("transfer after the abandoned access");
     expect_inv(8'h5C, "abandoned INV_CMD");
     check_all_slots("slots after the fabric resets");
--- /dev/null
+++ b/tb/icache_checks.sv
@@ -0,0 +1,102 @@
+// Checks start after four cycles of reset, as in the RTL, because a random start state can pulse the reset
+// for up to three cycles before the pin's reset comes through.
+module reset_settled (
+  input  logic clk,
+  input  logic rst,
+  output logic checks_off
+);
+  logic [2:0] reset_cycles;
+
+  initial reset_cycles = '0;
+
+  always @(posedge clk)
+    if (reset_cycles != 3'd4)
+      reset_cycles <= rst === 1'b1 ? reset_cycles + 3'd1 : 3'd0;
+
+  assign checks_off = reset_cycles != 3'd4 || rst !== 1'b0;
+endmodule
+
+// A replay carries the token's port on req_port, which is the port of the target that the bank reads back.
+// The bank takes its own copy, so req_port is never read on a replay.
+module bank_replay_checks (
+  input  logic       gpu_clk,
+  input  logic       bank_rst,
+  input  logic       req_valid,
+  input  logic       req_replay,
+  input  logic [2:0] req_port,
+  input  logic [2:0] replay_port,
+  input  logic [2:0] s0_port
+);
+  logic checks_off;
+
+  reset_settled u_settled (.clk(gpu_clk), .rst(bank_rst), .checks_off(checks_off));
+
+  a_replay_port: assert property (@(posedge gpu_clk) disable iff (checks_off)
+    req_valid && req_replay |-> req_port == replay_port);
+  a_replay_own_port: assert property (@(posedge gpu_clk) disable iff (checks_off)
+    req_valid && req_replay |=> s0_port == $past(replay_port));
+endmodule
+
+// An entry is parked only from XLAT and has its fill event only in FILL or TAG_BUSY, so a target never sees
+// both in one cycle and the order of the two in its update never decides.
+module bank_event_checks #(
+  parameter int ENTRIES = 17
+) (
+  input  logic       gpu_clk,
+  input  logic       bank_rst,
+  input  logic       entry_event_valid,
+  input  logic [4:0] event_entry,
+  input  logic       xlat_valid,
+  input  logic [2:0] xlat_kind,
+  input  logic [4:0] xlat_entry
+);
+  localparam logic [2:0] XLAT_PARKED = 3'd1;
+
+  logic checks_off;
+
+  reset_settled u_settled (.clk(gpu_clk), .rst(bank_rst), .checks_off(checks_off));
+
+  a_event_not_parked: assert property (@(posedge gpu_clk) disable iff (checks_off)
+    entry_event_valid && xlat_valid && xlat_kind == XLAT_PARKED |-> xlat_entry != event_entry);
+endmodule
+
+// The fabric's request is low when the gpu_clk side leaves reset and in the cycle after, so the two cycles
+// in which the request synchronizer still shows its reset value hide no request.
+module handshake_release_checks (
+  input  logic gpu_clk,
+  input  logic rst,
+  input  logic fab_req
+);
+  logic checks_off;
+
+  reset_settled u_settled (.clk(gpu_clk), .rst(rst), .checks_off(checks_off));
+
+  a_no_request_at_release: assert property (@(posedge gpu_clk) disable iff (checks_off)
+    !rst && ($past(rst) || $past(rst, 2)) |-> !fab_req);
+endmodule
+
+bind icache_bank bank_replay_checks u_replay_checks (
+  .gpu_clk    (gpu_clk),
+  .bank_rst   (bank_rst),
+  .req_valid  (req_valid),
+  .req_replay (req_replay),
+  .req_port   (req_port),
+  .replay_port(replay_port),
+  .s0_port    (u_pipeline.s0_port)
+);
+
+bind icache_bank bank_event_checks u_event_checks (
+  .gpu_clk          (gpu_clk),
+  .bank_rst         (bank_rst),
+  .entry_event_valid(entry_event_valid),
+  .event_entry      (s2_entry),
+  .xlat_valid       (xlat_valid),
+  .xlat_kind        (xlat_kind),
+  .xlat_entry       (xlat_entry)
+);
+
+bind cdc_handshake handshake_release_checks u_release_checks (
+  .gpu_clk(gpu_clk),
+  .rst    (rst),
+  .fab_req(fab_req)
+);
