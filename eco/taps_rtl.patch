--- a/rtl/top/bfn_top.v
+++ b/rtl/top/bfn_top.v
@@ -421,7 +421,9 @@
     // Partitions
     // ------------------------------------------------------------------------
 
-    bfn_pfb u_pfb0 (
+    bfn_pfb #(
+        .TAPS (TAPS)
+    ) u_pfb0 (
         .clk        (clk),
         .rst_n      (core_rst_n),
         .test_mode  (test_mode),
@@ -445,7 +447,9 @@
         .mbist_fail (part_mbist_fail[0])
     );
 
-    bfn_pfb u_pfb1 (
+    bfn_pfb #(
+        .TAPS (TAPS)
+    ) u_pfb1 (
         .clk        (clk),
         .rst_n      (core_rst_n),
         .test_mode  (test_mode),
@@ -469,7 +473,9 @@
         .mbist_fail (part_mbist_fail[1])
     );
 
-    bfn_pfb u_pfb2 (
+    bfn_pfb #(
+        .TAPS (TAPS)
+    ) u_pfb2 (
         .clk        (clk),
         .rst_n      (core_rst_n),
         .test_mode  (test_mode),
@@ -493,7 +499,9 @@
         .mbist_fail (part_mbist_fail[2])
     );
 
-    bfn_pfb u_pfb3 (
+    bfn_pfb #(
+        .TAPS (TAPS)
+    ) u_pfb3 (
         .clk        (clk),
         .rst_n      (core_rst_n),
         .test_mode  (test_mode),
