--- a/tb/viu_tb.sv
+++ b/tb/viu_tb.sv
@@ -91,6 +91,8 @@
   // curve_scale of every strip that a run does not scale itself
   int curve_scale_setting;
   bit checking = 1'b0;
+  // Hold pixels taken right after an output stall to the bound too
+  bit count_after_stall;
   longint cycle;
   longint fill_cycle;
   viu_model model;
@@ -511,7 +513,9 @@
     int latency;
     bit free;
     longint t0;
+    longint lookback;
     t0 = e.accepted_cycle;
+    lookback = count_after_stall ? 0 : OUTPUT_LOOKBACK;
     latency = int'(cycle - t0);
     latency_pixels_any++;
     case_pixels_any++;
@@ -519,7 +523,7 @@
       latency_worst_any = latency;
     free = !e.conflict[k]
            && !conflict_between(t0 - AHEAD_CYCLES, t0)
-           && last_ready_low_cycle < t0 - OUTPUT_LOOKBACK
+           && last_ready_low_cycle < t0 - lookback
            && last_reset_cycle < t0 - AHEAD_CYCLES
            && last_forced_cycle < t0 - AHEAD_CYCLES;
     if (!free)
@@ -1245,6 +1249,143 @@
              LATENCY_BOUND);
   endtask
 
