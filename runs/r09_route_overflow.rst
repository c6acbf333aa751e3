r09: global routing without overflow
=====================================

Since r06 the flow let global routing hand up to five gcell edges that were
one track short to the detailed router. On the r08 layout three such edges
remained, each one track over, at x 489.6, 1540.8 and 2080.8 um. All three
lie in logic bands under a core TopMetal1 strap (straps at x 494.88,
1544.88 and 2084.88 um):

::

    violation type: Vertical congestion
        comment: capacity:3 usage:4 congestion:1
        bbox = (2080.8000, 950.4000) - (2088.0000, 957.6000) on Layer -

The stack from each Metal1 rail to a 6 um TopMetal1 strap was drawn at the
strap's full width, 14 cuts across on Via1 to Via4. Each stack therefore
held a 6 um pad on Metal2 and Metal4 every 7.56 um along the strap, which
closed every vertical track of those two layers in a 6 um column every
30 um, a fifth of the core's vertical capacity. Where a pin-dense column of
a logic band met such a column, the gcell kept three usable tracks.

The stacks now keep to four cuts across (``strap_via_columns`` in
flow/settings.tcl), about 1.5 um of metal on Metal2 and Metal4, so that a
strap column keeps most of its vertical tracks. The straps themselves, and
hence the grid's resistance, are unchanged; each stack carries a few
microamperes. Global routing then ends without overflow, and the allowance
(``route_overflow_allowed``) and its comment are removed: the global route
stage stops on any overflow and the detailed router starts only from a
route without it.

Both layouts were built from the same netlist. The clk_core figure is the
flow's own at the slow corner on global-route parasitics, before repair.

=================================  ======================  ======================
figure                             before (r08 layout)     after (commit 2b78844)
=================================  ======================  ======================
overflow of the first routes       11,446 tracks on        4,781 tracks on
                                   6,362 edges             2,730 edges
overflow after global routing      3 edges, 1 track each   0
tightest area (of what detailed    95%                     98%
routing can fill)
wire length, global route          3,599,532 um            3,581,258 um
clk_core WNS at global route       +0.92 ns                +0.79 ns
detailed router markers            0                       0
=================================  ======================  ======================

The tightest area moved to (2001.6, 1641.6) to (2030.4, 1670.4) um, in the
east lane band of the top row, and stays below what detailed routing can
fill. The clk_core figure moved with the placement, which changes with the
blockages of the grid; the sign-off figures of the new layout are in r13.
Runs at four and at eight threads gave the same figures.

A second trial in this run gave the flow the platform's Liberty of the
cells and the gradient SRAM, which sign-off times with, in place of the
kit's later revision. Routing ended without overflow again, but the
router's own repair on the routed database stopped with an internal fault
at both thread counts (its lines are in tools/README.rst), so the flow
keeps the kit's Liberty. It is the slower of the two on long
paths, by up to 0.2 ns at the slow corner, so the flow's setup figures are
the more pessimistic.
