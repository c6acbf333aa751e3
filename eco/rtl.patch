diff -ruN a/rtl/wewak_core.sv b/rtl/wewak_core.sv
--- a/rtl/wewak_core.sv
+++ b/rtl/wewak_core.sv
@@ -67,7 +67,7 @@
   logic        status_request;
   logic        core_running;
   logic        status_answer;
-  logic [32:0] status_hold;
+  logic [40:0] status_hold;
 
   wewak_ring u_ring (
     .clk             (clk_ring),
@@ -139,6 +139,7 @@
   // solver and status
   logic [7:0]  frames_done;
   logic [7:0]  overruns;
+  logic [7:0]  dropped;
   logic [16:0] solve_cycles;
   logic [7:0]  solver_flow_data;
 
@@ -153,6 +154,7 @@
     .fifo_pop    (fifo_pop),
     .frames_done (frames_done),
     .overruns    (overruns),
+    .dropped     (dropped),
     .solve_cycles(solve_cycles),
     .flow_clk    (flow_clk),
     .flow_data   (solver_flow_data),
@@ -167,6 +169,7 @@
     .request     (status_request),
     .frames_done (frames_done),
     .overruns    (overruns),
+    .dropped     (dropped),
     .solve_cycles(solve_cycles),
     .running     (core_running),
     .answer      (status_answer),
diff -ruN a/rtl/wewak_ring.sv b/rtl/wewak_ring.sv
--- a/rtl/wewak_ring.sv
+++ b/rtl/wewak_ring.sv
@@ -18,7 +18,7 @@
   input  logic        core_running,
   output logic        status_request,
   input  logic        status_answer,
-  input  logic [32:0] status_hold
+  input  logic [40:0] status_hold
 );
 
   // committed configuration
@@ -71,7 +71,7 @@
 
   // status as seen by the ring
   logic        lock_sync;
-  logic [32:0] status;
+  logic [40:0] status;
   logic [47:0] status_word;
 
   wewak_sync u_lock_sync (
@@ -81,7 +81,7 @@
     .q    (lock_sync)
   );
 
-  assign status_word = {14'd0, status, lock_sync};
+  assign status_word = {6'd0, status, lock_sync};
 
   // shift register
   logic started;
diff -ruN a/rtl/wewak_sequencer.sv b/rtl/wewak_sequencer.sv
--- a/rtl/wewak_sequencer.sv
+++ b/rtl/wewak_sequencer.sv
@@ -10,6 +10,7 @@
 
   output logic [7:0]        frames_done,
   output logic [7:0]        overruns,
+  output logic [7:0]        dropped,
   output logic [16:0]       solve_cycles,
 
   output logic              datapath_enable,
@@ -215,6 +216,7 @@
       solve_region <= 1'b0;
       frames_done <= 8'd0;
       overruns <= 8'd0;
+      dropped <= 8'd0;
       solve_cycles <= 17'd0;
       framer_start <= 1'b0;
     end else begin
@@ -239,6 +241,7 @@
           overruns <= overruns + 8'd1;
           restart <= 1'b1;
         end else if (!fifo_data[0]) begin
+          dropped <= dropped + 8'd1;
           restart <= 1'b1;
         end
       end
diff -ruN a/rtl/wewak_solver.sv b/rtl/wewak_solver.sv
--- a/rtl/wewak_solver.sv
+++ b/rtl/wewak_solver.sv
@@ -11,6 +11,7 @@
 
   output logic [7:0]  frames_done,
   output logic [7:0]  overruns,
+  output logic [7:0]  dropped,
   output logic [16:0] solve_cycles,
 
   output logic        flow_clk,
@@ -54,6 +55,7 @@
     .fifo_pop          (fifo_pop),
     .frames_done       (frames_done),
     .overruns          (overruns),
+    .dropped           (dropped),
     .solve_cycles      (solve_cycles),
     .datapath_enable   (datapath_enable),
     .clear_mode        (clear_mode),
diff -ruN a/rtl/wewak_status.sv b/rtl/wewak_status.sv
--- a/rtl/wewak_status.sv
+++ b/rtl/wewak_status.sv
@@ -5,10 +5,11 @@
   input  logic        request,
   input  logic [7:0]  frames_done,
   input  logic [7:0]  overruns,
+  input  logic [7:0]  dropped,
   input  logic [16:0] solve_cycles,
   output logic        running,
   output logic        answer,
-  output logic [32:0] hold
+  output logic [40:0] hold
 );
 
   logic request_sync;
@@ -46,7 +47,7 @@
     if (!hold_rst_n) begin
       hold <= '0;
     end else if (capture) begin
-      hold <= {solve_cycles, overruns, frames_done};
+      hold <= {dropped, solve_cycles, overruns, frames_done};
     end
   end
 
