diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 03:51:21.969922812 +0000
+++ b/model/make_cases.py	2026-12-22 03:52:42.410763966 +0000
@@ -2,6 +2,7 @@
 """Write the testbench's frame tables and expected flow bytes into tests/cases/."""
 
 import argparse
+import math
 import pathlib
 import sys
 import tempfile
@@ -297,6 +298,11 @@
     return fill(frames, DEFAULTS)
 
 
+def lock_lost():
+    # the run works on the ring alone, with the steps in RING_SCRIPTS
+    return []
+
+
 SCENARIOS = {
     "workload": workload,
     "sizes": sizes,
@@ -310,9 +316,282 @@
     "reset_capture": reset_capture,
     "pll": pll,
     "dropped": dropped,
+    "lock_lost": lock_lost,
 }
 
 
+# ring scripts
+
+# Each step of a ring script ends in one load, and the testbench plays it from the edge after the
+# commit of the step before; tb/wewak_tb.sv uses the same codes.
+START = 0        # the load at the first edge the ring acts on after the run's first rst_n
+TRANSFER = 1     # a transfer of 96 shifts, which commits the step's reset and PLL bits
+RST = 2          # rst_n, then the load at the first edge the ring acts on, or one after the lock
+REF_STOP = 3     # ref_clk stops for 1 us, and the transfer waits for three edges with pll_lock low
+FINAL = 4        # the two status reads that end every run
+
+RING_WORDS = 14
+MAX_RING_STEPS = 80
+SHIFTS = 96
+
+# A transfer of fewer shifts must leave the committed configuration as it was. Without shifts the
+# ring commits what it loaded. From 91 shifts on, bit 90 is read and only the reserved status
+# bits 95:91 stay below the shifted-in bits, so the host can write the configuration above them.
+READ_LOST_SHIFTS = 91
+
+# The PLL locks 64 ref_clk periods (3.33 us) after EN rises or its reference returns, so LOCK stays
+# low for more than 30 ring_clk edges after either.
+LOCK_EDGES = 30
+
+
+# A drop is LOCK low for one ring_clk period, placed so that the synchronized lock is low at the
+# one edge that lies drop edges after the step's load (0 is the load edge). idle edges come before
+# the transfer, and wait_lock first waits for pll_lock high and three edges after it. With at_once
+# the load is the first edge after the commit of the step before, with no idle edge.
+def step(kind=TRANSFER, idle=0, wait_lock=0, drop=None, core_reset=0, capture_reset=0, pll_en=1,
+         shifts=SHIFTS, at_once=0):
+    return dict(kind=kind, idle=idle, wait_lock=wait_lock, drop=drop, core_reset=core_reset,
+                capture_reset=capture_reset, pll_en=pll_en, shifts=shifts, at_once=at_once)
+
+
+def lock_lost_steps():
+    return [
+        step(START),
+        # lock held
+        step(wait_lock=1, idle=10),
+        step(),
+        step(idle=200),
+        # one-cycle losses at an idle edge, the load edge, the shift edge after a load, the idle
+        # edge before a load and a commit edge, and two in one window
+        step(idle=20, drop=-10),
+        step(),
+        step(idle=3, drop=0),
+        step(),
+        step(idle=1, drop=1),
+        step(),
+        step(idle=4, drop=-1),
+        step(drop=97),
+        step(),
+        step(drop=50),
+        step(idle=6, drop=-3),
+        step(),
+        # short windows: transfers without shifts, loads at the first edge after a commit, and
+        # transfers of 91 shifts, with losses at the edges next to a load
+        step(idle=2, shifts=0, drop=0),
+        step(at_once=1),
+        step(shifts=0, drop=1),
+        step(at_once=1),
+        step(shifts=0, at_once=1, drop=2),
+        step(at_once=1),
+        step(at_once=1),
+        step(shifts=0, at_once=1),
+        step(at_once=1, shifts=91, drop=92),
+        step(at_once=1, shifts=91),
+        step(at_once=1),
+        step(idle=1, shifts=91, drop=0),
+        step(at_once=1, shifts=91),
+        # core and capture resets committed after a loss, and a loss during a capture reset
+        step(core_reset=1, drop=5),
+        step(),
+        step(),
+        step(capture_reset=1, drop=40),
+        step(),
+        step(capture_reset=1),
+        step(idle=3, drop=-2),
+        step(),
+        # resets without a loss
+        step(core_reset=1),
+        step(capture_reset=1),
+        step(),
+        # pll_en 0 across several loads, with a load before the lock falls and resets while it is low
+        step(pll_en=0),
+        step(pll_en=0),
+        step(pll_en=0, capture_reset=1),
+        step(pll_en=0),
+        step(pll_en=0, core_reset=1),
+        step(pll_en=0),
+        step(),
+        step(),
+        step(wait_lock=1),
+        step(),
+        step(pll_en=0),
+        step(idle=2),
+        step(wait_lock=1),
+        step(),
+        # a stopped reference, with a core reset and a capture reset during the loss
+        step(REF_STOP, core_reset=1),
+        step(wait_lock=1),
+        step(),
+        step(REF_STOP, capture_reset=1),
+        step(wait_lock=1),
+        step(),
+        # rst_n with a load at its first edge, and with the first load long after the lock
+        step(RST),
+        step(wait_lock=1),
+        step(),
+        step(RST, wait_lock=1, idle=20),
+        step(),
+        step(FINAL, idle=200),
+        step(FINAL),
+    ]
+
+
+RING_SCRIPTS = {
+    "lock_lost": lock_lost_steps,
+}
+
+
+class RingScript:
+    """The ring edges that the testbench makes for a script, with the PLL's LOCK at each."""
+
+    def __init__(self):
+        self.monitor = model.RingLock()
+        self.edge = 0
+        self.samples = {}
+        self.drops = set()
+        self.loss = None
+        self.pll_en = 1
+        self.committed = (0, 0, 1)
+        self.after_commit = False
+        self.last_load = None
+        self.reset_edge = 0
+
+    # LOCK is low from loss[0] and surely low up to loss[1], and open after that until the
+    # testbench has seen it high again
+    def lock(self, edge):
+        if edge in self.drops:
+            return 0
+        if self.loss is None or edge < self.loss[0]:
+            return 1
+        return 0 if edge <= self.loss[1] else None
+
+    def idle(self, count):
+        for _ in range(count):
+            self.samples[self.edge] = self.lock(self.edge)
+            self.monitor.edge(self.samples[self.edge])
+            self.edge += 1
+
+    def load(self):
+        """The load's lock_lost, pll_lock, and the low lock samples of its window, from and to."""
+        edge = self.edge
+        self.samples[edge] = self.lock(edge)
+        pll_lock, lost = self.monitor.edge(self.samples[edge], load=True)
+        self.edge += 1
+        if lost is None:
+            raise ValueError(f"the load at edge {edge} depends on when the PLL locks")
+
+        # the synchronized lock of edges L0 + 1 to L is LOCK at edges L0 - 1 to L - 2
+        first = self.reset_edge if self.last_load is None else self.last_load - 1
+        window = [self.samples.get(index) for index in range(first, edge - 1)]
+        lows = window.count(0)
+        open_ends = self.last_load is None or None in window
+        self.last_load = edge
+        return [lost, -1 if pll_lock is None else pll_lock, lows, -1 if open_ends else lows]
+
+    def transfer(self, item):
+        if not item["at_once"]:
+            self.idle(1)
+        result = self.load()
+        self.idle(item["shifts"] + 1)
+        if item["shifts"]:
+            self.committed = (item["core_reset"], item["capture_reset"], item["pll_en"])
+        self.after_commit = True
+
+        # EN follows pll_en at the edge after the commit, and LOCK falls with EN
+        commit = self.edge - 1
+        if self.pll_en and not item["pll_en"]:
+            self.loss = (commit + 2, math.inf)
+        elif not self.pll_en and item["pll_en"]:
+            self.loss = (self.loss[0], commit + 2 + LOCK_EDGES)
+        self.pll_en = item["pll_en"]
+        return result
+
+    def reset(self):
+        """rst_n, fed from the first edge that the ring acts on, where EN is low until the next edge."""
+        self.monitor.reset()
+        self.last_load = None
+        self.reset_edge = self.edge
+        self.pll_en = 1
+        self.committed = (0, 0, 1)
+        self.loss = (self.edge, self.edge + 1 + LOCK_EDGES)
+
+    def wait_lock(self):
+        if self.loss is not None:
+            if math.isinf(self.loss[1]):
+                raise ValueError(f"edge {self.edge}: a wait for the lock while pll_en is 0")
+            self.idle(max(self.loss[1] + 1 - self.edge, 0))
+            self.idle(1)
+            self.loss = None
+        self.idle(3)
+
+    def ref_stop(self):
+        if self.loss is not None:
+            raise ValueError(f"edge {self.edge}: the reference stops during a loss")
+        self.idle(1)
+        self.loss = (self.edge, self.edge + LOCK_EDGES)
+        self.idle(3)
+
+    def check_transfer(self, item):
+        shifts = item["shifts"]
+        if item["kind"] != TRANSFER and (shifts != SHIFTS or item["at_once"]):
+            raise ValueError(f"edge {self.edge}: only a transfer step can have fewer shifts or a load at once")
+        if shifts != 0 and not READ_LOST_SHIFTS <= shifts <= SHIFTS:
+            raise ValueError(f"edge {self.edge}: a transfer of {shifts} shifts commits status bits")
+        if shifts == 0 and (item["core_reset"], item["capture_reset"], item["pll_en"]) != self.committed:
+            raise ValueError(f"edge {self.edge}: a transfer without shifts commits the reset and PLL bits it loaded")
+        if item["at_once"] and (not self.after_commit or item["idle"] or item["wait_lock"]):
+            raise ValueError(f"edge {self.edge}: a load at once needs the commit of the step before at the edge before")
+
+        # LOCK can fall from the step's first edge, and the synchronized lock can be low up to the
+        # edge after the step's commit
+        lead = 0 if item["at_once"] else 1
+        if item["drop"] is not None and not 2 - item["idle"] - lead <= item["drop"] <= shifts + 2:
+            raise ValueError(f"edge {self.edge}: a drop {item['drop']} edges from a load that follows "
+                             f"{item['idle'] + lead} idle edges")
+
+    def play(self, item):
+        kind = item["kind"]
+        self.check_transfer(item)
+        if kind == START or (kind == RST and not item["wait_lock"]):
+            self.reset()
+            result = self.load()
+            self.idle(SHIFTS + 1)
+            # after START the testbench waits for the lock before the next step
+            self.after_commit = kind == RST
+            return result
+        self.after_commit = False
+        if kind == RST:
+            self.reset()
+        if kind == REF_STOP:
+            self.ref_stop()
+        if kind == FINAL and self.loss is not None:
+            raise ValueError(f"edge {self.edge}: the run ends during a loss")
+        if item["wait_lock"]:
+            self.wait_lock()
+        if item["drop"] is not None:
+            lead = 0 if item["at_once"] else 1
+            self.drops.add(self.edge + item["idle"] + lead + item["drop"] - 2)
+        self.idle(item["idle"])
+        return self.transfer(item)
+
+
+def ring_script(name):
+    """Rows of the ring script, each with the model's expectations for its load."""
+    steps = RING_SCRIPTS[name]()
+    if steps[0]["kind"] != START or [item["kind"] for item in steps[-2:]] != [FINAL, FINAL]:
+        raise ValueError(f"{name}: a ring script starts with START and ends with two FINAL steps")
+    if len(steps) > MAX_RING_STEPS:
+        raise ValueError(f"{name}: {len(steps)} steps, and the testbench holds {MAX_RING_STEPS}")
+    script = RingScript()
+    rows = []
+    for item in steps:
+        drop = item["drop"] if item["drop"] is not None else 0
+        rows.append([item["kind"], item["idle"], item["wait_lock"], int(item["drop"] is not None), drop,
+                     item["core_reset"], item["capture_reset"], item["pll_en"], item["shifts"], item["at_once"],
+                     *script.play(item)])
+    return [[len(rows)] + [0] * (RING_WORDS - 1)] + rows
+
+
 # capture timing
 
 # The capture writes a frame's start entry into the FIFO once the last binned row of the frame taken before
