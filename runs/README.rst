Runs
====

One row a run that reached a stage worth recording. Slack figures are at the
slow corner (slow_1p08V_125C) in func mode, hold at the fast corner. Runs
r19 to r22 are of release 2.0 at 134.4 MHz, the rest at 115.2 MHz. Before
the clock tree they come from placement estimates with ideal clocks, and
hold is not judged there. The commit is the first one that holds the files
the run used.

===  ========  ====================  ==========  ========  ========  ========  ========  =====  =============  ==========================
run  commit    stage reached         clk_core    TNS (ns)  hold      overflow  router    util.  std-cell area  record
                                     WNS (ns)                                  DRC
===  ========  ====================  ==========  ========  ========  ========  ========  =====  =============  ==========================
r01  0d1368c   synthesis             -1.78 [1]   n/a       n/a       n/a       n/a       n/a    0.592 mm2      `r01_lane_count.rst`_
r02  46bc519   detailed placement    +0.74       0         n/a       n/a       n/a       51.1%  0.753 mm2      `r02_placed_die.rst`_
r03  ba0a9a8   early sign-off        n/a         n/a       n/a       n/a       n/a       51.1%  0.753 mm2      `r03_early_signoff.rst`_
r04  5acab8d   GDS (flow figures)    +0.69       0         +0.10     0         0         51.8%  0.795 mm2      `r04_routed_die.rst`_
r05  223ae13   whole sign-off        +1.18       0         +0.085    0         0         51.8%  0.795 mm2      `r05_first_signoff.rst`_
r06  34a9d0d   whole sign-off        +1.18       0         +0.086    3 [2]     0         51.8%  0.797 mm2      `r06_second_signoff.rst`_
r08  4d01fd0   sign-off, 25 checks   +1.18       0         +0.086    3 [2]     0         51.8%  0.797 mm2      `r08_rebuilt_die.rst`_
r09  2b78844   GDS (flow figures)    +0.70       0         +0.10     0         0         51.8%  0.797 mm2      `r09_route_overflow.rst`_
r10  e504487   mutant and CI checks  n/a         n/a       n/a       n/a       n/a       n/a    n/a            `r10_mutants.rst`_
r11  4a0e590   idle power and scan   n/a         n/a       n/a       n/a       n/a       n/a    n/a            `r11_idle_power_slow.rst`_
r12  b225ec4   hand-off views        +1.18       0         +0.086    3 [2]     0         51.8%  0.797 mm2      `r12_handoff_views.rst`_
r13  04a0f12   whole sign-off, PASS  +1.19       0         +0.089    0         0         51.8%  0.797 mm2      `r13_closure.rst`_
r14  04a0f12   release 1.0, PASS     +1.19       0         +0.089    0         0         51.8%  0.797 mm2      `r14_release_1_0.rst`_
r15  30f2ae5   ECO 1, both PASS      +1.19       0         +0.089    0         0         51.8%  0.799 mm2      `r15_eco1.rst`_
r16  30f2ae5   release 1.1, PASS     +1.19       0         +0.089    0         0         51.8%  0.799 mm2      `r16_release_1_1.rst`_
r17  8f1d116   release 1.2, PASS     +1.19       0         +0.091    0         0         52.1%  0.812 mm2      `r17_release_1_2.rst`_
r18  c3c3b43   release 1.3, PASS     +1.19       0         +0.091    0         0         52.1%  0.812 mm2      `r18_release_1_3.rst`_
r19  7d82e31   2.0 global route      -0.03       -0.72     +0.05     0         n/a       52.1%  n/a            `r19_g134_first_placement.rst`_
r20  035c7b1   2.0 GDS (flow)        +0.10       0         +0.10     0         0         52.1%  0.815 mm2      `r20_g134_useful_skew.rst`_
r21  035c7b1   2.0 sign-off, record  +0.11       0         +0.093    0         0         52.1%  0.815 mm2      `r21_g134_closure.rst`_
r22  e88e71d   release 2.0, PASS     +0.11       0         +0.093    0         0         52.1%  0.815 mm2      `r22_release_2_0.rst`_
r23  035e1f2   3.0 synthesis         -0.30 [3]   n/a       n/a       n/a       n/a       n/a    0.478 mm2      `r23_lane4_synthesis.rst`_
r24  6c0138d   3.0 placement         +0.37       0         n/a       n/a       n/a       52.1%  0.617 mm2      `r24_lane4_first_placement.rst`_
r25  a0ab4e0   3.0 sign-off, PASS    +1.20       0         +0.093    1 [2]     0         53.0%  0.658 mm2      `r25_lane4_first_pass.rst`_
r26  6951b7a   hand-off check        n/a         n/a       n/a       n/a       n/a       n/a    n/a            `r26_handoff_model.rst`_
r27  cc64464   make signoff, 3 PASS  +1.20 [4]   0         +0.093    n/a       0         53.0%  0.658 mm2      `r27_make_signoff_three_levels.rst`_
r28  d1a8e7d   3.0 unit placement    +1.20       0         +0.093    n/a       0         53.0%  0.658 mm2      `r28_lane4_unit_placement.rst`_
r29  43961e1   3.0 sign-off, PASS    +1.17       0         +0.096    3 [2]     0         53.0%  0.659 mm2      `r29_lane4_guided_layout.rst`_
r30  b92f49a   3.0 fill margins      n/a         n/a       n/a       n/a       n/a       53.0%  0.659 mm2      `r30_lane4_fill_margins.rst`_
r31  96716c8   release 3.0, PASS     +1.20       0         +0.093    n/a       0         53.0%  0.658 mm2      `r31_release_3_0.rst`_
r32  96716c8   1.3 power breakdown   n/a         n/a       n/a       n/a       n/a       52.1%  0.812 mm2      `r32_power_breakdown_1_3.rst`_
r33  a802931   1.4 placement, 1st    n/a         n/a       n/a       n/a       n/a       51.1%  0.761 mm2      `r33_lp_first_attempt.rst`_
r34  fe98604   1.4 placement, 2nd    n/a         n/a       n/a       n/a       n/a       51.3%  0.771 mm2      `r34_lp_second_attempt.rst`_
r35  a142c02   1.4 routed, 3rd       +1.04       0         +0.10     0         0         52.3%  n/a            `r35_lp_third_attempt.rst`_
r36  c807c66   1.4 sign-off, OPEN    +1.06       0         +0.089    0         0         52.3%  0.822 mm2      `r36_lp_signoff.rst`_
r37  20b7909   power, IR, PLL once   n/a         n/a       n/a       n/a       n/a       n/a    n/a            `r37_pll_counted_once.rst`_
r38  7aad2d5   1.4 fill margins      n/a         n/a       n/a       n/a       n/a       52.3%  0.822 mm2      `r38_lp_fill_margins.rst`_
r39  78dbda1   mutant survivors      n/a         n/a       n/a       n/a       n/a       n/a    n/a            `r39_mutant_survivors.rst`_
r40  f03206c   1.4 make signoff      +1.06 [5]   0         +0.089    n/a       0         52.3%  0.822 mm2      `r40_make_signoff_one_start.rst`_
r41  0dc75af   crossings, 7 levels   n/a         n/a       n/a       n/a       n/a       n/a    n/a            `r41_crossing_running_flag.rst`_
===  ========  ====================  ==========  ========  ========  ========  ========  =====  =============  ==========================

