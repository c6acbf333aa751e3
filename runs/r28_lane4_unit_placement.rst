r28: where the units of the four-lane core landed
=================================================

The specification's region table for release 3.0 put the framer and the
flow_clk divider in the east strip by the output pads, and the core clock
mux with the root buffers in the clock-root column. The pictures of r24
and r25 showed an almost empty east strip. This run read the routed
database of r25 (commit a0ab4e0) with ``make lane4-unit-placement``
(flow/unit_placement.tcl, commit d1a8e7d): every cell that synthesis
named joins its unit by name, and the unnamed logic, repair and hold
buffers join the unit of the nearest register that they feed. Coordinates
are in um from the core's lower-left corner; the 90% box holds the middle
90% of a unit's cells in x and in y.

=============================  =====  ========  ===================  ===================  ============
unit                           cells  area um2  box                  90% box              centroid
=============================  =====  ========  ===================  ===================  ============
capture                        3,032  81,236    (2, 403)-(381,       (33, 448)-(332,      (182, 657)
                                                1,060)               898)
fifo                           1,031  27,602    (77, 505)-(637,      (119, 542)-(409,     (275, 800)
                                                1,068)               1,034)
ring                           1,069  22,912    (114, 2)-(1,089,     (136, 917)-(328,     (231, 1,079)
                                                1,268)               1,238)
status                         148    3,694     (239, 1,064)-(344,   (246, 1,079)-(318,   (289, 1,147)
                                                1,223)               1,200)
sequencer                      1,355  25,442    (218, 898)-(730,     (296, 932)-(625,     (474, 1,012)
                                                1,204)               1,143)
framer read side               286    4,919     (558, 266)-(1,897,   (621, 917)-(1,286,   (1,021, 978)
                                                1,113)               1,049)
framer output registers        98     1,457     (713, 134)-(1,902,   (1,249, 263)-        (1,552, 920)
and their logic                                 1,518)               (1,899, 1,389)
flow_clk divider               11     220       (1,373, 985)-        (1,373, 985)-        (1,693, 993)
                                                (1,891, 1,004)       (1,817, 1,004)
lanes 0, 1, 2, 3               5,720  109,341   each in its band     each in its band     (728, 1,447),
                               to     to                                                  (1,361,
                               5,839  111,758                                             1,425),
                                                                                          (1,361, 644),
                                                                                          (734, 527)
clk_core tree                  143    1,778     (202, 127)-(1,898,   (259, 690)-(1,894,   (723, 996)
                                                1,457)               1,196)
=============================  =====  ========  ===================  ===================  ============

The cells that the plan places:

=============================  =======================  ==================================================
cell                           place (um)               against the plan
=============================  =======================  ==================================================
PLL's CLK pin                  (310, 1,733)             on the PLL's east edge
core clock mux                 (319, 1,257)             in the west strip, 476 um below the pin, toward
                                                        the tree's sinks, not in the clock-root column
clk_core root buffer           (311, 1,238)             beside the mux: the tree builder follows the mux
flow_clk divider registers     (1,752, 992),            in the east strip, but 650 um below the flow_clk
                               (1,760, 996)             pad at y 1,647, in the centre channel's height
flow output registers          x 1,890 to 1,902,        each by its pad, 149 to 163 um from the pad's
                               level with their pads    centre
=============================  =======================  ==================================================

The flow_clk net ran 941 um from the divider to its pad, against 149 to
163 um for the ten flow outputs. Timed on r25's sign-off parasitics
(``make lane4-clock-outputs``):

================================  ========================  ========================
figure                            slow                      fast
================================  ========================  ========================
clk_core insertion, all clock     1.489 to 1.835 ns,        0.631 to 0.768 ns,
pins (4,573)                      346 ps skew               138 ps skew
flow outputs against flow_clk,    +9.296 to +9.870 ns       +9.710 to +9.899 ns
setup
flow outputs against flow_clk,    +7.315 to +7.815 ns       +7.904 to +8.069 ns
hold
================================  ========================  ========================

Decision. Where the plan's reason holds, the layout follows the plan: the
core clock mux is placed in the clock-root column level with the PLL's
pin, so that the PLL drives a short wire and the tree's root buffer
stands there too, and the divider's registers are placed by their pad, so
that flow_clk leaves the core over a wire as short as the flow outputs'.
Both are moved by query after global placement and before the scan chains
are stitched (flow/guide_cells.tcl, commit 2731ee6). Where the placer's
choice is better, the table is corrected with this report as its reason:
the framer's read side addresses and reads the flow SRAMs of all four
lanes and stays in the centre channel, the output registers already stand
by their pads, the FIFO lies whole in the west strip between the capture
and the sequencer, and the ring lies in the west strip beside the
capture, status and reset cells that it shares nets with, not by its five
south pads (Wewak-OFP specification, Four-lane derivative of release
3.0). The guided layout is r29.
