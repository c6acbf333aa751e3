r13: closure, one whole sign-off from an empty build folder
===========================================================

``make signoff`` ran once on a clean clone of commit 04a0f12, with build/
linked to an empty folder and the default thread count. It synthesized the
RTL, built the layout to the filled and sealed GDS, ran the project's own
checks beside ``signoff run signoff/wewak.toml``, and last reported the
worst paths on the sign-off's parasitics. It ended with exit 0 after
61 minutes:

::

    SIGNOFF PASS wewak: 31 passed; not applicable: frozen, levels, faults
    figures: bench_solve_cycles=73728 bench_latency_ns=8.2439e+05 ... synth_cells=33571
      die_area_um2=9.1083e+06 core_area_um2=5.1438e+06 cell_area_um2=7.9731e+05
      wire_length_um=2.7229e+06 power_mw=39.8 period_ns=52.08 setup_slack_ns=1.1861
      hold_slack_ns=0.088966 timed_endpoints=34218 exceptions=27 excepted_endpoints=703
      max_delays_ns=54.72 multicycles=6

    slow_1p08V_125C: standard-cell power 3.487 mW idle, 55.350 mW solving, ratio 6.3% against 15%: PASS
    typ_1p20V_25C: standard-cell power 4.230 mW idle, 67.500 mW solving, ratio 6.3%, for information
    scan shift: PASS
    reset x-check: PASS
    capture timing: PASS
    check_floorplan: PASS, 0 faults

The record check compared the run's figures with runs/signoff.csv, which a
recording run of the same layout had written (commit 04a0f12, every check
but bench, coverage and mutants, drc with the extra rules among them). The
routed DEF of the clean run is byte for byte the one of the recording run.

Checks and their times
----------------------

The times are the sign-off's own, in seconds from the start of its run;
checks run side by side, so the run took 48 minutes of wall time. The
project's checks ran beside it: the idle-power simulation of both windows
took 2,904 s, the capture timing 117 s.

===========  ======  =========================================
check        time    items
===========  ======  =========================================
lock         0       2 of 2
design       2       14 of 14
size         10      2 of 2
structure    38      7 of 7
bench        44      16 of 16
placement    70      3 of 3
antenna      115     1 of 1
grid         150     15 of 15
crossings    158     8 of 8
equiv        160     6 of 6
coverage     185     lines 99.7%, branches 99.6%
macros       198     15 of 15
parasitics   206     3 of 3
electrical   209     19 of 19
slack        211     42 of 42
corners      212     12 of 12
clocks       318     16 of 16
sdc          318     22 of 22
constrained  318     19 of 19
exceptions   319     3 of 3
gatesim      333     22 of 22
power        430     5 of 5
routing      504     6 of 6
ir           696     4 of 4
mutants      701     29 of 30, 18 of 20
rtl          754     7 of 7
lvs          1,845   28 of 28
drc          2,887   3 of 3, 863 rules with density
rebuilt      0       3 of 3
goals        0       3 of 3
record       0       22 of 22
===========  ======  =========================================

Before and after
----------------

=================================  ==============  ==============  ==============
figure                             r06             r08             r13
=================================  ==============  ==============  ==============
verdict                            FAIL (drc,      two partial     SIGNOFF PASS
                                   record)         runs
global-route overflow              3 edges         3 edges         0
setup, func, slow                  +1.181 ns       +1.181 ns       +1.186 ns
hold, both modes, fast             +0.086 ns       +0.086 ns       +0.089 ns
setup, shift, slow                 +16.9 ns        +16.9 ns        +16.96 ns
routed wire length                 2.730 m         2.730 m         2.723 m
standard-cell area                 0.797 mm2       0.797 mm2       0.797 mm2
utilization                        51.8%           51.8%           51.8%
power, workload                    39.8 mW         39.8 mW         39.8 mW
static IR drop, VDDA / VDD / VSS   0.98%           0.98 / 0.07 /   0.98 / 0.10 /
                                                   0.10%           0.13%
DRC                                Pad.kR, Pad.gR  0               0
LVS                                clean           clean           clean
mutants                            27/30, 16/20    not run         29/30, 18/20
idle-power ratio                   6.2% typical    6.3% slow (r11) 6.3% slow,
                                   (r04)                           6.3% typical
capture cross-domain hold, fast    n/a             +0.123 ns (r11) +0.121 ns
=================================  ==============  ==============  ==============

The narrower supply stacks of r09 raised the drop on VDD and VSS by about
0.03 points, still far below the 2% limit; the PLL's own supply, which
dominates, did not change.

Worst clk_core paths
--------------------

``make worst-paths`` timed the routed netlist on the sign-off's parasitics
and effective constraints of the slow corner, with the sign-off's Liberty;
its worst slack equals the sign-off's. The ten worst clk_core endpoints are
all reads of lane 4's flow SRAM:

