r25: first full pass of the four-lane die
=========================================

The derivative's netlist (r23) went on from placement (r24) through the
clock trees, global and detailed routing, the routed repair, fill, seal
ring and GDS (``make lane4-gds``), and then through a whole sign-off run
and the project's own checks (``make lane4-signoff-run``, ``make
lane4-own-checks``). The first attempt missed three items, each mended
before the run recorded here.

==============================  ========================================  ========================================
item                            first attempt                             fix
==============================  ========================================  ========================================
DRC GFil.g, global GatPoly      14.20% against at least 15%               GatPoly fill stripes 3.6 um wide in
density                                                                   place of 1.2 on this die: 16.61%
DRC M2Fil.h, Metal2 in an       23.75% in the window from (400, 800)      a second pass of 1.6 um Metal2 bars
800 um window                   to (1200, 1600) um, against 25%           between the routes on this die
spare check                     seven clk_core registers up to 321.8 um   spares planned within 270 um, so that
                                from a spare flip-flop, against 300 um    the rule holds after later stages move
                                                                          the registers
sign-off record                 no row for wewak-4lane                    a recording run, committed in
                                                                          runs/signoff.csv
==============================  ========================================  ========================================

The smaller die puts more of each 800 um window over standard cells,
whose routes leave too little room for the 4 um Metal2 bars of the
six-lane fill. The six-lane dies keep their fill, whose output was
checked to be unchanged on release 2.0's GDS. Both densities pass with
thin margins (Activ 35.40% against 35%, GatPoly 16.61%, and the thinnest
Metal2 window at about 25.3%).

Sign-off, on commit a0ab4e0, which holds the recording run's figures::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 30 (all): wewak_ring.sv:251: u_core.u_ring.settings_hold is never reset
    PASS  slack        42 of 42 items passed
    PASS  ir           4 of 4 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults

=====================================  ==================  ==================
figure                                 placed (r24)        routed, sign-off
=====================================  ==================  ==================
setup, func, slow                      +0.373 ns           +1.197 ns
hold, func, fast                       n/a (ideal clocks)  +0.093 ns
hold, func, slow                       n/a                 +0.268 ns
setup, shift, slow                     +17.07 ns           +16.983 ns
solve, latency                                             110,592 cycles,
                                                           1,145,470 ns
power                                                      40.93 mW
IR drop, VDD, VSS, VDDA, VSSA                              0.087, 0.123,
                                                           1.011, 0.881%
cell area, utilization                 617,370 um2, 52.1%  658,353 um2, 53.0%
placed cells, logic cells                                  33,846, 24,331
wire length                                                1.971 m
router DRC markers                                         0
=====================================  ==================  ==================

Worst paths on the sign-off's parasitics (``make lane4-worst-paths``): the
ten worst are flow SRAM reads into their data registers in lanes 0 and 3,
+1.197 to +1.201 ns. By group the worst are stage 4 +1.319, stage 2
+1.534, the ring link from lane 2 to lane 3 +1.901, stage 1 +1.925, stage
6 +2.018 and the sequencer into a lane's SRAM clock gate +2.146 ns. The
ring's vertical hops read no worse than its horizontal ones, as at
placement.

The project's own checks on the routed die all pass:

==============================  ==============================================
check                           result
==============================  ==============================================
floorplan rules                 PASS, 53.0%, with the pad centres
scan shift                      four chains of 1,521, 1,522, 1,516 and 1,519
                                flip-flops, each with 2 lockup latches
four-state reset check          every control output known
capture timing                  cross-domain hold +0.379 ns slow, +0.122 ns
                                fast
spare check                     545 spare cells in 34 clusters, 68 spare
                                flip-flops each on a live reset, and both
                                bad inputs fail
idle power                      3.806 against 42.450 mW, 9.0% at slow (8.9%
                                at typical), PASS
idle-power bad window           the check fails with the earlier frame's
                                pass 420 us inside the capturing window
==============================  ==============================================

The capturing window ran from 3,446,941 to 6,184,330 ns and the solve
window from 6,254,330 to 6,834,330 ns, inside the pass from 6,235,691 to
7,199,778 ns. The measured frame follows a first frame, which sends no
field, so the window opened 100 us after the frame's start, and the check
found no pass and no framer in it.

The stricter copy of the kit's antenna deck (``make lane4-antenna-strict``,
as for release 2.0) found no marker on the GDS.

The clock tree of clk_core reaches its registers at 1.76 to 1.92 ns at
slow, 160 ps of skew, from the core clock mux below the PLL's keep-out.

.. image:: lane4_die.png
   :width: 500
