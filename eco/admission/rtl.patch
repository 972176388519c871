--- a/rtl/viu_flow_ingress.v
+++ b/rtl/viu_flow_ingress.v
@@ -24,6 +24,7 @@
     output wire [255:0]        config_beat,
     input  wire [35:0]         resident,
     input  wire [4:0]          credits,
+    input  wire                credit_return,
     input  wire                advance,
     input  wire                forming,
     output reg  [64*LANES-1:0] group_flow,
@@ -469,20 +470,27 @@
     wire rows_now   = (left_now < 0) && (right_now < 0);
     wire rows_after = (left_after < 0) && (right_after < 0);
 
+    // Credits left at the next edge: the credit that returns then counts,
+    // and one that G can take then does not. With fewer, a beat taken as an
+    // output stall ends would wait behind more than 15 beats.
+    wire [5:0] credit_room = {1'b0, credits} + {5'd0, credit_return};
+    wire [5:0] credit_hold = {5'd0, group_valid && group_reserve};
+
     // Admit a beat next cycle only when the group formed then would want it
     function admit;
-        input [4:0] credit_count;
+        input [5:0] credit_count;
         input [1:0] beats_later;
         input [3:0] pixels_later;
+        input [5:0] credit_taken;
         begin
-            admit = (beats_later < DEPTH) && (pixels_later < LANES) && (credit_count > {3'd0, beats_later} + 5'd1);
+            admit = (beats_later < DEPTH) && (pixels_later < LANES) && (credit_count > {4'd0, beats_later} + 6'd1 + credit_taken);
         end
     endfunction
 
-    wire admit_stay_hold   = admit(credits, beats, pixels);
-    wire admit_stay_form   = admit(credits, beats - done_stay, pixels_stay_out);
-    wire admit_arrive_hold = admit(credits, beats + 2'd1, pixels_arrive);
-    wire admit_arrive_form = admit(credits, beats + 2'd1 - done_arrive, pixels_arrive_out);
+    wire admit_stay_hold   = admit(credit_room, beats, pixels, credit_hold);
+    wire admit_stay_form   = admit(credit_room, beats - done_stay, pixels_stay_out, credit_hold);
+    wire admit_arrive_hold = admit(credit_room, beats + 2'd1, pixels_arrive, credit_hold);
+    wire admit_arrive_form = admit(credit_room, beats + 2'd1 - done_arrive, pixels_arrive_out, credit_hold);
 
     wire form_stay   = group_free && open_group && (take_stay != 3'd0);
     wire form_arrive = group_free && open_group;
--- a/rtl/viu_output.v
+++ b/rtl/viu_output.v
@@ -13,6 +13,7 @@
     input  wire [8*LANES-1:0] in_cr,
     input  wire               reserve,
     output reg  [4:0]         credits,
+    output reg                popped,
     output reg  [63:0]        out_tdata,
     output reg                out_tuser,
     output reg                out_tlast,
@@ -180,7 +181,6 @@
     end
 
     // Return a credit the cycle after the FIFO read
-    reg        popped;
     wire [4:0] credits_back = credits + {4'd0, popped};
     wire [4:0] credits_used = credits_back - 5'd1;
 
--- a/rtl/viu.v
+++ b/rtl/viu.v
@@ -166,6 +166,7 @@
     wire                forming;
     wire [35:0]         resident;
     wire [4:0]          credits;
+    wire                credit_return;
     wire [64*LANES-1:0] group_flow;
     wire [8*LANES-1:0]  group_column;
     wire [15:0]         group_y;
@@ -202,6 +203,7 @@
         .config_beat   (config_beat),
         .resident      (resident),
         .credits       (credits),
+        .credit_return (credit_return),
         .advance       (advance),
         .forming       (forming),
         .group_flow    (group_flow),
@@ -523,6 +525,7 @@
         .in_cr      (mixed_cr),
         .reserve    (issue_reserve),
         .credits    (credits),
+        .popped     (credit_return),
         .out_tdata  (out_tdata),
         .out_tuser  (out_tuser),
         .out_tlast  (out_tlast),
