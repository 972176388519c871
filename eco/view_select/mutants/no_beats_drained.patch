diff --git a/rtl/viu_flow_ingress.v b/rtl/viu_flow_ingress.v
--- a/rtl/viu_flow_ingress.v
+++ b/rtl/viu_flow_ingress.v
@@ -193,7 +193,7 @@
     wire [3:0] used        = {2'd0, offset} + {1'b0, take};
 
     // Apply a held configuration once G to G+3 have no pixels of the strip
-    assign apply       = held && (beats == 2'd0) && !group_valid && !forming && !abort;
+    assign apply       = held && !group_valid && !forming && !abort;
     assign config_beat = entry[head];
 
     // Next queue state, from values formed before the late selects
