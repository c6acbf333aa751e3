r04: first routed die
=====================

The placed die of r02 was taken through the clock trees, repair at the slow
and fast corners in both modes, global and detailed routing on Metal1 to
Metal5, antenna repair, the ECO stage and filler cells. Global routing had
no overflow, so detailed routing started from it without a change. The
flow's own timing after the ECO stage, with extracted parasitics:

============  ===========  ==========  ===========  ==========
clock         setup slow   hold slow   setup fast   hold fast
============  ===========  ==========  ===========  ==========
clk_core      +0.69        +0.22       +5.09        +0.10
clk_flow      +9.28        +7.34       +9.70        +7.85
clk_pix       +8.39        +0.33       +11.26       +0.10
clk_ring      +37.12       +0.34       +45.58       +0.11
clk_scan      +13.82       +0.22       +22.88       +0.10
============  ===========  ==========  ===========  ==========

The router's checker reported one marker after the ECO stage and none after
detailed routing. Utilization rose from 50.9% at placement to 51.8% with
the tree, hold buffers and repair. Stage run times were under a minute
each on four threads (eight for detailed routing).