@@ -557,9 +836,21 @@
         for start in range(0, max(data.size, 1), 32):
             chunk = data[start:start + 32]
             handle.write(" ".join(f"{b:02x}" for b in chunk) + ("\n" if chunk.size else "00\n"))
+    if name in RING_SCRIPTS:
+        rows = ring_script(name)
+        with open(directory / f"{name}.ring.hex", "w") as handle:
+            handle.write(tag)
+            handle.write(f"// lock_lost {' '.join(str(row[-4]) for row in rows[1:])}\n")
+            for row in rows:
+                handle.write(" ".join(f"{value & 0xFFFFFFFF:08x}" for value in row) + "\n")
     return kinds, data.size
 
 
+def case_files(name):
+    suffixes = [".frames.hex", ".bytes.hex"] + ([".ring.hex"] if name in RING_SCRIPTS else [])
+    return [f"{name}{suffix}" for suffix in suffixes]
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
@@ -569,17 +860,19 @@
     directory = pathlib.Path(args.out)
     if args.check:
         stale = []
+        files = 0
         with tempfile.TemporaryDirectory() as scratch:
             for name in args.names:
                 write_case(pathlib.Path(scratch), name)
-                for suffix in (".frames.hex", ".bytes.hex"):
-                    fresh = pathlib.Path(scratch) / f"{name}{suffix}"
-                    kept = directory / f"{name}{suffix}"
+                for file_name in case_files(name):
+                    files += 1
+                    fresh = pathlib.Path(scratch) / file_name
+                    kept = directory / file_name
                     if not kept.exists() or kept.read_bytes() != fresh.read_bytes():
                         stale.append(str(kept))
         for path in stale:
             print(f"stale or missing: {path}")
