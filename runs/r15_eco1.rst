r15: ECO 1 on the routed database of release 1.0, and the sign-off of both
==========================================================================

ECO 1 puts the count of dropped frames into status bits 89:82. Its RTL,
testbench and model changes are the patches in eco/, which make applies to
a copy of the sources in build/eco1/src. ``make signoff`` ran once on a
clean clone of commit 30f2ae5, with build/ linked to an empty folder and
the default thread count. It rebuilt release 1.0's database, synthesized
the patched copy, made the ECO on 1.0's final database, ran the project's
own checks on both databases beside ``signoff run`` of both
configurations, and last reported the worst paths of each. It ended with
exit 0 after 63 minutes, with a peak of 9.4 GB in one process:

::

    SIGNOFF PASS wewak: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS wewak-eco1: 32 passed; not applicable: levels, faults

    ECO, slow_1p08V_125C: standard-cell power 3.568 mW idle, 55.470 mW solving, ratio 6.4% against 15%: PASS
    ECO, typ_1p20V_25C: standard-cell power 4.332 mW idle, 67.600 mW solving, ratio 6.4%, for information
    ECO: scan shift: PASS, reset x-check: PASS (routed netlist), capture timing: PASS,
         check_floorplan: PASS, 0 faults
    1.0: the same four checks PASS, ratio 6.3% at slow

Both record checks passed against runs/signoff.csv, whose wewak-eco1 rows
a recording run of the figure checks on the same ECO database had written
(commit 30f2ae5).

Release 1.0 is unchanged
------------------------

The flow scripts of release 1.0 are as they were but for the GDS steps,
which are now one make definition that both folders use. The rebuilt
database of 1.0 against that of r13 (the clean build of 04a0f12):

::

    final.def  sha256 eee4cb54540608dcd54217daf22ea6cd6e0c0056f1ecf810324573e18aa96458  (r13: the same)
    final.gds  sha256 1fb54406205c7aac559dc82996563dbce51ce74c8144365b81c575aacc562612
               r13  6275122829a03d08477a312a7d7d0aa20a1a545d6ef87b5b5479088190730883
               without the 483 BGNLIB and BGNSTR dates, both
               75b86640e4da2df1e04b62a2b96e9d5a2ab5333335f0143d42530f52166b017d