The mutant runs are recorded in `r07_mutant_survivors.rst`_ and
`r10_mutants.rst`_.

[1] Synthesis's own estimate with ideal clocks before any repair. The timer
reads +1.33 ns on the same netlist without wires.

[2] Gcell edges one track short after global routing (three in r06,
r08 and r29, one in r25), absorbed by detailed routing. The router DRC column counts the detailed router's
markers; the kit DRC results are in the records.

[3] Synthesis's estimate of the layout, on the path from the rst_n pad
into the core reset synchronizer, which the layout meets.

[4] Release 3.0's figures; 1.3 and 2.0 passed with their r18 and r22
figures in the same run.

[5] Release 1.4's figures; 1.3, 2.0 and 3.0 passed with their r18, r22
and r31 figures in the same run.

.. _r01_lane_count.rst: r01_lane_count.rst
.. _r02_placed_die.rst: r02_placed_die.rst
.. _r03_early_signoff.rst: r03_early_signoff.rst
.. _r04_routed_die.rst: r04_routed_die.rst
.. _r05_first_signoff.rst: r05_first_signoff.rst
.. _r06_second_signoff.rst: r06_second_signoff.rst
.. _r07_mutant_survivors.rst: r07_mutant_survivors.rst
.. _r08_rebuilt_die.rst: r08_rebuilt_die.rst
.. _r09_route_overflow.rst: r09_route_overflow.rst
.. _r10_mutants.rst: r10_mutants.rst
.. _r11_idle_power_slow.rst: r11_idle_power_slow.rst
.. _r12_handoff_views.rst: r12_handoff_views.rst
.. _r13_closure.rst: r13_closure.rst
.. _r14_release_1_0.rst: r14_release_1_0.rst
.. _r15_eco1.rst: r15_eco1.rst
.. _r16_release_1_1.rst: r16_release_1_1.rst
.. _r17_release_1_2.rst: r17_release_1_2.rst
.. _r18_release_1_3.rst: r18_release_1_3.rst
.. _r19_g134_first_placement.rst: r19_g134_first_placement.rst
.. _r20_g134_useful_skew.rst: r20_g134_useful_skew.rst
.. _r21_g134_closure.rst: r21_g134_closure.rst
.. _r22_release_2_0.rst: r22_release_2_0.rst
.. _r23_lane4_synthesis.rst: r23_lane4_synthesis.rst
.. _r24_lane4_first_placement.rst: r24_lane4_first_placement.rst
.. _r25_lane4_first_pass.rst: r25_lane4_first_pass.rst
.. _r26_handoff_model.rst: r26_handoff_model.rst
.. _r27_make_signoff_three_levels.rst: r27_make_signoff_three_levels.rst
.. _r28_lane4_unit_placement.rst: r28_lane4_unit_placement.rst
.. _r29_lane4_guided_layout.rst: r29_lane4_guided_layout.rst
.. _r30_lane4_fill_margins.rst: r30_lane4_fill_margins.rst
.. _r31_release_3_0.rst: r31_release_3_0.rst
.. _r32_power_breakdown_1_3.rst: r32_power_breakdown_1_3.rst
.. _r33_lp_first_attempt.rst: r33_lp_first_attempt.rst
.. _r34_lp_second_attempt.rst: r34_lp_second_attempt.rst
.. _r35_lp_third_attempt.rst: r35_lp_third_attempt.rst
.. _r36_lp_signoff.rst: r36_lp_signoff.rst
.. _r37_pll_counted_once.rst: r37_pll_counted_once.rst
.. _r38_lp_fill_margins.rst: r38_lp_fill_margins.rst
.. _r39_mutant_survivors.rst: r39_mutant_survivors.rst
.. _r40_make_signoff_one_start.rst: r40_make_signoff_one_start.rst
.. _r41_crossing_running_flag.rst: r41_crossing_running_flag.rst
