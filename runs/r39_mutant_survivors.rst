r39: better tests for the mutant survivors of 1.4 and 3.0
=========================================================

Before. At 1.4's release run (r36) three mutants survived every run, with
the extra benches too: bit 8 of lane 5's stage 4 product stuck at 1
(mutant 20), the capture's fval_last without reset (90) and the capture's
FIFO handshake stuck in its restart logic, ``fire`` stuck at 1 in
``send_start && fire`` (110). 3.0's draw (r31) left the ring's
settings_hold without reset (30), fval_last (90) and the same restart fault
(109); W5 said the last two were caught only by checks bound inside RTL
modules.

Cause. The sign-off's mutant check simulates a flattened netlist of the
chip in which every internal net is renamed; the RTL chip is compiled
alongside under another name and not built into the bench. Checks bound
into RTL modules (tb/wewak_checks.sv's module binds, the gate checks of
1.4) therefore never run on a mutant; only kit cells, macros and the top
keep their names. The hand-planted patches of ``make
lane4-bench-checks-bad-inputs`` are RTL changes, so those checks saw them.

Fix (commit 78dbda1). tb/wewak_cell_checks.sv binds into kit cells by
instance path and passes values between them through a package, so it
runs on the flattened mutants as on the RTL. It is in the extra bench of
1.4 and 3.0:

- the capture's settings request, read at the answer synchronizer's first
  flip-flop against the ring's request synchronizer: "the capture asked
  for its settings again with no reset or frame end in between";
- every FIFO entry that the sequencer pops, read at its clock gates and
  the FIFO read pointer's synchronizer, must start a frame, be a point
  that it writes or end the open frame: "entry popped and not placed"
  (1.4 only; 3.0's sequencer has no clock gates to read).

Bad inputs (tests/cases/cell_checks_bad_inputs.tsv, run by ``make
lp-cell-checks-bad-inputs`` and ``lane4-cell-checks-bad-inputs``, in each
level's own checks): fval_last without reset (bench_frame_valid_reset.patch)
fails the pll run on 1.4 and on 3.0 with the first words above, and the
start entry dropped by the restart fault (cell_start_entry_dropped.patch,
which clears the start request as the sign-off's mutant does) fails 1.4's
pll run with the second.

Mutant runs, not at a release, so the extra benches count
(``signoff run ... --only mutants``, build/signoff/mut29_mutants and
mut29_mutants_lane4 on the working build at 78dbda1):

==========  =============================  ==========  =================
level       mutant                         before      after
==========  =============================  ==========  =================
1.4         90 fval_last never reset       survived    caught, pll run
1.4         110 fire stuck at 1, restart   survived    caught, pll run
1.4         20 product[8] stuck at 1       survived    survived
3.0         90 fval_last never reset       survived    caught, pll run
3.0         109 fire stuck at 1, restart   survived    survived
3.0         30 settings_hold never reset   survived    survived
==========  =============================  ==========  =================

1.4: 29 of 30 over all modules and 20 of 20 in control logic; 3.0: 29 of
30 and 19 of 20. At a release only the design's own bench counts, which
stays at 27 of 30 and 17 of 20 on 1.4, since the locked bench is not
changed.

What still survives, and why:

- 20 (1.4). ``stage4_m`` is ``product >>> 8``, so bit 8 reaches the step
  only when the shift k is 0. In the solve that needs alpha2 + Ix^2 + Iy^2
  = 1, so Ix = Iy = 0 (the ring raises alpha2 = 0 to 1), and then u and v
  change by Ix*T = Iy*T = 0 whatever the step. In the gradient pass the
  step reaches only the u and v bits of the flow SRAM's port B data, which
  the bit mask leaves unwritten there. With the fault planted in the RTL,
  the dropped run gives the step one higher 1,400 times, and every word
  written into lane 5's flow SRAM equals the clean run's once masked bits
  are left out. No case or check on stored or sent data can see it; only a
  check on masked write data, which the specification does not define.
- 109 (3.0). It acts once in the bench, in the pll run's frames with a
  full FIFO: the start entry of a frame that finds the FIFO full is never
  sent, so its end entry is popped with no frame open, where the clean
  design opens the frame and drops it as incomplete. The next frame is a
  first frame either way, and a core reset clears the dropped count before
  it is read. Two further checks were tried and not kept, since neither
  reaches it: FIFO pops against the gradient SRAM's point writes, with a
  clear pass after a lost frame (the frame has no points), and "no entry
  written after frame valid falls unless one was written since it rose"
  (an earlier frame's points and end entry are written during that frame).
  A case in which a start entry is refused by a full FIFO, the frame then
  sends points and the next frame follows with no reset would show it;
  the locked bench reaches its full-FIFO frames only in the run pll.
- 30 (3.0). The capture copies settings_hold only on the ring's answer, on
  which edge the ring loads it, and every ring reset also resets the
  capture, which asks again. The register has no read path over the ring.
  Only a check that every register is known after reset, or a proof of
  equivalence, would see it.

Not run: the release mutant check after 78dbda1 on 3.0 (the release run of
1.4 in r40 gives its figures).
