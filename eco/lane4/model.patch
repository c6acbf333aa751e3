diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 23:08:25.469301423 +0000
+++ b/model/make_cases.py	2026-12-22 23:10:20.167770171 +0000
@@ -14,6 +14,10 @@
 PIX_NS = 26.04
 REF_NS = 52.08
 
+# release 3.0 solves in four lanes
+LANES = 4
+COLS = model.GRID_COLS // LANES
+
 # actions of the testbench around a frame; tb/wewak_tb.sv uses the same codes
 NONE = 0
 DOUBLE_COMMIT = 1
@@ -80,12 +84,13 @@
 
 def workload():
     # two frames at 300 frames/s, and a third that is still being captured while
-    # the second is solved and sent
-    full = dict(lines=288, width=384, hblank=56)
+    # the second is solved and sent. The lines have the one edge of blanking that the
+    # capture needs, so the frames are 128,005 edges apart with 446 us of vertical blanking.
+    full = dict(lines=288, width=384, hblank=1)
     frames = [
         frame(0, gap=100, **full),
-        frame(1, gap=1280, **full),
-        frame(2, gap=1280, action=TRAILING, **full),
+        frame(1, gap=17120, **full),
+        frame(2, gap=17120, action=TRAILING, **full),
     ]
     return fill(frames, DEFAULTS)
 
@@ -107,7 +112,8 @@
     frames = [
         frame(0, lines=32, rows=4, iterations=128),
         frame(1, lines=32),
-        frame(2, lines=32, action=DOUBLE_COMMIT, iterations=100, alpha2=500),
+        # the longer gap keeps the end of frame 2 clear of the solve of frame 1 in four lanes
+        frame(2, lines=32, gap=1000, action=DOUBLE_COMMIT, iterations=100, alpha2=500),
         frame(3, lines=32, commit_line=1, iterations=37, alpha2=3, output_en=0),
         frame(4, lines=32, commit_line=1, iterations=128, alpha2=64, output_en=1, solve_en=0),
         frame(5, lines=32, iterations=5, solve_en=1),
@@ -251,7 +257,9 @@
     # Frames 6 and 11 start one pixel cycle after the frame before, whose clear and gradient
     # passes hold their ends. Frame 6 is then dropped, and frame 11 meets frame 10's solve and
     # overruns. Frame 8 starts the same way, so its first binned row is read out during frame 7's
-    # passes and most of the row is refused. Frame 15 is short and ends during frame 14's solve.
+    # passes and most of the row is refused. Frames 7 and 10 start 400 pixel cycles after the
+    # frame before, so that their first binned row comes after that frame's passes, which take
+    # about 8 us in four lanes. Frame 15 is short and ends during frame 14's solve.
     # Frame 22 ends while its start entry still waits behind the readout of frame 21's binned
     # row, so the capture gives it up and it counts nowhere. Frame 30 is given up the same way
     # after a solved frame, and frame 31 must then be a first frame. A burst is arg short frames,
@@ -268,10 +276,10 @@
         frame(4, check=1),
         frame(5, rows=36, **narrow),
         frame(6, **tail),
-        frame(7, **narrow),
+        frame(7, gap=400, **narrow),
         frame(8, gap=0, action=FIFO_LOSS, check=1, **narrow),
         frame(9, **narrow),
-        frame(10, **narrow),
+        frame(10, gap=400, **narrow),
         frame(11, check=1, **tail),
         frame(12),
         frame(13, rows=3, iterations=256),
@@ -601,7 +609,8 @@
 # DIV 6 outside clear and gradient passes.
 READOUT_EDGES = 48
 PORCH_EDGES = 4
-PASS_CORE_CYCLES = 900
+# a clear and a gradient pass each take about a lane's points, 900 cycles at six lanes
+PASS_CORE_CYCLES = 900 * COLS // 8
 
 # the testbench waits 2 us before it reads the status after a frame
 STATUS_READ_EDGES = int(2000.0 // PIX_NS)
@@ -664,7 +673,7 @@
 
     Each result comes with the four core status fields after its frame.
     """
-    chip = model.Chip()
+    chip = model.Chip(LANES)
     capture = CaptureTiming()
     results = []
     time_ns = 0.0
@@ -728,7 +737,7 @@
         if result.kind in ("first", "gradient", "solved"):
             capture.passes(core_ns)
         if result.kind == "solved":
-            busy_until = time_ns + 2000.0 + settings.iterations * settings.rows * 8 * core_ns
+            busy_until = time_ns + 2000.0 + settings.iterations * settings.rows * COLS * core_ns
             if settings.output_en:
                 busy_until += settings.rows * 144 * 4 * core_ns
         expect = EXPECT_NONE
diff -ruN a/model/test_wewak_model.py b/model/test_wewak_model.py
--- a/model/test_wewak_model.py	2026-12-22 23:08:25.469512489 +0000
+++ b/model/test_wewak_model.py	2026-12-22 23:09:08.779581012 +0000
@@ -268,3 +268,15 @@
     script.play(make_cases.step(make_cases.START))
     with pytest.raises(ValueError):
         script.play(make_cases.step(at_once=1))
+
+
+def test_four_lane_workload():
+    # a solve of 256 iterations over 36 rows in twelve columns a lane, at the sensor's frame rate
+    header, table, _, kinds = make_cases.build("workload")
+    assert kinds == ["first", "solved", "trailing"]
+    assert header[4] == 256 * 36 * 12 == 110592
+    for row in table[1:]:
+        gap, lines, width, hblank = row[6], row[4], row[16], row[5]
+        period_ns = (gap + 1 + make_cases.PORCH_EDGES + lines * (width + hblank)) * make_cases.PIX_NS
+        assert abs(period_ns - 1e9 / 300) < 100.0
+        assert hblank >= 1
