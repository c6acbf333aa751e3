r17: release 1.2, spare cells on the routed database of release 1.1
====================================================================

Release 1.2 adds 46 clusters of spare cells to the routed die of release
1.1 and changes nothing else. On a clean clone of commit 8f1d116, with
build/ linked to an empty folder and the default thread count, ``make
signoff`` rebuilt the databases of releases 1.0 and 1.1, made the spare
stage on 1.1's final database and ECO 2 on 1.2's, ran the project's own
checks on both new databases beside ``signoff run`` of both
configurations, and reported the worst paths of each. It ended with exit
0 after 77 minutes. Then ``signoff run
signoff/wewak_spares.toml --release`` passed on the same build
(25 minutes), and ``make handoff RELEASE=1.2`` and ``make
handoff-check RELEASE=1.2`` passed:

::

    make signoff, at its end:
    SIGNOFF PASS wewak-spares: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults
    signoff run signoff/wewak_spares.toml --release:
    SIGNOFF PASS wewak-spares: 32 passed; not applicable: levels, faults

    own checks on 1.2: scan shift PASS (chains 1,754, 1,754, 1,740, 1,750), reset x-check PASS (routed netlist),
        capture timing PASS (cross-domain hold +0.334 ns slow, +0.122 ns fast), floorplan rules PASS,
        spare check PASS, spare check bad inputs (9 faults) each rejected
    idle power, slow_1p08V_125C: 3.749 mW idle, 55.940 mW solving, ratio 6.7% against 15%: PASS

The record checks compared with runs/signoff.csv, whose wewak-spares and
wewak-eco2 rows whole recording runs of both configurations had written on
databases equal to these, both ``SIGNOFF PASS`` with 31 checks (committed
in 8f1d116).

Releases 1.0 and 1.1 are unchanged
----------------------------------

::

    release 1.0  build/layout/final.def         eee4cb54540608dcd54217daf22ea6cd6e0c0056f1ecf810324573e18aa96458  (r13: the same)
    release 1.1  build/eco1/layout/final.def    e878e6b339d691e9cfaab1e286d8f494bc8ceeb10bb338e757a9c4c8392a0321  (r15: the same)
    release 1.2  build/spares/layout/final.def  450cba24c6ec9e8ef375a251c166356706c06faff72e86f356cacfafd905ceec
    release 1.3  build/eco2/layout/final.def    e2f7f60ac2f6dbe850c4f3497ac942e555ededf045991fb6fd4ef2213490eaf9

The final DEF of release 1.0 is r13's (eee4cb54...) and that of release 1.1
is that of r15's clean build (e878e6b3...), byte for byte.

The plan and the stage
----------------------

The plan is in the integration notes, Spare cells. scripts/spare_plan.py
read the 6,914 registers of release 1.1's chain list at their places and
took cluster centres greedily until each register lay within 180 um of
one: 46 centres. Five of them serve only the ten output registers of the
flow port by the east pads. Each centre then moved to the middle of its
nearest registers where that kept the cover.

The stage (flow/spares_patch.tcl, 12 s) removed the fillers, locked every
cell of release 1.1, created the 736 cells of the clusters at their
centres and let the legalizer put them in free sites, the farthest 63 um
from its aim. It tied the inputs, eight to a tie, and gave each spare
flip-flop a clock leaf of its domain with fewer than eight sinks, the reset
of its nearest register and a scan enable within 60 um. Seven clusters had
no scan enable with room that near, and one no reset, so eight buffers of
the clusters took over the pin of the nearest register and feed the spares
too. The 92 flip-flops joined the chains at the link of their domain that
each lengthens least, by 39 um at most. 500 nets were routed again, with
no marker.

================  =========  =====================  ===================
domain            flip-flops  leaf                   reset
================  =========  =====================  ===================
clk_core          76         31 free, 45 gated      18 reset, 58 held
clk_pix           9          9 free                 9 reset
clk_ring          7          7 free                 7 reset
================  =========  =====================  ===================

"Held" flip-flops sit in the lanes' datapath, whose registers have no
reset, and share their tie-high reset net. A clk_core register lies up to
1.12 mm from a spare flip-flop of its domain with a reset. The repair on extracted wires
(flow/spares_repair.tcl) added six hold buffers on new scan links and
nothing else, with no 1.1 cell moved. Antennas: none.

==============  =====  ====================  =====
kind            cells  kind                  cells
==============  =====  ====================  =====
flop            92     xnor2                 46
inv             92     a21oi                 46
nand2           92     o21ai                 46
nor2            92     buf (sg13g2_buf_8)    46
mux2            46     tie (sg13g2_tielo)    138
==============  =====  ====================  =====

With the cells placed, ``make check-spares`` measured every register
within 185.7 um of a cluster's centre and within 261.1 um of a spare
flip-flop of its own domain (limits 200 and 300 um), and found every
connection rule kept.

[frozen] figures against release 1.1's final DEF: cells_added 750 (goal
at most 760: 736 spares, 8 buffers of the clusters, 6 hold buffers, no
diode), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted
659. The frozen parts are the ports, pins, pin order, outline, placement
and clock tree, except the spare flip-flops, which are new clock sinks.

Before and after
----------------

=========================  ==============  ==============
figure                     1.1 (r15)       1.2
=========================  ==============  ==============
setup, func, slow          +1.186 ns       +1.186 ns
hold, fast                 +0.089 ns       +0.091 ns
setup, shift, slow         +16.944 ns      +16.942 ns
power                      39.90 mW        40.13 mW
idle-power ratio, slow     6.4%            6.7%
IR drop (VDDA)             0.98%           0.98%
wire length                2.7370 m        2.7520 m
cell area                  799,356 um2     811,567 um2
placed cells               44,142          44,892
longest chain              1,727           1,754
DRC                        clean           clean
LVS                        clean           clean
=========================  ==============  ==============

The ten worst clk_core paths are still lane 4 and lane 0 flow-SRAM reads,
+1.186 to +1.197 ns; no path of the spares is among them. The idle-power
ratio rises because the spare flip-flops load clock leaves that run while
the core is idle.

.. image:: spares_die.png
   :width: 420

The clusters ringed by the domain of their flip-flops: red clk_core, white
clk_pix, yellow clk_ring.

.. image:: spares_zoom.png
   :width: 420

Clusters c20, c21 and c22 by the ring, with the clock leaves (green) from
their buffers (yellow) to the spare flip-flops (cyan) and the registers
they share them with.

Hand-off
--------

``make handoff RELEASE=1.2`` wrote build/handoff/1.2 in 16 s: 196 MB,
with SHA256SUMS over 66 files. It holds the views of release 1.1's set for
the die of 1.2 (GDS of 128.95 MB with seal ring and fill, LEF, Liberty at
three corners each written in a session of its own, the routed Verilog
netlist and SPEF, the constraints of four modes, the scan chain list, the
PLL's views and the sign-off's reports), and the spare list
wewak_spares.tsv: the 736 spares and the 8 buffers of the clusters, each with
cell, clock domain, place and cluster.
``make handoff-check RELEASE=1.2`` passed 166 of 166 items, and read the
spare list back against the final DEF: 744 listed, 744 in the layout, no
fault.

Not run
-------

The stricter antenna deck was not run on the GDS of 1.2.
