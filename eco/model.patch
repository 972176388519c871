diff --git a/model/viu_model.sv b/model/viu_model.sv
--- a/model/viu_model.sv
+++ b/model/viu_model.sv
@@ -15,6 +15,7 @@ package viu_model_pkg;
     int frac_step;
     int ramp_start;
     int ramp_step;
+    int curve_scale;
     logic [127:0] curve;
   } strip_config_t;
 
@@ -66,6 +67,7 @@ package viu_model_pkg;
     c.width = int'(beat[6:0]) + 1;
     c.height = int'(beat[31:16]) + 1;
     c.col_offset = int'(beat[38:32]);
+    c.curve_scale = int'(beat[40:39]);
     c.frac_start = int'(beat[63:48]);
     c.frac_step = int'($signed(beat[79:64]));
     c.ramp_start = int'(beat[95:80]);
@@ -77,10 +79,11 @@ package viu_model_pkg;
   // Encode a configuration beat, reserved bits given by the caller
   function automatic logic [255:0] encode_config(strip_config_t c, logic [255:0] reserved);
     logic [255:0] beat;
-    beat = reserved & {128'd0, 16'hffff, 64'd0, 9'h1ff, 7'd0, 16'd0, 9'h1ff, 7'd0};
+    beat = reserved & {128'd0, 16'hffff, 64'd0, 7'h7f, 2'd0, 7'd0, 16'd0, 9'h1ff, 7'd0};
     beat[6:0] = 7'(c.width - 1);
     beat[31:16] = 16'(c.height - 1);
     beat[38:32] = 7'(c.col_offset);
+    beat[40:39] = 2'(c.curve_scale);
     beat[63:48] = 16'(c.frac_start);
     beat[79:64] = 16'(c.frac_step);
     beat[95:80] = 16'(c.ramp_start);
@@ -139,11 +142,16 @@ package viu_model_pkg;
     return s;
   endfunction
 
+  // Curve entry of a flow magnitude, one step being 32 >> curve_scale sixteenths of a pixel
+  function automatic int curve_index(strip_config_t c, int magnitude);
+    return min_int(magnitude >>> (5 - c.curve_scale), 15);
+  endfunction
+
   // Occlusion weight of one image
   function automatic int occlusion_weight(strip_config_t c, int flow_x, int flow_y);
     int magnitude;
     magnitude = abs_int(flow_x) + abs_int(flow_y);
-    return curve_entry(c, min_int(magnitude >>> 5, 15));
+    return curve_entry(c, curve_index(c, magnitude));
   endfunction
 
   // Blend share of the right image
