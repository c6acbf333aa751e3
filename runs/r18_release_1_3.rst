r18: release 1.3, ECO 2 by wires and vias on release 1.2
=========================================================

ECO 2 puts lock_lost into status bit 90 (doc/interface.rst, Lock loss). Its
RTL, testbench and model changes are the patches in eco/eco2/, which make
applies after ECO 1's to a copy of the sources in build/eco2/src. The
change is built from spare cells of release 1.2 and routed on Metal1 to
Metal5 with every other wire held, so that a die of 1.3 is made on 1.2's
base layers with new metal and via masks only. On a clean clone of commit
c3c3b43, with build/ linked to an empty folder and the default thread count,
``make signoff`` rebuilt all four databases, ran the project's own checks
on those of 1.2 and 1.3 beside ``signoff run`` of both configurations, and
reported the worst paths of each. It ended with exit 0 after 76
minutes. Then ``signoff run signoff/wewak_eco2.toml --release`` passed on
the same build (27 minutes), and ``make handoff`` and ``make
handoff-check`` (release 1.3 by default) passed:

::

    make signoff, at its end:
    SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wewak-spares: 32 passed; not applicable: levels, faults
    signoff run signoff/wewak_eco2.toml --release:
    SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults

    own checks on 1.3: scan shift PASS (every chain, the used spare flip-flop in chain 2), reset x-check PASS
        (routed netlist), capture timing PASS (cross-domain hold +0.334 ns slow, +0.122 ns fast),
        floorplan rules PASS, spare check PASS with the six used spares and the tied gate
    idle power, slow_1p08V_125C: 3.749 mW idle, 55.940 mW solving, ratio 6.7% against 15%: PASS

::

    release 1.0  build/layout/final.def         eee4cb54540608dcd54217daf22ea6cd6e0c0056f1ecf810324573e18aa96458  (r13: the same)
    release 1.1  build/eco1/layout/final.def    e878e6b339d691e9cfaab1e286d8f494bc8ceeb10bb338e757a9c4c8392a0321  (r15: the same)
    release 1.2  build/spares/layout/final.def  450cba24c6ec9e8ef375a251c166356706c06faff72e86f356cacfafd905ceec  (r17: the same)
    release 1.3  build/eco2/layout/final.def    e2f7f60ac2f6dbe850c4f3497ac942e555ededf045991fb6fd4ef2213490eaf9  (r17: the same)

How the ECO was made
--------------------

scripts/eco_patch.py compared ECO 2's synthesized netlist (33,726 cells)
with the routed netlist of 1.2 by random simulation, with scan_en held at
0 and the spares left out as registers of the design. It found one new
register, lock_held, and one changed pin, the data input of the ring
shifter's bit 90, whose load now takes lock_lost in place of 0. Their
cones hold four NAND2 and one O21AI, and stop at nets of the same function
as the load, its complement, the synchronized lock and bit 91.

The patch stage (flow/eco2_patch.tcl) put each onto a spare, found by
name and cell:

=====================  ================  =============================
spare                  cell              takes
=====================  ================  =============================
spare_c20_flop_2       sg13g2_sdfrbpq_1  lock_held, 96 um from bit 90
spare_c21_nand2_2      sg13g2_nand2_1    lock_lost
spare_c20_nand2_1      sg13g2_nand2_1    lock_held's next state
spare_c21_o21ai_1      sg13g2_o21ai_1    bit 90's data, shift term
spare_c20_nand2_2      sg13g2_nand2_1    bit 90's data, load term
spare_c21_nand2_1      sg13g2_nand2_1    bit 90's data
=====================  ================  =============================

The flip-flop was chosen as a clk_ring spare whose leaf runs free and
whose reset is a copy of the ring's reset. It keeps its clock, reset, scan
enable and place in chain 2, and its output carries both the chain and
lock_held. The AND gate _28348_, which held bit 90 at 0 on a load, has no
load left. It keeps its place, with its inputs on the tie of cluster c21.
Bit 91 reaches the O21AI through the hold delay cell that fed that AND
gate, so the hold margin of the link from bit 91 to bit 90 stays. The
stage checked that no input of a used spare lies on a constant, and the
patched netlist was proved equal to the synthesized one before the route
(``make eco2-patch-equiv``: EQUIVALENT; a copy with the O21AI's B1 on a
tie: NOT-EQUIVALENT).

14 nets changed: seven of the cone, the flip-flop's output, three ties
that lost or gained pins, the two nets that the AND gate read and now
reach the spares, and the AND gate's output, which has no load and no
wire. scripts/hold_route.py made every other net a special net with its
exact wires, the router routed the 13 nets with a load on Metal1 to
Metal5 in 17 s with no marker and no antenna, and the script spliced
their wires into the patched DEF. Its comparison found all 45,203 other
net statements as in 1.2, and the read-back of the spliced DEF found no
open, antenna or marker.

