r12: hand-off views and their read-back
=======================================

``make handoff`` was run on the routed die of r08 (commit 4d01fd0) into a
development folder, with the reports taken from the r08 recording run, and
``make handoff-check`` read every view back. All 166 items of the check
passed, and the bad input failed as it must.

The timing models were first written from the func constraints as they
stand. They then gave flow_clk and the flow outputs no arc at all, because
clk_core starts at the PLL's CLK pin and no input port leads to it. The
models are now written from a copy of the func constraints in which clk_core
is generated from ref_clk through the PLL view's REF to CLK arc, so that
both get arcs from ref_clk and the time of each flow output after flow_clk
is the difference of two arcs. The copy also leaves out the board's driving
cell. On this die that changed no byte of the slow model: the model writer
gave the same file with the set_driving_cell line and without it.

Compared with flat timing, the models carry no clock uncertainty, their
input checks include the func mode's derates and their output arcs do not.
Before the flat timing of the outputs was read without derates, the flow
outputs stood 0.29 ns (fast) to 0.73 ns (slow) apart from the models on
each side.

Views
-----

===========================  ============  ================================
view                         bytes         written by
===========================  ============  ================================
wewak_chip.gds               132,052,690   copy of the layout's GDS
wewak_chip.lef               724,862       the router, slow session
wewak_chip_slow.lib          77,447        the router, slow corner alone
wewak_chip_typ.lib           76,836        the router, typical corner alone
wewak_chip_fast.lib          76,899        the router, fast corner alone
wewak_chip.v                 6,567,132     copy of the routed netlist
wewak_chip.spef              66,584,021    copy of the routed SPEF
wewak_func.sdc               6,393         copy
wewak_shift.sdc              1,853         copy
wewak_common.sdc             867           copy
wewak_capture.sdc            2,080         copy
wewak_scan_chains.txt        600,743       chain list script
pll/ (seven views)           18,533        copies of views/pll
===========================  ============  ================================

The four chains hold 1,723, 1,723, 1,722 and 1,722 cells, each with two
lockup latches, from pix_data[0] to [3] to flow_data[0] to [3]. The layout
flow's chain file names the cells as they were when the chains were
stitched, and 73 flip-flops have since been resized by repair; the list
takes the cells from the routed netlist.

Read-back
---------

=====================  ==========  ========================================  ===========
view                   read by     figure                                    tolerance
=====================  ==========  ========================================  ===========
abstract               OpenROAD    wewak_chip, BLOCK, 3,018 x 3,018 um, 40   exact
                                   pins with the DEF's names, directions
                                   and uses
netlist                OpenROAD    44,130 instances linked, 34 ports equal   exact
                                   to the abstract's signal pins
scan chain list        OpenROAD    4 chains traced cell by cell from the     exact
                                   scan-in pad to the scan-out pad, no
                                   fault
constraints            OpenSTA     func (5 clocks), shift and capture        no name
                                   (clk_scan) read on the netlist            unmatched
SPEF                   OpenSTA     197 drivers without parasitics, none of   no loaded
                                   which has a load                          net bare
slow model             OpenSTA     sensor setup 2.1 ps, sensor hold 9.3 ps,  15 ps
                                   flow late 9.2 ps, flow early 11.3 ps
typical model          OpenSTA     2.7, 4.8, 4.9 and 5.3 ps                  15 ps
fast model             OpenSTA     2.5, 1.7, 4.5 and 5.9 ps                  15 ps
GDS                    KLayout     one top cell wewak_chip, outline 0 to     1 nm
                                   3,018 um, 64 pads and 64 bond pads by
                                   cell as in the DEF
copies                 checksum    14 copies equal to their sources          exact
=====================  ==========  ========================================  ===========

The model figures are the largest distance between model and flat timing
over the twelve sensor inputs (setup and hold against pix_clk at zero
transition) and the ten flow outputs (their latest and earliest time after
the rising edge of flow_clk, at 12 pF, the model's load point nearest the
10 pF board load). At the slow corner the model's hold requirement lies
8.5 to 9.3 ps below the flat one at every sensor input, so it is that much
optimistic; its flow window is 7 to 11 ps wider than the flat one on each
side.

With the setup arc of pix_data[3] in the slow model moved by 100 ps
(``make handoff-check-bad-input``), the check failed with exit 1 on that
item alone::

    FAIL  liberty/slow/pix_data[3]/setup: model 3.0606 ns, flat 2.9586 ns, apart 102.0 ps (at most 15 ps)
    74 passed, 1 failed

Not read back: the PLL's CDL, stub and model, which are only compared with
their committed files by checksum; the abstract's pin shapes against the
DEF's pin positions; the models' arcs of the ring ports, rst_n, pll_lock and
the clock pins, their pin capacitances and limits; the SPEF's values; and
the GDS beyond its top cell, outline and pads, which DRC and LVS judge in
the sign-off.

Rebuilt PLL views
-----------------

``signoff run --only rebuilt`` passed its three items against the views
that ``make pll-libs`` wrote. On a scratch copy of the project with one
value of the slow view's CLK rise table changed from 0.1510 to 0.1550 ns,
the check failed on that file alone::

    fail views/pll/wewak_pll_slow.lib: 1 entries differ from build/hand/pll/wewak_pll_slow.lib: wewak_pll/CLK/timing/cell_rise/values (0.1550 against 0.1510)

Reports
-------

The path, slew, capacitance, fanout and IR reports are the sign-off's own
files, copied. The per-group slack table, the port slacks by interface and
the insertion delay and skew of each tree are derived from the timer's
tables of the same run, and the power table from its report.json. The
reports folder holds 47 files, 1.3 MB. Some of their figures, which are
those of r08:

=====================================  ==================================
report                                 figure
=====================================  ==================================
clk_core tree, func, slow              5,377 sinks, 1.99 ns mean
                                       insertion, 0.158 ns skew
clk_pix and clk_ring trees, func,      0.666 and 0.690 ns skew, lockup
slow                                   latches included
sensor inputs, func                    setup +9.175 ns (slow), hold
                                       +2.425 ns (fast)
flow outputs, func                     setup +9.110 ns, hold +7.485 ns
                                       (slow)
power, test=workload, typical          39.83 mW, of which pads 20.05 and
                                       macros 10.06
static IR drop                         VDDA 0.98%, VSSA 0.83%, VDD 0.07%,
                                       VSS 0.10%
idle-power ratio                       6.3% at slow (3.499 of 55.590 mW),
                                       6.3% at typical (4.233 of
                                       67.700 mW)
=====================================  ==================================

The idle-power figures come from a run of ``make idle-power`` at commit
4a0e590 on the hand-off netlist, whose work folder the reports step read
(``IDLE_POWER_OUT``). The older work folder of that check, which holds the
typical corner alone and was measured on another netlist, is refused by the
reports step.

Open: the reports of a whole sign-off run on the final die, which the
default ``SIGNOFF_OUT`` names, do not exist yet; this run took those of the
r08 recording run, which read the same DEF but did not run drc, lvs,
coverage, mutants, gatesim, rtl, frozen, rebuilt, levels or faults.
