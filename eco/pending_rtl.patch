--- a/rtl/top/bfn_cfg.v
+++ b/rtl/top/bfn_cfg.v
@@ -113,6 +113,20 @@
     wire swap_next = pending_q & ((frame + 2'd1) == swap_frame_q);
     wire swap      = run & (slot == 4'd15) & (cycle == 4'd8) & swap_next & ~tables_clear;
 
+    // A beat is judged against the pending state of its own pin cycle. The
+    // beats of the last two pin cycles of a frame arrive after the swap at
+    // its boundary, when the swap was still pending for them.
+    reg  [1:0] swap_past_q;
+    wire       beat_pending = pending_q | (|swap_past_q);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            swap_past_q <= 2'b00;
+        end else begin
+            swap_past_q <= {swap_past_q[0], swap};
+        end
+    end
+
     reg coef_valid_q;
     reg twid_valid_q;
     reg coef_page_q;
@@ -158,7 +172,7 @@
             if (swap) begin
                 pending_q <= 1'b0;
             end
-            if (header && !pending_q) begin
+            if (header && !beat_pending) begin
                 packet_q <= 1'b1;
                 table_q  <= value[15];
                 count_q  <= 9'd0;
@@ -204,10 +218,10 @@
             bist_discard_q <= 1'b0;
             beat_dropped_q <= 1'b0;
         end else begin
-            if (header && pending_q) begin
+            if (header && beat_pending) begin
                 pending_drop_q <= 1'b1;
             end
-            if ((header && packet_q && !pending_q) || (data && packet_q && full) ||
+            if ((header && packet_q && !beat_pending) || (data && packet_q && full) ||
                 (check && packet_q && !full) || invalid) begin
                 format_error_q <= 1'b1;
             end
