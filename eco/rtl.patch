diff --git a/rtl/viu.v b/rtl/viu.v
--- a/rtl/viu.v
+++ b/rtl/viu.v
@@ -134,6 +134,7 @@ module viu #(
     wire [17:0]         base;
     wire [17:0]         base_next;
     wire [127:0]        curve;
+    wire [1:0]          curve_scale;
     wire [23:0]         frac_first;
     wire [24*LANES-1:0] frac_multiple;
     wire [23:0]         ramp_first;
@@ -152,6 +153,7 @@ module viu #(
         .base          (base),
         .base_next     (base_next),
         .curve         (curve),
+        .curve_scale   (curve_scale),
         .frac_first    (frac_first),
         .frac_multiple (frac_multiple),
         .ramp_first    (ramp_first),
@@ -402,6 +404,7 @@ module viu #(
                 .advance      (advance),
                 .flow         (group_flow[64*lane +: 64]),
                 .curve        (curve),
+                .curve_scale  (curve_scale),
                 .ramp         (group_ramp[8*lane +: 8]),
                 .weight_left  (weight_left),
                 .weight_right (weight_right),
diff --git a/rtl/viu_config.v b/rtl/viu_config.v
--- a/rtl/viu_config.v
+++ b/rtl/viu_config.v
@@ -15,6 +15,7 @@ module viu_config #(
     output reg  [17:0]         base,
     output wire [17:0]         base_next,
     output reg  [127:0]        curve,
+    output reg  [1:0]          curve_scale,
     output reg  [23:0]         frac_first,
     output reg  [24*LANES-1:0] frac_multiple,
     output reg  [23:0]         ramp_first,
@@ -79,6 +80,7 @@ module viu_config #(
 
     always @(posedge config_clk) begin
         curve         <= beat[255:128];
+        curve_scale   <= beat[40:39];
         frac_first    <= frac_base;
         frac_multiple <= frac_multiple_next;
         ramp_first    <= ramp_base;
diff --git a/rtl/viu_occlusion.v b/rtl/viu_occlusion.v
--- a/rtl/viu_occlusion.v
+++ b/rtl/viu_occlusion.v
@@ -5,6 +5,7 @@ module viu_occlusion (
     input  wire         advance,
     input  wire [63:0]  flow,
     input  wire [127:0] curve,
+    input  wire [1:0]   curve_scale,
     input  wire [7:0]   ramp,
     output wire [16:0]  weight_left,
     output wire [15:0]  weight_right,
@@ -19,6 +20,7 @@ module viu_occlusion (
         .flow_x (flow[15:0]),
         .flow_y (flow[31:16]),
         .curve  (curve),
+        .scale  (curve_scale),
         .weight (curve_left)
     );
 
@@ -26,6 +28,7 @@ module viu_occlusion (
         .flow_x (flow[47:32]),
         .flow_y (flow[63:48]),
         .curve  (curve),
+        .scale  (curve_scale),
         .weight (curve_right)
     );
 
diff --git a/rtl/viu_occlusion_curve.v b/rtl/viu_occlusion_curve.v
--- a/rtl/viu_occlusion_curve.v
+++ b/rtl/viu_occlusion_curve.v
@@ -4,6 +4,7 @@ module viu_occlusion_curve (
     input  wire [15:0]  flow_x,
     input  wire [15:0]  flow_y,
     input  wire [127:0] curve,
+    input  wire [1:0]   scale,
     output wire [7:0]   weight
 );
 
@@ -16,8 +17,11 @@ module viu_occlusion_curve (
     wire [16:0] ones_y    = {1'b0, flow_y ^ {16{sign_y}}};
     wire [16:0] magnitude = ones_x + ones_y + {16'd0, sign_x} + {16'd0, sign_y};
 
+    // Scale the magnitude to curve steps of 2 >> scale pixels
+    wire [19:0] scaled = {3'd0, magnitude} << scale;
+
     // Saturate the index at entry 15
-    wire [3:0] index = (magnitude[16:9] != 8'd0) ? 4'd15 : magnitude[8:5];
+    wire [3:0] index = (scaled[19:9] != 11'd0) ? 4'd15 : scaled[8:5];
 
     // Select the entry
     assign weight = curve[{index, 3'd0} +: 8];
