diff -ruN a/tb/wewak_lock_drop.sv b/tb/wewak_lock_drop.sv
--- a/tb/wewak_lock_drop.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/wewak_lock_drop.sv	2026-12-22 03:51:29.636165671 +0000
@@ -0,0 +1,21 @@
+`timescale 1ns/1ps
+
+// LOCK of the PLL model low for as long as the testbench sets lock_drop. The model cannot drop its
+// lock for one ring_clk period, and it is a hand-off view, so it gets no test input for that. The
+// main bench may not reach inside the design, so the force is bound into the PLL from the extra
+// bench. The PLL stays an instance in the sign-off's flat mutant netlists, so the same force works
+// there too.
+module wewak_lock_drop;
+  import wewak_tb_pkg::*;
+
+  initial lock_drop_bound = 1'b1;
+
+  // After the release LOCK keeps 0 until the model's next ref_clk edge sets it again.
+  always @(lock_drop) begin
+    if (lock_drop) force wewak_pll.LOCK = 1'b0;
+    else release wewak_pll.LOCK;
+  end
+
+endmodule
+
+bind wewak_pll wewak_lock_drop u_lock_drop ();
diff -ruN a/tb/wewak_tb.sv b/tb/wewak_tb.sv
--- a/tb/wewak_tb.sv	2026-12-22 03:51:21.981287031 +0000
+++ b/tb/wewak_tb.sv	2026-12-22 03:52:25.496691754 +0000
@@ -87,6 +87,14 @@
     return int'(table_words[column]);
   endfunction
 
+  logic [31:0] ring_words [0:RING_WORDS * (MAX_RING_STEPS + 1) - 1];
+  int ring_steps = 0;
+  int ring_step = 0;
+
+  function automatic int rw(int k, int column);
+    return int'(ring_words[(k + 1) * RING_WORDS + column]);
+  endfunction
+
   task automatic fail(string message);
     errors++;
     $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
@@ -121,6 +129,24 @@
     if (verbose) $display("bench: %0.1f ns pll_lock %b", $realtime, pll_lock);
   end
 
+  // pll_lock at each ring_clk edge as the ring's synchronizer samples it, kept as a running count
+  // of low samples, and the edge of the last load as the framing of ring_en gives it
+  int ring_edge = 0;
+  int lock_lows [$];
+  int last_load_edge = 0;
+  logic ring_en_seen = 1'b0;
+
+  initial lock_lows.push_back(0);
+
+  always @(posedge ring_clk) begin
+    ring_edge++;
+    lock_lows.push_back(lock_lows[ring_edge - 1] + int'(pll_lock === 1'b0));
+    if (ring_en === 1'b1 && ring_en_seen !== 1'b1) last_load_edge = ring_edge;
+    ring_en_seen = ring_en;
+  end
+
+  always @(negedge rst_n) ring_en_seen = 1'b0;
+
   // sensor
 
   int sensor_lines_done = 0;
@@ -212,23 +238,61 @@
     #0.001;
   endtask
 
-  // full transfer, checking the configuration and status it reads
-  task automatic commit(config_t next, output status_t status, input bit at_once = 1'b0);
+  // Transfer that commits next, checking the configuration and status it reads. With fewer than
+  // 96 shifts only the bits below the shift count are read. Such a transfer commits the loaded
+  // configuration without shifts, and with 91 shifts or more the reserved status bits below the
+  // bits shifted in, so next must leave those bits 0.
+  task automatic commit(config_t next, output status_t status, input bit at_once = 1'b0, input int shifts = 96);
     logic [95:0] bits;
+    logic [95:0] image = {48'd0, next};
     bit steady;
     bit locked;
-    ring_transfer(next, bits, 96, steady, locked, at_once);
+    if (shifts == 0 ? next !== shadow : (shifts < 91 || image << shifts !== '0)) begin
+      fail($sformatf("bench: a transfer of %0d shifts cannot commit %h", shifts, next));
+      return;
+    end
+    ring_transfer(image >> (96 - shifts), bits, shifts, steady, locked, at_once);
     status = bits[95:48];
-    if (verbose) $display("bench: %0.1f ns ring read %h, wrote %h", $realtime, bits, next);
+    if (verbose) $display("bench: %0.1f ns ring read %h, wrote %h, %0d shifts", $realtime, bits, next, shifts);
     if ($isunknown(bits)) fail($sformatf("ring read has unknown bits: %h", bits));
-    if (bits[47:0] !== shadow)
+    if (shifts >= 48 && bits[47:0] !== shadow)
       fail($sformatf("ring read-back %h, expected committed configuration %h", bits[47:0], shadow));
     if (status.reserved !== '0) fail($sformatf("status reserved bits read %h", status.reserved));
-    if (steady && status.pll_lock !== locked)
+    if (shifts > 48 && steady && status.pll_lock !== locked)
       fail($sformatf("status pll_lock %b while the pin has been %b", status.pll_lock, locked));
+    if (shifts > 90 && status.pll_lock === 1'b0 && status.lock_lost !== 1'b1)
+      fail($sformatf("status lock_lost %b in a load that reads pll_lock 0", status.lock_lost));
+    if (ring_steps > 0) check_lock_load(status, shifts);
     shadow = clamp(next);
   endtask
 
+  // Each load of a ring script against the model's lock_lost and pll_lock. The low lock samples
+  // of the load's window are the testbench's own check that it made the losses the model was given.
+  int window_start = 0;
+
+  task automatic check_lock_load(status_t status, int shifts);
+    int k = ring_step;
+    int lows = lock_lows[last_load_edge - 2] - lock_lows[window_start];
+    if (k >= ring_steps) begin
+      fail($sformatf("load at ring edge %0d after the last step of the ring script", last_load_edge));
+      return;
+    end
+    if (verbose)
+      $display("bench: step %0d, load at ring edge %0d, %0d shifts: lock_lost %b pll_lock %b, pll_lock low at %0d edges",
+               k, last_load_edge, shifts, status.lock_lost, status.pll_lock, lows);
+    if (shifts != rw(k, R_SHIFTS))
+      fail($sformatf("bench: step %0d loaded with %0d shifts, the script has %0d", k, shifts, rw(k, R_SHIFTS)));
+    if (shifts > 90 && status.lock_lost !== rw(k, R_LOST))
+      fail($sformatf("step %0d: lock_lost %b, expected %0d", k, status.lock_lost, rw(k, R_LOST)));
+    if (shifts > 48 && rw(k, R_LOCK) >= 0 && status.pll_lock !== rw(k, R_LOCK))
+      fail($sformatf("step %0d: pll_lock %b, expected %0d", k, status.pll_lock, rw(k, R_LOCK)));
+    if (lows < rw(k, R_LOWS_MIN) || (rw(k, R_LOWS_MAX) >= 0 && lows > rw(k, R_LOWS_MAX)))
+      fail($sformatf("bench: step %0d has pll_lock low at %0d edges of its window, the model took %0d to %0d", k,
+                     lows, rw(k, R_LOWS_MIN), rw(k, R_LOWS_MAX)));
+    window_start = last_load_edge - 2;
+    ring_step++;
+  endtask
+
   task automatic read_status(output status_t status);
     commit(shadow, status);
   endtask
@@ -902,7 +966,7 @@
   task automatic load_first_settings();
     config_t c = with_frame_settings(shadow, 0);
     status_t status;
-    if (clamp(c) == shadow) return;
+    if (frame_count == 0 || clamp(c) == shadow) return;
     c.capture_reset = 1'b1;
     commit(c, status);
     c.capture_reset = 1'b0;
@@ -931,6 +995,8 @@
       fail($sformatf("solve_cycles %0d, expected %0d", status.solve_cycles, header(H_SOLVE_CYCLES)));
     if (status.dropped != header(H_DROPPED))
       fail($sformatf("dropped %0d, expected %0d", status.dropped, header(H_DROPPED)));
+    if (ring_step != ring_steps)
+      fail($sformatf("%0d loads for a ring script of %0d steps", ring_step, ring_steps));
     if (test_name == "workload") workload_figures(status);
   endtask
 
@@ -1213,11 +1279,72 @@
     end
   endtask
 
+  // LOCK low for one ring_clk period, so that the synchronized lock is low at the target edge alone
+  task automatic drop_lock(int target);
+    wait (ring_edge == target - 3);
+    #30.0;
+    lock_drop = 1'b1;
+    wait (ring_edge == target - 2);
+    #10.0;
+    lock_drop = 1'b0;
+  endtask
+
+  task automatic wait_lock_edges();
+    while (pll_lock !== 1'b1) @(posedge ring_clk);
+    repeat (3) @(posedge ring_clk);
+    #1.0;
+  endtask
+
+  // A step starts after the commit of the one before and ends with its own commit. A drop is
+  // placed from the step's load edge, which lies two edges after the idle ones, or one edge with a
+  // load at once.
+  task automatic ring_script();
+    config_t c;
+    status_t status;
+    int target;
+    quiet_flow();
+    for (int k = 1; k < ring_steps && rw(k, R_STEP) != S_FINAL; k++) begin
+      if (rw(k, R_STEP) == S_RST) begin
+        pulse_rst_n(1000.0);
+        if (!rw(k, R_WAIT_LOCK)) begin
+          first_cycle_ring(shadow);
+          continue;
+        end
+        @(posedge ring_clk);
+        ring_known_on = 1'b1;
+      end
+      if (rw(k, R_STEP) == S_REF_STOP) begin
+        fork
+          stop_ref(1000.0);
+        join_none
+        while (pll_lock !== 1'b0) @(posedge ring_clk);
+        repeat (2) @(posedge ring_clk);
+        #1.0;
+      end
+      if (rw(k, R_WAIT_LOCK)) wait_lock_edges();
+      if (rw(k, R_DROP_ON)) begin
+        if (!lock_drop_bound) fail("bench: the run needs the LOCK drop of the extra bench");
+        target = ring_edge + rw(k, R_IDLE) + (rw(k, R_AT_ONCE) ? 1 : 2) + rw(k, R_DROP);
+        fork
+          drop_lock(target);
+        join_none
+      end
+      repeat (rw(k, R_IDLE)) @(posedge ring_clk);
+      c = shadow;
+      c.core_reset = rw(k, R_CORE_RESET);
+      c.capture_reset = rw(k, R_CAPTURE_RESET);
+      c.pll_en = rw(k, R_PLL_EN);
+      commit(c, status, rw(k, R_AT_ONCE), rw(k, R_SHIFTS));
+    end
+    resume_flow();
+  endtask
+
   task automatic test_before_frames();
     config_t c;
     status_t status;
     if (test_name == "ring") ring_checks();
     if (test_name == "pll") pll_checks();
+    if (ring_steps > 0) ring_script();
     if (test_name == "overrun") begin
       c = shadow;
       c.irq_overrun_en = 1'b1;
@@ -1251,6 +1378,16 @@
       allow_cut[k] = 1'b0;
       cut_done[k] = 1'b0;
     end
+    if (test_name == "lock_lost") begin
+      for (int i = 0; i < RING_WORDS * (MAX_RING_STEPS + 1); i++) ring_words[i] = 'x;
+      $readmemh({cases_dir, "/", test_name, ".ring.hex"}, ring_words);
+      if ($isunknown(ring_words[0])) begin
+        $display("BENCH FAIL: no ring script for run %s", test_name);
+        $finish;
+      end
+      ring_steps = int'(ring_words[0]);
+      watchdog_ns += ring_steps * 20000.0;
+    end
     $display("bench: run %s, %0d frames, %0d expected bytes", test_name, frame_count, header(H_BYTES));
 
     shadow = reset_config();
diff -ruN a/tb/wewak_tb_pkg.sv b/tb/wewak_tb_pkg.sv
--- a/tb/wewak_tb_pkg.sv	2026-12-22 03:51:21.981759587 +0000
+++ b/tb/wewak_tb_pkg.sv	2026-12-22 03:52:25.490498531 +0000
@@ -70,6 +70,35 @@
   localparam int A_FIFO_LOSS = 21;
   localparam int A_BURST = 22;
 
+  // ring script columns and steps, as written by model/make_cases.py
+  localparam int RING_WORDS = 14;
+  localparam int MAX_RING_STEPS = 80;
+
+  localparam int R_STEP = 0;
+  localparam int R_IDLE = 1;
+  localparam int R_WAIT_LOCK = 2;
+  localparam int R_DROP_ON = 3;
+  localparam int R_DROP = 4;
+  localparam int R_CORE_RESET = 5;
+  localparam int R_CAPTURE_RESET = 6;
+  localparam int R_PLL_EN = 7;
+  localparam int R_SHIFTS = 8;
+  localparam int R_AT_ONCE = 9;
+  localparam int R_LOST = 10;
+  localparam int R_LOCK = 11;
+  localparam int R_LOWS_MIN = 12;
+  localparam int R_LOWS_MAX = 13;
+
+  localparam int S_START = 0;
+  localparam int S_TRANSFER = 1;
+  localparam int S_RST = 2;
+  localparam int S_REF_STOP = 3;
+  localparam int S_FINAL = 4;
+
+  // set by the extra bench's module in the PLL model, which holds LOCK low while lock_drop is set
+  bit lock_drop = 1'b0;
+  bit lock_drop_bound = 1'b0;
+
   localparam int EXPECT_NONE = 0;
   localparam int EXPECT_FIELD = 1;
   localparam int EXPECT_CUT = 2;
@@ -92,7 +121,8 @@
   } config_t;
 
   typedef struct packed {
-    logic [5:0] reserved;
+    logic [4:0] reserved;
+    logic lock_lost;
     logic [7:0] dropped;
     logic [16:0] solve_cycles;
     logic [7:0] overruns;
