--- a/rtl/wewak_ring.sv	2026-12-22 17:54:55.399845390 +0000
+++ b/rtl/wewak_ring.sv	2026-12-22 17:54:55.544157481 +0000
@@ -165,8 +165,8 @@
     new_pll_div = shifter[43:38];
     if (new_pll_div == 6'd0) begin
       new_pll_div = 6'd1;
-    end else if (new_pll_div > 6'd6) begin
-      new_pll_div = 6'd6;
+    end else if (new_pll_div > 6'd7) begin
+      new_pll_div = 6'd7;
     end
   end
 
