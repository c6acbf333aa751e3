r29: the four-lane die with the clock mux and divider placed by the plan
========================================================================

The layout of release 3.0 was rebuilt with the guide stage of r28's
decision (commit 2731ee6): after global placement the core clock mux goes
to the clock-root column level with the PLL's CLK pin, and the two
flow_clk divider registers go just inside the east core edge level with
the flow_clk pad; then the cells are legalized and the scan chains
stitched as before. Global placement itself is unchanged (6_place.def is
byte-equal to r25's). The run went through ``make lane4-gds``, ``make
lane4-signoff-run`` and ``make lane4-own-checks`` on commit 43961e1, with
the fill of r25 (the fill margins follow in r30).

Sign-off::

    PASS  slack        42 of 42 items passed
    PASS  ir           4 of 4 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 1658 s
    PASS  goals        3 of 3 items passed
            die_area_um2: 7.0543e+06 (at most 7.0543e+06)
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults

The cells that the plan places, from ``make lane4-unit-placement``:

=============================  ==================  ==================
cell                           r25 (um)            r29 (um)
=============================  ==================  ==================
PLL's CLK pin                  (310, 1,733)        (310, 1,733)
core clock mux                 (319, 1,257)        (364, 1,733)
clk_core root buffer           (311, 1,238),       (356, 1,748),
                               sg13g2_buf_8        sg13g2_buf_16
flow_clk divider registers     (1,752, 992),       (1,894, 1,646),
                               (1,760, 996)        (1,875, 1,646)
flow_clk register to pad       941 um apart        176 um apart
output registers to pads       149 to 163 um       149 to 280 um
                               apart               apart
=============================  ==================  ==================

Every other unit lies where r28 found it, within a few microns of its
centroid; the clk_core tree has 125 buffers against 143.

Timing on each run's sign-off parasitics (``make lane4-clock-outputs``
and ``make lane4-worst-paths``):

====================================  ====================  ====================
figure                                r25                   r29
====================================  ====================  ====================
clk_core insertion, slow              1.489 to 1.835 ns     1.502 to 1.839 ns
clk_core skew over all clock pins,    346 ps                338 ps
slow
clk_core insertion, fast              0.631 to 0.768 ns     0.621 to 0.801 ns
clk_core skew, fast                   138 ps                180 ps
flow outputs, setup, slow             +9.296 to +9.870 ns   +9.821 to +10.102 ns
flow outputs, hold, slow              +7.315 to +7.815 ns   +7.021 to +7.306 ns
flow outputs, hold, fast              +7.904 to +8.069 ns   +7.788 to +7.916 ns
spread of the ten outputs' setup      574 ps                281 ps
slack, slow
worst path, SRAM read                 +1.197 ns             +1.174 ns
worst lane stage 4                    +1.319 ns             +1.410 ns
worst lane stage 2                    +1.534 ns             +1.522 ns
worst ring link                       +1.901 ns             +1.800 ns
worst other                           +2.146 ns             +2.067 ns
====================================  ====================  ====================

With the divider by its pad the outputs' setup rises by about 0.3 ns and
their hold falls by as much, and the ten outputs lie within 281 ps of each
other. The distances above are the registers' to their pads, not the
wires. A read of the routed DEF afterwards found that the buffer which
drives the flow_clk pad, rebuffer3945, had stayed behind with the
divider's gates near the old place and was put at (1,880, 1,242) um, so
flow_clk still ran 407 um from the register to that buffer and 484 um
from it to the pad, 891 um in all, with 124 fF and a 0.78 ns slew on the
register's output. The guide then took the divider's gates and the pad's
buffer along (r31). The core clock keeps its
insertion delay; the slow skew over all clock pins (SRAMs included) falls
8 ps and the fast one rises 42 ps, both far inside the hold margin.

=====================================  ==================  ==================
figure                                 r25                 r29
=====================================  ==================  ==================
setup, func, slow                      +1.197 ns           +1.174 ns
hold, func, fast                       +0.093 ns           +0.096 ns
hold, func, slow                       +0.268 ns           +0.250 ns
setup, shift, slow                     +16.983 ns          +15.844 ns
power                                  40.93 mW            40.84 mW
IR drop, VDD, VSS, VDDA, VSSA          0.087, 0.123,       0.131, 0.138,
                                       1.011, 0.881%       1.010, 0.881%
cell area, utilization                 658,353 um2, 53.0%  658,801 um2, 53.0%
placed cells                           33,846              33,954
wire length                            1.971 m             1.946 m
global route overflow                  1 gcell edge        3 gcell edges
                                                           (absorbed)
router DRC markers                     0                   0
Activ, GatPoly density                 35.40, 16.61%       35.41, 16.61%
=====================================  ==================  ==================

VDD's worst drop moved to the new root buffer in the clock-root column,
1.57 mV. The project's own checks all pass (``make lane4-own-checks``):
floorplan rules with the outline and utilization rule of commit 2b3c455
(core 1,905.12 um against the derived 1,919.08 um, utilization 53.0%
within 49.6 to 53.6%), scan shift through chains of 1,521, 1,521, 1,514
and 1,520 flip-flops, the four-state reset check, capture timing (+0.379
ns slow, +0.162 ns fast), spares (528 cells in 33 clusters) with both bad
inputs failing, and idle power at 8.9% (3.756 against 42.220 mW at slow),
with its bad window failing.
