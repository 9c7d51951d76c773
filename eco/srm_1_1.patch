diff --git a/design.json b/design.json
index 433bc78..0aed07d 100644
--- a/design.json
+++ b/design.json
@@ -56,6 +56,7 @@
       "tb/drop_bus_mon.sv",
       "tb/modem_model.sv",
       "tb/spi_master.sv",
+      "tb/regress_run.sv",
       "tb/srm_tb.sv"
     ],
     "inc": [],
@@ -70,7 +71,8 @@
       "+test=workload",
       "+test=pointer",
       "+test=radio",
-      "+test=store +ppm=20"
+      "+test=store +ppm=20",
+      "+test=regress"
     ]
   },
   "spec": "doc/interface.rst",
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
diff --git a/tb/bench.mk b/tb/bench.mk
index 7b64f03..c730116 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -13,6 +13,7 @@ BENCH_FILES := \
   tb/drop_bus_mon.sv \
   tb/modem_model.sv \
   tb/spi_master.sv \
+  tb/regress_run.sv \
   tb/srm_tb.sv
 
 KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
@@ -36,7 +37,8 @@ BENCH_RUNS := \
   workload \
   pointer \
   radio \
-  store
+  store \
+  regress
 BENCH_ARGS_store := +ppm=20
 
 BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)
