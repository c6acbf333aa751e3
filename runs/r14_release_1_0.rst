r14: release 1.0
================

Release 1.0 is the die of commit 04a0f12. On a clean clone of that commit,
with build/ linked to an empty folder, three steps ran in order:

1. ``make signoff``, the run of r13, which ended in SIGNOFF PASS after
   61 minutes;
2. ``signoff run signoff/wewak.toml --release`` on the same build, into a
   folder of its own, in 26 minutes;
3. ``make handoff`` (12 s) and ``make handoff-check``, which read every
   view back.

Verdicts
--------

::

    make signoff:   SIGNOFF PASS wewak: 31 passed; not applicable: frozen, levels, faults
    --release:      SIGNOFF PASS wewak: 31 passed; not applicable: frozen, levels, faults
    handoff-check:  166 passed, 0 failed
                    hand-off check: PASS

The release run applied the release bars with nothing pending. Its figures
equal those of r13 (setup +1.1861 ns, hold +0.0890 ns, power 39.8 mW, wire
length 2.7229 m, logic_cells = 32,319, which leaves the synthesized
netlist's buffers and ties out, and synth_cells = 33,571, which counts
them), and its record check passed on the 22 figures of runs/signoff.csv. Two items differ from r13 by the rules of a
release:

- The mutant check counts the main bench alone, not the extra bench with
  the bound checks: 27 of 30 (bar 26) and 16 of 20 (bar 14), against 29
  and 18 in r13.
- The drc check leaves the kit's extra rules out, as the sign-off does for
  a release of over 10,000 cells: it ran 591 rules with density, against
  863 in r13, where the extra rules found no marker on the same GDS.

Hand-off set
------------

``make handoff`` wrote build/handoff, 194 MB, with a SHA256SUMS file:

===========================================  ==============  ===================================
view                                         bytes           content
===========================================  ==============  ===================================
wewak_chip.gds                               128,277,844     die with seal ring and fill
wewak_chip.lef                               756,632         abstract of the die
wewak_chip_slow.lib                          77,476          timing model, slow_1p08V_125C
wewak_chip_typ.lib                           76,829          timing model, typ_1p20V_25C
wewak_chip_fast.lib                          76,919          timing model, fast_1p32V_m40C
wewak_chip.v                                 6,567,150       routed netlist with its scan chains
wewak_chip.spef                              65,228,628      parasitics of the routed die
wewak_func.sdc, wewak_shift.sdc,             6,393, 1,853,   constraints of each mode and of
wewak_common.sdc, wewak_capture.sdc          867, 2,080      capture cycles
wewak_scan_chains.txt                        600,743         four chains, their pads and order
pll/ (LEF, three Liberty files, CDL, stub,   18,533          the PLL's views
model)
reports/ (47 files)                          about 1.3 MB    the sign-off run's reports
===========================================  ==============  ===================================

Each Liberty file was written in a session with only its corner loaded.
``make handoff-check`` read them back against flat timing of the routed
netlist with its SPEF; the largest gap over the sensor inputs and flow
outputs at the three corners was 12.3 ps, within the 15 ps tolerance. It also
linked the LEF and the netlist, traced every scan chain from pad to pad,
read each constraint file on the netlist, and held the GDS's top cell,
outline and 64 pads and 64 bond pads to the DEF.

Report excerpts
---------------

Worst slack in ns by mode, corner and group (reports/timing.txt):

::

    mode   corner           group              setup        hold
    func   slow_1p08V_125C  clk_core           1.186       0.248
    func   slow_1p08V_125C  clk_flow           9.251       7.323
    func   slow_1p08V_125C  clk_pix            9.250       0.365
    func   slow_1p08V_125C  clk_ring          40.121       0.369
    func   fast_1p32V_m40C  clk_core           5.540       0.089
    func   fast_1p32V_m40C  clk_pix           11.602       0.106
    shift  slow_1p08V_125C  clk_scan          16.955       0.248
    shift  fast_1p32V_m40C  clk_scan          23.731       0.089

Worst port slack in ns at each interface, func mode, slow corner
(reports/interfaces.txt):

::

    sensor  setup  9.250   hold  3.118
    flow    output setup  9.251   output hold  7.323
    ring    setup 47.172   hold  2.381   output setup 40.121   output hold 10.606
    reset   setup  3.283   recovery  3.843

Clock trees at the slow corner, func mode (reports/clock_trees.txt):

::

    clock      sinks     min    mean     max    skew
    clk_core    5377   1.886   1.970   2.038   0.153
    clk_pix     1287   1.895   1.968   2.552   0.657
    clk_ring     230   1.609   1.681   2.299   0.690

Slew, capacitance and fanout: no pin over its limit in either mode at any
corner, the worst fanout 8 of 8, the worst clock slew 85.5 ps of 150 ps
(reports/electrical.txt).

Power over the workload at the typical corner, 39.8 mW: pads 20.0,
macros 10.1, sequential 6.0, clock 2.3 and combinational 1.4 mW
(reports/power.txt). Idle-power ratio 6.3% at slow_1p08V_125C (3.487 of
55.350 mW) and 6.3% at typical (reports/idle_power.txt). Static IR drop
0.102% on VDD, 0.131% on VSS, 0.978% on VDDA and 0.829% on VSSA
(reports/ir_drop.txt).

Pad list
--------

After the release run the floorplan rule check was given the pad tables of
the integration notes (commit 9db29bc): it now holds each pad's side,
position, signal and cell to the DEF. On the routed DEF of this release it
passed with all 64 pads matching, and it failed on both bad copies of the
tables (one cell type changed, two supply pads swapped).

Not run
-------

- The kit's extra DRC rules in the release run (they ran in r13).
- Idle power at the fast corner. Idle power and capture timing with the
  sign-off's parasitics ran once outside ``make signoff`` (r13).
- A read-back of the PLL's CDL, stub and model beyond their checksums, of
  the LEF's pin shapes against the DEF, of the Liberty arcs of the ring
  ports, rst_n, pll_lock and the clocks, of the SPEF's values and of the
  GDS beyond its top cell, outline and pads (r12).
- The stricter antenna deck in ``make signoff``; it ran once on the same
  GDS and found no marker (r13).