[frozen] figures against release 1.2's final DEF: cells_added 0,
cells_removed 0, cells_moved 0, cells_resized 0 (goals at most 0 each),
nets_rerouted 14. The frozen parts are the ports, pins, pin order,
outline, placement and base layers, and the wires, vias and fill of
TopVia1, TopMetal1, TopVia2 and TopMetal2.

Tests of the change
-------------------

The run lock_lost of ECO 2's extra bench plays a ring script of 67 steps
and checks bit 90 of every load against the reference model: lock held
throughout, losses of one ring cycle between loads, at a load edge and at
the edges next to it, at a commit edge, two losses in one window, pll_en 0
across six loads and back, a stopped reference, core and capture resets
during and after a loss, rst_n with the first load at once and long after
lock, transfers without shifts and of 91 shifts, and loads at the first
edge after a commit (doc/design_review.rst, L3). Every load of every run
also checks that bit 48 at 0 reads lock_lost 1. The run fails on two
broken copies of the RTL, a flag that forgets a loss after one edge and
one that misses the load edge (``make eco2-bench-bad-input``), and CI runs
it in the simulator (``make eco2-bench-sim``).

The sign-off's coverage and mutant checks ran on the patched RTL with the
extra bench: lines and branches 100% (706 and 283), mutants 29 of 30 over
all modules and 18 of 20 in the control logic, the three survivors those
of release 1.0. No mutant of the draw falls in the new logic. Of nine
mutants of the new logic written by hand, seven fail the bench; the two
that survive, lock_held reset to 1 and its reset removed, cannot be told
apart at the pins, since the synchronizer restarts at 0 and the first edge
after reset sets lock_held anew. The run lock_lost is not among the
bench's twelve runs, which the sign-off's bench and gate-level checks run,
so those checks do not play it on the routed netlist; the equivalence
check proves that netlist equal to the patched RTL's synthesis.

Changed masks
-------------

``make eco2-masks`` compared the GDS of 1.2 and 1.3 layer by layer, cell
by cell and then flat on each layer flagged (scripts/gds_layers.py, under
2 minutes, as part of ``make signoff``). Thirteen of 60 GDS layers differ: the drawn shapes of Metal1 to
Metal5 and Via1 to Via4, and the fill of Metal2 to Metal5, which the GDS
steps drew anew on those layers. Every other layer, the base layers
(Activ, GatPoly, Cont, NWell, pSD and the rest), the Metal1 fill and
everything from TopVia1 up, is as in 1.2.

==========  ===============================
mask        differs from 1.2
==========  ===============================
Metal1      drawing
Via1        drawing
Metal2      drawing and fill
Via2        drawing
Metal3      drawing and fill
Via3        drawing
Metal4      drawing and fill
Via4        drawing
Metal5      drawing and fill
==========  ===============================

A die of release 1.3 is therefore made on the base layers of release 1.2
with nine new masks, Metal1 to Metal5 and Via1 to Via4.

Before and after
----------------

=========================  ==============  ==============
figure                     1.2 (r17)       1.3
=========================  ==============  ==============
setup, func, slow          +1.186 ns       +1.186 ns
hold, fast                 +0.091 ns       +0.091 ns
setup, shift, slow         +16.942 ns      +16.936 ns
power                      40.13 mW        40.13 mW
idle-power ratio, slow     6.7%            6.7%
IR drop (VDDA)             0.98%           0.98%
wire length                2.7520 m        2.7527 m
cell area                  811,567 um2     811,567 um2
placed cells               44,892          44,892
longest chain              1,754           1,754
DRC                        clean           clean
LVS                        clean           clean
=========================  ==============  ==============

The ten worst clk_core paths are those of 1.2, lane 4 and lane 0
flow-SRAM reads at +1.186 to +1.197 ns; no path of the ECO is among them.

.. image:: eco2_die.png
   :width: 420

The spares that ECO 2 used (cyan) in clusters c20 and c21, the AND gate
left without a load (yellow), and the ECO's wires.

Hand-off
--------

``make handoff`` wrote build/handoff/1.3 in 18 s: 198 MB, with SHA256SUMS
over 67 files. Beside the views of release 1.2's set it holds the spare
list (744 cells, six of them now in use) and wewak_changed_masks.tsv, the
layer-by-layer comparison with release 1.2 (13 of 60 GDS layers differ).
``make handoff-check`` passed 166 of 166 items, read the spare list back
against the final DEF (744 listed, 744 in the layout, no fault), and
compared the GDS of the set with that of 1.2 again, with the same list of
changed layers.

Not run
-------

The stricter antenna deck was not run on the GDS of 1.3. New test patterns
for 1.3 were not made: the spare flip-flop and bit 90 now capture other
values than in 1.2.