The writer stamps each GDS with the time of its run, so no two builds of a
GDS are equal byte for byte. ``scripts/gds_compare.py`` compares the records
without those dates: the GDS is r13's, and the ECO's GDS differs from it
(the check's exit 1, as it should).

How the ECO was made
--------------------

``scripts/eco_patch.py`` compared the patched netlist (33,690 cells) with
the routed netlist of 1.0 by random simulation of both, with register
outputs, macro outputs and ports as the free inputs and scan_en held at 0.
It found 24 new registers and 8 changed ones, the ring shifter's bits 82 to
89, whose load now takes the status in place of 0. It copied 64 gates of
their cones and stopped each cone at a net of the routed netlist with the
same function: the counter's enable is one gate on three nets of the
sequencer's existing frame-end logic, its increment 15 gates, and the new
bits of the snapshot, the ring's copy and the shifter's load each a
multiplexer of two gates on the existing enables. The signoff's equiv check then proved the final netlist equal to
the patched netlist, register by register.

The patch stage (``flow/eco1_patch.tcl``, 11 s) locked every placed cell
of 1.0, removed the fillers, added the 88 cells, removed the 8 AND gates
that had held the shifter bits at 0 and no longer drove a pin, and placed
the new cells at the centre of the cells that they join. The legalizer put
them in free sites, the farthest 123 um from its aim: the eight snapshot
bits aim at one point among the existing snapshot register, whose
neighbourhood is full. The 24 new flip-flops were shared out six to a
chain, each at the nearest link of its own clock domain in its chain, and
the chains hold 1,727, 1,727, 1,726 and 1,726 flip-flops. Chains 1 and 2,
which pass near the sequencer and the status logic, took the dropped count
and four snapshot bits, at links whose two ends lie 25 to 138 um from the
new flip-flop together. The ring's new bits went to chains 0 and 3 beside
the ring (27 to 353 um). The other four snapshot bits took the last places
in chains 0 and 3, whose nearest clk_core links lie 0.16, 0.50, 0.67 and
1.08 mm away, which shift at 52.08 ns absorbs. 177 nets were routed again, with no
marker.

The repair stage (``flow/eco1_repair.tcl``, 47 s) extracted the wires,
added two buffers where the new loads took two nets over the fanout limit
of 8, and one hold buffer on an SRAM input in lane 4 that the new
extraction put at +0.0999 ns against the flow's margin of 0.1 ns. The ties
were held: without that, the router's repair had split the ties of 26
unused SRAM pins. No cell of 1.0 moved, which the stage checks, and no
antenna was left. The release's fill and final stages and the GDS steps
finished the die.

Tests of the change
-------------------

Every bench run of the patched testbench compares the four core status
fields with the reference model at its end, and the run ``+test=dropped``
checks ``dropped`` after each of its frames and around its bursts:

- short frames and a frame whose first binned row the full FIFO refuses
  (frames 6 and 8), mixed with solved and sent frames;
- a short frame that ends during a solve (frame 15), which counts once, as
  an overrun;
- bursts of 270 short frames, 31 pixel cycles apart, which take the count
  past 255 and move each frame end across the ring's status cycle, with
  loads beside them;
- a capture reset and a core reset, each alone, in mid-frame, each with a
  status load at the first ring edge after the commit that ends it
  (frames 19 and 23);
- frames that the capture gives up (frames 22 and 30), which count
  nowhere, and the first frame after one;
- a probe, bound in the extra bench, that fails the run unless a status
  snapshot falls on a clk_core edge that counts a drop; it saw six.

In this run the bench check passed all 12 runs on the patched RTL, the
gate-level check passed the bench on the ECO's synthesized and final
netlists, and coverage reached 100% of lines and branches, the new lines
and branches among them. The mutant check caught 29 of 30 mutants of the
draw over all modules and 18 of 20 of the control draw (27 and 16 with the
main bench alone, r16); the survivors are the three of release 1.0 (r10).
The one drawn mutant in the new logic, the end-entry condition of the
count inverted, was caught. Outside ``make signoff``, on a build of the same
patched copy, three more mutants written by hand were
caught by ``+test=dropped``: snapshot bit 40 and bit 39 held at 0, and an
incomplete overrun counted as dropped too.

The frozen check
----------------

The start is 1.0's final DEF; the keep list is ports, pins, pin order,
outline, placement and clock tree. The except list names the 24 new
flip-flops (new sinks of the clock tree) and the 8 removed gates, and the
check found every name in it used.

=================  =====  ==========
figure             value  goal
=================  =====  ==========
cells_added        91     at most 200
cells_removed      8
cells_resized      0
cells_moved        0
nets_rerouted      232
=================  =====  ==========

Before and after
----------------

=====================================  ==================  ==================
figure                                 1.0 (r13)           1.1 (r15)
=====================================  ==================  ==================
setup, func, slow                      +1.186 ns           +1.186 ns
hold, func and shift, fast             +0.089 ns           +0.089 ns
setup, shift, slow                     +16.955 ns          +16.944 ns
power, workload                        39.80 mW            39.90 mW
idle-power ratio, slow                 6.3%                6.4%
IR drop VDDA, VSSA, VDD, VSS           0.98, 0.83, 0.10,   0.98, 0.83, 0.10,
                                       0.13%               0.13%
wire length                            2.7229 m            2.7370 m
cell area (placed, no fillers)         797,309 um2         799,356 um2
placed cells                           44,059              44,142
logic_cells (synth_cells)              32,319 (33,571)     32,398 (33,690)
registers                              6,886               6,910
capture hold across domains, fast      +0.121 ns           +0.122 ns
longest scan chain                     1,721               1,727
DRC (863 rules with density)           clean               clean
LVS                                    clean               clean
=====================================  ==================  ==================

The ten worst clk_core paths at the slow corner on the sign-off's
parasitics are the same lane 4 flow-SRAM reads as in r13, +1.186 to
+1.196 ns, so no path of the ECO is among them. The worst ring link is
+1.606 ns, as in 1.0, and the worst stage-2 product +1.229 ns (+1.232 in
1.0). The wire length grows by 14 mm, mostly the scan links of chains 0
and 3.

Also run
--------

The stricter copy of the kit's antenna deck found no marker on the ECO's
GDS of a build of the same commit, which equals this run's GDS but for its
dates; it is not part of ``make signoff``.

.. image:: eco1_die.png
   :width: 420

The die of release 1.1 with a ring round each of the 91 cells that the ECO
added, between the PLL and the lanes' logic band where the sequencer, the
status snapshot and the register ring lie.
