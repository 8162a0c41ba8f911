--- a/rtl/top/bfn_tap.v
+++ b/rtl/top/bfn_tap.v
@@ -213,8 +213,6 @@
     always @(posedge tck or negedge tap_rst_n) begin
         if (!tap_rst_n) begin
             req_q            <= 1'b0;
-            req_run_q        <= 1'b0;
-            req_inject_q     <= 1'b0;
             answered_q       <= 1'b0;
             mbist_snapshot_q <= 15'd0;
             cfg_snapshot_q   <= 15'd0;
@@ -228,12 +226,20 @@
             cfg_snapshot_q   <= hold[31:17];
         end else if (!pending && (run_update || status_update)) begin
             req_q            <= 1'b1;
-            req_run_q        <= run_update;
-            req_inject_q     <= run_update & dr_shift_q[1];
             answered_q       <= 1'b0;
         end
     end
 
+    // The kind and inject bits load at the edge that raises req and at no
+    // other, and have no reset, so they are stable while the core can see
+    // req high, whatever trst_n does
+    always @(posedge tck) begin
+        if (!pending && (run_update || status_update)) begin
+            req_run_q    <= run_update;
+            req_inject_q <= run_update & dr_shift_q[1];
+        end
+    end
+
     assign req        = req_q;
     assign req_run    = req_run_q;
     assign req_inject = req_inject_q;
--- a/rtl/top/bfn_mbist.v
+++ b/rtl/top/bfn_mbist.v
@@ -156,11 +156,11 @@
         end
     end
 
-    // Copied one cycle before the acknowledge rises
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            hold_q <= 32'd0;
-        end else if (handshake_q == HANDSHAKE_COPY) begin
+    // Copied one cycle before the acknowledge rises and changed only by the
+    // next copy, with no reset, so it is stable while the TAP can see the
+    // acknowledge high, whatever rst_n does
+    always @(posedge clk) begin
+        if (handshake_q == HANDSHAKE_COPY) begin
             hold_q <= {cfg_status[15:1], 1'b0, mbist_status};
         end
     end
