r08: rebuilt die, recording run and decks
=========================================

The die was rebuilt from the power grid stage with the TopVia2 arrays
under the analog bond pads taken out (commit 4d01fd0); the power grid stage
reported one via array removed on each of VDDA and VSSA. Two sign-off runs
followed on the rebuilt layout:

- a recording run of every check but the decks, coverage, mutants, gatesim
  and rtl, which passed 23 checks and wrote runs/signoff.csv (its only
  failure was the pending row of the record it was writing);
- a run of drc and lvs alone.

::

    PASS  lvs          28 of 28 items passed, 2212 s
    FAIL  drc          3 of 5 items passed, 2901 s
            fail pending/rule/Pad.kR: nothing fails under the pending row wewak:drc:rule/Pad.kR: remove the row
            fail pending/rule/Pad.gR: nothing fails under the pending row wewak:drc:rule/Pad.gR: remove the row

No DRC rule failed; the two failures were the stale pending rows, which
are now removed. The figures of the recording run equal those of r06
(setup +1.18 ns, hold +0.086 ns, power 39.8 mW).

==============  ======  ======
check           r06     r08
==============  ======  ======
drc Pad.kR      1,682   0
drc Pad.gR      248     0
lvs             PASS    PASS
record          ERROR   written
==============  ======  ======

Not run on the rebuilt die: coverage, mutants, gatesim and rtl, which
passed in r06 on the same netlist and RTL. Every check has therefore
passed, but across runs r06 and r08; no single whole run has given SIGNOFF
PASS yet.

This record first said that the kit's extra DRC rules had not run. The
drc report of the run shows that they had: the deck item reads "ran 863
KLayout rules, density", and the run's folder holds the six parts of the
extra rule set, each ending with "Number of DRC errors for maximum rule
set: 0". They had also run in r06, where the Pad.kR and Pad.gR markers
came from the first of them.
