--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -30,7 +30,7 @@
   input  logic         l2_error,
   input  logic         init_busy
 );
-  localparam logic [31:0] ID_VALUE = 32'h1CAC_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1CAC_0110;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -40,8 +40,10 @@
 
   access_state_t state;
 
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic        inv_busy_seen;
+  logic        inv_done;
   logic        queue_info;
   logic        queue_entry_valid;
 
@@ -61,7 +63,7 @@
   logic [31:0] rdata_next;
   logic        rdata_clk;
   logic [15:0] slot_clk;
-  logic [1:0]  irq_clear;
+  logic [2:0]  irq_clear;
 
   // address decode, word addresses
   assign basic_hit = access_addr[9:3] == 7'h00;
@@ -74,7 +76,7 @@
   assign replay_write = access_valid && access_write && basic_hit && access_addr[2:0] == 3'd6;
   assign enable_write = access_valid && access_write && basic_hit && access_addr[2:0] == 3'd2;
   assign queue_read = access_valid && !access_write && queue_hit;
-  assign irq_clear = (access_valid && access_write && basic_hit && access_addr[2:0] == 3'd3) ? access_wdata[1:0] : 2'b00;
+  assign irq_clear = (access_valid && access_write && basic_hit && access_addr[2:0] == 3'd3) ? access_wdata[2:0] : 3'b000;
 
   // context slots
   for (genvar s = 0; s < 16; s++) begin : g_slot
@@ -153,7 +155,7 @@
           end
 
           if (enable_write)
-            irq_enable <= access_wdata[1:0];
+            irq_enable <= access_wdata[2:0];
         end
 
         INV_WAIT: begin
@@ -176,13 +178,18 @@
     end
   end
 
+  // an invalidation ends when busy falls
+  assign inv_done = inv_busy_seen && !inv_busy;
+
   // interrupt status, a new event wins over its clear
   always_ff @(posedge gpu_clk) begin
     if (rst) begin
+      inv_busy_seen <= 1'b0;
       irq_status <= '0;
       irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {l2_error, fault_parked};
+      inv_busy_seen <= inv_busy;
+      irq_status <= (irq_status & ~irq_clear) | {inv_done, l2_error, fault_parked};
       irq <= |(irq_status & irq_enable);
     end
   end
@@ -200,8 +207,8 @@
       case (access_addr[2:0])
         3'd0: read_word = ID_VALUE;
         3'd1: read_word = {18'b0, queue_count, 4'b0, irq_status[1], |rq_valid, init_busy, inv_busy};
-        3'd2: read_word = {30'b0, irq_enable};
-        3'd3: read_word = {30'b0, irq_status};
+        3'd2: read_word = {29'b0, irq_enable};
+        3'd3: read_word = {29'b0, irq_status};
         3'd5: read_word = rq_valid;
         default: read_word = '0;
       endcase
