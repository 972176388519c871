diff --git a/tb/viu_stimulus.sv b/tb/viu_stimulus.sv
--- a/tb/viu_stimulus.sv
+++ b/tb/viu_stimulus.sv
@@ -7,7 +7,8 @@
     IMAGE_TEXTURE,
     IMAGE_RANDOM,
     IMAGE_FLIP,
-    IMAGE_FLAT
+    IMAGE_FLAT,
+    IMAGE_SPLIT
   } image_kind_t;
 
   typedef enum int {
@@ -17,7 +18,9 @@
     FLOW_RANDOM,
     FLOW_CONFLICT,
     FLOW_EXTREME,
-    FLOW_SMOOTH
+    FLOW_SMOOTH,
+    FLOW_STEPS,
+    FLOW_BAND
   } flow_kind_t;
 
   typedef struct packed {
@@ -60,6 +63,8 @@
           return 16'(h);
         IMAGE_FLAT:
           return spec.value;
+        IMAGE_SPLIT:
+          return (side == 0) ? spec.value : ~spec.value;
         IMAGE_FLIP: begin
           // Flip every bit between uses of a ring slot; rows 8 to 11 of a slot
           // go from all ones to all zeros
@@ -102,12 +107,64 @@
       return int'(h % 161) + ((x - start) * int'(h >> 30)) / 8 - 8 + (y % 8) / 4;
     endfunction
 
+    // List magnitudes around the curve steps at a scale: 0, just below and at each
+    // of the 16 step boundaries, then around powers of two from 512 to 65536
+    static function int step_count();
+      return 56;
+    endfunction
+
+    static function int step_magnitude(int scale, int n);
+      int step;
+      int power;
+      step = 32 >>> scale;
+      if (n == 0)
+        return 0;
+      if (n <= 32)
+        return step * ((n + 1) / 2) - n % 2;
+      if (n >= 54)
+        return 65535 + (n - 54);
+      power = 1 << (9 + (n - 33) / 3);
+      case ((n - 33) % 3)
+        0: return power - 1;
+        1: return power;
+        default: return power + step;
+      endcase
+    endfunction
+
+    // Split an L1 magnitude into x and y. Bits 0 and 1 of the pattern make x and y
+    // negative, and x takes share quarters of the magnitude.
+    static function void split_magnitude(int magnitude, int pattern, int share, output int x, output int y);
+      int size_x;
+      int size_y;
+      bit negative_x;
+      bit negative_y;
+      negative_x = (pattern % 2) == 1;
+      negative_y = (pattern / 2) % 2 == 1;
+      size_x = magnitude * share / 4;
+      if (size_x > 32768)
+        size_x = 32768;
+      size_y = magnitude - size_x;
+      if (size_y > 32768) begin
+        size_x += size_y - 32768;
+        size_y = 32768;
+      end
+      // A component of 32768 exists only as -32768
+      if (size_x == 32768)
+        negative_x = 1;
+      if (size_y == 32768)
+        negative_y = 1;
+      x = negative_x ? -size_x : size_x;
+      y = negative_y ? -size_y : size_y;
+    endfunction
+
     // Flow of output pixel (x, y)
     static function flow_t flow_at(flow_spec_t spec, int x, int y);
       flow_t f;
       int unsigned h;
       int disparity;
       int vertical;
+      int part_x;
+      int part_y;
       h = hash(spec.seed, x, y, 99);
       f = '0;
       case (spec.kind)
@@ -160,6 +217,30 @@
             default: begin f.left_x = -32768; f.left_y = 0; f.right_x = 32767; f.right_y = 0; end
           endcase
         end
