--- a/rtl/top/bfn_mbist.v
+++ b/rtl/top/bfn_mbist.v
@@ -57,6 +57,7 @@
     localparam [1:0] HANDSHAKE_IDLE = 2'd0;
     localparam [1:0] HANDSHAKE_COPY = 2'd1;
     localparam [1:0] HANDSHAKE_ACK  = 2'd2;
+    localparam [1:0] HANDSHAKE_CONFIRM = 2'd3;
 
     localparam [1:0] RUN_IDLE  = 2'd0;
     localparam [1:0] RUN_DRAIN = 2'd1;
@@ -91,12 +92,14 @@
     // Request synchronizer
     // ------------------------------------------------------------------------
 
+    // No reset: the core follows the request through rst_n, so that the
+    // handshake below can end while the core is held in reset
     cell_sync #(
         .STAGES      (2),
         .RESET_VALUE (1'b0)
     ) u_req_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (req),
         .q     (req_seen)
     );
@@ -114,8 +117,9 @@
     wire [15:0] mbist_status = {4'd0, fail_pfb_q, fail_twid_q, fail_ctout_q, fail_ctin_q,
                                 aborted_q, fail_any, done_q, busy, 1'b0};
 
-    // The synchronizer output is ignored until it holds a sampled value, so
-    // a request that was high through the reset is refused.
+    // Requests are taken or refused only from two cycles after rst_n, so a
+    // request that was high through the reset and not answered before it
+    // is refused.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sync_filled_q  <= 2'b00;
@@ -128,27 +132,38 @@
         end
     end
 
-    // req_run and req_inject are stable while the request is high
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            handshake_q <= HANDSHAKE_IDLE;
+    // req_run and req_inject are stable while the request is high.
+    //
+    // The handshake has no reset. rst_n never lowers an acknowledge that the
+    // TAP may still see: a request answered before the reset keeps its
+    // answer, and the acknowledge falls only after the core has seen the
+    // request fall. With the request low the handshake goes idle from any
+    // state, which also sets it at power-up, where the TAP's reset holds the
+    // request low. The status is copied in COPY, and one cycle later the
+    // acknowledge flop alone decides from sync_filled_q whether the copy was
+    // made outside rst_n. A copy that rst_n may have met is never answered:
+    // the handshake goes idle without an acknowledge and the request is
+    // refused after the reset, with a copy of the cleared status.
+    always @(posedge clk) begin
+        if (!req_seen) begin
             ack_q       <= 1'b0;
-            aborted_q   <= 1'b0;
+            handshake_q <= HANDSHAKE_IDLE;
         end else begin
             case (handshake_q)
                 HANDSHAKE_IDLE : begin
                     if (take || refuse) begin
-                        aborted_q   <= refuse;
                         handshake_q <= HANDSHAKE_COPY;
                     end
                 end
                 HANDSHAKE_COPY : begin
-                    ack_q       <= 1'b1;
+                    handshake_q <= HANDSHAKE_CONFIRM;
+                end
+                HANDSHAKE_CONFIRM : begin
+                    ack_q       <= sync_filled_q[1];
                     handshake_q <= HANDSHAKE_ACK;
                 end
                 default : begin
-                    if (!req_seen) begin
-                        ack_q       <= 1'b0;
+                    if (!ack_q) begin
                         handshake_q <= HANDSHAKE_IDLE;
                     end
                 end
@@ -156,6 +171,15 @@
         end
     end
 
+    // The status of a request refused after rst_n reports the abort
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            aborted_q <= 1'b0;
+        end else if (take || refuse) begin
+            aborted_q <= refuse;
+        end
+    end
+
     // Copied one cycle before the acknowledge rises and changed only by the
     // next copy, with no reset, so it is stable while the TAP can see the
     // acknowledge high, whatever rst_n does
