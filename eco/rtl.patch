diff --git a/rtl/mxu.v b/rtl/mxu.v
--- a/rtl/mxu.v
+++ b/rtl/mxu.v
@@ -78,6 +78,7 @@ module mxu #(
     wire [31:0] mirror_b;
     wire [31:0] mirror_weight;
     wire [31:0] mirror_conflict;
+    wire [15:0] mirror_defined;
     wire        run;
     wire [3:0]  segment;
     wire [23:0] mask_map;
@@ -105,7 +106,8 @@ module mxu #(
         .count_a         (mirror_a),
         .count_b         (mirror_b),
         .count_weight    (mirror_weight),
-        .count_conflict  (mirror_conflict)
+        .count_conflict  (mirror_conflict),
+        .active_defined  (mirror_defined)
     );
 
     mxu_ring_bridge u_ring_bridge (
@@ -120,6 +122,7 @@ module mxu #(
         .mirror_b         (mirror_b),
         .mirror_weight    (mirror_weight),
         .mirror_conflict  (mirror_conflict),
+        .mirror_defined   (mirror_defined),
         .clk              (clk),
         .core_reset       (core_reset),
         .core_hold        (core_hold),
@@ -127,6 +130,7 @@ module mxu #(
         .count_b          (count_b),
         .count_weight     (count_weight),
         .count_conflict   (count_conflict),
+        .active_defined   (active_defined),
         .run              (run),
         .segment          (segment),
         .mask_map         (mask_map),
@@ -214,25 +218,27 @@ module mxu #(
     wire [15:0]           load_low;
     wire [15:0]           load_high;
     wire [15:0]           swap;
+    wire [15:0]           active_defined;
 
     mxu_weight_port #(
         .COLUMNS (COLUMNS)
     ) u_weight_port (
-        .clk        (clk),
-        .reset      (core_reset),
-        .scan_en    (scan_en),
-        .run        (run),
-        .segment    (segment),
-        .wt_valid   (wt_valid),
-        .wt_data    (wt_data),
-        .wt_tile    (wt_tile),
-        .wt_swap    (wt_swap),
-        .wt_ready   (wt_ready),
-        .count_inc  (count_weight_inc),
-        .weight_bus (weight_bus),
-        .load_low   (load_low),
-        .load_high  (load_high),
-        .swap       (swap)
+        .clk            (clk),
+        .reset          (core_reset),
+        .scan_en        (scan_en),
+        .run            (run),
+        .segment        (segment),
+        .wt_valid       (wt_valid),
+        .wt_data        (wt_data),
+        .wt_tile        (wt_tile),
+        .wt_swap        (wt_swap),
+        .wt_ready       (wt_ready),
+        .count_inc      (count_weight_inc),
+        .weight_bus     (weight_bus),
+        .load_low       (load_low),
+        .load_high      (load_high),
+        .swap           (swap),
+        .active_defined (active_defined)
     );
 
     // Counters
@@ -267,6 +273,7 @@ module mxu #(
         .scan_en        (scan_en),
         .whole_row      (segment[0]),
         .tile_enable    (tile_enable[0 +: 4]),
+        .tile_defined   (active_defined[0 +: 4]),
         .operand_a      (operand_a),
         .operand_b      (operand_b),
         .select_b       (tile_select_b[0 +: 4]),
@@ -286,6 +293,7 @@ module mxu #(
         .scan_en        (scan_en),
         .whole_row      (segment[1]),
         .tile_enable    (tile_enable[4 +: 4]),
+        .tile_defined   (active_defined[4 +: 4]),
         .operand_a      (operand_a),
         .operand_b      (operand_b),
         .select_b       (tile_select_b[4 +: 4]),
@@ -305,6 +313,7 @@ module mxu #(
         .scan_en        (scan_en),
         .whole_row      (segment[2]),
         .tile_enable    (tile_enable[8 +: 4]),
+        .tile_defined   (active_defined[8 +: 4]),
         .operand_a      (operand_a),
         .operand_b      (operand_b),
         .select_b       (tile_select_b[8 +: 4]),
@@ -324,6 +333,7 @@ module mxu #(
         .scan_en        (scan_en),
         .whole_row      (segment[3]),
         .tile_enable    (tile_enable[12 +: 4]),
