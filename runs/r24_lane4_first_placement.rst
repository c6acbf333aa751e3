r24: first placement of the four-lane die
=========================================

The derivative's netlist (r23) went through release 1.0's stages to
detailed placement with the lane-count setting at 4 (``make lane4-place``),
with scan flip-flops swapped in and stitched, the spare cells placed and
stitched as in release 2.0, and the repair of slew, load and fanout. The
figures come from ``make lane4-placed-paths``, with the placer's wire
estimates, ideal clocks, 5% OCV and the clocks' uncertainties.

==============  ==============  ========================================
group           slack at slow   notes
==============  ==============  ========================================
clk_core        +0.373 ns       stage 2 of lanes 2 and 1 from the
                                lane's gradient_active flag
clk_flow        +4.210 ns
clk_pix         +11.500 ns
clk_ring        +39.380 ns
asynchronous    +3.880 ns
path            +3.920 ns       rst_n, LOCK and the PLL's control
clk_scan        +17.070 ns       shift mode
==============  ==============  ========================================

Setup is met with 0.37 ns, against the gate of -0.434 ns (5% of the
period) for going on. Hold reads -0.29 ns at the fast corner before the
clock tree, with ideal clocks, and is not judged here.

The ring's hops, each the worst path from one lane's cells into the next::

    ring 0 -> 1    +2.396 ns  (top row, across two SRAM strips)
    ring 1 -> 0    +1.857 ns
    ring 1 -> 2    +1.921 ns  (east side, across the centre channel)
    ring 2 -> 1    +2.475 ns
    ring 2 -> 3    +1.842 ns  (bottom row, across two SRAM strips)
    ring 3 -> 2    +2.291 ns
    ring 3 -> 0    +6.004 ns  (west side, into lane 0's one-cycle-late register)
    ring 0 -> 3    +2.882 ns  (west side, from lane 0's early tap)

Into the framer the worst path is the framer's own divider at +2.355 ns,
and from the lanes' flow SRAM read registers +3.497 ns (lane 0) to
+4.581 ns (lane 2). No ring hop and no framer path is near the worst
group, so the two-by-two floorplan costs no clk_core margin. The vertical
hops cross only the centre channel and read no worse than the horizontal
ones.

Utilization is 52.1% after repair, and the floorplan rule check passes
with the derivative's pad centres (``make lane4-check-floorplan``). The
early sign-off passes its four checks (``make lane4-signoff-early``). The
chains hold 1,521, 1,522, 1,516 and 1,519 flip-flops, within the spare
stage's spread of 16.

.. image:: lane4_placed.png
   :width: 500

The picture shows the placed die: the PLL in the north-west corner, the
lanes east of the clock-root column, and the capture logic in the west
strip beside the sensor pads.