::

    slack    group          startpoint -> endpoint
      +1.186 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[8] -> ...flow_memory.read_data[8]
      +1.186 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[9] -> ...flow_memory.read_data[9]
      +1.192 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[11] -> ...flow_memory.read_data[11]
      +1.192 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[13] -> ...flow_memory.read_data[13]
      +1.194 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[12] -> ...flow_memory.read_data[12]
      +1.194 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[10] -> ...flow_memory.read_data[10]
      +1.194 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[14] -> ...flow_memory.read_data[14]
      +1.195 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[15] -> ...flow_memory.read_data[15]
      +1.195 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[1] -> ...flow_memory.read_data[1]
      +1.196 SRAM read      lanes[4].lane_unit.flow_memory.macro/A_DOUT[5] -> ...flow_memory.read_data[5]

The worst endpoint of each group, and the worst ring link found by a search
from every lane's end-of-line register into both neighbours:

::

    worst SRAM read        +1.186 lanes[4] flow SRAM A_DOUT[8] -> read_data[8]
    worst lane stage2      +1.232 sequencer.alpha2[6] -> lanes[3].stage2_p[19]
    worst lane stage4      +1.356 lanes[4].stage3_q[1] -> lanes[4].stage4_m[19]
    worst ring link        +1.606 lanes[2].delay[8][5] -> lanes[3].stage1_v[10]
    worst lane stage1      +1.692 lanes[2].delay[8][5] -> lanes[2].stage1_v[11]

    ring link worst +1.606 ns: lanes[2].lane_unit.delay[8][5]/Q -> lanes[3].lane_unit.stage1_v[10]/D

The three serial multiplies fill stages 2 to 7 (P, then M and T, then
Ix*T and Iy*T). The worst of them ends in stage 2, where alpha squared from
the sequencer enters the product P, at +1.232 ns. The ring link, which
crosses two SRAM strips on Metal5, has +1.606 ns.

The latency of the workload, 824,388 ns from the last pixel to the last
flow byte, is the same on the RTL (bench) and on the routed netlist, whose
gate-level workload run (gatesim, final/test=workload) printed it from each
of its four start states.

Findings of the read of what landed
-----------------------------------

1. Routing overflow allowance: fixed at its cause (r09). The rail-to-strap
   stacks keep to four cuts across, global routing ends with no overflow,
   and the allowance is removed.
2. Own-script figures: answered by this run. The scan shift, four-state
   reset, idle-power, capture-timing and floorplan checks ran on the final
   database of the run that signed off, with the figures above.
3. Idle power at the specification's corner: answered by a run. The ratio
   is 6.3% at slow_1p08V_125C, the figure that counts, and 6.3% at
   typical (r11 for the change of the check, r13 for the figure).
4. Surviving mutants: 29 of 30 and 18 of 20 are caught (r10). Four of the
   seven survivors are caught by checks bound into the testbench, and three
   are caught only on the RTL, because the mutant check runs a flattened
   netlist in which checks bound inside RTL modules do not exist. Those
   three stay listed in r10 as weaknesses of the testbench. At a release
   the sign-off counts the main bench alone, which catches 27 and 16.
5. DRC rule sets: answered by a run. The drc check of this run ran the
   kit's main rules (front end, back end, wells), its density rules after
   fill, and its extra rules in six parts, 863 rules in all, with no marker.
   The extra rules had run in r06 and r08 too; r08's record wrongly said
   they had not and is corrected. 911 markers where a bond pad meets its
   I/O cell (Pad.fR) lie inside the kit's black boxes and are not counted
   by the sign-off.
6. Stale integration note: fixed. doc/integration.rst gives the capture
   timing with its figures.

Also run
--------

The stricter copy of the kit's antenna deck, which counts no diode that
only a higher metal joins, ran on the GDS of the recording run (the same
layout) in 37 minutes and found no marker. It is not part of
``make signoff``.

The idle-power check reads the flow's one SPEF, at nominal RC, at both
corners. Its two windows' activity was therefore also priced once with the
parasitics that the sign-off extracted for its slow corner, by the check's
own power script at slow_1p08V_125C: 3.532 mW while capturing against
56.16 mW while solving, a ratio of 6.3%, the same as on the flow's SPEF
(3.487 against 55.350 mW).

The capture timing check, which refused the sign-off's parasitics because
the board side of the input ports has none there, now passes over port
nets, as it already did over the bond pads' nets. Run once with the
sign-off's parasitics of each corner, the worst cross-domain capture hold
is +0.409 ns at slow and +0.094 ns at fast, setup +45.508 and +48.571 ns;
on the flow's SPEF they are +0.335 and +0.121 ns. The check's bad input
still fails.

Not run: the sign-off's release bars, which r14 applies.
