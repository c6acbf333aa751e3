diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 23:59:17.885555216 +0000
+++ b/model/make_cases.py	2026-12-22 00:01:29.131807744 +0000
@@ -33,10 +33,14 @@
 PLL_DIV_GAP = 16
 CAPTURE_RESET_SPAN = 17
 TRAILING = 18
+CORE_RESET_LOAD = 19
+CAPTURE_RESET_LOAD = 20
+FIFO_LOSS = 21
+BURST = 22
 
 CORE_RESET_BEFORE = {CORE_RESET_GAP, PLL_DIV_GAP}
-LOST_WITH_CORE_RESET = {CORE_RESET_MID, LOCK_LOSS_MID, RST_MID, RST_GAP_FIRST_CYCLE}
-LOST_WITH_CAPTURE_RESET = {CAPTURE_RESET_MID, CAPTURE_RESET_SPAN, CAPTURE_RESET_FIRST_CYCLE}
+LOST_WITH_CORE_RESET = {CORE_RESET_MID, LOCK_LOSS_MID, RST_MID, RST_GAP_FIRST_CYCLE, CORE_RESET_LOAD}
+LOST_WITH_CAPTURE_RESET = {CAPTURE_RESET_MID, CAPTURE_RESET_SPAN, CAPTURE_RESET_FIRST_CYCLE, CAPTURE_RESET_LOAD}
 # a frame that starts as the FIFO hold ends may or may not be taken
 MAYBE = {CORE_RESET_FIRST_CYCLE, LOCK_LOSS_FIRST_CYCLE}
 CUT = {CUT_IN_SOLVE, CUT_IN_FRAMER, RST_IN_FRAMER, LOCK_CUT_IN_SOLVE}
@@ -47,15 +51,18 @@
 EXPECT_CUT = 2
 
 DEFAULTS = dict(iterations=256, rows=36, alpha2=64, capture_en=1, solve_en=1, output_en=1)
-WORDS = 20
+WORDS = 24
 
 
 # Most runs use lines of 96 pixels, so a frame of 24 lines takes 65 us; the
 # columns from 12 on then get nothing and bin to 0.
+#
+# With check=1 the testbench reads the status once the frame's work has ended and compares
+# the four core fields with the model's counts after that frame.
 def frame(n, lines=24, width=96, pattern=0, sx=2, sy=1, hblank=8, gap=200, commit_line=None,
-          action=NONE, arg=0, **settings):
+          action=NONE, arg=0, check=0, **settings):
     return dict(n=n, lines=lines, width=width, pattern=pattern, sx=sx, sy=sy, hblank=hblank, gap=gap,
-                commit_line=commit_line, action=action, arg=arg, settings=settings)
+                commit_line=commit_line, action=action, arg=arg, check=check, settings=settings)
 
 
 def fill(frames, base):
@@ -239,6 +246,57 @@
     return fill(frames, DEFAULTS)
 
 