diff --git a/tb/regress_run.sv b/tb/regress_run.sv
new file mode 100644
index 0000000..3294ec8
--- /dev/null
+++ b/tb/regress_run.sv
@@ -0,0 +1,445 @@
+// ----------------------------------------------------------------
+// regress_run.sv  Store overrun and modem pause regression run
+// ----------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module regress_run;
+  import srm_tb_pkg::*;
+
+  // ================================================================
+  // Cases
+  // ================================================================
+
+  // Container 4's received slot is played by the bench's far end, which
+  // keeps it filled with live VC-3 bytes whatever the chip's own add side
+  // does. The last built container stays out of profile 0 until the
+  // entry case.
+  localparam int FAR          = 4;
+  localparam int FAR_LEAD     = 700;
+  localparam int DROP_VALID   = 2;
+  localparam int PAUSE_EDGES  = 3000;
+  localparam int STOP_BYTE    = 3 * ROW_BYTES + 60;
+  localparam int ENGINE_BYTE  = 2 * ROW_BYTES + 880;
+
+  int entering;
+  logic [11:0] base_set;
+
+  task automatic run();
+    logic [31:0] value;
+
+    srm_tb.power_on();
+    srm_tb.discover_containers();
+    entering = built_containers - 1;
+    srm_tb.program_profile(0, PERIOD_WORDS, built_containers - 1);
+    base_set = expected_slot_map(0);
+
+    // Counters read while the link locks. The far end takes over once the
+    // add history reaches back far enough, and starts FAR_LEAD bytes ahead
+    // of a J1, which keeps it at least 1,900 bytes behind the add bus: two
+    // frames while add_clk is stopped.
+    fork
+      begin
+        for (int n = 0; n < built_containers; n++)
+          srm_tb.reg_read_clear(REG_ADD_COUNT + 12'(16 * n + 10), value);
+      end
+      begin
+        srm_tb.u_add.wait_frame(4);
+        srm_tb.u_modem.far_lead = FAR_LEAD;
+        srm_tb.u_modem.far_codes = '{};
+        srm_tb.u_modem.far_container = FAR;
+      end
+    join
+    srm_tb.wait_radio_locked(base_set, 12, "regress");
+
+    reset_held();
+    srm_tb.wait_locked(12'(1 << FAR), 8, "before the loop-back pause");
+
+    // The entry touches only its own container's transmit side, and its
+    // profile is sampled after the pause has ended.
+    fork
+      entry_at_profile_change();
+      begin
+        loopback_pause();
+        srm_tb.wait_locked(12'(1 << FAR), 8, "before the receive pause");
+        receive_pause();
+      end
+    join
+    srm_tb.wait_locked(12'(1 << FAR), 8, "before add_clk stops");
+    add_clock_stop();
+  endtask
+
+  // ================================================================
+  // Return of a transmit slot
+  // ================================================================
+
+  // Every container of the set must show pointer 1023 in its first
+  // carried frame and then return with the new data code on a pointer
+  // that the radio checker locks on. No slot may restart again once back.
+  task automatic watch_return(logic [11:0] set, int frames, string what);
+    int stage [CONTAINERS];
+    int codes [CONTAINERS];
+    int none_frames [CONTAINERS];
+    bit waiting;
+    int extra;
+
+    for (int n = 0; n < CONTAINERS; n++) begin
+      stage[n] = set[n] ? 0 : 3;
+      codes[n] = srm_tb.u_modem.new_data_codes[n];
+      none_frames[n] = 0;
+    end
+    extra = 0;
+    for (int frame = 0; frame < frames && extra < 1; frame++) begin
+      srm_tb.u_modem.wait_frames(1);
+      for (int n = 0; n < CONTAINERS; n++) begin
+        int pointer;
+        int flags;
+        if (stage[n] == 3 || !srm_tb.u_modem.slot_carried[n])
+          continue;
+        pointer = srm_tb.u_modem.slot_pointer[n];
+        flags = srm_tb.u_modem.new_data_codes[n] - codes[n];
+        case (stage[n])
+          0: begin
+            if (pointer != POINTER_NONE) begin
+              tb_error($sformatf("%s: container %0d carried first with pointer %0d, expected 1023", what, n, pointer));
+              stage[n] = 3;
+            end else begin
+              stage[n] = 1;
+              none_frames[n] = 1;
+            end
+          end
+          1: begin
+            if (pointer == POINTER_NONE)
+              none_frames[n]++;
+            else begin
+              if (flags != 1)
+                tb_error($sformatf("%s: container %0d back at pointer %0d with %0d new data codes, expected 1",
+                                   what, n, pointer, flags));
+              if (!checker_locked[RADIO][n])
+                tb_error($sformatf("%s: container %0d back at pointer %0d, which does not lead to its J1",
+                                   what, n, pointer));
+              stage[n] = 2;
+            end
+          end
+          2: begin
+            if (pointer == POINTER_NONE || flags != 1) begin
+              tb_error($sformatf("%s: container %0d restarted again (pointer %0d, %0d new data codes)", what, n,
+                                 pointer, flags));
+              stage[n] = 3;
+            end
+          end
+          default: ;
+        endcase
+      end
+      waiting = 0;
+      for (int n = 0; n < CONTAINERS; n++)
+        if (stage[n] < 2)
+          waiting = 1;
+      if (!waiting)
+        extra++;
+    end
+    for (int n = 0; n < CONTAINERS; n++)
+      if (stage[n] < 2)
+        tb_error($sformatf("%s: container %0d not back after %0d frames", what, n, frames));
+      else if (set[n] && stage[n] == 2)
+        tb_note($sformatf("%s: container %0d back after %0d frames of pointer 1023", what, n, none_frames[n]));
+  endtask
+
+  // ================================================================
+  // MDM_RESET held until the drop bus shows AIS-P
+  // ================================================================
+
+  // The add side goes on writing every transmit store while the mapper
+  // is held, so each store passes 512 unread bytes. The reset is a
+  // request, so the slots return without a counted slip.
+  task automatic reset_held();
+    int frame;
+    int place;
+    realtime asserted;
+
+    srm_tb.expect_break();
+    srm_tb.write_control(32'h2);
+    asserted = $realtime;
+    frame = srm_tb.u_drop.frame_count;
+    place = srm_tb.u_drop.byte_index;
+    srm_tb.wait_us(1.0);
+    srm_tb.u_modem.expect_idle = 1;
+    srm_tb.u_modem.hunt();
+
+    // a row of drop pointers that began after the reset
+    if (place >= 3 * ROW_BYTES)
+      frame++;
+    while (srm_tb.u_drop.frame_count < frame
+           || (srm_tb.u_drop.frame_count == frame && srm_tb.u_drop.byte_index < 3 * ROW_BYTES + 36)
+           || $realtime - asserted < 100000.0)
+      srm_tb.wait_us(1.0);
+    for (int n = 0; n < built_containers; n++)
+      if (!srm_tb.u_drop.ais_frame[n])
+        tb_error($sformatf("MDM_RESET: drop container %0d not AIS-P", n));
+    srm_tb.u_modem.expect_idle = 0;
+    srm_tb.write_control(32'h0);
+
+    // Once the chip has radio sync again, the far end starts again with a
+    // new data code, so that its slot need not wait for three agreeing
+    // pointers.
+    fork
+      begin
+        while (!srm_tb.u_modem.chip_sync)
+          srm_tb.wait_us(1.0);
+        srm_tb.u_modem.far_phase = 0;
+      end
+    join_none
+    tb_note($sformatf("MDM_RESET held %.1f us", ($realtime - asserted) / 1000.0));
+
+    watch_return(base_set, 6, "after MDM_RESET");
+    srm_tb.u_modem.break_allowed = 0;
+    for (int n = 0; n < built_containers; n++)
+      srm_tb.expect_count(REG_ADD_COUNT, 16 * n + 10, 0, 0, $sformatf("MDM_RESET: container %0d transmit store slips", n));
+  endtask
+
+  // ================================================================
+  // Entry into the carried set at a profile change
+  // ================================================================
+
+  // The entering container's store has been written since power-on with
+  // nothing reading it.
+  task automatic entry_at_profile_change();
+    logic [11:0] set;
+    set = 12'(1 << entering);
+    srm_tb.change_profile(1, 0, "entry");
+    watch_return(set, 6, "entry");
+    srm_tb.expect_count(REG_ADD_COUNT, 16 * entering + 10, 0, 0,
+                        $sformatf("entry: container %0d transmit store slips", entering));
+  endtask
+
+  // ================================================================
+  // Receive store slips against the drop bus
+  // ================================================================
+
+  // Each 0x00 byte on the drop bus that stands for a byte the receive
+  // store could not give, counted against the VC-3 history from where the
+  // drop checker stands until the container shows AIS-P. A 0x00 is taken
+  // as data whenever the history has one there: a slip byte taken for
+  // data leaves the data byte to be counted as the slip, so the total
+  // holds.
+  int zero_bytes;
+  bit zero_done;
+
+  task automatic count_zeros(int n, real limit_us);
+    longint at;
+    realtime deadline;
+
+    if (!checker_locked[DROP][n]) begin
+      tb_error($sformatf("container %0d not locked on the drop bus when the count starts", n));
+      zero_done = 1;
+      return;
+    end
+    at = serial_start[n][checker_serial[DROP][n] % HISTORY_SERIALS] + checker_index[DROP][n];
+    deadline = $realtime + limit_us * 1000.0;
+    while (!srm_tb.u_drop.ais_frame[n]) begin
+      int place;
+      int row;
+      int column;
+      int sts;
+      int sts_column;
+      int offset;
+      int position;
+      byte unsigned value;
+
+      @(negedge srm_tb.drop_clk);
+      #1.0;
+      if ($realtime > deadline) begin
+        tb_error($sformatf("container %0d not AIS-P %.0f us after the pause began, %0d zero bytes so far", n, limit_us,
+                           zero_bytes));
+        break;
+      end
+      if (!srm_tb.u_drop.framed || srm_tb.u_drop.state[n] != DROP_VALID || srm_tb.u_drop.ais_frame[n])
+        continue;
+
+      // the byte the monitor has just taken, if it is a data byte of n
+      place = (srm_tb.u_drop.byte_index + FRAME_BYTES - 1) % FRAME_BYTES;
+      row = place / ROW_BYTES;
+      column = place % ROW_BYTES;
+      sts = column % 4;
+      sts_column = column / 4;
+      if (sts_column < 9) begin
+        if (row != 3 || sts_column / 3 != 2 || 3 * sts + sts_column % 3 != n || srm_tb.u_drop.adjust[n] != 2)
+          continue;
+        offset = -1;
+      end else begin
+        if (3 * sts + (sts_column - 9) % 3 != n)
+          continue;
+        offset = ((row + 6) % 9) * 87 + (sts_column - 9) / 3;
+        if (offset == 0 && srm_tb.u_drop.adjust[n] == 1)
+          continue;
+      end
+      position = (offset - srm_tb.u_drop.accepted[n] + 2 * OFFSETS) % OFFSETS;
+      if (position % 87 == 29 || position % 87 == 58)
+        continue;
+
+      value = srm_tb.drop_data;
+      if (value == history_data[n][at % HISTORY_BYTES])
+        at++;
+      else if (value == 8'h00)
+        zero_bytes++;
+      else begin
+        tb_error($sformatf("container %0d: drop byte %02x where the VC-3 has %02x, after %0d zero bytes", n, value,
+                           history_data[n][at % HISTORY_BYTES], zero_bytes));
+        break;
+      end
+    end
+    zero_done = 1;
+  endtask
+
+  task automatic expect_slips(int n, string what);
+    while (!zero_done)
+      srm_tb.wait_us(1.0);
+    srm_tb.wait_us(2.0);
+    tb_note($sformatf("%s: container %0d sent %0d zero bytes, then AIS-P", what, n, zero_bytes));
+
+    // one slip for each zero byte and one for the restart that the
+    // empty store forces
+    srm_tb.expect_count(REG_DROP_COUNT, 16 * n + 11, zero_bytes + 1, zero_bytes + 1,
+                        $sformatf("%s: container %0d receive store slips", what, n));
+  endtask
+
+  // ================================================================
+  // Receive pause
+  // ================================================================
+
+  // The modem holds mdm_rx_en low and then goes on with the words it
+  // held, so the received stream runs late by the pause from then on.
+  // The receive pins are taken over for the rest of the run.
+  logic [16:0] held [$];
+  logic        rx_en_out = 1'b0;
+  logic [15:0] rx_data_out = 16'h0000;
+
+  task automatic receive_delay(int edges);
+    @(negedge srm_tb.mdm_clk);
+    #1.0;
+    held.push_back({srm_tb.u_modem.rx_en, srm_tb.u_modem.rx_data});
+    rx_en_out = 1'b0;
+    force srm_tb.mdm_rx_en = rx_en_out;
+    force srm_tb.mdm_rx_data = rx_data_out;
+    forever begin
+      held.push_back({srm_tb.u_modem.rx_pending_valid && srm_tb.u_modem.loopback, srm_tb.u_modem.rx_pending});
+      if (edges > 0)
+        edges--;
+      else
+        {rx_en_out, rx_data_out} = held.pop_front();
+      @(negedge srm_tb.mdm_clk);
+      #1.0;
+    end
+  endtask
+
+  task automatic receive_pause();
+    logic [31:0] value;
+    srm_tb.reg_read_clear(REG_DROP_COUNT + 12'(16 * FAR + 11), value);
+    srm_tb.allow_hits(12'hFFF, 1'b1);
+    zero_bytes = 0;
+    zero_done = 0;
+    fork
+      count_zeros(FAR, 400.0);
+      receive_delay(PAUSE_EDGES);
+    join_none
+    expect_slips(FAR, "receive pause");
+  endtask
+
+  // ================================================================
+  // Loop-back pause
+  // ================================================================
+
+  // Both directions stop at once. The looped containers lap their
+  // transmit stores and restart, while the far end's slot goes on from
+  // where the pause left it.
+  task automatic loopback_pause();
+    logic [31:0] value;
+    srm_tb.reg_read_clear(REG_DROP_COUNT + 12'(16 * FAR + 11), value);
+    srm_tb.allow_hits(12'hFFF, 1'b1);
+    zero_bytes = 0;
+    zero_done = 0;
+    fork
+      count_zeros(FAR, 400.0);
+    join_none
+    srm_tb.u_modem.pause_edges = PAUSE_EDGES;
+    expect_slips(FAR, "loop-back pause");
+  endtask
+
+  // ================================================================
+  // add_clk stopped
+  // ================================================================
+
+  // The drop FIFO fills, so the pointer generator stops while the far
+  // end's bytes go on into the receive store. The clock stops in the row
+  // after the drop pointers, for 150 us, 160 us or 140 us, whichever puts
+  // a radio sync word, and so a fresh latched fill, between the restart
+  // and the generator's next decision at ENGINE_BYTE. Each length takes
+  // the store past 1,023 bytes to a 10-bit fill inside the justification
+  // range, so the fill alone never restarts the container.
+  realtime stop_choices [3] = '{150000.0, 160000.0, 140000.0};
+
+  task automatic add_clock_stop();
+    logic [31:0] value;
+    realtime stop_ns;
+    realtime latch_ns;
+    realtime engine_ns;
+    longint next_edge;
+    int frame;
+    int flags;
+
+    // The fill limits skip the decision in the frame after a new data
+    // flag, so the clock stops a whole pointer frame after the one that
+    // brought the container back.
+    frame = srm_tb.u_drop.frame_count + 1;
+    srm_tb.reg_read_clear(REG_DROP_COUNT + 12'(16 * FAR + 11), value);
+    srm_tb.allow_hits(12'hFFF, 1'b1);
+    while (srm_tb.u_drop.frame_count < frame || srm_tb.u_drop.byte_index < STOP_BYTE - 100)
+      srm_tb.wait_us(1.0);
+    while (srm_tb.u_drop.byte_index < STOP_BYTE)
+      @(posedge srm_tb.add_clk);
+    @(negedge srm_tb.add_clk);
+
+    // first radio sync word at the chip from now, and the generator's
+    // next decision had the clock run on
+    next_edge = srm_tb.u_modem.period_start + PERIOD_WORDS;
+    latch_ns = $realtime + (next_edge - srm_tb.u_modem.edge_index + 1 + held.size()) * srm_tb.mdm_period + 200.0;
+    engine_ns = $realtime + (FRAME_BYTES - srm_tb.u_drop.byte_index + ENGINE_BYTE) * srm_tb.add_period;
+    stop_ns = 0.0;
+    foreach (stop_choices[k]) begin
+      realtime latch;
+      latch = latch_ns;
+      while (latch < $realtime + stop_choices[k] + 3000.0)
+        latch += PERIOD_WORDS * srm_tb.mdm_period;
+      if (stop_ns == 0.0 && latch < engine_ns + stop_choices[k] - 3000.0)
+        stop_ns = stop_choices[k];
+    end
+    if (stop_ns == 0.0)
+      tb_error("add_clk stop: no length puts a radio sync word ahead of the next decision");
+
+    frame = srm_tb.u_drop.frame_count + 1;
+    flags = srm_tb.u_drop.new_data_flags[FAR];
+    force srm_tb.add_clk = 1'b0;
+    #(stop_ns);
+    release srm_tb.add_clk;
+    tb_note($sformatf("add_clk stopped for %.1f us", stop_ns / 1000.0));
+
+    // The rest of the pointer frame is read from overwritten places under
+    // the old pointer. From the next pointer row the container must be
+    // AIS-P, and then return with a new data flag.
+    while (srm_tb.u_drop.frame_count < frame
+           || (srm_tb.u_drop.frame_count == frame && srm_tb.u_drop.byte_index < 3 * ROW_BYTES + 36))
+      srm_tb.wait_us(1.0);
+    if (!srm_tb.u_drop.ais_frame[FAR])
+      tb_error($sformatf("add_clk stopped: container %0d not AIS-P in the first pointer frame after the restart (pointer %0d)",
+                         FAR, srm_tb.u_drop.accepted[FAR]));
+    srm_tb.expect_count(REG_DROP_COUNT, 16 * FAR + 11, 1, 1,
+                        $sformatf("add_clk stopped: container %0d receive store slips", FAR));
+    srm_tb.allow_hits(12'(1 << FAR), 1'b0);
+    while (srm_tb.u_drop.frame_count < frame + 3 && !checker_locked[DROP][FAR])
+      srm_tb.wait_us(1.0);
+    if (srm_tb.u_drop.new_data_flags[FAR] - flags != 1 || !checker_locked[DROP][FAR])
+      tb_error($sformatf("add_clk stopped: container %0d back with %0d new data flags, drop checker %s", FAR,
+                         srm_tb.u_drop.new_data_flags[FAR] - flags, checker_locked[DROP][FAR] ? "locked" : "not locked"));
+  endtask
+
+endmodule
diff --git a/tb/srm_tb.sv b/tb/srm_tb.sv
index dd21e27..6771d4f 100644
--- a/tb/srm_tb.sv
+++ b/tb/srm_tb.sv
@@ -154,6 +154,8 @@ module srm_tb;
     .miso (spi_miso)
   );
 
+  regress_run u_regress ();
+
   // ================================================================
   // Register access
   // ================================================================
@@ -1712,6 +1714,7 @@ module srm_tb;
       "pointer":  run_pointer();
       "radio":    run_radio();
       "store":    run_store();
+      "regress":  u_regress.run();
       default:    tb_error($sformatf("no run named %s", test_name));
     endcase
     finish_run();
