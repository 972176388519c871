diff --git a/rtl/viu.v b/rtl/viu.v
--- a/rtl/viu.v
+++ b/rtl/viu.v
@@ -135,6 +135,7 @@ module viu #(
     wire [17:0]         base_next;
     wire [127:0]        curve;
     wire [1:0]          curve_scale;
+    wire [1:0]          view_select;
     wire [23:0]         frac_first;
     wire [24*LANES-1:0] frac_multiple;
     wire [23:0]         ramp_first;
@@ -154,6 +155,7 @@ module viu #(
         .base_next     (base_next),
         .curve         (curve),
         .curve_scale   (curve_scale),
+        .view_select   (view_select),
         .frac_first    (frac_first),
         .frac_multiple (frac_multiple),
         .ramp_first    (ramp_first),
@@ -405,6 +407,7 @@ module viu #(
                 .flow         (group_flow[64*lane +: 64]),
                 .curve        (curve),
                 .curve_scale  (curve_scale),
+                .view_select  (view_select),
                 .ramp         (group_ramp[8*lane +: 8]),
                 .weight_left  (weight_left),
                 .weight_right (weight_right),
diff --git a/rtl/viu_config.v b/rtl/viu_config.v
--- a/rtl/viu_config.v
+++ b/rtl/viu_config.v
@@ -16,6 +16,7 @@ module viu_config #(
     output wire [17:0]         base_next,
     output reg  [127:0]        curve,
     output reg  [1:0]          curve_scale,
+    output reg  [1:0]          view_select,
     output reg  [23:0]         frac_first,
     output reg  [24*LANES-1:0] frac_multiple,
     output reg  [23:0]         ramp_first,
@@ -81,6 +82,7 @@ module viu_config #(
     always @(posedge config_clk) begin
         curve         <= beat[255:128];
         curve_scale   <= beat[40:39];
+        view_select   <= beat[42:41];
         frac_first    <= frac_base;
         frac_multiple <= frac_multiple_next;
         ramp_first    <= ramp_base;
diff --git a/rtl/viu_occlusion.v b/rtl/viu_occlusion.v
--- a/rtl/viu_occlusion.v
+++ b/rtl/viu_occlusion.v
@@ -6,6 +6,7 @@ module viu_occlusion (
     input  wire [63:0]  flow,
     input  wire [127:0] curve,
     input  wire [1:0]   curve_scale,
+    input  wire [1:0]   view_select,
     input  wire [7:0]   ramp,
     output wire [16:0]  weight_left,
     output wire [15:0]  weight_right,
@@ -37,28 +38,54 @@ module viu_occlusion (
     reg [7:0] ramp_g1;
     reg [8:0] ramp_complement_g1;
 
-    // Register the weights and ramp shares
+    // Register the weights
     always @(posedge clk) begin
         if (advance) begin
-            curve_left_g1      <= curve_left;
-            curve_right_g1     <= curve_right;
-            ramp_g1            <= ramp;
-            ramp_complement_g1 <= 9'd256 - {1'b0, ramp};
+            curve_left_g1  <= curve_left;
+            curve_right_g1 <= curve_right;
         end
     end
 
+    // Decode the view select
+    wire select_left  = (view_select == 2'd1);
+    wire select_right = (view_select == 2'd2);
+
+    // Register the ramp shares, clearing the other image's for a lone view
+    // The mask covers a held share too, because the metal ECO gates the
+    // registers' D pins. A configuration is applied only while G+1 to G+3 hold
+    // no pixels, so no pixel in flight changes.
+    wire [7:0] ramp_next            = advance ? ramp : ramp_g1;
+    wire [8:0] ramp_complement_next = advance ? 9'd256 - {1'b0, ramp} : ramp_complement_g1;
+
+    always @(posedge clk) begin
+        ramp_g1            <= ramp_next & {8{!select_left}};
+        ramp_complement_g1 <= ramp_complement_next & {9{!select_right}};
+    end
+
     reg [15:0] weight_left_g2;
     reg [15:0] weight_right_g2;
 
     // Scale each weight by its ramp share
     always @(posedge clk) begin
         if (advance) begin
-            weight_left_g2  <= curve_left_g1 * ramp_complement_g1;
-            weight_right_g2 <= curve_right_g1 * ramp_g1;
-            ramp_out        <= ramp_g1;
+            weight_left_g2 <= curve_left_g1 * ramp_complement_g1;
+            ramp_out       <= ramp_g1;
         end
     end
 
+    // Keep WR at 1 or more for the right image alone
+    // With WL at 0 the blend then takes its left-zero branch and gives t = 256,
+    // even where the right curve weight is 0. The left image alone needs no
+    // such step. WR is 0 there, and where WL is 0 as well the blend falls back
+    // to t = r, which the cleared ramp_g1 makes 0. The bit is set in the
+    // register's next value, like the masks above, so that the select stays
+    // off the blend's own paths.
+    wire [15:0] weight_right_next = advance ? curve_right_g1 * ramp_g1 : weight_right_g2;
+
+    always @(posedge clk) begin
+        weight_right_g2 <= weight_right_next | {15'd0, select_right};
+    end
+
     // WL is at most 255 * 256, so bit 16 is always zero
     assign weight_left  = {1'b0, weight_left_g2};
     assign weight_right = weight_right_g2;
