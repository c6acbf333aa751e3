r02: first placed die
=====================

The floorplan follows the plan's derivation (core 2,268 um, die 3,018 um)
with the twelve SRAMs placed by lane, the PLL in the north-west corner
behind its keep-out, 64 pads and the power grid. Scan flip-flops were
swapped in after the floorplan and stitched into four chains of 1,723
flip-flops after global placement.

Timing-driven global placement was compared with plain placement on the
same netlist. Plain placement left clk_core at -0.29 ns (TNS -1.19 ns),
because the lane multipliers spread across the logic band. Timing-driven
placement reached +0.51 ns on that netlist for 4 s more run time, so it
stays on.

After detailed placement (estimated parasitics, ideal clocks, slow corner):

==============  =========
clock           WNS (ns)
==============  =========
clk_core        +0.74
clk_flow        +3.72
clk_pix         +11.40
clk_ring        +38.93
asynchronous    +2.87
==============  =========

Utilization is 51.1%, below the 52% target by the allowance kept for the
clock tree, hold buffers and repair. Hold and the shift mode were not
judged at this stage.
