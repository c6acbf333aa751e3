diff -ruN a/tb/wewak_checks.sv b/tb/wewak_checks.sv
--- a/tb/wewak_checks.sv	2026-12-22 23:09:18.655032465 +0000
+++ b/tb/wewak_checks.sv	2026-12-22 23:09:18.810311023 +0000
@@ -118,8 +118,7 @@
 );
   import wewak_check_pkg::*;
 
-  // COLS + 9 at six lanes
-  localparam int SRAM_CLOCK_EDGES = 17;
+  localparam int SRAM_CLOCK_EDGES = wewak_tb_pkg::COLS + 9;
 
   string   lane;
   realtime edge_ns = -1.0;
diff -ruN a/tb/wewak_tb.sv b/tb/wewak_tb.sv
--- a/tb/wewak_tb.sv	2026-12-22 23:09:18.655401816 +0000
+++ b/tb/wewak_tb.sv	2026-12-22 23:09:18.811049275 +0000
@@ -642,7 +642,7 @@
     int iterations = c.iterations;
     int rows = c.rows;
     real t = 10000.0;
-    if (c.solve_en) t += iterations * rows * 8 * core_ns;
+    if (c.solve_en) t += iterations * rows * COLS * core_ns;
     if (c.solve_en && c.output_en) t += rows * 144 * 4 * core_ns;
     return t;
   endfunction
@@ -1260,7 +1260,7 @@
       #300.0;
       if (ring_irq !== 1'b0) fail("ring_irq still high after a ring load");
       if (status.frames_done != k) fail($sformatf("frames_done %0d after frame %0d", status.frames_done, k));
-      if (status.solve_cycles != tw(k, F_ITERATIONS) * 3 * 8)
+      if (status.solve_cycles != tw(k, F_ITERATIONS) * 3 * COLS)
         fail($sformatf("solve_cycles %0d after frame %0d", status.solve_cycles, k));
       if (k == 2) begin
         c = shadow;
diff -ruN a/tb/wewak_tb_pkg.sv b/tb/wewak_tb_pkg.sv
--- a/tb/wewak_tb_pkg.sv	2026-12-22 23:09:18.655133964 +0000
+++ b/tb/wewak_tb_pkg.sv	2026-12-22 23:09:18.810125656 +0000
@@ -9,6 +9,10 @@
   localparam real RING_DRIVE_NS = 20.0;
   localparam real RING_SAMPLE_NS = 60.0;
 
+  // release 3.0 solves in four lanes, each with every fourth column
+  localparam int LANES = 4;
+  localparam int COLS = 48 / LANES;
+
   localparam int WORDS = 24;
   localparam int MAX_FRAMES = 64;
 
