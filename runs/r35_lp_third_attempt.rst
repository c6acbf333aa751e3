r35: release 1.4, third attempt at the clock tree, and the routed die
=====================================================================

The second attempt's clock tree (leaf clusters up to 50 um across) held
2,016 clk_core buffers, 1,538 of them leaves, for 5,519 sinks, and 743
clk_pix buffers for 1,298. Aiming the leaves at a 350 ps slew instead of
the builder's 185 ps gave 2,131 buffers, so the slew did not bind. With
clusters up to 100 um (commit b3e81dc) the trees fell to 1,193 and 464
buffers (946 and 378 leaves) at the same skew (clk_core 270 ps).

Both trees were judged on their CTS netlists with the workload's activity,
simulated as in r33:

=====================  =============  =============
group (mW)             50 um leaves   100 um leaves
=====================  =============  =============
sequential             3.990          3.930
combinational          1.460          1.440
clock                  1.470          1.340
total                  15.600         15.400
=====================  =============  =============

The third attempt's global route then left three edges at lane 0's
gradient SRAM pins one vertical track over (congestion.rpt: capacity 20,
usage 21), all on that SRAM's data nets, where the second attempt's tree
had left none. With Metal2 keeping 0.35 of its tracks instead of 0.4 on
this level (commit a142c02) the route had no overflow; the tightest area,
(892.8, 1814.4) to (921.6, 1843.2) um, reads 105% of what detailed routing
can fill, and detailed routing left no marker.

Routed die (flow's own timing): setup +1.04 ns at slow, hold +0.10 ns at
fast, shift setup +12.8 ns, utilization 52.3%, no overflow, no router
marker, no antenna fault.

Power of the routed netlist of commit a142c02 with its SPEF, from the
script of ``make lp-power-breakdown`` (r32's), run on those files. The
released layout differs from it by one spare tie net routed again (r36):

===========  ============  ============  ============  ============
window       1.3 typical   1.4 typical   1.3 slow      1.4 slow
===========  ============  ============  ============  ============
capturing    13.290        11.198        11.333        9.646
solve        147.469       130.748       121.037       107.760
workload     19.584        16.213        16.491        13.789
===========  ============  ============  ============  ============

Over the workload at typical the sequencer falls from 1.160 to 0.093 mW,
the status from 0.226 to 0.024, the framer from 0.317 to 0.074, the
capture from 0.782 to 0.669, each lane from about 0.88 to 0.70, the clock
trees from 2.451 to 1.914 and the gradient SRAMs from 0.352 to 0.028 mW
(their data inputs no longer move in a solve). The total falls by 3.37 mW,
17.2%.
