r40: make signoff in one start, and the release run of 1.4
==========================================================

Cause. In r36 ``make signoff`` did not finish in one start: a second start
ran beside the first, the kernel killed a density deck for memory, and the
second phase was run by hand. Release 1.4's density bad input and stricter
antenna deck were outside the target.

Fix (commits c315354 and 2437b08). The order is in the Makefile: the
layouts, with the final DEFs held to their sums; the sign-off runs of 1.3
and 2.0 beside the own checks of all four levels, 3.0's density margins and
1.4's power goal check with its bad input; the sign-off runs of 3.0 and 1.4
beside 1.4's density margins; then 1.4's density bad input and stricter
antenna deck; last the worst paths of each level and two reports of 3.0.

A first start on a clean checkout of 2437b08 (18:24 UTC on 2026-12-23)
passed its first phases, but its build was lost with its machine before
the last phase and the release run had ended. None of its figures is used
here.

Run
---

``make signoff`` on a clean checkout of commit f03206c (the Makefile,
flow, scripts and configurations of 2437b08; the commits between change
records and documents only) with an empty build folder, in one start with
no step by hand, from 00:13 to 04:55 UTC on 2026-12-24 (282 minutes),
sign-off command version 1.6d. A script started it and, once 3.0's sign-off
run had given its verdict, started the release run of 1.4 beside the last
phases, so that no more than two sign-off runs were in their DRC decks at
once. Free memory fell to about 2 GB (7 GB available) in the second phase,
with both sign-off runs in their DRC decks; nothing was killed.

It ended in an error (exit 2) at its third-last target: the worst paths of
1.4 gave up with ``PATHS-ERROR: no end-of-line registers in lane 0``. The
script looked for the delay line's last taps by their names in 1.3,
``delay[8]`` and ``delay[7]``, which 1.4's store of words replaces by the
registers ``own`` and ``delay_early``. The worst paths of 1.4 had not run in
make signoff before (r36 ran its phases by hand, and the first start of
2437b08 did not reach them). Fix (commit 92192ab): the search takes ``own``
and ``delay_early`` where the ``delay`` taps are absent, and still gives up
where neither is found. After the fix, by hand on the same build:
``make lp-worst-paths`` (exit 0), ``make eco2-worst-paths`` (its report
equal to that of make signoff, line for line apart from warnings), and the
two targets that make signoff had not reached, ``make lane4-clock-outputs
lane4-unit-placement`` (exit 0). So make signoff in one start ran every
sign-off run and every own check, and a make signoff that ends with exit 0
in one start is still not shown: that takes another run of about 4.7 hours
on commit 92192ab or later.

Results
-------

- Every final DEF at its recorded sum: 1.0, 1.1, 1.2, 1.3, 2.0, 3.0 and
  1.4 (844ef72b).
- ``SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS wewak-134: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF OPEN wewak-lp (not signed off): 30 passed; open: goals; not
  applicable: frozen, levels, faults``
- Own checks of 1.3, 2.0, 3.0 and 1.4 with their bad inputs, among them
  the idle power ratios at slow: 6.7% (1.3), 6.4% (2.0), 8.8% (3.0) and
  4.5% (1.4), and 96.2% on 1.4's bad input, which fails.
- 3.0's density margins and their bad input (M2Fil.h at 24.26%, FAIL as it
  must).
- 1.4's density margins: PASS, AFil.g 41.04% (6.04 points), GFil.g 22.03%
  (7.03), M2.j 40.87% (5.87), as in r38; their bad input fails on M2Fil.h
  at 21.18% and 23.53% in the two windows that lost their Metal2 fill.
- 1.4's stricter antenna deck: ``antenna markers: PASS, 0 markers``.
- 1.4's power goal check, whose netlist simulation ran from 01:19 to about
  03:25 and set the length of the second phase::

      PASS: workload at typ_1p20V_25C: 22.938 mW against at most 23.677 mW (90% of 26.308 mW, r32), 87.2% of it
      PASS: workload at slow_1p08V_125C: 19.283 mW against at most 19.787 mW (90% of 21.985 mW, r32), 87.7% of it

  with the PLL once (4.813 and 4.330 mW), the analog pads at 0 and left
  out, and the SRAM clock pins from counted edges; its bad input, 1.3's
  figures in 1.4's place, fails at both corners (100.0%).

Sign-off figures, with the PLL counted once. The power and IR figures equal
r37's; the padres lines of 1.3's and 1.4's power/instances.tsv still give
8.17 mW each to pad_north_vdda and pad_north_vssa, so the 'tool:' row of
1.4's power goal was tried again and stands.

=======  ============  =========  ===========  =========  =========  =============
release  level         power_mw   IR, VDDA     setup      hold       cell area
=======  ============  =========  ===========  =========  =========  =============
1.3      wewak-eco2    35.334     0.489%       +1.186 ns  +0.091 ns  811,567 um2
2.0      wewak-134     36.428     0.490%       +0.108 ns  +0.093 ns  815,341 um2
3.0      wewak-4lane   36.023     0.505%       +1.196 ns  +0.093 ns  658,493 um2
1.4      wewak-lp      32.038     0.490%       +1.058 ns  +0.089 ns  821,754 um2
=======  ============  =========  ===========  =========  =========  =============

1.4's flow outputs at slow, from its sign-off report: setup +9.774 ns
(flow_sof), hold +6.894 ns (flow_data[5]); 45,595 placed cells,
utilization 52.3%. Its worst paths at slow on the sign-off's parasitics
(after the fix): SRAM read +1.058 ns, stage 4 +1.268, ring link +1.469
(lane 2's ``own[4]`` into lane 1's stage 1), stage 2 +1.574.

Before and after
----------------

=====================================  ===============================  ===============================
item                                   r36 (two starts, part by hand)   r40 (one start)
=====================================  ===============================  ===============================
starts                                 2, second phase by hand          1; its last three targets after
                                                                        the fix, by hand
1.4 density margins, lowest minimum    0.46 points (GFil.g), FAIL       5.87 points (M2.j), PASS
1.4 density bad input, antenna deck    by hand                          in make signoff; fails; 0 markers
1.4 power goal check                   not in make signoff              in make signoff, 87.2% and 87.7%
1.4 power_mw against its goal          36.84 against 36.1               32.04 against 31.80
1.4 hand-off set                       173 of 173, old fill             173 of 173, new fill
=====================================  ===============================  ===============================

Release run
-----------

``signoff run signoff/wewak_lp.toml --release --out build/signoff/release``
on the same build, from 03:56 to 04:26 UTC::

    SIGNOFF FAIL wewak-lp (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

A release allows nothing open, so the pending power goal fails there, as it
must with the row open; 1.4 is not signed off on this run either. Its
mutant check on the design's own bench: 90% (27 of 30, bar 85) and 85% in
control logic (17 of 20, bar 70).

Hand-off
--------

After make signoff, on the same build: ``make handoff RELEASE=1.4``,
``make handoff-check RELEASE=1.4`` (173 passed, 0 failed) and ``make
handoff-check-bad-input RELEASE=1.4`` (the moved arc and the changed input
delay both fail and are named), from 04:55 to 04:59. The set now holds
1.4's GDS with the fill of r38.

What was not run
----------------

- A make signoff that ends with exit 0 in one start (above).
- The sign-offs of 1.0 to 1.2 as whole runs; their power and IR checks are
  r37's, and their final DEFs were held to their sums here.
- No GDS comparison with earlier runs: their builds were lost with the
  machine. The final DEFs are at their sums, and 1.4's density figures equal
  r38's to the hundredth of a point.
