r23: first synthesis and outline of the four-lane derivative
============================================================

Release 1.3's sources with eco/lane4/rtl.patch (``LANES = 4`` at the chip
top) were synthesized flat at the slow corner with release 1.0's script
and constraints (``make lane4-synth``), beside the trial synthesis of r01
at four lanes and release 1.0's netlist.

=============================  ==========  ==========  ==========
figure                         r01, four   3.0, four   1.0, six
                               lanes       lanes       lanes
=============================  ==========  ==========  ==========
logic cells (buffers, pads     24,192      24,333      32,321
and macros aside)
flip-flops                     5,996       6,014       6,886
standard-cell area             0.476 mm2   0.478 mm2   0.592 mm2
SRAMs                          8           8           12
=============================  ==========  ==========  ==========

The derivative lands 0.6% above r01 in cells. The 18 flip-flops more are
those of ECO 1 and ECO 2, which came after r01, and the derivative keeps
87% of release 1.0's flip-flops with two thirds of its lanes, because each
lane's delay line grows from 8 to 12 reads. Synthesis's estimate of
the layout missed clk_core by 0.30 ns on the path from the rst_n pad into
the core reset synchronizer, the same path and about the same figure as
release 1.0's 0.24 ns, which the layout meets.

The floorplan stage derives the outline from the netlist by release 1.0's
method (Wewak-OFP specification, Four-lane derivative of release 3.0)::

    cells 477565 um2, scan swap +87294 um2 (6014 flops), growth 15%, macros 1265510 um2
    core 1905.12 um square for 3682881 um2 at (375.36 374.22), die 2656.00 um

The core is 1,905.12 um and the die 2,656 um square, so die_area_um2 is
7,054,336, 77% of release 1.0's 9,108,324. The smallest core side that the
floorplan's rules allow is 1,874.88 um, one 30.24 um step below the
outline. The goal on die_area_um2 is not yet among the locked limits of
wewak-4lane.
