diff --git a/tb/viu_stimulus.sv b/tb/viu_stimulus.sv
--- a/tb/viu_stimulus.sv
+++ b/tb/viu_stimulus.sv
@@ -319,6 +319,7 @@
       c.ramp_start = ramp_start;
       c.ramp_step = ramp_step;
       c.curve_scale = 0;
+      c.view_select = 0;
       c.curve = curve;
       return c;
     endfunction
@@ -336,6 +337,7 @@
       c.ramp_start = int'(hash(h, 4, 0, 0) % 65536);
       c.ramp_step = int'(hash(h, 5, 0, 0) % 4096) - 2048;
       c.curve_scale = 0;
+      c.view_select = 0;
       c.curve = random_curve(int'(h));
       return c;
     endfunction
diff --git a/tb/viu_tb.sv b/tb/viu_tb.sv
--- a/tb/viu_tb.sv
+++ b/tb/viu_tb.sv
@@ -90,6 +90,8 @@
   int errors;
   // curve_scale of every strip that a run does not scale itself
   int curve_scale_setting;
+  // view_select of every strip that a run does not select itself
+  int view_select_setting;
   bit checking = 1'b0;
   longint cycle;
   longint fill_cycle;
@@ -380,6 +382,11 @@
   strip_record board [$];
   // Output beats of the strip before still due at each configuration beat
   int config_backlog [$];
+  // Pixels checked and beats wrong at each view_select value
+  longint view_select_pixels [4];
+  int view_select_wrong [4];
+  // Wrong output beats by strip and row, keyed by strip * 65536 + row
+  int wrong_beats [longint];
   expected_beat row_beats [$];
   longint conflict_cycles [$];
   longint last_forced_cycle;
@@ -569,6 +576,7 @@
     for (int k = 0; k < present; k++)
       note_latency(e, k);
     pixels_out += longint'(present);
+    view_select_pixels[e.view_select] += longint'(present);
     if (first_out_cycle >= 0)
       pixels_steady += longint'(present);
   endfunction
@@ -599,9 +607,12 @@
           return;
         end
         e = r.beats[r.produced];
-        if (!exact_match(e, data, user, last))
-          fail($sformatf("strip %0d row %0d beat %0d: expected %s, got %s", r.id, e.row, e.beat,
-                         beat_text(e.data, e.user, e.last), beat_text(data, user, last)));
+        if (!exact_match(e, data, user, last)) begin
+          view_select_wrong[e.view_select]++;
+          wrong_beats[longint'(r.id) * 65536 + longint'(e.row)]++;
+          fail($sformatf("strip %0d row %0d beat %0d at view_select %0d: expected %s, got %s", r.id, e.row, e.beat,
+                         e.view_select, beat_text(e.data, e.user, e.last), beat_text(data, user, last)));
+        end
         take_beat(r, e.valid_pixels);
         board_retire();
         return;
@@ -637,8 +648,9 @@
         void'(board.pop_front());
         continue;
       end
-      fail($sformatf("aborted strip %0d row %0d beat %0d: expected %s or a prefix closed by tlast, got %s",
-                     r.id, e.row, e.beat, beat_text(e.data, e.user, e.last), beat_text(data, user, last)));
+      view_select_wrong[e.view_select]++;
+      fail($sformatf("aborted strip %0d row %0d beat %0d at view_select %0d: expected %s or a prefix closed by tlast, got %s",
+                     r.id, e.row, e.beat, e.view_select, beat_text(e.data, e.user, e.last), beat_text(data, user, last)));
       void'(board.pop_front());
       return;
     end
@@ -842,6 +854,13 @@
   // Queue the configuration beat and the flow beats of a strip at its own curve_scale
   task automatic queue_scaled_flow(strip_config_t c, flow_spec_t flow, int rows_sent, int pause_row,
                                    int pause_cycles, int gap_before);
+    c.view_select = view_select_setting;
+    queue_selected_flow(c, flow, rows_sent, pause_row, pause_cycles, gap_before);
+  endtask
+
+  // Queue the configuration beat and the flow beats of a strip at its own curve_scale and view_select
+  task automatic queue_selected_flow(strip_config_t c, flow_spec_t flow, int rows_sent, int pause_row,
+                                     int pause_cycles, int gap_before);
     flow_item_t item;
     int beats;
     beats = (c.width + 3) / 4;
@@ -1722,6 +1741,356 @@
       fail($sformatf("narrow: %0.4f pixels per lane and cycle at W %0d, under %0.4f", rate, width, floor));
   endtask
 
+  // Pixels of the view_select run at each value by case: both weights 0, the left
+  // weight alone 0, the right weight alone 0, r = 0 and r = 255
+  int view_cases [4][5];
+
+  function automatic string view_case_name(int index);
+    case (index)
+      0: return "both weights 0";
+      1: return "the left weight alone 0";
+      2: return "the right weight alone 0";
+      3: return "r 0";
+      default: return "r 255";
+    endcase
+  endfunction
+
+  // Add the pixels of a strip to the cases of its value
+  function automatic void count_view_cases(strip_config_t c, flow_spec_t flow);
+    for (int y = 0; y < c.height; y++)
+      for (int x = 0; x < c.width; x++) begin
+        flow_t f;
+        int weight_left;
+        int weight_right;
+        int r;
+        f = viu_stimulus::flow_at(flow, x, y);
+        weight_left = occlusion_weight(c, f.left_x, f.left_y);
+        weight_right = occlusion_weight(c, f.right_x, f.right_y);
+        r = column_ramp(c, x);
+        if (weight_left == 0 && weight_right == 0)
+          view_cases[c.view_select][0]++;
+        else if (weight_left == 0)
+          view_cases[c.view_select][1]++;
+        else if (weight_right == 0)
+          view_cases[c.view_select][2]++;
+        if (r == 0)
+          view_cases[c.view_select][3]++;
+        if (r == 255)
+          view_cases[c.view_select][4]++;
+      end
+  endfunction
+
+  // Count the pixels of a strip row whose right share is the same at another view_select
+  function automatic int same_share(strip_config_t c, flow_spec_t flow, int y, int other_value);
+    int count;
+    count = 0;
+    for (int x = 0; x < c.width; x++) begin
+      flow_t f;
+      int weight_left;
+      int weight_right;
+      int r;
+      f = viu_stimulus::flow_at(flow, x, y);
+      weight_left = occlusion_weight(c, f.left_x, f.left_y);
+      weight_right = occlusion_weight(c, f.right_x, f.right_y);
+      r = column_ramp(c, x);
+      if (view_share(c.view_select, weight_left, weight_right, r) == view_share(other_value, weight_left, weight_right, r))
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Cut a strip at one view_select value with a reset, then restart at the other of
+  // 1 and 2 and switch back in the next strip
+  task automatic view_select_reset(string label, bit core, bit fill, bit at_strip_end, int cut_value, int restart_value,
+                                   int salt);
+    strip_config_t c;
+    int count;
+    count = output_beats;
+    c = viu_stimulus::random_config(seed * 1031 + salt, 48, 10);
+    c.width = max_int(c.width, 16);
+    c.height = max_int(c.height, 3);
+    c.view_select = cut_value;
+    queue_fill(random_image(salt), c.height);
+    queue_selected_flow(c, flow_of(FLOW_RANDOM, salt, 0, 0, 0, 0, 250), c.height, -1, 0, 0);
+
+    // Reset mid-strip, or just after the last flow beat with the next configuration
+    // waiting behind it at view_select 3
+    if (at_strip_end) begin
+      c = viu_stimulus::random_config(seed * 1033 + salt, 48, 6);
+      c.view_select = 3;
+      queue_fill(random_image(salt + 1), c.height);
+      queue_selected_flow(c, flow_of(FLOW_RANDOM, salt + 1, 0, 0, 0, 0, 250), c.height, -1, 0, 0);
+      count = strip_end_transfers;
+      while (strip_end_transfers == count)
+        @(posedge clk);
+      repeat (salt % 4) @(posedge clk);
+    end else begin
+      while (output_beats < count + 2)
+        @(posedge clk);
+    end
+    off_edge_delay(random_phase(clk_period));
+    pulse_resets(core, fill, reset_min, reset_min, 0.0ns, random_phase(FILL_PERIOD), random_phase(FILL_PERIOD));
+
+    // Restart at the other value, with words ahead of tuser on one side
+    queue_junk(salt % 2, 1 + salt % 23);
+    for (int k = 0; k < 2; k++) begin
+      c = viu_stimulus::random_config(seed * 1039 + salt + k, 40, 4);
+      c.view_select = (k == 0) ? restart_value : cut_value;
+      queue_fill(random_image(salt + 2 + k), c.height);
+      queue_selected_flow(c, flow_of(FLOW_RANDOM, salt + 2 + k, 0, 0, 0, 0, 250), c.height, -1, 0, 0);
+    end
+    flow_present();
+    fill_present(0);
+    fill_present(1);
+    drain(label, 20000);
+  endtask
+
+  // Every view_select value over zero weights and the ramp ends, switched between strips
+  // sent back to back, and across each reset
+  task automatic run_view_select();
+    strip_config_t c;
+    flow_spec_t flow;
+    logic [127:0] sparse [3];
+    logic [15:0] values [4] = '{16'h0000, 16'hffff, 16'h00ff, 16'hff00};
+    // Every ordered pair of different values once in 13 strips
+    int order [13] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
+    int widths [13] = '{56, 5, 128, 17, 40, 1, 64, 9, 100, 33, 4, 77, 12};
+    strip_config_t strips [13];
+    flow_spec_t flows [13];
+    for (int value = 0; value < 4; value++)
+      for (int i = 0; i < 5; i++)
+        view_cases[value][i] = 0;
+    sparse[0] = viu_stimulus::curve_of(9, 0, 200, 0, 150, 0, 0, 7, 0, 99, 0, 0, 3, 0, 0, 0);
+    sparse[1] = viu_stimulus::curve_of(0, 60, 0, 0, 255, 1, 0, 128, 0, 0, 40, 0, 200, 0, 0, 17);
+    sparse[2] = viu_stimulus::curve_of(0, 0, 0, 0, 0, 0, 0, 0, 80, 0, 0, 0, 0, 0, 0, 0);
+
+    // Ramps from 0 to 255 and back over curves with zero entries
+    // The third strip has flat images of opposite value, on which a right share of
+    // 255 and one of 256 give different pixels.
+    set_traffic(100, 100, 100, 100, 0);
+    for (int value = 0; value < 4; value++) begin
+      c = viu_stimulus::make_config(128, 4, 0, 'h8000, -200, 0, 600, sparse[0]);
+      c.view_select = value;
+      flow = flow_of(FLOW_RANDOM, 10 + value, 0, 0, 0, 0, 400);
+      count_view_cases(c, flow);
+      queue_fill(random_image(10 + value), c.height);
+      queue_selected_flow(c, flow, c.height, -1, 0, 0);
+
+      c = viu_stimulus::make_config(100, 3, 20, 'h4000, 300, 'hffff, -700, sparse[1]);
+      c.view_select = value;
+      flow = flow_of(FLOW_RANDOM, 20 + value, 0, 0, 0, 0, 300);
+      count_view_cases(c, flow);
+      queue_fill(texture(20 + value), c.height);
+      queue_selected_flow(c, flow, c.height, -1, 0, 0);
+
+      c = viu_stimulus::make_config(64, 2, 32, 'h8000, 0, 0, 1040, sparse[2]);
+      c.view_select = value;
+      flow = flow_of(FLOW_RANDOM, 30 + value, 0, 0, 0, 0, 200);
+      count_view_cases(c, flow);
+      queue_fill(split_image(values[value]), c.height);
+      queue_selected_flow(c, flow, c.height, -1, 0, 0);
+      drain($sformatf("view_select %0d over zero weights and both ramp ends", value), 20000);
+    end
+
+    // Switch the value between strips sent back to back, each configuration beat
+    // taken while pixels of the strip before are still in flight. Weights are 1 to
+    // 12 and r stays within 36 to 224, so the blend never gives a share of 0 or 256.
+    for (int pass = 0; pass < 2; pass++) begin
+      // The second pass runs the order backwards and holds the output at each strip end
+      set_traffic(100, 100, 100, (pass == 0) ? 100 : 60, 0);
+      for (int i = 0; i < 13; i++) begin
+        strips[i] = viu_stimulus::make_config(widths[i], 1 + (i + pass) % 3, 5 * i, 'h8000 - 'h0400 * i, 16 * i - 96,
+                                              'h4000 + 'h0800 * i, 64 * (i % 5) - 128,
+                                              viu_stimulus::small_curve(seed * 11 + 13 * pass + i));
+        strips[i].curve_scale = (3 * i + pass) % 4;
+        strips[i].view_select = (pass == 0) ? order[i] : order[12 - i];
+        flows[i] = flow_of(FLOW_RANDOM, 50 + 13 * pass + i, 0, 0, 0, 0, 250);
+        count_view_cases(strips[i], flows[i]);
+        queue_fill(random_image(50 + 13 * pass + i), strips[i].height);
+      end
+      $display("[%0d] view_select: 13 strips back to back, pass %0d, output ready %0d%%", cycle, pass, ready_percent);
+      wait_fill_ahead(3000);
+      config_backlog.delete();
+      for (int i = 0; i < 13; i++)
+        queue_selected_flow(strips[i], flows[i], strips[i].height, -1, 0, 0);
+      fork
+        drain($sformatf("view_select switches, pass %0d", pass), 40000);
+        if (pass == 1)
+          hold_output_at_strip_ends(6, 40);
+      join
+
+      // Report each switch
+      if (config_backlog.size() != 13)
+        fail($sformatf("view_select pass %0d took %0d configuration beats, not 13", pass, config_backlog.size()));
+      for (int i = 1; i < 13 && i < config_backlog.size(); i++) begin
+        int same_before;
+        int same_after;
+        same_before = same_share(strips[i - 1], flows[i - 1], strips[i - 1].height - 1, strips[i].view_select);
+        same_after = same_share(strips[i], flows[i], 0, strips[i - 1].view_select);
+        $display("view_select: %0d to %0d with %0d output beats of the strip before in flight, %0d of %0d pixels of its last row and %0d of %0d of the first row after keep their share at the other value",
+                 strips[i - 1].view_select, strips[i].view_select, config_backlog[i], same_before, strips[i - 1].width,
+                 same_after, strips[i].width);
+        if (config_backlog[i] == 0)
+          fail($sformatf("view_select pass %0d strip %0d: configuration beat taken with no pixel of the strip before in flight", pass, i));
+        if ((strips[i - 1].view_select % 3 != 0 || strips[i].view_select % 3 != 0) && (same_before > 0 || same_after > 0))
+          fail($sformatf("view_select pass %0d strip %0d: a pixel next to the switch has the same share at both values", pass, i));
+      end
+    end
+    set_traffic(100, 100, 100, 100, 0);
+
+    // Each reset in traffic, the fill reset aborting a strip, then strips at 1 and 2
+    for (int i = 0; i < 6; i++) begin
+      bit core;
+      bit fill;
+      int cut_value;
+      string label;
+      core = (i % 3) != 1;
+      fill = (i % 3) != 0;
+      cut_value = (i % 2 == 0) ? 2 : 1;
+      label = $sformatf("%s %s at view_select %0d, then %0d and %0d", core ? (fill ? "both resets" : "core reset") : "fill reset",
+                        (i < 3) ? "mid-strip" : "at a strip end", cut_value, 3 - cut_value, cut_value);
+      set_traffic(100, 100, 100, (i % 2 == 0) ? 100 : 70, 0);
+      $display("[%0d] view_select: %s", cycle, label);
+      view_select_reset(label, core, fill, i >= 3, cut_value, 3 - cut_value, 700 + 10 * i);
+    end
+    set_traffic(100, 100, 100, 100, 0);
+
+    // Report the pixels checked and the cases sent at each value
+    for (int value = 0; value < 4; value++) begin
+      $display("view_select: value %0d, %0d pixels checked, %0d beats wrong; sent %0d with both weights 0, %0d with the left weight alone 0, %0d with the right weight alone 0, %0d at r 0, %0d at r 255",
+               value, view_select_pixels[value], view_select_wrong[value], view_cases[value][0], view_cases[value][1],
+               view_cases[value][2], view_cases[value][3], view_cases[value][4]);
+      if (view_select_pixels[value] == 0)
+        fail($sformatf("view_select: no pixel checked at value %0d", value));
+      for (int i = 0; i < 5; i++)
+        if (view_cases[value][i] == 0)
+          fail($sformatf("view_select: no pixel sent at value %0d with %s", value, view_case_name(i)));
+    end
+  endtask
+
+  // Flow beat of a row whose lanes read three words two apart in one bank of each image
+  // At f = 128 and a column offset of 48, lane k samples column 48 + 16 k of the
+  // left image and 48 - 14 k of the right one, which lie in words 6 + 2 k and
+  // 6 - 2 k. The sub-pixel parts change from row to row.
+  function automatic logic [255:0] spread_beat(int width, int salt, int y);
+    logic [255:0] data;
+    data = '0;
+    for (int k = 0; k < 4; k++) begin
+      int unsigned h;
+      flow_t f;
+      h = viu_stimulus::hash(seed, salt, y, k);
+      if (k < width) begin
+        f.left_x = 480 * k + 2 * int'(h % 8);
+        f.left_y = 2 * int'((h >> 4) % 8);
+        f.right_x = 2 * int'((h >> 8) % 8) - 480 * k;
+        f.right_y = 2 * int'((h >> 12) % 8);
+        data[64 * k +: 64] = encode_flow(f);
+      end else
+        data[64 * k +: 64] = {h, viu_stimulus::hash(h, k, 5, 6)};
+    end
+    return data;
+  endfunction
+
+  // Configuration beats held behind the last group of a strip
+  // Each strip is 3 columns wide, so a row is one flow beat and one group, and
+  // every group stalls two cycles at A on its three words of one bank. The last
+  // row follows the row before after 0 to 7 idle cycles, with the next
+  // configuration beat right behind it. At some of these gaps the last group
+  // still waits in G behind the stalled group, with G+1 to G+3 empty, while the
+  // configuration beat is held.
+  task automatic run_apply_drained();
+    localparam int STRIPS = 17;
+    // Consecutive strips differ in view_select
+    int order [STRIPS] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0, 2, 1, 0, 3};
+    strip_config_t strips [STRIPS];
+    int gaps [STRIPS];
+    int first_id;
+    int wrong_rows;
+    longint last_flow_cycle;
+    longint config_cycles [$];
+    longint config_after [$];
+    flow_item_t item;
+    set_traffic(100, 100, 100, 100, 0);
+    for (int i = 0; i < STRIPS; i++) begin
+      strips[i] = viu_stimulus::make_config(3, 3, 48, 'h8000, 0, 'h0f00 * i, 512 * (i % 5) - 1024,
+                                            viu_stimulus::random_curve(seed * 19 + i));
+      strips[i].view_select = order[i];
+      // Each gap ahead of a switch comes twice
+      gaps[i] = (i + 7) % 8;
+      queue_fill(random_image(800 + i), strips[i].height);
+    end
+    wait_fill_ahead(3000);
+    repeat (int'(RESIDENT_MARGIN)) @(posedge clk);
+
+    // Queue every strip, each configuration beat right behind the last flow beat before it
+    config_backlog.delete();
+    first_id = model.strip_count + 1;
+    for (int i = 0; i < STRIPS; i++) begin
+      item.data = encode_config(strips[i], {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
+      item.user = 1;
+      item.last = 1'($urandom_range(1));
+      item.gap = 0;
+      item.id = flow_next_id++;
+      flow_queue.push_back(item);
+      for (int y = 0; y < strips[i].height; y++) begin
+        item.data = spread_beat(strips[i].width, 800 + i, y);
+        item.user = 0;
+        item.last = 1;
+        item.gap = (y == strips[i].height - 1) ? gaps[i] : (y > 0) ? 8 : 0;
+        item.id = flow_next_id++;
+        flow_queue.push_back(item);
+      end
+    end
+    $display("[%0d] apply_drained: %0d strips of 3 columns, last rows 0 to 7 idle cycles after the row before",
+             cycle, STRIPS);
+
+    // Note when each configuration beat is taken
+    last_flow_cycle = -1;
+    fork
+      drain("apply_drained", 20000);
+      while (flow_queue.size() > 0) begin
+        @(posedge clk);
+        if (flow_tvalid && flow_tready) begin
+          if (flow_tuser) begin
+            config_cycles.push_back(cycle);
+            config_after.push_back(cycle - last_flow_cycle);
+          end else
+            last_flow_cycle = cycle;
+        end
+      end
+    join
+
+    // Report each switch and the last row of the strip before it
+    if (config_cycles.size() != STRIPS || config_backlog.size() != STRIPS)
+      fail($sformatf("apply_drained took %0d configuration beats, not %0d", config_cycles.size(), STRIPS));
+    wrong_rows = 0;
+    for (int i = 1; i < STRIPS && i < config_cycles.size() && i < config_backlog.size(); i++) begin
+      int strip_id;
+      int last_row;
+      int wrong;
+      longint key;
+      string outcome;
+      strip_id = first_id + i - 1;
+      last_row = strips[i - 1].height - 1;
+      key = longint'(strip_id) * 65536 + longint'(last_row);
+      wrong = wrong_beats.exists(key) ? wrong_beats[key] : 0;
+      outcome = "";
+      if (wrong > 0)
+        outcome = ", and the last row came out wrong";
+      $display("apply_drained: view_select %0d to %0d, last row %0d idle cycles after the row before, configuration beat %0d cycle after it with %0d output beats of the strip before in flight%s",
+               strips[i - 1].view_select, strips[i].view_select, gaps[i - 1], config_after[i], config_backlog[i],
+               outcome);
+      if (config_after[i] != 1 || config_backlog[i] == 0)
+        fail($sformatf("apply_drained strip %0d: configuration beat taken %0d cycles after the last flow beat with %0d output beats of the strip before in flight",
+                       i, config_after[i], config_backlog[i]));
+      if (wrong > 0)
+        wrong_rows++;
+    end
+    if (wrong_rows > 0)
+      fail($sformatf("apply_drained: the last row of %0d strips came out wrong while the next configuration beat was held behind it",
+                     wrong_rows));
+  endtask
+
   // Random strips under random throttles on every stream
   task automatic run_random();
     strip_config_t c;
@@ -1916,6 +2285,8 @@
       period_ns = 1.0;
     if (!$value$plusargs("curve_scale=%d", curve_scale_setting))
       curve_scale_setting = 0;
+    if (!$value$plusargs("view_select=%d", view_select_setting))
+      view_select_setting = 0;
     void'($urandom(seed));
     clk_period = period_ns * 1ns;
     fill_phase = 1ps * $urandom_range(1249, 1);
@@ -1987,6 +2358,10 @@
       steady_snapshot[i] = 0;
       steady_base[i] = 0;
     end
+    for (int value = 0; value < 4; value++) begin
+      view_select_pixels[value] = 0;
+      view_select_wrong[value] = 0;
+    end
 
     rst_n = 1'b0;
     fill_rst_n = 1'b0;
@@ -2009,6 +2384,12 @@
     end
     if (curve_scale_setting != 0)
       $display("viu_tb: curve_scale %0d in every strip that the run does not scale itself", curve_scale_setting);
+    if (view_select_setting < 0 || view_select_setting > 3) begin
+      fail($sformatf("+view_select=%0d is outside 0 to 3", view_select_setting));
+      $finish;
+    end
+    if (view_select_setting != 0)
+      $display("viu_tb: view_select %0d in every strip that the run does not select itself", view_select_setting);
 
     // Start from both resets
     clocks_running = 1;
@@ -2036,6 +2417,8 @@
       "weights": run_weights();
       "scale": run_scale();
       "scale_switch": run_scale_switch();
+      "view_select": run_view_select();
+      "apply_drained": run_apply_drained();
       "narrow": run_narrow();
       "random": run_random();
       "reset_core": run_reset_core();
