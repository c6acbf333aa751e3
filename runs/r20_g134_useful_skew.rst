r20: useful skew on the flow SRAMs' read registers
==================================================

The clock tree stage (flow/useful_skew.tcl, from flow/cts.tcl) puts the
192 read data registers of the six flow SRAMs behind a delay cell of
their own on each of their 77 clock leaves, once the tree is built and
ahead of timing repair. A buffer (sg13g2_buf_1) gave 0.14 to 0.23 ns and
took clk_core at global route from -0.03 to +0.06 ns, with the gradient
SRAM's reads next at about +0.12 ns. A delay cell (sg13g2_dlygate4sd1_1)
gives the figures below, at commit 7d82e31 with the chain rule of the
following commits.

Clock arrivals at slow, with placement parasitics, before repair (ns,
build/g134/layout/useful_skew.tsv):

====  =============  =========  ==============  ===========
lane  SRAM A_CLK     registers  register CLK    skew
====  =============  =========  ==============  ===========
0     3.481          32         3.763 to 3.845  0.282 to 0.364
1     3.468          32         3.727 to 3.774  0.259 to 0.306
2     3.469          32         3.753 to 3.804  0.284 to 0.335
3     3.498          32         3.742 to 3.812  0.243 to 0.314
4     3.474          32         3.751 to 3.793  0.277 to 0.320
5     3.457          32         3.762 to 3.869  0.305 to 0.412
====  =============  =========  ==============  ===========

The skew lies inside the plan's window of about 0.02 to 0.46 ns. The step
reports the paths that it moves, before repair::

    into the registers, setup, slow:    +0.17 ns (lane 1, read_data[10])
    out of the registers, setup, slow:  +0.74 ns (lane 2, stage1_u[11], the row-below select)
    into the registers, hold, fast:     +2.08 ns
    into the flow SRAMs' port A, setup: +5.31 ns (lane 5, A_MEN)

No path to the first delay register, the framer's lane select or the
gradient pass comes among the five worst out of the skewed registers.

After repair, the flow's figures at slow (setup) and fast (hold) were:

===============  ============  ========  ============
stage            clk_core WNS  hold      overflow
===============  ============  ========  ============
clock tree       +0.10         +0.10     n/a
global route     +0.10         +0.10     0
routed repair    +0.10         +0.10     0, 0 markers
===============  ============  ========  ============

Worst paths by group on the routed die, with the flow's parasitics::

    worst SRAM read        +0.108 lanes[0].gradient_memory A_DOUT[37] -> read_data[37]
    worst lane stage4      +0.558 lanes[0] stage3_q[1] -> stage4_m[19]
    worst lane stage2      +0.707 lanes[5] gradient_active -> stage2_p[19]
    worst other            +0.726 u_fifo.read_pointer[0] -> sequencer.read_iteration[7]
    worst lane stage1      +0.731 lanes[4] right_edge -> stage1_u[11]
    worst lane stage6      +0.780 lanes[2] stage5_t[3] -> stage6_u[19]
    worst ring link        +0.890 lanes[3] delay[8][0] -> lanes[4] stage1_v[10]

The gradient SRAMs' reads, which are not skewed, now set the worst slack.
Sign-off's slack and electrical checks on this routed die passed
(`signoff run --only slack,electrical`): setup +0.130 ns at slow, hold
+0.087 ns at fast, 42 of 42 items.

The routed repair first stopped with an internal error of the router in
its own slew and load pass (index out of bounds in its buffer sites), as
ECO 1's stage had. The grade's repair stage now takes the ECO stages'
hooks, which run that pass apart (tools/README.rst).
