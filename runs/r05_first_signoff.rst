r05: first whole sign-off run
=============================

The routed die of r04 with its GDS (metal fill on Metal1 to Metal5 and
TopMetal1 and TopMetal2, no Activ or GatPoly fill, seal ring) went through
every check of the sign-off command in both modes at the three corners.
24 checks passed, among them bench, coverage, gatesim on both netlists,
equivalence, rtl, slack (42 items), clocks, power, IR drop and LVS.

::

    FAIL  drc          3 of 10 items passed, 2720 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M5Fil.h: 15 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...'
            fail rule/Pad.kR: 1682 of 'TopVia2 under Pad not allowed ...'
    FAIL  routing      5 of 6 items passed
            fail top_layer: 34 nets above Metal5: flow_clk on TopMetal2 at 2913.000 2326.000 um ...
    FAIL  crossings    7 of 8 items passed
            fail synchroniser/...LOCK: stage 1 of 2 (u_core.u_ring.u_lock_sync.g_bit[0].u_first)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_1
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 18 pins over; worst scan_enable_28954/A 3.244 ns (at most 2.507)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

Causes, each with its fix in the next run:

- The fill left out Activ and GatPoly, and the Metal2 and Metal5 fill was too
  sparse in the lane rows, so the density rules failed. An own fill of
  those layers by tiles follows.
- The top-level pins were drawn on TopMetal2 over the bond pads, which the
  routing rule counts as signal wiring above Metal5. The bond pad's pin
  reaches down to Metal2, so the pins move to Metal5.
- The PLL supply's TopVia2 cuts under the analog bond pads break Pad.kR.
- The chain stitching put a lockup latch right after the PLL lock
  synchronizer's first stage.
- The scan enable tree's first buffers were driven too weakly.
- Five mutants in capture and the lane survived; the testbench gains cases
  for them.

Key figures of this run: clk_core setup slack +1.18 ns at slow, hold
+0.085 ns at fast, power 35.0 mW on the workload, static IR drop 0.49%
(5.9 mV), utilization 51.8%, solve 73,728 cycles, latency 824 us.