+  // Output stalls and the high cycles after each, in bursts that end at a long gap
+  int stall_lengths [$];
+  int stall_gaps [$];
+
+  // Hold out_tready low for a number of edges, then high for a gap
+  task automatic stall_output(int length, int gap);
+    ready_hold = length;
+    repeat (length + gap) @(posedge clk);
+  endtask
+
+  // Run the stall bursts and report each. With drain_first the flow pauses
+  // ahead of every burst, because at four lanes a backlog leaves only while
+  // fewer beats come in than go out.
+  task automatic stall_schedule(string label, bit drain_first, int stretch);
+    string pattern;
+    bit burst_start;
+    burst_start = 1;
+    foreach (stall_lengths[i]) begin
+      if (burst_start) begin
+        if (drain_first) begin
+          flow_valid_percent = 0;
+          repeat (32) @(posedge clk);
+          flow_valid_percent = 100;
+          repeat (40) @(posedge clk);
+        end
+        pattern = "";
+        case_worst = 0;
+        case_worst_pixel = "none";
+        case_pixels = 0;
+      end
+      pattern = {pattern, (pattern == "") ? "" : $sformatf(", gap %0d, ", stall_gaps[i - 1]),
+                 $sformatf("%0d", stall_lengths[i])};
+      stall_output(stall_lengths[i], stall_gaps[i]);
+      burst_start = stall_gaps[i] >= stretch;
+      if (burst_start)
+        $display("[%0d] stall_latency: %s, stalls %s, worst %0d cycles at %s, %0d pixels", cycle, label, pattern,
+                 case_worst, case_worst_pixel, case_pixels);
+    end
+  endtask
+
+  // Stall at each length after each lead of full-rate flow on a narrow
+  // strip. At 9 columns a row takes as many groups as output beats at
+  // either lane count, so the lanes keep up with the output.
+  task automatic stall_narrow(int width, int height);
+    strip_config_t c;
+    int bursts;
+    bursts = 0;
+    c = viu_stimulus::make_config(width, height, 0, 'h8000, 0, 'h8000, 0,
+                                  viu_stimulus::curve_of(128, 128, 128, 128, 128, 128, 128, 128,
+                                                         128, 128, 128, 128, 128, 128, 128, 128));
+    queue_fill(texture(3), c.height);
+    flow_valid_percent = 0;
+    queue_flow(c, flow_of(FLOW_ZERO, 3, 0, 0, 0, 0, 0), c.height, -1, 0, 0);
+    for (int length = 1; length <= 20; length++)
+      for (int lead = 10; lead <= 14; lead += 2) begin
+
+        // Let the fill run ahead, then start the flow
+        flow_valid_percent = 0;
+        repeat (30) @(posedge clk);
+        wait_fill_ahead(6000);
+        repeat (int'(RESIDENT_MARGIN) + 8) @(posedge clk);
+        case_worst = 0;
+        case_worst_pixel = "none";
+        case_pixels = 0;
+        flow_valid_percent = 100;
+        repeat (lead) @(posedge clk);
+        stall_output(length, 40);
+        bursts++;
+        if (case_worst > LATENCY_BOUND || length == 20)
+          $display("[%0d] stall_latency: W %0d, lead %0d, stall %0d, worst %0d cycles at %s, %0d pixels", cycle,
+                   width, lead, length, case_worst, case_worst_pixel, case_pixels);
+      end
+    if (flow_queue.size() == 0)
+      fail($sformatf("stall_latency: the flow at W %0d ran out after %0d of 60 stalls", width, bursts));
+    flow_valid_percent = 100;
+    drain("stall_latency narrow", 200000);
+  endtask
+
+  // Output stalls of 1 to 20 cycles amid conflict-free flow at full rate,
+  // with every pixel held to the bound whose out_tready was high at each
+  // edge from its flow beat to its output beat
+  task automatic run_stall_latency();
+    localparam int STRETCH = 60;
+    int burst_lengths [15] = '{2, 3, 5, 5, 5, 1, 1, 1, 20, 7, 3, 12, 9, 1, 16};
+    int burst_gaps [15] = '{1, STRETCH, 2, 2, STRETCH, 1, 1, STRETCH, 4, STRETCH, 8, STRETCH, 3, 6, STRETCH};
+    strip_config_t c;
+    int worst_before;
+    longint pixels_before;
+    set_traffic(100, 100, 100, 100, 0);
+    count_after_stall = 1;
+
+    // Report this run's own figures, and keep the worst of the whole run
+    worst_before = latency_worst;
+    pixels_before = latency_pixels;
+    latency_worst = 0;
+
+    // Zero flow, so that no lanes conflict
+    c = viu_stimulus::make_config(128, 64, 0, 'h8000, 0, 'h8000, 0,
+                                  viu_stimulus::curve_of(128, 128, 128, 128, 128, 128, 128, 128,
+                                                         128, 128, 128, 128, 128, 128, 128, 128));
+
+    // Run the fill to its limit first, so that no write is forced
+    for (int strip = 0; strip < 3; strip++)
+      queue_fill(texture(strip), c.height);
+    wait_fill_ahead(4000);
+    repeat (int'(RESIDENT_MARGIN) + 8) @(posedge clk);
+    for (int strip = 0; strip < 3; strip++)
+      queue_flow(c, flow_of(FLOW_ZERO, strip, 0, 0, 0, 0, 0), c.height, -1, 0, 0);
+    while (output_beats == 0)
+      @(posedge clk);
+    repeat (64) @(posedge clk);
+    $display("[%0d] stall_latency: flow at full rate, %0d pixels checked so far", cycle, latency_pixels);
+
+    // Every length alone, then bursts with short gaps
+    for (int length = 1; length <= 20; length++) begin
+      stall_lengths.push_back(length);
+      stall_gaps.push_back(STRETCH);
+    end
+    foreach (burst_lengths[i]) begin
+      stall_lengths.push_back(burst_lengths[i]);
+      stall_gaps.push_back(burst_gaps[i]);
+    end
+    stall_schedule("flow at full rate", 0, STRETCH);
+    stall_schedule("flow paused before each burst", 1, STRETCH);
+    if (flow_queue.size() == 0)
+      fail("stall_latency: the flow ran out before the last stall");
+    drain("stall_latency", 20000);
+    stall_narrow(9, 2048);
+
+    $display("stall_latency: worst %0d cycles over %0d pixels with out_tready high from flow beat to output beat, bound %0d",
+             latency_worst, latency_pixels - pixels_before, LATENCY_BOUND);
+    if (latency_pixels == pixels_before)
+      fail("stall_latency: no pixel had out_tready high from its flow beat to its output beat");
+    if (worst_before > latency_worst)
+      latency_worst = worst_before;
+  endtask
+
   // Bank conflicts, forced writes and back-pressure
   task automatic run_conflict();
     strip_config_t c;
@@ -1930,6 +2071,7 @@
     model = new();
     errors = 0;
     checking = 0;
+    count_after_stall = 0;
     cycle = 0;
     fill_cycle = 0;
     host_row = 0;
@@ -2028,8 +2170,10 @@
       "latency": begin
         run_latency();
         run_latency_worst();
+        run_stall_latency();
       end
       "latency_worst": run_latency_worst();
+      "stall_latency": run_stall_latency();
       "conflict": run_conflict();
       "strips": run_strips();
       "edges": run_edges();
