diff --git a/rtl/mxu.v b/rtl/mxu.v
index 7816b41..489531e 100644
--- a/rtl/mxu.v
+++ b/rtl/mxu.v
@@ -373,7 +373,9 @@ module mxu #(
     wire [3:0] scan_r0_c3;
     wire [3:0] scan_r0_c2;
 
-    mxu_tile u_tile_r0_c0 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r0_c0 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[0]),
@@ -388,7 +390,9 @@ module mxu #(
         .scan_out  (scan_r0_c0)
     );
 
-    mxu_tile u_tile_r0_c1 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r0_c1 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[1]),
@@ -403,7 +407,9 @@ module mxu #(
         .scan_out  (scan_r0_c1)
     );
 
-    mxu_tile u_tile_r0_c2 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r0_c2 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[2]),
@@ -418,7 +424,9 @@ module mxu #(
         .scan_out  (scan_r0_c2)
     );
 
-    mxu_tile u_tile_r0_c3 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r0_c3 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[3]),
@@ -433,7 +441,9 @@ module mxu #(
         .scan_out  (scan_r0_c3)
     );
 
-    mxu_tile u_tile_r1_c0 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r1_c0 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[4]),
@@ -448,7 +458,9 @@ module mxu #(
         .scan_out  (scan_r1_c0)
     );
 
-    mxu_tile u_tile_r1_c1 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r1_c1 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[5]),
@@ -463,7 +475,9 @@ module mxu #(
         .scan_out  (scan_r1_c1)
     );
 
-    mxu_tile u_tile_r1_c2 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r1_c2 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[6]),
@@ -478,7 +492,9 @@ module mxu #(
         .scan_out  (scan_r1_c2)
     );
 
-    mxu_tile u_tile_r1_c3 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r1_c3 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[7]),
@@ -493,7 +509,9 @@ module mxu #(
         .scan_out  (scan_r1_c3)
     );
 
-    mxu_tile u_tile_r2_c0 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r2_c0 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[8]),
@@ -508,7 +526,9 @@ module mxu #(
         .scan_out  (scan_r2_c0)
     );
 
-    mxu_tile u_tile_r2_c1 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r2_c1 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[9]),
@@ -523,7 +543,9 @@ module mxu #(
         .scan_out  (scan_r2_c1)
     );
 
-    mxu_tile u_tile_r2_c2 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r2_c2 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[10]),
@@ -538,7 +560,9 @@ module mxu #(
         .scan_out  (scan_r2_c2)
     );
 
-    mxu_tile u_tile_r2_c3 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r2_c3 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[11]),
@@ -553,7 +577,9 @@ module mxu #(
         .scan_out  (scan_r2_c3)
     );
 
-    mxu_tile u_tile_r3_c0 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r3_c0 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[12]),
@@ -568,7 +594,9 @@ module mxu #(
         .scan_out  (scan_r3_c0)
     );
 
-    mxu_tile u_tile_r3_c1 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r3_c1 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[13]),
@@ -583,7 +611,9 @@ module mxu #(
         .scan_out  (scan_r3_c1)
     );
 
-    mxu_tile u_tile_r3_c2 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r3_c2 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[14]),
@@ -598,7 +628,9 @@ module mxu #(
         .scan_out  (scan_r3_c2)
     );
 
-    mxu_tile u_tile_r3_c3 (
+    mxu_tile #(
+        .COLUMNS (COLUMNS)
+    ) u_tile_r3_c3 (
         .clk       (clk),
         .rst       (core_reset),
         .enable    (tile_enable[15]),
