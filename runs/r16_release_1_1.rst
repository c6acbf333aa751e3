r16: release 1.1
================

Release 1.1 is release 1.0 with ECO 1, the die of commit 30f2ae5. On a
clean clone of that commit, with build/ linked to an empty folder, three
steps ran in order:

1. ``make signoff``, the run of r15, which signed off release 1.0's
   database and the ECO's in 63 minutes;
2. ``signoff run signoff/wewak_eco1.toml --release`` on the same build,
   into a folder of its own, in 30 minutes;
3. ``make handoff`` (13 s) and ``make handoff-check`` (80 s), which read
   every view back.

Verdicts
--------

::

    make signoff:   SIGNOFF PASS wewak: 31 passed; not applicable: frozen, levels, faults
                    SIGNOFF PASS wewak-eco1: 32 passed; not applicable: levels, faults
    --release:      SIGNOFF PASS wewak-eco1: 32 passed; not applicable: levels, faults
    handoff-check:  166 passed, 0 failed
                    hand-off check: PASS

The release run applied the release bars with nothing pending. Its figures
equal those of r15: setup +1.1861 ns, hold +0.0890 ns, power 39.9 mW, wire
length 2.7370 m, logic_cells = 32,398 and synth_cells = 33,690, and the
frozen figures cells_added 91, cells_removed 8, cells_resized 0,
cells_moved 0 and nets_rerouted 232. Its record check passed on the
wewak-eco1 rows of runs/signoff.csv. Two items differ from r15 by the rules
of a release, as they did for release 1.0 in r14:

- The mutant check counts the main bench alone: 27 of 30 (bar 26) and 16 of
  20 (bar 14), against 29 and 18 with the extra bench in r15. The
  survivors are in release 1.0's logic.
- The drc check leaves the kit's extra rules out, as the sign-off does for
  a release of over 10,000 cells; they ran with no marker in r15 on the
  same GDS.

Hand-off set
------------

``make handoff`` wrote build/handoff/1.1, 195 MB, from the ECO's database
and its sign-off run, with a SHA256SUMS file of 66 entries that
``sha256sum -c`` reads back:

===========================================  ==============  ===================================
view                                         bytes           content
===========================================  ==============  ===================================
wewak_chip.gds                               128,443,496     die with seal ring and fill
wewak_chip.lef                               755,125         abstract of the die
wewak_chip_slow.lib                          77,480          timing model, slow_1p08V_125C
wewak_chip_typ.lib                           76,852          timing model, typ_1p20V_25C
wewak_chip_fast.lib                          76,901          timing model, fast_1p32V_m40C
wewak_chip.v                                 6,581,802       routed netlist with its scan chains
wewak_chip.spef                              65,575,599      parasitics of the routed die
wewak_func.sdc, wewak_shift.sdc,             6,393, 1,853,   constraints of each mode and of
wewak_common.sdc, wewak_capture.sdc          867, 2,080      capture cycles
wewak_scan_chains.txt                        602,519         four chains of 1,727, 1,727,
                                                             1,726 and 1,726 flip-flops,
                                                             their pads and order
pll/ (LEF, three Liberty files, CDL, stub,   18,533          the PLL's views
model)
reports/ (47 files)                          1.3 MB          the ECO's sign-off run's reports
===========================================  ==============  ===================================

Each Liberty file was written in a session with only its corner loaded.
The constraints are those of the patched copy, which ECO 1 leaves equal to
release 1.0's. The set of release 1.0 is still built by ``make handoff
RELEASE=1.0`` into build/handoff/1.0; it was not rebuilt in this run.

The README's figures were compared with this run and r15 and agree.