+def dropped():
+    # Frames 6 and 11 start one pixel cycle after the frame before, whose clear and gradient
+    # passes hold their ends. Frame 6 is then dropped, and frame 11 meets frame 10's solve and
+    # overruns. Frame 8 starts the same way, so its first binned row is read out during frame 7's
+    # passes and most of the row is refused. Frame 15 is short and ends during frame 14's solve.
+    # Frame 22 ends while its start entry still waits behind the readout of frame 21's binned
+    # row, so the capture gives it up and it counts nowhere. Frame 30 is given up the same way
+    # after a solved frame, and frame 31 must then be a first frame. A burst is arg short frames,
+    # 31 pixel cycles apart, which moves each frame end by 7.24 ns against the ring's 400 ns
+    # status cycle.
+    narrow = dict(lines=288, width=8, hblank=2)
+    tail = dict(lines=6, width=8, hblank=6, gap=0)
+    short = dict(lines=1, width=8, hblank=2, gap=16)
+    frames = [
+        frame(0, rows=3, iterations=8),
+        frame(1),
+        frame(2, lines=10, gap=600, check=1),
+        frame(3),
+        frame(4, check=1),
+        frame(5, rows=36, **narrow),
+        frame(6, **tail),
+        frame(7, **narrow),
+        frame(8, gap=0, action=FIFO_LOSS, check=1, **narrow),
+        frame(9, **narrow),
+        frame(10, **narrow),
+        frame(11, check=1, **tail),
+        frame(12),
+        frame(13, rows=3, iterations=256),
+        frame(14),
+        frame(15, lines=10, gap=100, check=1),
+        frame(16),
+        frame(17, iterations=8, check=1),
+        frame(18, action=BURST, arg=270, check=1, **short),
+        frame(19, gap=16, action=CAPTURE_RESET_LOAD, check=1),
+        frame(20, action=BURST, arg=20, check=1, **short),
+        frame(21, lines=8, width=8, hblank=2, gap=16),
+        frame(22, lines=2, width=8, hblank=2, gap=0, check=1),
+        frame(23, gap=16, action=CORE_RESET_LOAD, check=1),
+        frame(24, action=BURST, arg=12, check=1, **short),
+        frame(25, gap=16, action=LOCK_LOSS_MID, check=1),
+        frame(26, action=BURST, arg=5, check=1, **short),
+        frame(27),
+        frame(28, check=1),
+        frame(29),
+        frame(30, lines=1, width=8, hblank=2, gap=0),
+        frame(31),
+        frame(32, check=1),
+    ]
+    return fill(frames, DEFAULTS)
+
+
 SCENARIOS = {
     "workload": workload,
     "sizes": sizes,
@@ -251,9 +309,70 @@
     "reset_lock": reset_lock,
     "reset_capture": reset_capture,
     "pll": pll,
+    "dropped": dropped,
 }
 
 