+        .tile_defined   (active_defined[12 +: 4]),
         .operand_a      (operand_a),
         .operand_b      (operand_b),
         .select_b       (tile_select_b[12 +: 4]),
diff --git a/rtl/mxu_ring_bridge.v b/rtl/mxu_ring_bridge.v
--- a/rtl/mxu_ring_bridge.v
+++ b/rtl/mxu_ring_bridge.v
@@ -2,7 +2,8 @@
 // configuration into a transfer register and flips a request toggle. The core
 // stages that copy, stops accepting, lets the pipeline drain, loads the copy
 // and flips its acknowledge toggle. In the other direction the core keeps
-// sending counter snapshots, which the ring side copies into its mirrors.
+// sending snapshots of the counters and the tiles' guard bits, which the ring
+// side copies into its mirrors.
 
 module mxu_ring_bridge (
     input  wire        ring_clk,
@@ -16,6 +17,7 @@ module mxu_ring_bridge (
     output reg  [31:0] mirror_b,
     output reg  [31:0] mirror_weight,
     output reg  [31:0] mirror_conflict,
+    output reg  [15:0] mirror_defined,
     input  wire        clk,
     input  wire        core_reset,
     input  wire        core_hold,
@@ -23,6 +25,7 @@ module mxu_ring_bridge (
     input  wire [31:0] count_b,
     input  wire [31:0] count_weight,
     input  wire [31:0] count_conflict,
+    input  wire [15:0] active_defined,
     output reg         run,
     output reg  [3:0]  segment,
     output reg  [23:0] mask_map,
@@ -39,7 +42,7 @@ module mxu_ring_bridge (
     reg                   acknowledge_toggle_q;
     reg                   request_level_q;
     reg                   snapshot_toggle_q;
-    reg [127:0]           counter_snapshot_q;
+    reg [143:0]           counter_snapshot_q;
 
     // Synchronizers into the ring domain
     wire acknowledge_sync;
@@ -150,11 +153,13 @@ module mxu_ring_bridge (
             mirror_b <= 32'd0;
             mirror_weight <= 32'd0;
             mirror_conflict <= 32'd0;
+            mirror_defined <= 16'd0;
         end else if (snapshot_new & ~ring_reset_delayed) begin
             mirror_a <= counter_snapshot_q[31:0];
             mirror_b <= counter_snapshot_q[63:32];
             mirror_weight <= counter_snapshot_q[95:64];
             mirror_conflict <= counter_snapshot_q[127:96];
+            mirror_defined <= counter_snapshot_q[143:128];
         end
     end
 
@@ -233,7 +238,7 @@ module mxu_ring_bridge (
     always @(posedge clk) begin
         snapshot_toggle_q <= ~mirror_toggle_sync;
         if (snapshot_free) begin
-            counter_snapshot_q <= {count_conflict, count_weight, count_b, count_a};
+            counter_snapshot_q <= {active_defined, count_conflict, count_weight, count_b, count_a};
         end
     end
 
diff --git a/rtl/mxu_ring_node.v b/rtl/mxu_ring_node.v
--- a/rtl/mxu_ring_node.v
+++ b/rtl/mxu_ring_node.v
@@ -22,7 +22,8 @@ module mxu_ring_node (
     input  wire [31:0] count_a,
     input  wire [31:0] count_b,
     input  wire [31:0] count_weight,
-    input  wire [31:0] count_conflict
+    input  wire [31:0] count_conflict,
+    input  wire [15:0] active_defined
 );
 
     localparam ADDRESS_SEGMENT = 6'h00;
@@ -33,6 +34,7 @@ module mxu_ring_node (
     localparam ADDRESS_COUNT_B = 6'h05;
     localparam ADDRESS_COUNT_WEIGHT = 6'h06;
     localparam ADDRESS_COUNT_CONFLICT = 6'h07;
+    localparam ADDRESS_ACTIVE_DEFINED = 6'h08;
 
     localparam SEGMENT_DEFAULT = 4'h0;
     localparam MASK_MAP_DEFAULT = 24'hFAC688;
@@ -87,6 +89,7 @@ module mxu_ring_node (
             ADDRESS_COUNT_B:        read_value = count_b;
             ADDRESS_COUNT_WEIGHT:   read_value = count_weight;
             ADDRESS_COUNT_CONFLICT: read_value = count_conflict;
+            ADDRESS_ACTIVE_DEFINED: read_value = {16'd0, active_defined};
             default:                read_value = 32'd0;
         endcase
     end
diff --git a/rtl/mxu_spine_row.v b/rtl/mxu_spine_row.v
--- a/rtl/mxu_spine_row.v
+++ b/rtl/mxu_spine_row.v
@@ -1,7 +1,7 @@
 // One row of the spine. Each of the row's four tiles takes its 64-bit chunk of
 // port A or port B through a 2:1 mux, by the select registered at issue. The
 // tiles' partial sums come back into capture registers, with disabled tiles
-// forced to zero. One edge later each half-row's sum is registered, and one
+// forced to zero, as are tiles whose active weights are not defined. One edge later each half-row's sum is registered, and one
 // edge after that the row's two slot sums, where a whole-row segment adds the
 // two halves.
 
@@ -12,6 +12,7 @@ module mxu_spine_row #(
     input  wire                    scan_en,
     input  wire                    whole_row,
     input  wire [3:0]              tile_enable,
+    input  wire [3:0]              tile_defined,
     input  wire [255:0]            operand_a,
     input  wire [255:0]            operand_b,
     input  wire [3:0]              select_b,
@@ -46,6 +47,17 @@ module mxu_spine_row #(
         end
     endgenerate
 
+    // Weight guard
+    // The guard bits travel beside the tiles' product and partial-sum
+    // registers, so each beat's share is judged by the weights it used.
+    reg [3:0] defined_product;
+    reg [3:0] defined_psum;
+
+    always @(posedge clk) begin
+        defined_product <= tile_defined;
+        defined_psum <= defined_product;
+    end
+
     // Partial-sum capture
     wire                   capture_clock;
     wire [4*PSUM_BITS-1:0] capture_next;
@@ -53,7 +65,7 @@ module mxu_spine_row #(
 
     generate
         for (tile = 0; tile < 4; tile = tile + 1) begin : g_capture
-            assign capture_next[PSUM_BITS*tile +: PSUM_BITS] = tile_enable_q[tile] ? psum[PSUM_BITS*tile +: PSUM_BITS] : {PSUM_BITS{1'b0}};
+            assign capture_next[PSUM_BITS*tile +: PSUM_BITS] = tile_enable_q[tile] & defined_psum[tile] ? psum[PSUM_BITS*tile +: PSUM_BITS] : {PSUM_BITS{1'b0}};
         end
     endgenerate
 
diff --git a/rtl/mxu_weight_port.v b/rtl/mxu_weight_port.v
--- a/rtl/mxu_weight_port.v
+++ b/rtl/mxu_weight_port.v
@@ -2,6 +2,8 @@
 // addressed tile as its low half and then its high half over one shared bus.
 // A beat with the swap flag then makes every tile of the addressed tile's
 // segment copy its shadow set to its active set, one edge after the high half.
+// Two bits per tile follow the same strobes: a whole beat written into the
+// shadow set since reset, and a defined shadow set copied into the active set.
 
 module mxu_weight_port #(
     parameter COLUMNS = 4
@@ -20,7 +22,8 @@ module mxu_weight_port #(
     output wire [32*COLUMNS-1:0] weight_bus,
     output reg  [15:0]           load_low,
     output reg  [15:0]           load_high,
-    output reg  [15:0]           swap
+    output reg  [15:0]           swap,
+    output reg  [15:0]           active_defined
 );
 
     localparam HALF_BITS = 32 * COLUMNS;
@@ -107,4 +110,19 @@ module mxu_weight_port #(
         end
     end
 
+    // Weight guard
+    // These flops are clocked ungated, so that the reset clears them while
+    // the beat register's gate is closed.
+    reg [15:0] shadow_defined;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            shadow_defined <= 16'b0;
+            active_defined <= 16'b0;
+        end else begin
+            shadow_defined <= shadow_defined | load_high;
+            active_defined <= active_defined | (swap & shadow_defined);
+        end
+    end
+
 endmodule
