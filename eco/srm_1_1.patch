diff --git a/rtl/elastic_store.v b/rtl/elastic_store.v
index 2806e7e..70020d2 100644
--- a/rtl/elastic_store.v
+++ b/rtl/elastic_store.v
@@ -4,7 +4,8 @@
 
 module elastic_store #(
   parameter NC         = 12,
-  parameter FILL_LATCH = 1
+  parameter FILL_LATCH = 1,
+  parameter OVERRUN    = 0
 ) (
   input          clk,
   input          rst_n,
@@ -56,6 +57,7 @@ module elastic_store #(
   wire [11:0]  j1_seen_bus;
   wire [119:0] latched_bus;
   wire [47:0]  slot_state_bus;
+  wire [11:0]  over_bus;
 
   function select1;
     input [11:0] bus;
@@ -329,6 +331,26 @@ module elastic_store #(
           assign latched = 10'd0;
         end
 
+        // Overrun mark: a write that finds 512 bytes unread takes the
+        // place of the oldest one. Set between a centring and the next,
+        // when the 10-bit fill is still exact; the centring clears it.
+        if (OVERRUN) begin : g_over
+          reg over;
+
+          always @(posedge clk or negedge rst_n) begin
+            if (!rst_n)
+              over <= 1'b0;
+            else if (centre_n)
+              over <= 1'b0;
+            else if (write_n & (wptr - rptr == 10'd512))
+              over <= 1'b1;
+          end
+
+          assign over_bus[n] = over;
+        end else begin : g_no_over
+          assign over_bus[n] = 1'b0;
+        end
+
         // Fetch request: the read word first, then the word after it
         wire [63:0] slot_data;
         wire [1:0]  state_even = slot_state_bus[4*n +: 2];
@@ -443,6 +465,7 @@ module elastic_store #(
         assign fresh_full_bus[n]        = 1'b0;
         assign j1_seen_bus[n]           = 1'b0;
         assign latched_bus[10*n +: 10]  = 10'd0;
+        assign over_bus[n]              = 1'b0;
       end
     end
   endgenerate
@@ -455,6 +478,7 @@ module elastic_store #(
   // J1 distance: (j - r) while the last J1 is unread, else the next J1
   // is 765 bytes after it, at 765 + (j - r)
 
+  wire       info_over;
   wire [9:0] info_wptr  = select10(wptr_bus, info_cont);
   wire [9:0] info_rptr  = select10(rptr_bus, info_cont);
   wire [9:0] info_j1ptr = select10(j1ptr_bus, info_cont);
@@ -495,13 +519,31 @@ module elastic_store #(
           out_latched <= info_latched;
       end
 
-      assign info_latched_fill = out_latched;
+      assign info_latched_fill = out_latched | {10{info_over}};
     end else begin : g_info_no_latch
       assign info_latched_fill = 10'd0;
     end
   endgenerate
 
-  assign info_fill    = out_fill;
+  // An overrun container reports a fill of 1,023, past every slip limit
+  generate
+    if (OVERRUN) begin : g_info_over
+      reg out_over;
+
+      always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+          out_over <= 1'b0;
+        else
+          out_over <= select1(over_bus, info_cont);
+      end
+
+      assign info_over = out_over;
+    end else begin : g_info_no_over
+      assign info_over = 1'b0;
+    end
+  endgenerate
+
+  assign info_fill    = out_fill | {10{info_over}};
   assign info_ready   = out_ready;
   assign info_j1_dist = out_j1_dist;
 
diff --git a/rtl/ptr_gen.v b/rtl/ptr_gen.v
index 975c2a5..c89615c 100644
--- a/rtl/ptr_gen.v
+++ b/rtl/ptr_gen.v
@@ -623,7 +623,10 @@ module ptr_gen #(
   wire       eng_running = cur_run & cur_carried & ~cur_ais;
   wire       eng_go      = eng_start & ~eng_abort & cur_wait & cur_carried & ~cur_ais;
   wire       eng_free    = (cur_hold == 2'd0);
-  wire       eng_slip    = ~eng_go & eng_running & ~cur_ndf & ((eng_fill < 10'd32) | (eng_fill > 10'd480));
+  // A store that reports 1,023 is overrun, and its container restarts
+  // in the frame after a new data flag too
+  wire       eng_over    = (eng_fill == 10'h3FF);
+  wire       eng_slip    = ~eng_go & eng_running & ((~cur_ndf & ((eng_fill < 10'd32) | (eng_fill > 10'd480))) | eng_over);
   wire       eng_dec     = eng_running & ~eng_slip & eng_free & (eng_fill > 10'd272);
   wire       eng_inc     = eng_running & ~eng_slip & eng_free & (eng_fill < 10'd240);
   wire       eng_plan    = eng_go | (eng_running & ~eng_slip);
diff --git a/rtl/srm_core.v b/rtl/srm_core.v
index 620818d..278e5aa 100644
--- a/rtl/srm_core.v
+++ b/rtl/srm_core.v
@@ -195,7 +195,8 @@ module srm_core #(
 
   elastic_store #(
     .NC         (CONTAINERS),
-    .FILL_LATCH (0)
+    .FILL_LATCH (0),
+    .OVERRUN    (1)
   ) u_tx_store (
     .clk               (core_clk),
     .rst_n             (dp_rst_n),
@@ -449,7 +450,8 @@ module srm_core #(
   wire [95:0]  rx_ram_dout;
 
   elastic_store #(
-    .NC (CONTAINERS)
+    .NC      (CONTAINERS),
+    .OVERRUN (1)
   ) u_rx_store (
     .clk               (core_clk),
     .rst_n             (dp_rst_n),