+# capture timing
+
+# The capture writes a frame's start entry into the FIFO once the last binned row of the frame taken before
+# it has been read out and that frame's end entry has been written, and it gives up a frame that ends
+# earlier. Times are pixel clock edges. The capture acts at the edge after the one that samples the sensor,
+# and fall is the edge that samples a frame's pix_fval low. The FIFO is taken to have room, which holds at
+# DIV 6 outside clear and gradient passes.
+READOUT_EDGES = 48
+PORCH_EDGES = 4
+PASS_CORE_CYCLES = 900
+
+# the testbench waits 2 us before it reads the status after a frame
+STATUS_READ_EDGES = int(2000.0 // PIX_NS)
+
+
+class CaptureTiming:
+    def __init__(self):
+        self.fall = 0
+        self.free = None
+        self.end_may_wait = False
+        self.pass_end = None
+
+    def clear(self):
+        """A reset of either side empties the capture."""
+        self.free = None
+        self.end_may_wait = False
+
+    def frame(self, item, rows, delay, taken, divider, band=2):
+        """Whether the capture gives the frame up, or None within band edges of the limit or behind a full FIFO."""
+        first_high = self.fall + item["gap"] + 1 + delay
+        period = item["width"] + item["hblank"]
+        line_ends = [first_high + PORCH_EDGES + y * period + item["width"] + 1 for y in range(item["lines"])]
+        self.fall = first_high + PORCH_EDGES + item["lines"] * period
+        if not taken:
+            return False
+
+        write = first_high + 2 if self.free is None else max(first_high + 2, self.free)
+        if write > first_high + 2:
+            margin = write - (self.fall + 1)
+            if (band and abs(margin) <= band) or (margin <= 0 and self.end_may_wait):
+                return None
+            if margin > 0:
+                return True
+
+        readout = None
+        for row in range(min(rows, item["lines"] // 8)):
+            edge = line_ends[8 * row + 7]
+            if edge > write and (readout is None or edge > readout + READOUT_EDGES):
+                readout = edge
+        end = self.fall + 2 if readout is None else max(self.fall + 2, readout + READOUT_EDGES + 1)
+        self.free = end + 1
+        self.end_may_wait = divider != 6 or (self.pass_end is not None and self.fall <= self.pass_end)
+        return False
+
+    def passes(self, core_ns):
+        """The frame that ended last goes on to a clear or gradient pass."""
+        window = PASS_CORE_CYCLES * core_ns / PIX_NS
+        self.pass_end = max(self.pass_end or 0, self.fall) + window
+
+
 # expected results
 
 def to_settings(values):
@@ -262,8 +381,12 @@
 
 
 def simulate(frames, maybe_lost):
-    """Run the frames through the model; frame end times decide the overruns."""
+    """Run the frames through the model; frame end times decide the overruns.
+
+    Each result comes with the four core status fields after its frame.
+    """
     chip = model.Chip()
+    capture = CaptureTiming()
     results = []
     time_ns = 0.0
     busy_until = 0.0
@@ -274,9 +397,10 @@
         if action == PLL_DIV_GAP:
             divider = item["arg"]
         core_ns = REF_NS / divider
-        time_ns += (item["gap"] + item["lines"] * (item["width"] + item["hblank"])) * PIX_NS
+        length_ns = (item["gap"] + item["lines"] * (item["width"] + item["hblank"])) * PIX_NS
+        time_ns += length_ns
         if action == TRAILING:
-            results.append((model.FrameResult("trailing", settings), EXPECT_NONE))
+            results.append((model.FrameResult("trailing", settings), EXPECT_NONE, counts(chip)))
             continue
         pixels = model.pattern_pixels(item["n"], item["sx"], item["sy"], item["pattern"], item["lines"],
                                       item["width"])
@@ -296,13 +420,34 @@
             lost = maybe_lost
         if action in CORE_RESET_BEFORE | LOST_WITH_CORE_RESET | MAYBE:
             busy_until = 0.0
+        if action in CORE_RESET_BEFORE | MAYBE or action == CAPTURE_RESET_GAP:
+            capture.clear()
+
+        # the testbench holds a frame without a gap to the end of the one before, and no other
+        delay = STATUS_READ_EDGES if index > 0 and frames[index - 1]["check"] else 0
+        given_up = capture.frame(item, settings.rows, delay, settings.capture_en and not lost, divider)
+        if given_up is None:
+            raise ValueError(f"frame {index} ends too close to the departure of its start entry from the capture")
+        if given_up and item["gap"]:
+            raise ValueError(f"frame {index} may be given up, but only a frame without a gap is timed for that")
+
         overrun = False
-        if settings.capture_en and not lost:
+        if settings.capture_en and not lost and not given_up:
             # the order is free within 200 core cycles of the end of a step
             if abs(time_ns - busy_until) < 20000.0:
                 raise ValueError(f"frame {index} ends within 20 us of the end of the work before it")
             overrun = time_ns < busy_until
-        result = chip.frame(pixels, settings, overrun=overrun, lost=lost)
+        result = chip.frame(pixels, settings, overrun=overrun, lost=lost, entries_lost=action == FIFO_LOSS,
+                            given_up=given_up)
+        if action == BURST:
+            # the later frames of a burst end later still, so none of them overruns either
+            for _ in range(item["arg"] - 1):
+                time_ns += length_ns
+                if capture.frame(item, settings.rows, 0, True, divider) is not False:
+                    raise ValueError(f"frame {index}: a frame of the burst may be given up by the capture")
+                result = chip.frame(pixels, settings)
+        if result.kind in ("first", "gradient", "solved"):
+            capture.passes(core_ns)
         if result.kind == "solved":
             busy_until = time_ns + 2000.0 + settings.iterations * settings.rows * 8 * core_ns
             if settings.output_en:
@@ -313,10 +458,19 @@
         if action in CUT:
             chip.cut(settings.rows)
             busy_until = 0.0
-        results.append((result, expect))
+        if action in LOST_WITH_CORE_RESET | LOST_WITH_CAPTURE_RESET | CUT:
+            capture.clear()
+        # the testbench reads the status only once the core is idle
+        if item["check"]:
+            busy_until = 0.0
+        results.append((result, expect, counts(chip)))
     return results, chip
 
 
+def counts(chip):
+    return chip.frames_done, chip.overruns, chip.dropped, chip.solve_cycles
+
+
 def build(name):
     frames = SCENARIOS[name]()
 
@@ -332,37 +486,60 @@
             follower = frames[index + 1]
             if follower["n"] != item["n"] or follower["settings"]["output_en"]:
                 raise ValueError(f"{name}: frame {index + 1} must repeat frame {index} with output_en 0")
+        # the testbench commits no settings during a burst or a reset with a load behind it
+        if item["action"] in {BURST, CORE_RESET_LOAD, CAPTURE_RESET_LOAD} and index + 1 < len(frames):
+            if frames[index + 1]["settings"] != item["settings"]:
+                raise ValueError(f"{name}: frame {index + 1} must keep the settings of frame {index}")
+        if item["action"] in {CORE_RESET_LOAD, CAPTURE_RESET_LOAD} and item["lines"] < 24:
+            raise ValueError(f"{name}: frame {index} is too short for a reset and two ring transfers")
+        if item["action"] == FIFO_LOSS and item["gap"] != 0:
+            raise ValueError(f"{name}: frame {index} must follow the frame before it without a gap")
+        # the loads beside a burst compare the other fields with the counts after the frame before
+        if item["action"] == BURST and (index == 0 or not frames[index - 1]["check"]):
+            raise ValueError(f"{name}: the frame before the burst at {index} must have its status checked")
 
     branches = [False, True] if any(item["action"] in MAYBE for item in frames) else [False]
     outcomes = [simulate(frames, lost) for lost in branches]
     results, chip = outcomes[0]
     for other, _ in outcomes[1:]:
-        for index, ((a, ea), (b, eb)) in enumerate(zip(results, other)):
+        for index, ((a, ea, ca), (b, eb, cb)) in enumerate(zip(results, other)):
             same = ea == eb and ((a.field is None and b.field is None)
                                  or (a.field is not None and b.field is not None and np.array_equal(a.field, b.field)))
             if not same:
                 raise ValueError(f"{name}: frame {index} depends on the outcome of a first-cycle frame")
+            if frames[index]["check"] and ca != cb:
+                raise ValueError(f"{name}: status after frame {index} depends on the outcome of a first-cycle frame")
     done = [c.frames_done for _, c in outcomes]
     overruns = {c.overruns for _, c in outcomes}
     if len(overruns) != 1:
         raise ValueError(f"{name}: overrun count depends on a first-cycle frame")
+    if len({c.dropped for _, c in outcomes}) != 1:
+        raise ValueError(f"{name}: dropped count depends on a first-cycle frame")
+    for index, item in enumerate(frames[:-1]):
+        # the status read waits for the core to go idle, so the next frame cannot overrun
+        if item["check"] and (results[index + 1][0].kind == "overrun" or frames[index + 1]["gap"] < 16):
+            raise ValueError(f"{name}: the status read after frame {index} would delay frame {index + 1}")
 
     table = []
     stream = []
     offset = 0
-    for item, (result, expect) in zip(frames, results):
+    for item, (result, expect, after) in zip(frames, results):
         values = item["settings"]
         enables = values["capture_en"] | values["solve_en"] << 1 | values["output_en"] << 2
         commit_line = item["commit_line"] if item["commit_line"] is not None else -1
         table.append([item["n"], item["pattern"], item["sx"], item["sy"], item["lines"], item["hblank"],
                       item["gap"], commit_line, values["iterations"], values["rows"], values["alpha2"],
-                      enables, item["action"], item["arg"], expect, offset, item["width"]]
-                     + [0] * (WORDS - 17))
+                      enables, item["action"], item["arg"], expect, offset, item["width"], *after, item["check"]]
+                     + [0] * (WORDS - 22))
         if expect != EXPECT_NONE:
             stream.append(result.field)
             offset += result.field.size
-    header = [len(frames), min(done), max(done), chip.overruns, chip.solve_cycles, offset] + [0] * (WORDS - 6)
-    kinds = [result.kind + ("/cut" if expect == EXPECT_CUT else "") for result, expect in results]
+    header = ([len(frames), min(done), max(done), chip.overruns, chip.solve_cycles, offset, chip.dropped]
+              + [0] * (WORDS - 7))
+    kinds = []
+    for item, (result, expect, _) in zip(frames, results):
+        suffix = "/cut" if expect == EXPECT_CUT else f"x{item['arg']}" if item["action"] == BURST else ""
+        kinds.append(result.kind + suffix)
     data = np.concatenate(stream) if stream else np.zeros(0, dtype=np.uint8)
     return header, table, data, kinds
 
diff -ruN a/model/test_wewak_model.py b/model/test_wewak_model.py
--- a/model/test_wewak_model.py	2026-12-21 23:59:17.885630978 +0000
+++ b/model/test_wewak_model.py	2026-12-22 00:01:20.183869757 +0000
@@ -1,6 +1,7 @@
 import numpy as np
 import pytest
 
+import make_cases
 import wewak_model as model
 
 
@@ -107,7 +108,7 @@
     assert chip.frame(frame[5], s3).kind == "first"
     assert chip.frame(frame[6], model.Settings(rows=3, capture_en=0)).kind == "skipped"
     assert chip.frame(frame[7], s3).kind == "first"
-    assert chip.overruns == 1 and chip.frames_done == 1
+    assert chip.overruns == 1 and chip.frames_done == 1 and chip.dropped == 1
     assert model.Settings(iterations=0, rows=1, alpha2=0).clamped() == model.Settings(1, 3, 1)
 
 
@@ -119,3 +120,60 @@
     chip.flow_known[:] = False
     with pytest.raises(RuntimeError):
         chip.frame(frame[1], s3)
+
+
+def test_dropped_count():
+    chip = model.Chip()
+    s3 = model.Settings(iterations=2, rows=3)
+    full = model.pattern_pixels(0, 1, 1, 0, 24)
+    short = model.pattern_pixels(0, 1, 1, 0, 10)
+    assert chip.frame(short, s3).kind == "incomplete"
+    assert chip.frame(full, s3, entries_lost=True).kind == "incomplete"
+    assert chip.dropped == 2
+
+    # an incomplete overrun counts once, as an overrun, and lost, skipped and first frames count nowhere
+    assert chip.frame(short, s3, overrun=True).kind == "overrun"
+    assert chip.frame(short, s3, lost=True).kind == "lost"
+    assert chip.frame(short, model.Settings(rows=3, capture_en=0)).kind == "skipped"
+    assert chip.frame(full, s3).kind == "first"
+    assert (chip.frames_done, chip.overruns, chip.dropped) == (0, 1, 2)
+
+    # a frame given up by the capture counts nowhere, and the next frame is a first frame
+    assert chip.frame(full, s3).kind == "solved"
+    assert chip.frame(short, s3, given_up=True).kind == "given_up"
+    assert chip.frame(full, s3).kind == "first"
+    assert (chip.frames_done, chip.overruns, chip.dropped) == (1, 1, 2)
+
+    for _ in range(255):
+        chip.frame(short, s3)
+    assert chip.dropped == 1
+
+    chip.reset(core=False)
+    assert chip.dropped == 1 and chip.overruns == 1 and chip.frames_done == 1
+    chip.reset(core=True)
+    assert (chip.frames_done, chip.overruns, chip.dropped, chip.solve_cycles) == (0, 0, 0, 0)
+
+
+def test_given_up_edges():
+    # the binned row of the frame before is read out from the end of its eighth line, two edges before its end
+    before = make_cases.frame(0, lines=8, width=4, hblank=2)
+    for after_line_end, given_up in ((27, True), (49, True), (50, False), (51, False)):
+        capture = make_cases.CaptureTiming()
+        assert capture.frame(before, 3, 0, True, 6, band=0) is False
+        gap = after_line_end - 2 - make_cases.PORCH_EDGES - 1
+        assert capture.frame(make_cases.frame(1, lines=0, gap=gap), 3, 0, True, 6, band=0) is given_up
+
+    # a frame that ends next to the limit, or behind a frame that the FIFO may have held, is left open
+    capture = make_cases.CaptureTiming()
+    capture.frame(before, 3, 0, True, 6)
+    assert capture.frame(make_cases.frame(1, lines=0, gap=45), 3, 0, True, 6) is None
+    capture = make_cases.CaptureTiming()
+    capture.frame(before, 3, 0, True, 4)
+    assert capture.frame(make_cases.frame(1, lines=6, width=8, hblank=2, gap=0), 3, 0, True, 4) is None
+
+    # the cases refuse such a frame, and a frame with a gap that the capture would give up
+    for gap in (45, 10):
+        frames = [make_cases.frame(0, lines=8, width=4, hblank=2, gap=1000, rows=3),
+                  make_cases.frame(1, lines=0, gap=gap)]
+        with pytest.raises(ValueError):
+            make_cases.simulate(make_cases.fill(frames, make_cases.DEFAULTS), False)
diff -ruN a/model/wewak_model.py b/model/wewak_model.py
--- a/model/wewak_model.py	2026-12-21 23:59:17.885674580 +0000
+++ b/model/wewak_model.py	2026-12-22 00:00:33.945476426 +0000
@@ -210,6 +210,7 @@
         self.prev_known = np.zeros((MAX_ROWS, GRID_COLS), dtype=bool)
         self.frames_done = 0
         self.overruns = 0
+        self.dropped = 0
         self.solve_cycles = 0
         self.reset()
 
@@ -220,6 +221,7 @@
             self.last_rows = None
             self.frames_done = 0
             self.overruns = 0
+            self.dropped = 0
             self.solve_cycles = 0
 
     def cut(self, rows):
@@ -227,11 +229,13 @@
         self.flow_known[:rows] = False
         self.reset(core=True)
 
-    def frame(self, pixels, settings, overrun=False, lost=False):
+    def frame(self, pixels, settings, overrun=False, lost=False, entries_lost=False, given_up=False):
         """Run one frame through capture and the sequencer.
 
         overrun: the frame end arrived while a solve or framer was running.
         lost: a reset or a held FIFO took the frame before its end.
+        entries_lost: the full FIFO refused some of the frame's binned points.
+        given_up: the frame ended before its start entry left the capture.
         """
         settings = settings.clamped()
         rows = settings.rows
@@ -241,12 +245,16 @@
         if lost:
             self.next_first = True
             return FrameResult("lost", settings)
+        if given_up:
+            self.next_first = True
+            return FrameResult("given_up", settings)
         if overrun:
             self.overruns = (self.overruns + 1) & 0xFF
             self.next_first = True
             return FrameResult("overrun", settings)
         cur = bin_frame(pixels, rows)
-        if cur is None:
+        if cur is None or entries_lost:
+            self.dropped = (self.dropped + 1) & 0xFF
             self.next_first = True
             return FrameResult("incomplete", settings)
 
@@ -339,7 +347,8 @@
     elif data.size:
         for start in range(0, data.size, 24):
             print(" ".join(f"{b:02x}" for b in data[start:start + 24]))
-    print(f"frames_done {chip.frames_done} overruns {chip.overruns} solve_cycles {chip.solve_cycles}")
+    print(f"frames_done {chip.frames_done} overruns {chip.overruns} dropped {chip.dropped} "
+          f"solve_cycles {chip.solve_cycles}")
     return 0
 
 
