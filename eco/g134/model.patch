diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 18:10:03.225536854 +0000
+++ b/model/make_cases.py	2026-12-22 18:11:56.646165588 +0000
@@ -90,6 +90,17 @@
     return fill(frames, DEFAULTS)
 
 
+def workload_134():
+    # the workload at 134.4 MHz, with divider 7 committed before the first frame
+    full = dict(lines=288, width=384, hblank=56)
+    frames = [
+        frame(0, gap=100, action=PLL_DIV_GAP, arg=7, **full),
+        frame(1, gap=1280, **full),
+        frame(2, gap=1280, action=TRAILING, **full),
+    ]
+    return fill(frames, DEFAULTS)
+
+
 def sizes():
     wide = dict(width=200, hblank=4)
     frames = [
@@ -305,6 +316,7 @@
 
 SCENARIOS = {
     "workload": workload,
+    "workload_134": workload_134,
     "sizes": sizes,
     "settings": settings_changes,
     "restart": restart,
@@ -598,7 +610,7 @@
 # it has been read out and that frame's end entry has been written, and it gives up a frame that ends
 # earlier. Times are pixel clock edges. The capture acts at the edge after the one that samples the sensor,
 # and fall is the edge that samples a frame's pix_fval low. The FIFO is taken to have room, which holds at
-# DIV 6 outside clear and gradient passes.
+# DIV 6 and 7 outside clear and gradient passes.
 READOUT_EDGES = 48
 PORCH_EDGES = 4
 PASS_CORE_CYCLES = 900
@@ -643,7 +655,7 @@
                 readout = edge
         end = self.fall + 2 if readout is None else max(self.fall + 2, readout + READOUT_EDGES + 1)
         self.free = end + 1
-        self.end_may_wait = divider != 6 or (self.pass_end is not None and self.fall <= self.pass_end)
+        self.end_may_wait = divider < model.PLL_DIV_RESET or (self.pass_end is not None and self.fall <= self.pass_end)
         return False
 
     def passes(self, core_ns):
@@ -669,12 +681,12 @@
     results = []
     time_ns = 0.0
     busy_until = 0.0
-    divider = 6
+    divider = model.PLL_DIV_RESET
     for index, item in enumerate(frames):
         action = item["action"]
         settings = to_settings(item["settings"])
         if action == PLL_DIV_GAP:
-            divider = item["arg"]
+            divider = model.pll_divider(item["arg"])
         core_ns = REF_NS / divider
         length_ns = (item["gap"] + item["lines"] * (item["width"] + item["hblank"])) * PIX_NS
         time_ns += length_ns
diff -ruN a/model/test_wewak_model.py b/model/test_wewak_model.py
--- a/model/test_wewak_model.py	2026-12-22 18:10:03.226331070 +0000
+++ b/model/test_wewak_model.py	2026-12-22 18:11:58.918115548 +0000
@@ -268,3 +268,16 @@
     script.play(make_cases.step(make_cases.START))
     with pytest.raises(ValueError):
         script.play(make_cases.step(at_once=1))
+
+
+def test_pll_divider():
+    assert [model.pll_divider(value) for value in (0, 1, 6, 7, 8, 63)] == [1, 1, 6, 7, 7, 7]
+
+
+def test_grade_workload():
+    # the clock changes no byte of the field, and the solve takes as many cycles
+    header, _, data, kinds = make_cases.build("workload_134")
+    reference, _, reference_data, reference_kinds = make_cases.build("workload")
+    assert kinds == reference_kinds == ["first", "solved", "trailing"]
+    assert header[4] == reference[4] == 73728
+    assert np.array_equal(data, reference_data)
diff -ruN a/model/wewak_model.py b/model/wewak_model.py
--- a/model/wewak_model.py	2026-12-22 18:10:03.226684793 +0000
+++ b/model/wewak_model.py	2026-12-22 18:11:56.645725484 +0000
@@ -34,6 +34,16 @@
         )
 
 
+# PLL divider, which the ring keeps apart from the frame settings
+PLL_DIV_RESET = 6
+PLL_DIV_MAX = 7
+
+
+def pll_divider(value):
+    """pll_div as a commit takes it."""
+    return min(max(value, 1), PLL_DIV_MAX)
+
+
 def saturate(value, bits):
     low = -(1 << (bits - 1))
     high = (1 << (bits - 1)) - 1