-        print(f"{len(args.names) * 2 - len(stale)} passed, {len(stale)} failed")
+        print(f"{files - len(stale)} passed, {len(stale)} failed")
         return 1 if stale else 0
     directory.mkdir(parents=True, exist_ok=True)
     for name in args.names:
diff -ruN a/model/test_wewak_model.py b/model/test_wewak_model.py
--- a/model/test_wewak_model.py	2026-12-22 03:51:21.970437136 +0000
+++ b/model/test_wewak_model.py	2026-12-22 03:52:35.583133278 +0000
@@ -177,3 +177,94 @@
                   make_cases.frame(1, lines=0, gap=gap)]
         with pytest.raises(ValueError):
             make_cases.simulate(make_cases.fill(frames, make_cases.DEFAULTS), False)
+
+
+def test_lock_lost_window():
+    ring = model.RingLock()
+    # the synchronizer starts from 0, and the first load after a reset reads 1 in any case
+    assert ring.edge(1, load=True) == (0, 1)
+    for _ in range(5):
+        ring.edge(1)
+    assert ring.edge(1, load=True) == (1, 1)
+    assert ring.edge(1, load=True) == (1, 0)
+
+    # LOCK low at one edge shows two edges later, in a load at that edge or the first one after it
+    ring.edge(0)
+    ring.edge(1)
+    assert ring.edge(1, load=True) == (0, 1)
+    assert ring.edge(1, load=True) == (1, 0)
+    ring.edge(0)
+    ring.edge(1)
+    ring.edge(1)
+    assert ring.edge(1, load=True) == (1, 1)
+    assert ring.edge(1, load=True) == (1, 0)
+
+    # an open sample decides a load only where no sure loss shares its window
+    ring.edge(None)
+    ring.edge(1)
+    assert ring.edge(1, load=True) == (None, None)
+    ring.edge(0)
+    ring.edge(None)
+    assert ring.edge(1, load=True) == (0, 1)
+
+    ring.reset()
+    assert ring.edge(1, load=True) == (0, 1)
+
+
+def test_ring_script():
+    rows = make_cases.ring_script("lock_lost")
+    assert rows[0][0] == len(rows) - 1
+    assert all(len(row) == make_cases.RING_WORDS for row in rows)
+
+    # the load two edges after a commit of pll_en 0 still sees the lock, and the one after it not
+    script = make_cases.RingScript()
+    script.play(make_cases.step(make_cases.START))
+    script.play(make_cases.step(wait_lock=1))
+    script.play(make_cases.step(pll_en=0))
+    assert script.play(make_cases.step(pll_en=0))[:2] == [0, 1]
+    assert script.play(make_cases.step(pll_en=0))[:2] == [1, 0]
+    with pytest.raises(ValueError):
+        script.play(make_cases.step(wait_lock=1, pll_en=0))
+
+    # a drop must start after the commit before it, and a window that only the lock time decides is refused
+    script = make_cases.RingScript()
+    script.play(make_cases.step(make_cases.START))
+    with pytest.raises(ValueError):
+        script.play(make_cases.step(drop=0))
+    script = make_cases.RingScript()
+    script.play(make_cases.step(make_cases.START))
+    script.play(make_cases.step(wait_lock=1))
+    script.play(make_cases.step())
+    script.play(make_cases.step(make_cases.REF_STOP))
+    script.play(make_cases.step())
+    with pytest.raises(ValueError):
+        script.play(make_cases.step(wait_lock=1))
+
+
+def test_ring_script_short_windows():
+    script = make_cases.RingScript()
+    script.play(make_cases.step(make_cases.START))
+    script.play(make_cases.step(wait_lock=1))
+
+    # a load at once after a load without shifts covers the commit edge and its own edge alone
+    script.play(make_cases.step(idle=2, shifts=0, drop=0))
+    assert script.play(make_cases.step(at_once=1))[:2] == [0, 1]
+    script.play(make_cases.step(shifts=0, drop=1))
+    assert script.play(make_cases.step(at_once=1))[:2] == [1, 1]
+    script.play(make_cases.step(shifts=0, at_once=1, drop=2))
+    assert script.play(make_cases.step(at_once=1))[:2] == [1, 0]
+    assert script.play(make_cases.step(shifts=91, at_once=1, drop=92))[:2] == [0, 1]
+    assert script.play(make_cases.step(shifts=91, at_once=1))[:2] == [1, 1]
+
+    # shifts that would commit status bits, new bits without shifts, and drops outside the step
+    for item in (make_cases.step(shifts=50), make_cases.step(shifts=0, core_reset=1),
+                 make_cases.step(at_once=1, drop=1), make_cases.step(shifts=0, drop=3),
+                 make_cases.step(make_cases.REF_STOP, at_once=1)):
+        with pytest.raises(ValueError):
+            script.play(item)
+
+    # the testbench waits for the lock after START, so no load comes at once after it
+    script = make_cases.RingScript()
+    script.play(make_cases.step(make_cases.START))
+    with pytest.raises(ValueError):
+        script.play(make_cases.step(at_once=1))
diff -ruN a/model/wewak_model.py b/model/wewak_model.py
--- a/model/wewak_model.py	2026-12-22 03:51:21.970681084 +0000
+++ b/model/wewak_model.py	2026-12-22 03:51:29.634001042 +0000
@@ -287,6 +287,44 @@
         return FrameResult("solved", settings, field, self.solve_cycles, grad)
 
 
+# ring status flags
+
+class RingLock:
+    """pll_lock and lock_lost of the ring status, one ring_clk edge at a time.
+
+    A lock sample is the PLL's LOCK at an edge: 1, 0, or None where the PLL's
+    timing leaves it open. A load gives (pll_lock, lock_lost), each None when
+    an open sample decides it.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """rst_n: the synchronizer clears, and no load has been made since."""
+        self.synchronizer = [0, 0]
+        self.window = []
+        self.loaded = False
+
+    def edge(self, lock, load=False):
+        synced = self.synchronizer[1]
+        self.synchronizer = [lock, self.synchronizer[0]]
+        self.window.append(synced)
+        if not load:
+            return None
+
+        # the window runs from the edge after the previous load to this one
+        window, self.window = self.window, []
+        first, self.loaded = not self.loaded, True
+        if first or 0 in window:
+            lost = 1
+        elif None in window:
+            lost = None
+        else:
+            lost = 0
+        return synced, lost
+
+
 # command line
 
 def parse_pair(text):
