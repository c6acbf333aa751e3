Runs
====

One row a run that reached a stage worth recording. Slack figures are at the
slow corner (slow_1p08V_125C) in func mode. Before the clock tree they come
from placement estimates with ideal clocks, and hold is not judged there.
The commit is the one whose files the run used.

===  ========  ======================  ==========  ========  ========  ========  ========  =====  =============  =======================
run  commit    stage reached           clk_core    TNS (ns)  hold      overflow  router    util.  std-cell area  record
                                       WNS (ns)                                  DRC
===  ========  ======================  ==========  ========  ========  ========  ========  =====  =============  =======================
r01  0d1368c   synthesis               -1.78 [1]   n/a       n/a       n/a       n/a       n/a    0.592 mm2      `r01_lane_count.rst`_
r02  46bc519   detailed placement      +0.74       0         n/a       n/a       n/a       51.1%  0.753 mm2      `r02_placed_die.rst`_
r03  ba0a9a8   early sign-off          n/a         n/a       n/a       n/a       n/a       51.1%  0.753 mm2      `r03_early_signoff.rst`_
===  ========  ======================  ==========  ========  ========  ========  ========  =====  =============  =======================

[1] Synthesis's own estimate with ideal clocks before any repair. The timer
reads +1.33 ns on the same netlist without wires.

.. _r01_lane_count.rst: r01_lane_count.rst
.. _r02_placed_die.rst: r02_placed_die.rst
.. _r03_early_signoff.rst: r03_early_signoff.rst
