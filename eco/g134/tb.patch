diff -ruN a/tb/wewak_tb.sv b/tb/wewak_tb.sv
--- a/tb/wewak_tb.sv	2026-12-22 18:10:03.232401212 +0000
+++ b/tb/wewak_tb.sv	2026-12-22 18:17:36.526098415 +0000
@@ -997,7 +997,7 @@
       fail($sformatf("dropped %0d, expected %0d", status.dropped, header(H_DROPPED)));
     if (ring_step != ring_steps)
       fail($sformatf("%0d loads for a ring script of %0d steps", ring_step, ring_steps));
-    if (test_name == "workload") workload_figures(status);
+    if (test_name == "workload" || test_name == "workload_134") workload_figures(status);
   endtask
 
   // run-specific steps
@@ -1173,7 +1173,13 @@
     commit(c, status);
     expect_lock_low(400.0, "pll_div 63");
     wait_lock(5000.0, "pll_div 63");
-    pll_div_now = 6;
+    ring_transfer(shadow, bits, 96, steady, locked);
+    if (bits[43:38] !== 6'd7) fail($sformatf("pll_div reads back %0d after a write of 63, expected 7", bits[43:38]));
+    pll_div_now = 7;
+    resume_flow();
+    #3000.0;
+    if (flow_edges < 20) fail($sformatf("flow_clk checked for %0d edges at pll_div 7", flow_edges));
+    quiet_flow();
 
     // a transfer right behind a divider change, while the ring orders EN and DIV
     c.pll_div = 6'd4;
diff -ruN a/tb/wewak_tb_pkg.sv b/tb/wewak_tb_pkg.sv
--- a/tb/wewak_tb_pkg.sv	2026-12-22 18:10:03.233164802 +0000
+++ b/tb/wewak_tb_pkg.sv	2026-12-22 18:12:18.892250260 +0000
@@ -151,7 +151,7 @@
     if (c.rows > 36) out.rows = 6'd36;
     if (c.alpha2 == 0) out.alpha2 = 15'd1;
     if (c.pll_div == 0) out.pll_div = 6'd1;
-    if (c.pll_div > 6) out.pll_div = 6'd6;
+    if (c.pll_div > 7) out.pll_div = 6'd7;
     out.reserved = '0;
     return out;
   endfunction
