r06: second whole sign-off run
==============================

The die was rebuilt from the floorplan with the fixes that r05 called for:
die pins on Metal5, no lockup latch after a synchronizer's first stage, the
scan enable tree kept at its built size, the pads' port budgets against the
pin edge, and the flow's own Activ, GatPoly and metal fill by tiles beside
the kit's metal fill. Global routing left three gcell edges one track short
under the strap via stacks (tightest area at 95% of what detailed routing
can fill), which detailed routing absorbed with no marker.

28 checks passed, among them crossings, electrical, routing, IR drop and
LVS, which had failed or not run before. The density rules now pass.

==================  ===========  ===========
check               r05          r06
==================  ===========  ===========
crossings           FAIL         PASS
electrical          FAIL (18)    PASS
routing             FAIL (34)    PASS
mutants             FAIL 25/30   PASS 27/30
drc                 3 of 10      3 of 5
lvs                 PASS         PASS
==================  ===========  ===========

::

    FAIL  drc          3 of 5 items passed, 3065 s
            fail rule/Pad.gR: 248 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'
            fail rule/Pad.kR: 1682 of 'TopVia2 under Pad not allowed ...' at (699.84, 2913.00) ...
    ERROR record       runs/signoff.csv has no row for wewak

The Pad markers sit on the two analog bond pads. The power grid's via step
for the PLL supply joined each bond pad's own TopMetal1 and TopMetal2 pin
shapes and dropped a TopVia2 array under the pad opening. Moving the pin
creation after the via step did not help, since the vias joined the bond
pad cell's pins, not the die pin. The grid stage now removes the via arrays
that lie inside a bond pad. The DRC of the rebuilt GDS had not finished
when this record was written.

Figures of this run: clk_core setup +1.18 ns (func, slow), hold +0.086 ns
(fast, both modes), shift setup +16.9 ns, clock skew 0.69 ns, port skew
0.25 ns, clock slew 86 ps, power 39.8 mW with the PLL's 4.8 mW, static IR
drop 0.98% (11.7 mV), utilization 51.8%, 32,319 logic cells (the sign-off's
logic_cells, the synthesized netlist without buffers and ties).
