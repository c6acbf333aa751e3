r41: the running flag as a synchronized bit at every level, and make signoff's second start
===========================================================================================

Cause. The seven sign-off configurations filed the core's running flag
(``u_core.u_status.running``) in the crossing entry of scheme reset, with a
reason that holds for the chip reset, loss of lock and the ring's reset bits
but not for it. The flag is a clk_core data flip-flop that the core's reset
clears. It enters clk_ring through its own bit of the ring's two-bit status
synchronizer, beside the status answer toggle, and in clk_ring it clears
the status and gates its update, so it reconverges with the answer toggle.

Fix (commit 0dc75af). In all seven configurations (1.0 to 1.4, 2.0, 3.0)
the flag leaves the reset entry for a synchronizer entry of its own, from
``u_core.u_status.running`` to ``u_core.u_ring.u_status_sync.*``. Its
reason names the reconvergence, the clear's priority over the update in the
ring and the status hold on the chip reset alone, which make the one extra
update before the clear reload a snapshot from before the core reset. No
RTL, constraint, flow or layout changed.

Runs
----

- ``make signoff`` on a clean checkout of 0dc75af with an empty build
  folder, in one start, from 15:28 to 19:50 UTC on 2026-12-24, sign-off
  command version 1.6d. It stopped in its second phase with exit 2
  (below).
- On another build of the same configurations (commit 73228d3, which adds
  documents only), the layouts of 1.0, 1.1 and 1.2 and ``signoff run
  signoff/NAME.toml --only crossings`` for wewak, wewak_eco1 and
  wewak_spares, each with its own out folder, at 16:05.
- After make signoff had stopped, on its build and by hand: its third
  phase (``make -j 12 lane4-signoff-run lp-signoff-run
  lp-density-margins``, from 19:50 to 20:48, exit 0). Its last phase
  (with 3.0's density margins in it, as the fix below orders) started at
  20:49. By 21:31, 3.0's density margins had passed (AFil.g 40.97%, 5.97
  points over its minimum, within the script's one hour beside the other
  three decks), their bad input had failed on M2Fil.h at 24.263% as it
  must, and 1.4's stricter antenna deck had given 0 markers. 1.4's
  density bad input was still running, and the worst paths had not
  started; their results are not part of this record.

Crossings
---------

Every level: ``PASS crossings 9 of 9 items passed``. In each level's
crossings/crossings.tsv the flag has one crossing, taken by its own entry::

    func  u_core.u_status.running  clk_core  u_core.u_ring.u_status_sync.g_bit[1].u_first  clk_ring  synchroniser/u_core.u_status.running

=======  ============  =================================  ==================
release  level         run                                crossings
=======  ============  =================================  ==================
1.0      wewak         --only crossings                   9 of 9, PASS
1.1      wewak-eco1    --only crossings                   9 of 9, PASS
1.2      wewak-spares  --only crossings                   9 of 9, PASS
1.3      wewak-eco2    whole, in make signoff             9 of 9, PASS
2.0      wewak-134     whole, in make signoff             9 of 9, PASS
3.0      wewak-4lane   whole, third phase by hand         9 of 9, PASS
1.4      wewak-lp      whole, third phase by hand         9 of 9, PASS
=======  ============  =================================  ==================

The check judges the synchronizer's structure; by its own notes it leaves
reconvergence, Gray coding, pulse widths and the data's stability to the
bench. It reported nothing on the reconvergence, so it did not refuse the
written reason, and no pending row was needed. That the reconvergence is
harmless rests on the RTL as written and is listed as a weakness (Wewak-OFP
integration notes, Known weaknesses, W38).

make signoff
------------

- Every final DEF at its recorded sum: 1.0, 1.1, 1.2, 1.3, 2.0, 3.0 and
  1.4.
- ``SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS wewak-134: 31 passed; not applicable: frozen, levels, faults``
- Own checks of 1.3, 2.0, 3.0 and 1.4 with their bad inputs passed, among
  them the idle power ratios at slow: 6.7% (1.3), 6.4% (2.0), 8.8% (3.0)
  and 4.5% (1.4), and 96.2% on 1.4's bad input, which fails. 1.4's power
  goal bad input fails at both corners, as it must.
- It stopped on two time limits of the project's own checks, which the
  second phase's load pushed past:

  - 3.0's density margins and their bad input: ``density margins: ERROR:
    the density deck ran past 3600.0 s and was stopped``. Alone the deck
    takes about 25 minutes; here, beside the two sign-off runs' DRC and LVS
    decks and the own checks, one rule (M1Fil.h) took 24 minutes, and the
    deck was at M3Fil.h after an hour.
  - 1.4's power goal check: ``power breakdown: ERROR: simulation still
    running at its time limit``. Its capturing and solve runs ended at
    17:43 and 18:24; the workload's netlist run, started at 16:51, was
    stopped at its 3 hours at 19:50. In r40 the same run took about two
    hours.

  As a time-out is a failure, make stopped after the second phase's
  running jobs, and the third phase did not start.

Fix (commits a1e048c and 1b6789c, not yet run by make signoff): 3.0's
density margins and their bad input move to the last phase, beside 1.4's
density bad input and antenna deck, which takes eight threads off the
second phase while the power goal check runs; the density deck's time limit
becomes ``DENSITY_TIMEOUT`` (3 hours) and the power breakdown's
``BREAKDOWN_TIMEOUT`` (6 hours).

Third phase, by hand on the same build
--------------------------------------

- ``SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF OPEN wewak-lp (not signed off): 30 passed; open: goals; not
  applicable: frozen, levels, faults``, power_mw 32.038 against 31.8. The
  'tool:' row was tried again: power/instances.tsv of 1.4's run still
  gives pad_north_vdda and pad_north_vssa 8.17 mW each on their open
  padres pins, as in r37 and r40, so the row stands.
- 1.4's density margins: PASS, AFil.g 41.04% (6.04 points), GFil.g 22.03%
  (7.03), M2.j 40.87% (5.87), as in r38 and r40.

Before and after
----------------

=====================================  ==============================  ==============================
item                                   r40                             r41
=====================================  ==============================  ==============================
running flag's crossing entry          reset, false reason             synchroniser, own reason
crossings check                        PASS at 1.3, 2.0, 3.0, 1.4      PASS, 9 of 9, at all seven
                                                                       levels
make signoff in one start              stopped at 1.4's worst paths    stopped in the second phase,
                                                                       on two time limits
3.0 density margins in make signoff    PASS, second phase              time-out in the second phase
1.4 power goal check in make signoff   PASS, 87.2% and 87.7%           time-out in the second phase;
                                                                       not run again
=====================================  ==============================  ==============================

What was not run
----------------

- A make signoff that ends with exit 0 in one start (W37): it needs a new
  start of about five hours on commit 1b6789c or later.
- 1.4's power goal check after the time-out; r40's figures stand, on the
  same final DEF.
- The release run of 1.4 and the hand-off sets.
- The whole sign-offs of 1.0 to 1.2; only their crossings check ran.
