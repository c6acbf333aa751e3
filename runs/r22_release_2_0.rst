r22: release 2.0, the 134.4 MHz speed grade
============================================

On a clean clone of commit e88e71d, with build/ linked to an empty folder
and the default thread count, ``make signoff`` rebuilt every database,
held the final DEFs of releases 1.0 to 1.3 to runs/final_defs.sha256, ran
the project's own checks on releases 1.3 and 2.0 beside ``signoff run`` of
both configurations, and reported the worst paths of each. It ended with
exit 0 after 74 minutes. Then ``signoff run signoff/wewak_134.toml
--release`` ran on the same build, and ``make handoff`` (release 2.0 by
default) and ``make handoff-check``:

::

    make signoff, at its end:
    SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wewak-134: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/wewak_134.toml --release (21 minutes):
    SIGNOFF PASS wewak-134: 31 passed; not applicable: frozen, levels, faults

    own checks on 2.0: scan shift PASS (four chains, 1,753 flip-flops the longest), reset x-check PASS
        (routed netlist), capture timing PASS (cross-domain hold +0.388 ns slow, +0.109 ns fast),
        floorplan rules PASS (chain spread 5), spare check PASS with live resets, and both of its
        bad inputs fail
    idle power, slow_1p08V_125C, workload_134 at 134.4 MHz: 4.126 mW idle, 64.600 mW solving,
        ratio 6.4% against 15%: PASS (solve window 20 us to 514.5 us after the last pixel)
    own checks on 1.3: as in r18, idle-power ratio 6.7%, capture hold +0.334 ns slow, +0.122 ns fast

::

    release 1.0  build/layout/final.def         eee4cb54540608dcd54217daf22ea6cd6e0c0056f1ecf810324573e18aa96458  (r13: the same)
    release 1.1  build/eco1/layout/final.def    e878e6b339d691e9cfaab1e286d8f494bc8ceeb10bb338e757a9c4c8392a0321  (r15: the same)
    release 1.2  build/spares/layout/final.def  450cba24c6ec9e8ef375a251c166356706c06faff72e86f356cacfafd905ceec  (r17: the same)
    release 1.3  build/eco2/layout/final.def    e2f7f60ac2f6dbe850c4f3497ac942e555ededf045991fb6fd4ef2213490eaf9  (r18: the same)
    release 2.0  build/g134/layout/final.def    ccf5e9c2b5e93fe0ea7fdcd2953e4864d7f7b8c3532aa97916b6871259854648  (r21: the same)

Before and after
----------------

Release 1.3 from this run's sign-off of wewak-eco2, which equals r18, and
release 2.0 from this run:

=====================================  ===================  ===================
figure                                 1.3 (115.2 MHz)      2.0 (134.4 MHz)
=====================================  ===================  ===================
setup, func, slow                      +1.186 ns            +0.108 ns
hold, fast                             +0.091 ns            +0.093 ns
setup, shift, slow                     +16.936 ns           +16.646 ns
flow outputs, setup, slow              +9.454 ns            +6.055 ns
flow outputs, hold, slow               +7.134 ns            +5.755 ns
capture, cross-domain hold, fast       +0.122 ns            +0.109 ns
power, workload                        40.13 mW             41.23 mW
idle-power ratio, slow                 6.7%                 6.4%
IR drop, VDD, VSS, VDDA                0.10%, 0.13%, 0.98%  0.11%, 0.12%, 0.98%
wire length                            2.7527 m             2.7295 m
cell area                              811,567 um2          815,341 um2
utilization                            52.1%                52.1%
placed cells                           44,892               45,205
longest chain                          1,754                1,753
DRC (main, density, extra rules)       clean                clean
LVS                                    clean                clean
=====================================  ===================  ===================

Setup at 2.0 is 1.078 ns below 1.3's, against the 1.203 ns that every
clk_core path loses, because the skew gave the flow SRAM reads about
0.13 ns and the gradient SRAM reads now set the figure. The idle-power
ratio falls by 0.3 points, because the solve window is shorter and lies
earlier in the solve. Power rises by 1.1 mW at the faster clock; the pads
and the SRAMs take most of it.

Worst paths
-----------

