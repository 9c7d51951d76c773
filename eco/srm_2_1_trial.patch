diff --git a/rtl/demapper.v b/rtl/demapper.v
index 4d11731..097a190 100644
--- a/rtl/demapper.v
+++ b/rtl/demapper.v
@@ -527,7 +527,7 @@ module demapper #(
         rx_ptr     <= oh_ptr;
         rx_ndf     <= three_of_four(ndf_match);
         rx_1023     <= oh_ptr == 10'd1023;
-        rx_range   <= oh_ptr <= 10'd765;
+        rx_range   <= oh_ptr <= 10'd764;
         sel_have   <= have_bus[b1_cont];
         sel_1023   <= was_1023_bus[b1_cont];
         sel_count  <= count_bus[2 * b1_cont +: 2];
diff --git a/rtl/mbist.v b/rtl/mbist.v
index 0b90966..71746b0 100644
--- a/rtl/mbist.v
+++ b/rtl/mbist.v
@@ -83,7 +83,9 @@ module mbist (
     end
   end
 
-  assign running = active | draining;
+  // Running stays high in the cycle of the done pulse, so that the MBIST
+  // register shows START until DONE is set a cycle later
+  assign running = active | draining | done_q;
   assign done    = done_q;
 
   // ================================================================
