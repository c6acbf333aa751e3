r31: release 3.0, the four-lane derivative
==========================================

On a clean clone of commit 96716c8, with build/ linked to an empty folder
and the default thread count, ``make signoff`` built every database from
the sources, held the final DEFs of 1.0 to 1.3, 2.0 and 3.0 to
runs/final_defs.sha256, ran the project's own checks on 1.3, 2.0 and 3.0
with 3.0's density margins and their bad input beside the sign-off runs of
1.3 and 2.0, then the sign-off run of 3.0, and reported the worst paths,
3.0's clock and flow-output figures and its unit placement. It ran from
06:30 to 08:31, 121 minutes. ``signoff run signoff/wewak_4lane.toml
--release`` ran on the same build beside make signoff's own run of 3.0
(17 minutes), and then ``make handoff`` and ``make handoff-check`` for
3.0 and 2.0, and ``make handoff-check-bad-input`` for 3.0::

    make signoff:
    build/layout/final.def: OK          (1.0)
    build/eco1/layout/final.def: OK     (1.1)
    build/spares/layout/final.def: OK   (1.2)
    build/eco2/layout/final.def: OK     (1.3)
    build/g134/layout/final.def: OK     (2.0)
    build/lane4/layout/final.def: OK    (3.0, b7d1abc1...)
    SIGNOFF PASS wewak-134: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/wewak_4lane.toml --release:
    PASS  goals        3 of 3 items passed   (die_area_um2 7.0543e+06, at most 7.0543e+06)
    PASS  mutants      2 of 2 items passed   (all: 90%, 27 of 30, at least 85;
                                              control: 80%, 16 of 20, at least 70)
    SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults
    make handoff-check RELEASE=3.0:  173 passed, 0 failed, hand-off check: PASS
    make handoff-check RELEASE=2.0:  171 passed, 0 failed, hand-off check: PASS

At a release the mutant check binds on the design's own bench alone: 27
of the 30 mutants over all modules (2 more proved equivalent) and 16 of
the 20 in the control logic (1 more equivalent). The survivors are 11 and
16 (clock inversions at a reset synchronizer and at the pixel test clock
mux), 30 (the ring's settings hold register without reset), and 90, 96,
105 and 109 of the control draw (capture and lane control); with the
extra benches of the non-release runs the figures are 96.7% and 90%.

The bad inputs of ``make handoff-check-bad-input RELEASE=3.0`` failed as
they must: a moved arc (``FAIL liberty/slow/pix_data[3]/setup``, 100.1 ps
apart), a model constraint file with one input delay changed (``FAIL
model/wewak_func.sdc: differs from the release's wewak_func.sdc beyond the
allowed changes``), and a pad list with flow_clk's pad moved (``FAIL:
pad_flow_clk is listed at 2426.000 1895.000 um, the layout has it at
2426.000 2021.000``). The density margins' bad input failed on M2Fil.h in
the windows (400,800)-(1200,1600) and (800,800)-(1600,1600) at 23.92% and
24.26%. The stricter antenna deck, run by hand with the commands of ``make
lane4-antenna-strict`` on this build's GDS (18 minutes), found no marker.

The project's own checks on 3.0 all pass: floorplan rules (core 1,905.12
um against the derived 1,919.08 um, utilization 53.0% within 49.6 to
53.6%), scan shift through chains of 1,521, 1,521, 1,514 and 1,520
flip-flops, the four-state reset check, capture timing (cross-domain hold
+0.391 ns slow, +0.128 ns fast), spares (528 cells in 33 clusters, 66
spare flip-flops, each on a live reset, and both bad inputs failing), idle
power 8.8% at slow (3.733 against 42.300 mW), with its bad window failing,
and the density margins, every minimum at least 3.59 points over its
bound (Activ 40.97%, GatPoly 21.07%, thinnest windows Metal2 28.59% and
Metal3 31.48%, largest window 55.35% of Metal3 against 75%).

