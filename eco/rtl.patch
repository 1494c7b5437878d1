--- a/rtl/vamos_soft.sv
+++ b/rtl/vamos_soft.sv
@@ -363,11 +363,25 @@
         end
     end
 
-    // Only the beat register lies beyond traceback_enable, so after a hold
-    // starts at most one more beat reaches the buffer.
-    assign trellis_enable = trl_run;
-    assign step_enable = trl_run;
-    assign traceback_enable = running && !waiting;
+    // Hold at 12 beats. The traceback stops one cycle after the occupancy
+    // reads 12 and the trellis at the end of its current step, so at most two
+    // more beats reach the buffer and it never overflows.
+    logic buffer_high;
+    logic trellis_hold;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            buffer_high <= 1'b0;
+            trellis_hold <= 1'b0;
+        end else begin
+            buffer_high <= occupancy >= 5'd12;
+            trellis_hold <= occupancy >= 5'd12 && (trellis_hold || !trl_run || step_boundary);
+        end
+    end
+
+    assign trellis_enable = trl_run && !trellis_hold;
+    assign step_enable = trl_run && !trellis_hold;
+    assign traceback_enable = running && !waiting && !buffer_high;
 
     // Stream registers; below two stored beats the next head is the one being written
     always_ff @(posedge clk) begin
