--- a/rtl/wewak_chip.sv	2026-12-22 23:02:00.202409437 +0000
+++ b/rtl/wewak_chip.sv	2026-12-22 23:02:00.205310457 +0000
@@ -41,7 +41,9 @@
   logic [3:0] core_scan_out;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  wewak_core u_core (
+  wewak_core #(
+    .LANES(4)
+  ) u_core (
     .pix_clk   (core_pix_clk),
     .pix_data  (core_pix_data),
     .pix_fval  (core_pix_fval),