The cells that the plan places (``make lane4-unit-placement``): the core
clock mux at (364, 1,733) um level with the PLL's CLK pin at (310, 1,733),
the tree's root buffer at (363, 1,786), the divider's registers at (1,894,
1,646) and (1,875, 1,646) with their gates and the pad's buffer beside
them. The net into the flow_clk pad has 2 pins and 103 um of wire (r25:
840 um; r29: 484 um from a buffer left 400 um south). The flow outputs'
nets into their pads are 57 to 62 um for flow_data[0] to [3], whose scan
multiplexers isolate them, and 202 to 636 um for the other six, whose
registers' outputs also carry a scan link and the framer's feedback.

==================================  ======================  ======================
figure, sign-off parasitics         r25                     r31
==================================  ======================  ======================
clk_core insertion, slow            1.489 to 1.835 ns,      1.612 to 2.035 ns,
(every clock pin, SRAMs included)   346 ps                  423 ps
clk_core insertion, fast            0.631 to 0.768 ns,      0.685 to 0.884 ns,
                                    138 ps                  199 ps
flow outputs, setup, slow           +9.296 to +9.870 ns     +9.105 to +9.491 ns
flow outputs, hold, slow            +7.315 to +7.815 ns     +7.558 to +7.945 ns
flow outputs, hold, fast            +7.904 to +8.069 ns     +7.979 to +8.120 ns
worst SRAM read                     +1.197 ns               +1.196 ns
worst lane stage 4, stage 2         +1.319, +1.534 ns       +1.409, +1.638 ns
worst ring link                     +1.901 ns               +2.304 ns
==================================  ======================  ======================

The divider's registers by the pad are now the earliest clk_core pins
(1.612 ns at slow) and a spare flip-flop of cluster c20 the latest (2.035
ns); the spread over all clock pins grows by 77 ps at slow, inside the
hold margin (+0.093 ns at fast, as in r25, and +0.244 ns at slow). The flow
outputs keep over 7.5 ns of hold and 9.1 ns of setup at every corner.

Release 3.0 against release 1.3, the six-lane die at the same clock, both
from this run (the idle-power ratio of 1.3 and its chains and spares from
the same make signoff):

====================================  ===========================  ===========================
figure                                1.3                          3.0
====================================  ===========================  ===========================
die side, core side                   3,018 um, 2,268 um           2,656 um, 1,905.12 um
die area                              9,108,324 um2                7,054,336 um2 (77.4%)
lanes, SRAMs                          6, 12                        4, 8
logic cells, flip-flops               32,452, 6,911                24,331, 6,014
placed cells, cell area               44,892, 0.812 mm2            33,864, 0.658 mm2
utilization                           52.1%                        53.0%
setup, func, slow                     +1.186 ns                    +1.196 ns
hold, func, fast and slow             +0.091, +0.247 ns            +0.093, +0.244 ns
setup, shift, slow                    +16.936 ns                   +17.015 ns
solve of 256 iterations, 36 rows      73,728 cycles                110,592 cycles
latency, last pixel to last byte      824,388 ns                   1,145,470 ns
power, workload                       40.13 mW                     40.82 mW
idle-power ratio, slow                6.7%                         8.8%
IR drop, VDD, VSS, VDDA, VSSA         0.104, 0.133, 0.978,         0.106, 0.120, 1.010,
                                      0.829%                       0.881%
wire length                           2.753 m                      1.966 m
scan chains                           1,754, 1,754, 1,740, 1,750   1,521, 1,521, 1,514, 1,520
spare cells                           736 in 46 clusters, 6 used   528 in 33 clusters, none
                                                                   used
====================================  ===========================  ===========================

The four-lane die solves for 50% longer and takes 39% longer from the
last pixel to the last byte, within the 1.25 ms limit, on 77% of the area
and about the same power; its idle-power ratio rises with the longer
solve, and VDDA's drop, set by the PLL's supply route, rises by 0.03
points on the shorter die.