+        FLOW_STEPS: begin
+          // Step magnitudes at scale range, from list entry left_x (right_x) at column 0,
+          // with the row choosing the signs
+          split_magnitude(step_magnitude(spec.range, (x + spec.left_x) % step_count()), (y + spec.left_y) % 4,
+                          1 + (x + y) % 3, part_x, part_y);
+          f.left_x = part_x;
+          f.left_y = part_y;
+          split_magnitude(step_magnitude(spec.range, (x + spec.right_x) % step_count()), (y + spec.right_y) % 4,
+                          1 + (x + 2 * y + 1) % 3, part_x, part_y);
+          f.right_x = part_x;
+          f.right_y = part_y;
+        end
+        FLOW_BAND: begin
+          // Magnitudes from left_x to left_y (right_x to right_y), signed and split at random
+          split_magnitude(spec.left_x + int'(h % (spec.left_y - spec.left_x + 1)), int'((h >> 8) % 4),
+                          1 + int'((h >> 12) % 3), part_x, part_y);
+          f.left_x = part_x;
+          f.left_y = part_y;
+          h = hash(h, 7, 8, 9);
+          split_magnitude(spec.right_x + int'(h % (spec.right_y - spec.right_x + 1)), int'((h >> 8) % 4),
+                          1 + int'((h >> 12) % 3), part_x, part_y);
+          f.right_x = part_x;
+          f.right_y = part_y;
+        end
         default: ;
       endcase
       return f;
@@ -199,6 +280,14 @@
       return curve_of(255, 250, 240, 224, 200, 170, 140, 112, 84, 60, 40, 25, 15, 8, 4, 1);
     endfunction
 
+    // Entries 15 to 240 in steps of 15, ordered by an odd multiplier, so that no two are equal
+    static function logic [127:0] steps_curve(int multiplier, int offset);
+      logic [127:0] curve;
+      for (int i = 0; i < 16; i++)
+        curve[8 * i +: 8] = 8'(15 * (1 + (multiplier * i + offset) % 16));
+      return curve;
+    endfunction
+
     static function logic [127:0] random_curve(int seed);
       logic [127:0] curve;
       for (int i = 0; i < 16; i++) begin
@@ -229,6 +318,7 @@
       c.frac_step = frac_step;
       c.ramp_start = ramp_start;
       c.ramp_step = ramp_step;
+      c.curve_scale = 0;
       c.curve = curve;
       return c;
     endfunction
@@ -245,6 +335,7 @@
       c.frac_step = int'(hash(h, 3, 0, 0) % 2048) - 1024;
       c.ramp_start = int'(hash(h, 4, 0, 0) % 65536);
       c.ramp_step = int'(hash(h, 5, 0, 0) % 4096) - 2048;
+      c.curve_scale = 0;
       c.curve = random_curve(int'(h));
       return c;
     endfunction
diff --git a/tb/viu_tb.sv b/tb/viu_tb.sv
--- a/tb/viu_tb.sv
+++ b/tb/viu_tb.sv
@@ -88,6 +88,8 @@
   string test_name;
   int seed;
   int errors;
+  // curve_scale of every strip that a run does not scale itself
+  int curve_scale_setting;
   bit checking = 1'b0;
   longint cycle;
   longint fill_cycle;
@@ -376,6 +378,8 @@
   endclass
 
   strip_record board [$];
+  // Output beats of the strip before still due at each configuration beat
+  int config_backlog [$];
   expected_beat row_beats [$];
   longint conflict_cycles [$];
   longint last_forced_cycle;
@@ -427,6 +431,7 @@
     strip_record record;
     if (board.size() > 0 && board[$].beats.size() < board[$].total)
       board[$].total = board[$].beats.size();
+    config_backlog.push_back((board.size() > 0) ? board[$].total - board[$].produced : 0);
     record = new(model.strip_count,
                  model.config_now.height * ((model.config_now.width + 3) / 4));
     board.push_back(record);
@@ -827,9 +832,16 @@
     end
   endtask
 
-  // Queue the configuration beat and the flow beats of a strip
+  // Queue the configuration beat and the flow beats of a strip at the run's curve_scale
   task automatic queue_flow(strip_config_t c, flow_spec_t flow, int rows_sent, int pause_row, int pause_cycles,
                             int gap_before);
+    c.curve_scale = curve_scale_setting;
+    queue_scaled_flow(c, flow, rows_sent, pause_row, pause_cycles, gap_before);
+  endtask
+
+  // Queue the configuration beat and the flow beats of a strip at its own curve_scale
+  task automatic queue_scaled_flow(strip_config_t c, flow_spec_t flow, int rows_sent, int pause_row,
+                                   int pause_cycles, int gap_before);
     flow_item_t item;
     int beats;
     beats = (c.width + 3) / 4;
@@ -863,6 +875,15 @@
     return image;
   endfunction
 
+  // Flat images, the right one the complement of the left
+  function automatic image_spec_t split_image(logic [15:0] value);
+    image_spec_t image;
+    image.kind = IMAGE_SPLIT;
+    image.seed = 0;
+    image.value = value;
+    return image;
+  endfunction
+
   function automatic image_spec_t random_image(int salt);
     image_spec_t image;
     image.kind = IMAGE_RANDOM;
@@ -1450,6 +1471,257 @@
     drain("small weights", 20000);
   endtask
 
+  // Blend the flat images of split_image at a pair of weights
+  function automatic logic [15:0] split_pixel(logic [15:0] value, int weight_left, int weight_right, int r);
+    int t;
+    logic [15:0] right;
+    right = ~value;
+    t = blend_share(weight_left, weight_right, r);
+    return {8'((int'(value[15:8]) * (256 - t) + int'(right[15:8]) * t + 128) >>> 8),
+            8'((int'(value[7:0]) * (256 - t) + int'(right[7:0]) * t + 128) >>> 8)};
+  endfunction
+
+  // Count the wrong curve entries, on either image, that leave a split_image pixel unchanged
+  // Each loop runs over every pair or triple at once, so that a simulator
+  // that unrolls short loops leaves these as loops.
+  function automatic int blind_entries(logic [127:0] curve, int r, logic [15:0] value);
+    logic [15:0] pixels [256];
+    int count;
+    for (int pair = 0; pair < 256; pair++)
+      pixels[pair] = split_pixel(value, int'(curve[8 * (pair / 16) +: 8]), int'(curve[8 * (pair % 16) +: 8]), r);
+    count = 0;
+    for (int triple = 0; triple < 4096; triple++) begin
+      int left;
+      int right;
+      int other;
+      left = triple / 256;
+      right = (triple / 16) % 16;
+      other = triple % 16;
+      if (other != left && pixels[16 * other + right] == pixels[16 * left + right])
+        count++;
+      if (other != right && pixels[16 * left + other] == pixels[16 * left + right])
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Check the step flow of a strip against its magnitude list and report what it covers
+  function automatic void check_steps(strip_config_t c, flow_spec_t flow);
+    int negative_x [2];
+    int negative_y [2];
+    int both [2];
+    bit [15:0] entries [2];
+    for (int side = 0; side < 2; side++) begin
+      negative_x[side] = 0;
+      negative_y[side] = 0;
+      both[side] = 0;
+      entries[side] = '0;
+    end
+    for (int y = 0; y < c.height; y++)
+      for (int x = 0; x < c.width; x++) begin
+        flow_t f;
+        f = viu_stimulus::flow_at(flow, x, y);
+        for (int side = 0; side < 2; side++) begin
+          int flow_x;
+          int flow_y;
+          int wanted;
+          flow_x = (side == 0) ? f.left_x : f.right_x;
+          flow_y = (side == 0) ? f.left_y : f.right_y;
+          wanted = viu_stimulus::step_magnitude(c.curve_scale,
+                                                (x + ((side == 0) ? flow.left_x : flow.right_x)) % viu_stimulus::step_count());
+          if (abs_int(flow_x) + abs_int(flow_y) != wanted)
+            fail($sformatf("step flow of column %0d row %0d has %s magnitude %0d, not %0d",
+                           x, y, side_name(side), abs_int(flow_x) + abs_int(flow_y), wanted));
+          if (flow_x < 0)
+            negative_x[side]++;
+          if (flow_y < 0)
+            negative_y[side]++;
+          if (flow_x != 0 && flow_y != 0)
+            both[side]++;
+          entries[side][curve_index(c, abs_int(flow_x) + abs_int(flow_y))] = 1'b1;
+        end
+      end
+    for (int side = 0; side < 2; side++)
+      $display("scale: curve_scale %0d %s image, %0d pixels, x negative in %0d, y negative in %0d, both nonzero in %0d, %0d of 16 entries taken",
+               c.curve_scale, side_name(side), c.width * c.height, negative_x[side], negative_y[side], both[side],
+               $countones(entries[side]));
+    if (entries[0] != 16'hffff || entries[1] != 16'hffff)
+      fail($sformatf("step flow at curve_scale %0d misses a curve entry", c.curve_scale));
+  endfunction
+
+  // Cross every step boundary and saturation at each curve_scale, on both images
+  task automatic run_scale();
+    strip_config_t c;
+    flow_spec_t flow;
+    int width;
+    int blind;
+    set_traffic(100, 100, 100, 100, 0);
+    width = viu_stimulus::step_count();
+    for (int scale = 0; scale < 4; scale++) begin
+      c = viu_stimulus::make_config(width, 4, 36, 'h8000, 0, 'h8000, 0, viu_stimulus::steps_curve(5 + 2 * scale, scale));
+      c.curve_scale = scale;
+      blind = blind_entries(c.curve, column_ramp(c, 0), 16'h0000);
+      if (blind > 0)
+        fail($sformatf("curve at curve_scale %0d has %0d entry pairs that give the same pixel", scale, blind));
+      // Start the right image half way along the magnitude list and one sign pattern on
+      flow = flow_of(FLOW_STEPS, scale, 0, 0, width / 2, 1, scale);
+      check_steps(c, flow);
+      queue_fill(split_image(16'h0000), c.height);
+      queue_scaled_flow(c, flow, c.height, -1, 0, 0);
+      drain($sformatf("curve_scale %0d, magnitudes 0 to %0d", scale,
+                      viu_stimulus::step_magnitude(scale, width - 1)), 20000);
+    end
+  endtask
+
+  // Count the pixels of a strip row whose curve entry on either image moves at another curve_scale
+  function automatic int index_changes(strip_config_t c, flow_spec_t flow, int y, int other_scale);
+    strip_config_t other;
+    int count;
+    other = c;
+    other.curve_scale = other_scale;
+    count = 0;
+    for (int x = 0; x < c.width; x++) begin
+      flow_t f;
+      int left;
+      int right;
+      f = viu_stimulus::flow_at(flow, x, y);
+      left = abs_int(f.left_x) + abs_int(f.left_y);
+      right = abs_int(f.right_x) + abs_int(f.right_y);
+      if (curve_index(c, left) != curve_index(other, left) || curve_index(c, right) != curve_index(other, right))
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Hold the output low from a few beats before each strip end, so that the last beats
+  // of the strip still wait at the flow input when the next configuration beat is taken
+  task automatic hold_output_at_strip_ends(int beats_before, int hold_length);
+    int held_id;
+    held_id = -1;
+    while (flow_queue.size() > 0) begin
+      @(posedge clk);
+      for (int k = 1; k <= beats_before && k < flow_queue.size(); k++)
+        if (flow_queue[k].user && flow_queue[k].id > held_id) begin
+          held_id = flow_queue[k].id;
+          ready_hold = hold_length;
+        end
+    end
+  endtask
+
+  // Switch curve_scale between strips sent back to back, each configuration beat taken
+  // while pixels of the strip before are still in flight. Every magnitude lies between
+  // 2 and 7.4 pixels, where each scale takes another curve entry.
+  task automatic run_scale_switch();
+    // Every ordered pair of different scales once in 13 strips
+    int order [13] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
+    int widths [13] = '{56, 5, 128, 17, 40, 1, 64, 9, 100, 33, 4, 77, 12};
+    logic [15:0] values [4] = '{16'h0000, 16'hffff, 16'h00ff, 16'hff00};
+    strip_config_t strips [13];
+    flow_spec_t flows [13];
+    for (int pass = 0; pass < 3; pass++) begin
+      // The second pass runs the order backwards under output back-pressure, and the
+      // third holds the output at each strip end
+      if (pass == 1)
+        set_traffic(100, 100, 100, 40, 6);
+      else
+        set_traffic(100, 100, 100, 100, 0);
+      for (int i = 0; i < 13; i++) begin
+        int scale;
+        scale = (pass == 1) ? order[12 - i] : order[i];
+        strips[i] = viu_stimulus::make_config(widths[i], 1 + (i + pass) % 3, 5 * i, 'h8000 - 'h0400 * i, 16 * i - 96,
+                                              'h8000, 0, viu_stimulus::steps_curve(1 + 2 * (i % 8), i + pass));
+        strips[i].curve_scale = scale;
+        if (blind_entries(strips[i].curve, column_ramp(strips[i], 0), values[(i + pass) % 4]) > 0)
+          fail($sformatf("scale_switch pass %0d strip %0d: a wrong curve entry can give the same pixel", pass, i));
+        flows[i] = flow_of(FLOW_BAND, 30 + 13 * pass + i, 32, 119, 32, 119, 0);
+        queue_fill(split_image(values[(i + pass) % 4]), strips[i].height);
+      end
+      $display("[%0d] scale_switch pass %0d: 13 strips queued, output ready %0d%%", cycle, pass, ready_percent);
+      wait_fill_ahead(3000);
+      config_backlog.delete();
+      for (int i = 0; i < 13; i++)
+        queue_scaled_flow(strips[i], flows[i], strips[i].height, -1, 0, 0);
+      fork
+        drain($sformatf("scale_switch pass %0d, 13 strips", pass), 40000);
+        if (pass == 2)
+          hold_output_at_strip_ends(6, 40);
+      join
+
+      // Report each switch
+      if (config_backlog.size() != 13)
+        fail($sformatf("scale_switch pass %0d took %0d configuration beats, not 13", pass, config_backlog.size()));
+      for (int i = 1; i < 13 && i < config_backlog.size(); i++) begin
+        int moved_before;
+        int moved_after;
+        moved_before = index_changes(strips[i - 1], flows[i - 1], strips[i - 1].height - 1, strips[i].curve_scale);
+        moved_after = index_changes(strips[i], flows[i], 0, strips[i - 1].curve_scale);
+        $display("scale_switch: curve_scale %0d to %0d with %0d output beats of the strip before in flight, %0d of %0d pixels of its last row and %0d of %0d of the first row after take another entry at the other scale",
+                 strips[i - 1].curve_scale, strips[i].curve_scale, config_backlog[i], moved_before, strips[i - 1].width,
+                 moved_after, strips[i].width);
+        if (config_backlog[i] == 0)
+          fail($sformatf("scale_switch pass %0d strip %0d: configuration beat taken with no pixel of the strip before in flight", pass, i));
+        if (moved_before < strips[i - 1].width || moved_after < strips[i].width)
+          fail($sformatf("scale_switch pass %0d strip %0d: a pixel next to the switch takes the same entry at both scales", pass, i));
+      end
+    end
+    set_traffic(100, 100, 100, 100, 0);
+  endtask
+
+  // Rate that the specification states for a strip width
+  // A window row takes 20 core cycles to fill, so the fill bounds the rate
+  // at W / (20 LANES) a lane. The stated rate is 0.8 of that bound, and at
+  // most 0.8.
+  function automatic real narrow_rate_floor(int width);
+    real fill_bound;
+    fill_bound = real'(width) / (20.0 * real'(LANES));
+    if (fill_bound >= 1.0)
+      return 0.8;
+    return 0.8 * fill_bound;
+  endfunction
+
+  // Rate on strips narrower than the window
+  // The run measures the sustained rate as the workload run does, on
+  // strips of +width columns, and holds it to the rate that the
+  // specification states for that width and lane count.
+  task automatic run_narrow();
+    strip_config_t c;
+    int width;
+    longint cycles;
+    real rate;
+    real floor;
+    if (!$value$plusargs("width=%d", width))
+      width = 64;
+    if (width < 8 || width > 128) begin
+      fail($sformatf("+width=%0d is outside 8 to 128", width));
+      return;
+    end
+    set_traffic(100, 100, 100, 100, 0);
+    for (int strip = 0; strip < 4; strip++) begin
+      c = viu_stimulus::make_config(width, 24, (128 - width) / 2, 'h3000 + 'h0800 * strip, 96 + 16 * strip, 0,
+                                    65536 / width, viu_stimulus::falling_curve());
+      queue_strip(c, flow_of(FLOW_SCENE, strip, 4 * strip, 8 + 12 * strip, -8, 0, 0), texture(strip));
+    end
+    drain("narrow", 40000);
+    cycles = last_out_cycle - first_out_cycle;
+    rate = (cycles > 0) ? real'(pixels_steady) / real'(LANES * cycles) : 0.0;
+    for (int i = 0; i < 6; i++)
+      steady_snapshot[i] -= steady_base[i];
+    $display("narrow: W %0d, %0d pixels in %0d cycles from the first output beat, LANES %0d",
+             width, pixels_steady, cycles, LANES);
+    $display("narrow stall cycles: conflict %0d (model estimate), forced write %0d (possible), residency %0d, credit %0d, other %0d, of %0d cycles with a flow beat offered",
+             steady_snapshot[4], steady_snapshot[3], steady_snapshot[0], steady_snapshot[1],
+             steady_snapshot[2], steady_snapshot[5]);
+    $display("FIGURE narrow_pixels_per_lane_cycle %0.4f", rate);
+    floor = narrow_rate_floor(width);
+    $display("narrow: the specification states at least %0.4f pixels per lane and cycle at W %0d with LANES %0d",
+             floor, width, LANES);
+    // A self-test of the check replaces the stated rate
+    if ($value$plusargs("rate_floor=%f", floor))
+      $display("narrow: held to %0.4f by +rate_floor", floor);
+    if (rate < floor)
+      fail($sformatf("narrow: %0.4f pixels per lane and cycle at W %0d, under %0.4f", rate, width, floor));
+  endtask
+
   // Random strips under random throttles on every stream
   task automatic run_random();
     strip_config_t c;
@@ -1642,6 +1914,8 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
+    if (!$value$plusargs("curve_scale=%d", curve_scale_setting))
+      curve_scale_setting = 0;
     void'($urandom(seed));
     clk_period = period_ns * 1ns;
     fill_phase = 1ps * $urandom_range(1249, 1);
@@ -1729,6 +2003,12 @@
     out_tready = 1'b1;
     $display("viu_tb: test %s, seed %0d, LANES %0d, clk %0.3f ns, fill_clk 1.250 ns from %0.3f ns",
              test_name, seed, LANES, clk_period / 1.0ns, fill_phase / 1.0ns);
+    if (curve_scale_setting < 0 || curve_scale_setting > 3) begin
+      fail($sformatf("+curve_scale=%0d is outside 0 to 3", curve_scale_setting));
+      $finish;
+    end
+    if (curve_scale_setting != 0)
+      $display("viu_tb: curve_scale %0d in every strip that the run does not scale itself", curve_scale_setting);
 
     // Start from both resets
     clocks_running = 1;
@@ -1754,6 +2034,9 @@
       "strips": run_strips();
       "edges": run_edges();
       "weights": run_weights();
+      "scale": run_scale();
+      "scale_switch": run_scale_switch();
+      "narrow": run_narrow();
       "random": run_random();
       "reset_core": run_reset_core();
       "reset_fill": run_reset_fill();
