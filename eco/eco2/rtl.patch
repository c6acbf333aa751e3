diff -ruN a/rtl/wewak_ring.sv b/rtl/wewak_ring.sv
--- a/rtl/wewak_ring.sv	2026-12-22 03:09:28.862448659 +0000
+++ b/rtl/wewak_ring.sv	2026-12-22 03:10:42.365324520 +0000
@@ -81,7 +81,20 @@
     .q    (lock_sync)
   );
 
-  assign status_word = {6'd0, status, lock_sync};
+  // lock held at every ring edge since the last load
+  logic lock_held;
+  logic lock_lost;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_held <= 1'b0;
+    end else begin
+      lock_held <= load | (lock_held & lock_sync);
+    end
+  end
+
+  assign lock_lost = ~(lock_held & lock_sync);
+  assign status_word = {5'd0, lock_lost, status, lock_sync};
 
   // shift register
   logic started;