The ten worst clk_core setup paths at slow on the sign-off's parasitics
(``make g134-worst-paths``), all gradient SRAM reads::

    +0.108 lanes[2].gradient_memory A_DOUT[34] -> read_data[34]
    +0.108 lanes[2].gradient_memory A_DOUT[35] -> read_data[35]
    +0.112 lanes[2].gradient_memory A_DOUT[36] -> read_data[36]
    +0.113 lanes[0].gradient_memory A_DOUT[37] -> read_data[37]
    +0.115 lanes[0].gradient_memory A_DOUT[36] -> read_data[36]
    +0.116 lanes[2].gradient_memory A_DOUT[8]  -> read_data[8]
    +0.117 lanes[2].gradient_memory A_DOUT[7]  -> read_data[7]
    +0.117 lanes[0].gradient_memory A_DOUT[35] -> read_data[35]
    +0.118 lanes[0].gradient_memory A_DOUT[32] -> read_data[32]
    +0.119 lanes[2].gradient_memory A_DOUT[27] -> read_data[27]

By group: stage 4 +0.545, stage 2 +0.632, the FIFO's read pointer into
the sequencer +0.644, stage 1 +0.709, stage 6 +0.746 and the ring link
+0.752 ns.

Useful skew
-----------

Clock arrivals at slow with placement parasitics, before repair, from the
clock tree stage of this build (build/g134/layout/useful_skew.tsv, equal
to r20's):

====  ==========  =========  ==============  ==============
lane  SRAM A_CLK  registers  register CLK    skew
====  ==========  =========  ==============  ==============
0     3.481 ns    32         3.763 to 3.845  0.282 to 0.364
1     3.468 ns    32         3.727 to 3.774  0.259 to 0.306
2     3.469 ns    32         3.753 to 3.804  0.284 to 0.335
3     3.498 ns    32         3.742 to 3.812  0.243 to 0.314
4     3.474 ns    32         3.751 to 3.793  0.277 to 0.320
5     3.457 ns    32         3.762 to 3.869  0.305 to 0.412
====  ==========  =========  ==============  ==============

.. image:: g134_die.png
   :width: 420

The routed die of release 2.0.

Stricter antenna deck
---------------------

``make g134-antenna-strict`` ran the stricter copy of the kit's antenna
deck (the one that counts no diode which only a higher metal joins, as
run on 1.0 and 1.1) once on this build's GDS of 2.0, in about 30 minutes::

    rule               markers failing worst ratio
    antenna markers: PASS, 0 markers, 0 above a metal ratio of 220 or of another rule

Its bad input, a gate on a long Metal1 wire without a diode, fails on
Ant.b_Metal1 at a ratio of 300 (a run of ``g134-antenna-strict-bad-input``
while the rule was written, not part of this run).

Hand-off
--------

``make handoff`` wrote build/handoff/2.0 in under a minute: 198 MB, with
SHA256SUMS over 68 files. It holds wewak_chip.gds (seal ring and fill),
wewak_chip.lef, wewak_chip_slow/typ/fast.lib (each corner in a session of
its own), wewak_chip.v and wewak_chip.spef, the func, shift, common, grade
and capture constraints, wewak_scan_chains.txt (chains of 1,755, 1,754,
1,750 and 1,752 cells with the lockup latches), wewak_spares.tsv (768
spares), pll/ and reports/. The model constraints make clk_core a clock
generated from ref_clk with ``-multiply_by $pll_divider``, 7 from the
grade file, and no period or multiplier is fixed in the scripts.

``make handoff-check`` passed 147 of 167 items and failed 20::

    FAIL  liberty/slow/flow_data[0]/late_after_flow_clk: model -0.2441 ns, flat -0.2597 ns, apart 15.6 ps (at most 15 ps)
    FAIL  liberty/slow/flow_data[4]/early_after_flow_clk: model -1.0723 ns, flat -1.0546 ns, apart 17.7 ps (at most 15 ps)
    147 passed, 20 failed
    hand-off check: FAIL

Every miss is a flow output against flow_clk in the slow model, the late
and the early arc of each of the ten outputs, 15.6 to 17.7 ps apart. In
each the model is the pessimistic side: it puts the late output later and
the early output earlier than flat timing does. The fast and typical
models and every other item passed. Release 1.3's slow model, built and
checked the same way, lies 8.5 to 12.3 ps apart on these items. The cause
of the wider gap at 134.4 MHz is not found; it stays in signoff/pending.
Because the check stops at its first failing step, the spare list was read
back by hand with ``scripts/handoff_spares.py --check``: 768 listed, 768 in
the layout, no fault.

Not run or not checked: test patterns for 2.0; the gradient SRAMs' reads
were not skewed; the flow-output assertion's looseness (review row T1)
stays, since the testbench is locked.
