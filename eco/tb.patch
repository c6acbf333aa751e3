diff -ruN a/tb/wewak_checks.sv b/tb/wewak_checks.sv
--- a/tb/wewak_checks.sv	2026-12-21 23:31:02.776241899 +0000
+++ b/tb/wewak_checks.sv	2026-12-21 23:33:52.466437173 +0000
@@ -13,6 +13,11 @@
   // last SRAM access of each lane
   realtime lane_access_ns [string];
 
+  // clk_core edges of the last drop count and the last status snapshot
+  realtime drop_count_ns = -1.0;
+  realtime snapshot_ns = -1.0;
+  int drop_snapshots = 0;
+
   // The checks on the two SRAMs of a lane meet under the path above the SRAM
   // wrappers, which a flat netlist keeps in its instance names.
   function automatic string lane_of(string path);
@@ -297,6 +302,47 @@
 
 endmodule
 
+// The run dropped must take a status snapshot at a clk_core edge that counts a drop. The count
+// follows the specification's condition, on the sequencer's own signals.
+
+module wewak_drop_count_probe (
+  input logic clk,
+  input logic count
+);
+  import wewak_check_pkg::*;
+
+  always @(posedge clk) if (count === 1'b1) drop_count_ns = $realtime;
+
+endmodule
+
+module wewak_snapshot_probe (
+  input logic clk,
+  input logic capture
+);
+  import wewak_check_pkg::*;
+
+  realtime rise_ns;
+
+  always @(posedge clk) begin
+    rise_ns = $realtime;
+    if (capture === 1'b1) snapshot_ns = $realtime;
+  end
+
+  always @(negedge clk) begin
+    if (snapshot_ns == rise_ns && drop_count_ns == rise_ns) begin
+      drop_snapshots++;
+      $display("bench: status snapshot at the drop count of %0.3f ns", rise_ns);
+    end
+  end
+
+  // nothing may follow BENCH PASS unless the case was missed
+  final begin
+    if ($test$plusargs("test=dropped") && drop_snapshots == 0)
+      $error("%m: no status snapshot was taken at a clk_core edge that counts a drop");
+  end
+
+endmodule
+
 bind wewak_lane wewak_step_check u_step_check (
   .clk(datapath_clk),
   .p  (stage3_p),
@@ -321,3 +367,13 @@
   .fifo_write_ready(fifo_write_ready),
   .fifo_write_data (fifo_write_data)
 );
+
+bind wewak_sequencer wewak_drop_count_probe u_drop_count_probe (
+  .clk  (clk),
+  .count(take_end && frame_open && !busy && !fifo_data[0])
+);
+
+bind wewak_status wewak_snapshot_probe u_snapshot_probe (
+  .clk    (clk),
+  .capture(capture)
+);
diff -ruN a/tb/wewak_tb.sv b/tb/wewak_tb.sv
--- a/tb/wewak_tb.sv	2026-12-21 23:31:02.776358317 +0000
+++ b/tb/wewak_tb.sv	2026-12-21 23:36:44.398469829 +0000
@@ -184,14 +184,18 @@
 
   // ring host
 
+  realtime load_ns = 0.0;
+
+  // With at_once the caller has just passed a commit edge, and the load is the edge after it.
   task automatic ring_transfer(logic [47:0] write_bits, output logic [95:0] read_bits, input int shifts,
-                               output bit lock_steady, output bit lock_pin);
+                               output bit lock_steady, output bit lock_pin, input bit at_once = 1'b0);
     logic [95:0] bits = {48'd0, write_bits};
     read_bits = '0;
-    @(posedge ring_clk);
+    if (!at_once) @(posedge ring_clk);
     #(RING_DRIVE_NS);
     ring_en = 1'b1;
     @(posedge ring_clk);
+    load_ns = $realtime;
     lock_steady = ($realtime - lock_change_ns) > 500.0;
     lock_pin = pll_lock;
     for (int i = 0; i < shifts; i++) begin
@@ -209,11 +213,11 @@
   endtask
 
   // full transfer, checking the configuration and status it reads
-  task automatic commit(config_t next, output status_t status);
+  task automatic commit(config_t next, output status_t status, input bit at_once = 1'b0);
     logic [95:0] bits;
     bit steady;
     bit locked;
-    ring_transfer(next, bits, 96, steady, locked);
+    ring_transfer(next, bits, 96, steady, locked, at_once);
     status = bits[95:48];
     if (verbose) $display("bench: %0.1f ns ring read %h, wrote %h", $realtime, bits, next);
     if ($isunknown(bits)) fail($sformatf("ring read has unknown bits: %h", bits));
@@ -229,6 +233,15 @@
     commit(shadow, status);
   endtask
 
+  // the four core fields against the model's counts after frame k
+  task automatic check_counts(status_t status, int k, string what);
+    if (status.frames_done != tw(k, F_DONE) || status.overruns != tw(k, F_OVERRUNS) ||
+        status.dropped != tw(k, F_DROPPED) || status.solve_cycles != tw(k, F_SOLVE_CYCLES))
+      fail($sformatf("%s: frames_done %0d overruns %0d dropped %0d solve_cycles %0d, expected %0d %0d %0d %0d",
+                     what, status.frames_done, status.overruns, status.dropped, status.solve_cycles,
+                     tw(k, F_DONE), tw(k, F_OVERRUNS), tw(k, F_DROPPED), tw(k, F_SOLVE_CYCLES)));
+  endtask
+
   function automatic config_t with_frame_settings(config_t base, int k);
     config_t c = base;
     int enables = tw(k, F_ENABLES);
@@ -492,6 +505,31 @@
     if (core) resume_flow();
   endtask
 
+  // A core or capture reset through the ring, and a load at the first ring edge after the commit
+  // that ends it. After a core reset the core fields may still read the snapshot from before it.
+  task automatic reset_then_load(int k, bit core);
+    config_t c;
+    status_t status;
+    bit zeros;
+    if (core) quiet_flow();
+    c = shadow;
+    c.core_reset = core;
+    c.capture_reset = !core;
+    commit(c, status);
+    #20.0;
+    if (core) check_core_reset_pins("core_reset");
+    c.core_reset = 1'b0;
+    c.capture_reset = 1'b0;
+    commit(c, status);
+    commit(shadow, status, 1'b1);
+    if (core) resume_flow();
+    zeros = status.frames_done == 0 && status.overruns == 0 && status.dropped == 0 && status.solve_cycles == 0;
+    $display("bench: load right after the %s reset read frames_done %0d overruns %0d dropped %0d solve_cycles %0d",
+             core ? "core" : "capture", status.frames_done, status.overruns, status.dropped, status.solve_cycles);
+    if (!(core && zeros))
+      check_counts(status, k - 1, $sformatf("load right after the %s reset", core ? "core" : "capture"));
+  endtask
+
   task automatic stop_ref(real stop_ns);
     quiet_flow();
     ref_run = 1'b0;
@@ -684,6 +722,10 @@
         first_cycle_ring(shadow);
         resume_flow();
       end
+      A_CORE_RESET_LOAD, A_CAPTURE_RESET_LOAD: begin
+        wait_line(k, 2);
+        reset_then_load(k, action == A_CORE_RESET_LOAD);
+      end
       default: ;
     endcase
     if (!skip_generic_commit(k)) generic_commit(k);
@@ -748,9 +790,81 @@
       end
       default: ;
     endcase
+    if (tw(k, F_CHECK)) status_after_frame(k);
     test_after_frame(k);
   endtask
 
+  task automatic status_after_frame(int k);
+    status_t status;
+    wait_idle(k + 1);
+    #2000.0;
+    read_status(status);
+    check_counts(status, k, $sformatf("status after frame %0d", k));
+  endtask
+
+  // Short frames back to back, with status loads beside them. A load must count every drop that
+  // had time to reach the sequencer and a snapshot before its edge, and none whose frame had not
+  // yet ended.
+  realtime burst_end_ns [$];
+  bit burst_on = 1'b0;
+  int burst_loads;
+
+  task automatic burst_load(int k, int base);
+    status_t status;
+    real lag = 8.0 * RING_NS + 200.0 * REF_NS / pll_div_now + 2.0 * PIX_NS;
+    int low = base;
+    int high = base;
+    bit in_range = 1'b0;
+    read_status(status);
+    foreach (burst_end_ns[j]) begin
+      if (burst_end_ns[j] < load_ns - lag) low++;
+      if (burst_end_ns[j] < load_ns) high++;
+    end
+    for (int n = low; n <= high; n++)
+      if (n % 256 == status.dropped) in_range = 1'b1;
+    if (!in_range)
+      fail($sformatf("dropped %0d in a load at %0.1f ns, expected %0d to %0d modulo 256", status.dropped, load_ns,
+                     low, high));
+    if (status.frames_done != tw(k - 1, F_DONE) || status.overruns != tw(k - 1, F_OVERRUNS) ||
+        status.solve_cycles != tw(k - 1, F_SOLVE_CYCLES))
+      fail($sformatf("frames_done %0d overruns %0d solve_cycles %0d changed during a burst of dropped frames",
+                     status.frames_done, status.overruns, status.solve_cycles));
+    burst_loads++;
+  endtask
+
+  // both interrupt enables are set during a burst, and a drop sets no condition
+  task automatic send_burst(int k);
+    config_t c;
+    status_t status;
+    c = shadow;
+    c.irq_done_en = 1'b1;
+    c.irq_overrun_en = 1'b1;
+    commit(c, status);
+    burst_end_ns.delete();
+    burst_loads = 0;
+    burst_on = 1'b1;
+    fork
+      begin
+        for (int j = 0; j < tw(k, F_ARG); j++) begin
+          if (j > 0) repeat (tw(k, F_GAP)) @(posedge pix_clk);
+          send_frame(k, 4);
+          burst_end_ns.push_back(frame_end_ns[k]);
+        end
+        burst_on = 1'b0;
+      end
+      while (burst_on) burst_load(k, tw(k - 1, F_DROPPED));
+      while (burst_on) begin
+        @(negedge ring_clk);
+        if (ring_irq !== 1'b0) fail("ring_irq high during a burst of dropped frames");
+      end
+    join
+    $display("bench: burst of %0d frames with %0d status loads beside it", tw(k, F_ARG), burst_loads);
+    c = shadow;
+    c.irq_done_en = 1'b0;
+    c.irq_overrun_en = 1'b0;
+    commit(c, status);
+  endtask
+
   function automatic bit first_cycle_action(int action);
     return action == A_RST_GAP_FIRST_CYCLE || action == A_CORE_RESET_FIRST_CYCLE ||
            action == A_CAPTURE_RESET_FIRST_CYCLE || action == A_LOCK_LOSS_FIRST_CYCLE;
@@ -770,6 +884,9 @@
       end
       if (first_cycle_action(tw(k, F_ACTION))) begin
         first_cycle_frame(k);
+      end else if (tw(k, F_ACTION) == A_BURST) begin
+        before_frame(k);
+        send_burst(k);
       end else begin
         before_frame(k);
         fork
@@ -812,6 +929,8 @@
       fail($sformatf("overruns %0d, expected %0d", status.overruns, header(H_OVERRUNS)));
     if (status.solve_cycles != header(H_SOLVE_CYCLES))
       fail($sformatf("solve_cycles %0d, expected %0d", status.solve_cycles, header(H_SOLVE_CYCLES)));
+    if (status.dropped != header(H_DROPPED))
+      fail($sformatf("dropped %0d, expected %0d", status.dropped, header(H_DROPPED)));
     if (test_name == "workload") workload_figures(status);
   endtask
 
@@ -1126,7 +1245,8 @@
     frame_count = header(H_FRAMES);
     watchdog_ns = 2.0e6;
     for (int k = 0; k < frame_count; k++)
-      watchdog_ns += (tw(k, F_GAP) + tw(k, F_LINES) * (tw(k, F_WIDTH) + tw(k, F_HBLANK))) * PIX_NS + 100000.0;
+      watchdog_ns += (tw(k, F_ACTION) == A_BURST ? tw(k, F_ARG) : 1)
+                     * (tw(k, F_GAP) + 5 + tw(k, F_LINES) * (tw(k, F_WIDTH) + tw(k, F_HBLANK))) * PIX_NS + 100000.0;
     for (int k = 0; k < MAX_FRAMES; k++) begin
       allow_cut[k] = 1'b0;
       cut_done[k] = 1'b0;
diff -ruN a/tb/wewak_tb_pkg.sv b/tb/wewak_tb_pkg.sv
--- a/tb/wewak_tb_pkg.sv	2026-12-21 23:31:02.776411897 +0000
+++ b/tb/wewak_tb_pkg.sv	2026-12-21 23:31:42.029358032 +0000
@@ -9,7 +9,7 @@
   localparam real RING_DRIVE_NS = 20.0;
   localparam real RING_SAMPLE_NS = 60.0;
 
-  localparam int WORDS = 20;
+  localparam int WORDS = 24;
   localparam int MAX_FRAMES = 64;
 
   // frame table columns, as written by model/make_cases.py
@@ -30,6 +30,11 @@
   localparam int F_EXPECT = 14;
   localparam int F_OFFSET = 15;
   localparam int F_WIDTH = 16;
+  localparam int F_DONE = 17;
+  localparam int F_OVERRUNS = 18;
+  localparam int F_DROPPED = 19;
+  localparam int F_SOLVE_CYCLES = 20;
+  localparam int F_CHECK = 21;
 
   // header columns
   localparam int H_FRAMES = 0;
@@ -38,6 +43,7 @@
   localparam int H_OVERRUNS = 3;
   localparam int H_SOLVE_CYCLES = 4;
   localparam int H_BYTES = 5;
+  localparam int H_DROPPED = 6;
 
   // actions around a frame
   localparam int A_NONE = 0;
@@ -59,6 +65,10 @@
   localparam int A_PLL_DIV_GAP = 16;
   localparam int A_CAPTURE_RESET_SPAN = 17;
   localparam int A_TRAILING = 18;
+  localparam int A_CORE_RESET_LOAD = 19;
+  localparam int A_CAPTURE_RESET_LOAD = 20;
+  localparam int A_FIFO_LOSS = 21;
+  localparam int A_BURST = 22;
 
   localparam int EXPECT_NONE = 0;
   localparam int EXPECT_FIELD = 1;
@@ -82,7 +92,8 @@
   } config_t;
 
   typedef struct packed {
-    logic [13:0] reserved;
+    logic [5:0] reserved;
+    logic [7:0] dropped;
     logic [16:0] solve_cycles;
     logic [7:0] overruns;
     logic [7:0] frames_done;
