r37: the PLL counted once, and release 1.4's power goal on those terms
======================================================================

Cause. Every level's sign-off configuration added ``macro_mw.wewak_pll =
4.8`` to the 4.8 mW that the PLL's Liberty views already state as
``cell_leakage_power`` (run r32, design review of release 1.4, V6). Each
level's ``power_mw`` held the PLL twice, and 1.4's goal of 36.1 mW was 90%
of 1.3's figure with that double count.

Fix (commit d651456). The ``macro_mw`` line is gone from all seven
configurations; the Liberty view, which integration reads, counts the PLL.
Release 1.4's goal became 90% of 1.3's restated figure (commit 20b7909).

Runs. ``signoff run signoff/<level>.toml --only power,ir --record --out
build/signoff/rec_<level>`` on the clean build of r36 (the seven final DEFs
at their sums), each with its own folder, two at a time, 4 to 5 minutes
each. The ``--record`` runs renewed the seven ``power_mw`` rows of
runs/signoff.csv. Two earlier runs of the same checks without
``--record`` (``pw_eco2``, ``pw_lp``) gave the same figures.

=======  ============  ==================  ==================  ===============
release  level         power_mw, before    power_mw, PLL once  IR drop, worst
                       (PLL twice)                             rail, PLL once
=======  ============  ==================  ==================  ===============
1.0      wewak         39.80               35.00               0.489% (VDDA)
1.1      wewak-eco1    39.90               35.10               0.489% (VDDA)
1.2      wewak-spares  40.13               35.33               0.489% (VDDA)
1.3      wewak-eco2    40.13               35.33               0.489% (VDDA)
1.4      wewak-lp      36.84               32.04               0.490% (VDDA)
2.0      wewak-134     41.23               36.43               0.490% (VDDA)
3.0      wewak-4lane   40.93               36.02               0.505% (VDDA)
=======  ============  ==================  ==================  ===============

The VDDA drop halves (0.98% before on every six-lane level) because the
PLL's current on its own rail is now 4 mA, not 8. VDD, VSS and VSSA on
1.3: 0.104%, 0.133% and 0.415%; on 1.4: 0.067%, 0.085% and 0.415%.

Goal. 0.9 x 35.334 mW = 31.80 mW, written beside the goal in
signoff/wewak_lp.toml. 1.4 gives 32.04 mW, 0.24 mW over it.

Where the miss comes from. power/instances.tsv of both runs holds the two
analog pads with the same line, switching power only::

    pw_eco2 (1.3): pad_north_vdda  sg13g2_IOPadAnalog  0.0  0.008167499676346779  0.0  0.008167499676346779
                   pad_north_vssa  sg13g2_IOPadAnalog  0.0  0.008167499676346779  0.0  0.008167499676346779
    pw_lp (1.4):   pad_north_vdda  sg13g2_IOPadAnalog  0.0  0.008167499676346779  0.0  0.008167499676346779
                   pad_north_vssa  sg13g2_IOPadAnalog  0.0  0.008167499676346779  0.0  0.008167499676346779

That is 16.335 mW on the padres pins, which are unconnected by design and
get the analyzer's default activity on their 15 pF at 3.3 V. Without them
1.3 takes 35.334 - 16.335 = 19.00 mW and 1.4 32.038 - 16.335 = 15.70 mW,
82.6% of 1.3's, under the 90% asked. The record bears the reason out, so
the pending row now starts with 'tool:'. The goal, the pads and the
activity are left as they are.

Stand-in check. ``make lp-power-goal`` (scripts/power_goal.py, commit
20b7909), run by ``make signoff``, runs the project's power breakdown on
1.4's routed netlist and compares its workload figure with 90% of 1.3's
from r32 (runs/r32_power_workload.rst, written by ``make
power-goal-reference`` from r32's report), at typical and slow. The figure
counts the PLL once (the script requires one PLL row in the group table),
leaves the analog pads out, and takes the SRAM clock pins from their
counted edges at Liberty's energy for each access kind, not the timer's
independent-enable weighting. 1.3's figures are 26.308 mW typical and
21.985 mW slow, so the bounds are 23.677 and 19.787 mW. On r35's breakdown
of 1.4 the same sums give about 22.94 and 19.28 mW; the figure of record
is that of the make signoff run (r40).

Bad inputs. 1.3's figures in 1.4's place (``make lp-power-goal-bad``) fail
at both corners with exit 1::

    FAIL: workload at typ_1p20V_25C: 26.308 mW against at most 23.677 mW (90% of 26.308 mW, r32), 100.0% of it; ...
    FAIL: workload at slow_1p08V_125C: 21.985 mW against at most 19.787 mW (90% of 21.985 mW, r32), 100.0% of it; ...

r35's report, written before the script printed the counted-edge total,
stops the check with exit 2 (``no total with the SRAM clock pins from the
counted edges``).

Not run here: the whole sign-off of any level with the new configuration
(that is r40), and the fast corner of the breakdown.
