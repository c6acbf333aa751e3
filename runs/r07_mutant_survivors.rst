r07: mutants that survive the testbench
=======================================

The sign-off's mutant check drew 30 mutants over all modules and 20 in
control logic. The first draw caught 25 and 14, one short of the bar over
all modules. The restart run then gained full-width frames back to back: a
frame that starts inside the previous frame's last readout, a frame that
ends inside a binned row, and flash frames at alpha2 = 1.

==============  ========  ========  ===
draw            before    after     bar
==============  ========  ========  ===
all modules     25 of 30  27 of 30  26
control logic   14 of 20  16 of 20  14
==============  ========  ========  ===

The four mutants caught since are the column clear of the capture
(rtl/wewak_capture.sv:214, three columns) and its row count
(rtl/wewak_capture.sv:277). These remain, each with the reason why no
test at the pins shows it:

- rtl/wewak_lane.sv:387, bit 8 of the P x Q product stuck at 1 in lane 5.
  The bit matters only at k = 0, so D = 1 and Ix = Iy = 0, where T is
  multiplied by zero in both updates.
- rtl/wewak_lane.sv:105, the gradient SRAM's write enable stuck at 1 in
  lane 3. Every read has all write-mask bits at 0, because reads and writes
  never share a cycle.
- rtl/wewak_lane.sv:105, the read-done flag inverted in lane 3. It feeds
  only the SRAM clock gate, which stays open for at least ten cycles after
  the last read, so the mutant gives only extra clock edges.
- rtl/wewak_capture.sv:326, the FIFO write of a frame start taken as done.
  It needs the FIFO full at a frame start with no end entry waiting, and the
  frames ahead are then already incomplete, so the core restarts anyway.
- rtl/wewak_capture.sv:27, the frame-valid edge register without reset.
  Every pixel-domain reset holds the synchronized frame valid low for two
  edges, so the register is 0 at release either way.
- rtl/wewak_reset_sync.sv:28, the core chip reset synchronizer's second
  stage on the inverted clock. It releases half a cycle early, and what it
  resets does not move until the FIFO hold and the core reset end.
- rtl/wewak_clock_mux.sv:8, ref_clk inverted into the pixel test clock mux.
  It shifts pixel sampling by half a period in test mode only, and the scan
  chains that would show it exist only in the layout's netlist, where the
  scan shift check runs.

These stood as weaknesses of the testbench, not as proofs of equivalence,
until run r10 caught four of them.
