r36: sign-off of release 1.4
============================

Release 1.4 (level wewak-lp) was signed off on the third attempt's routed
die, with the stage that routes again the nets that the sign-off's
extraction reads as split. On the working build, commit c807c66:

- ``signoff run signoff/wewak_lp.toml --release`` ended with
  ``SIGNOFF FAIL wewak-lp (not signed off): 30 passed; failed: goals``,
  the one failed item being ``power_mw: 36.838 (at most 36.1)``. The
  mutant check passed its release bars on the bench alone: 90% (27 of
  30, 3 more equivalent) and 85% in control logic (17 of 20, 1 more
  equivalent).
- The run before the reroute stage also failed ``parasitics``: the spare
  tie net spare_c25_tie_1_lo read as two pieces in the sign-off's SPEF
  (the tie, flop_2 and both inverters in one, flop_1 and both NAND gates
  in the other), while the sign-off's routing trace found it whole and
  the flow's own extraction joined it. The router had joined the two
  through a patch alone. Routed again in stage 12_reroute (commit
  c0f372a) it passes, with the same timing.
- The sign-off record had no row for the level; ``--record`` runs of the
  figures' checks wrote its 20 rows (commit 5c7cbac).

``make signoff`` on a clean checkout of c807c66 with an empty build folder
was started twice in the same clone. The first start went on while it
seemed to have stopped, so the two ran side by side: the kernel killed 3.0's
density deck in the first (out of memory, with this run's release run of
1.4 on the working build beside it), and in the second 2.0's sign-off run
found the first one's run in its folder and stopped. Between them every
part of the first phase ran and passed:

- the final DEFs of 1.0 to 1.3, 2.0 and 3.0 at their recorded sums, and
  1.4's equal to the working build's (844ef72b, now recorded);
- ``SIGNOFF PASS wewak-eco2: 32 passed`` and ``SIGNOFF PASS wewak-134: 31
  passed`` (first start);
- the own checks of 1.3, 2.0, 3.0 and 1.4, with 3.0's density margins and
  their bad inputs (second start).

The second phase was then run by hand in the same build, ``make -j 12
lane4-signoff-run lp-signoff-run lp-density-margins``, then
``lp-antenna-strict``::

    SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN wewak-lp (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The density margins of 1.4's GDS failed on two global minima, which are
now in signoff/pending::

    FAIL: AFil.g at 35.729%, 0.729 points from its minimum of 35.00% (at least 1 needed)
    FAIL: GFil.g at 15.462%, 0.462 points from its minimum of 15.00% (at least 1 needed)

Every other rule keeps at least 2.32 points (M5Fil.h). 1.4 takes the fill
of 1.3 and 2.0, whose die it shares; the four-lane die's options (wide
tiles out to the seal ring) raised these two on 3.0 and are the fix in
view. They were not run, since a changed fill needs the whole sign-off
again. ``lp-density-margins-bad`` was not run on 1.4; the script's bad
input was seen to fail on 3.0 (r30).

The stricter antenna deck found no marker on 1.4's GDS::

    antenna markers: PASS, 0 markers, 0 above a metal ratio of 220 or of another rule

Own checks on 1.4's routed die (second start):

========================================  ===========================================
check                                     result
========================================  ===========================================
idle-power ratio, slow                    4.5% (2.061 mW capturing, 45.530 mW
                                          solving; 4.5% typical); bad input, every
                                          gate open: 96.2%, FAIL as it must
scan shift                                chains of 1,754, 1,747, 1,752 and 1,754
                                          flip-flops, PLL held: PASS
four-state reset check                    no unknown control output: PASS
capture timing                            cross-domain hold +0.214 ns slow, +0.102
                                          ns fast: PASS
floorplan rules, routed                   core 2,268 um against the derived 2,266.48
                                          um, utilization 52.3% (49.2 to 52.6%):
                                          PASS
spare check                               656 cells in 41 clusters, every spare
                                          flip-flop on a live reset; both bad
                                          inputs fail
gate checks' bad inputs                   all 13 fail and name their group
========================================  ===========================================

1.4 against 1.3 (sign-off figures of this run and of r31):

==============================  ============  ============
figure                          1.3           1.4
==============================  ============  ============
power_mw, workload, typical     40.13         36.84
  registers                     6.29          3.89
  clock network                 2.34          1.82
  logic                         1.39          1.33
  macros (SRAMs, PLL twice)     10.06         9.75
  pads (open padres included)   20.05         20.05
setup, slow                     +1.186 ns     +1.058 ns
hold, fast                      +0.091 ns     +0.089 ns
shift setup, slow               +16.94 ns     +15.76 ns
logic cells                     32,452        33,169
flip-flops and latches          6,911         6,929
clock gates                     69            127
cell area                       0.812 mm2     0.822 mm2
utilization                     52.1%         52.3%
die                             9.108 mm2     9.108 mm2
IR drop VDD/VSS/VDDA/VSSA       0.10/0.13/    0.07/0.08/
                                0.98/0.83%    0.98/0.83%
wire length                     2.753 m       2.864 m
chains                          1,754/1,754/  1,754/1,747/
                                1,740/1,750   1,752/1,754
spares                          736 in 46     656 in 41
idle-power ratio, slow          6.7%          4.5%
==============================  ============  ============

By unit and window, from the project's breakdown (r32, r35), at typical:
capturing 13.29 to 11.20 mW, solving 147.47 to 130.75 mW and over the
workload 19.58 to 16.21 mW. Over the workload the sequencer fell from 1.16
to 0.09 mW, the status from 0.23 to 0.02, the framer from 0.32 to 0.07,
each lane from about 0.88 to 0.70, the clock trees from 2.45 to 1.91 and
the gradient SRAMs from 0.35 to 0.03 mW; slow corner 16.49 to 13.79 mW.

The goal stays open (signoff/pending) after the three attempts. The
released die is the third attempt's, the lowest figure.

Hand-off: ``make handoff RELEASE=1.4`` built the set on the same clean
build (GDS, LEF, Liberty of each corner from that corner's sign-off SPEF,
netlist, SPEF per corner, SDC by mode with the model constraints, PLL
views, scan chains, spare list, reports), and ``make handoff-check
RELEASE=1.4`` read it back with 173 of 173 items passing and the spare
list's 656 cells where the layout holds them.
