diff --git a/model/viu_model.sv b/model/viu_model.sv
--- a/model/viu_model.sv
+++ b/model/viu_model.sv
@@ -16,6 +16,7 @@
     int ramp_start;
     int ramp_step;
     int curve_scale;
+    int view_select;
     logic [127:0] curve;
   } strip_config_t;
 
@@ -68,6 +69,7 @@
     c.height = int'(beat[31:16]) + 1;
     c.col_offset = int'(beat[38:32]);
     c.curve_scale = int'(beat[40:39]);
+    c.view_select = int'(beat[42:41]);
     c.frac_start = int'(beat[63:48]);
     c.frac_step = int'($signed(beat[79:64]));
     c.ramp_start = int'(beat[95:80]);
@@ -79,11 +81,12 @@
   // Encode a configuration beat, reserved bits given by the caller
   function automatic logic [255:0] encode_config(strip_config_t c, logic [255:0] reserved);
     logic [255:0] beat;
-    beat = reserved & {128'd0, 16'hffff, 64'd0, 7'h7f, 2'd0, 7'd0, 16'd0, 9'h1ff, 7'd0};
+    beat = reserved & {128'd0, 16'hffff, 64'd0, 5'h1f, 2'd0, 2'd0, 7'd0, 16'd0, 9'h1ff, 7'd0};
     beat[6:0] = 7'(c.width - 1);
     beat[31:16] = 16'(c.height - 1);
     beat[38:32] = 7'(c.col_offset);
     beat[40:39] = 2'(c.curve_scale);
+    beat[42:41] = 2'(c.view_select);
     beat[63:48] = 16'(c.frac_start);
     beat[79:64] = 16'(c.frac_step);
     beat[95:80] = 16'(c.ramp_start);
@@ -167,6 +170,15 @@
     return (512 * wr + sum) / (2 * sum);
   endfunction
 
+  // Right share of the output pixel under a view_select value
+  function automatic int view_share(int view_select, int weight_left, int weight_right, int r);
+    case (view_select)
+      1: return 0;
+      2: return 256;
+      default: return blend_share(weight_left, weight_right, r);
+    endcase
+  endfunction
+
   // Bilinear interpolation of one channel over four taps
   function automatic int bilinear(int p00, int p01, int p10, int p11, int fx, int fy);
     int top;
@@ -204,6 +216,7 @@
     int row;
     int beat;
     int width;
+    int view_select;
     longint accepted_cycle;
     // Word address read in each bank, per pixel and image, -1 when unread
     int address [4][2][4];
@@ -218,6 +231,7 @@
       row = 0;
       beat = 0;
       width = 0;
+      view_select = 0;
       accepted_cycle = 0;
       for (int k = 0; k < 4; k++) begin
         conflict[k] = 0;
@@ -410,7 +424,7 @@
       footprint(s_right, 1, lane, e);
       weight_left = occlusion_weight(config_now, f.left_x, f.left_y);
       weight_right = occlusion_weight(config_now, f.right_x, f.right_y);
-      t = blend_share(weight_left, weight_right, r);
+      t = view_share(config_now.view_select, weight_left, weight_right, r);
       for (int channel = 0; channel < 3; channel++)
         mixed[channel] = (left[channel] * (256 - t) + right[channel] * t + 128) >>> 8;
       return {8'(mixed[(x % 2 == 0) ? 1 : 2]), 8'(mixed[0])};
@@ -462,6 +476,7 @@
       e.row = row;
       e.beat = beat;
       e.width = config_now.width;
+      e.view_select = config_now.view_select;
       e.accepted_cycle = cycle;
       missing = 0;
       for (int k = 0; k < 4; k++) begin
