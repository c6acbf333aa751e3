r27: make signoff over three levels
===================================

``make signoff`` ran on a clean clone of commit b22205e with an empty build
folder. It built every database, held the final DEFs of 1.0 to 1.3 and
2.0 to runs/final_defs.sha256 (all five OK), and then started the sign-off
runs of 1.3, 2.0 and 3.0 side by side with the project's checks of all
three. About 65 minutes in, the kernel ran out of memory and stopped the
sign-off process of 1.3::

    Out of memory: Killed process 8613 (python3) total-vm:15123184kB, anon-rss:9172876kB
    make[1]: *** [eco2.mk:101: eco2-signoff-run] Killed

Each sign-off run holds up to 9 GB in its own process, and at DRC several
KLayout processes of 2 to 4 GB each, so three runs with three idle-power
simulations beside them passed 47 GB. Two runs side by side had fitted
in r22.

Fix (commit cc64464): ``make signoff`` runs the sign-off of 3.0 after those
of 1.3 and 2.0, with every project check in the first step. It then ran
again in the same clone, on the databases already built, in 62 minutes,
with the lowest available memory at about 9 GB::

    SIGNOFF PASS wewak-134: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS wewak-eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS wewak-4lane: 31 passed; not applicable: frozen, levels, faults

The project's checks passed on all three dies: scan shift, the four-state
reset check, capture timing, the floorplan rules and the spare check, and
idle power at 6.7% (1.3), 6.4% (2.0) and 9.0% (3.0). ``make handoff
RELEASE=2.0`` and ``make handoff-check RELEASE=2.0`` then passed all 167
items, as r26 found.

A clean checkout therefore takes the GDS builds of the first attempt (about
35 minutes) and the 62 minutes above, about 100 minutes, which was not
timed in one piece.
