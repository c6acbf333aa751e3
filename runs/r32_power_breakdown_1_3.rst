r32: power breakdown of release 1.3
===================================

Release 1.4 starts from a measurement of release 1.3's power. The routed
netlist and SPEF of 1.3 from the clean build of r31 (commit 96716c8, final
DEF at its recorded sum) were run through the project's power breakdown
(commit 66fda9a)::

    make power-breakdown BREAKDOWN_NETLIST=.../eco2/layout/final.v \
        BREAKDOWN_SPEF=.../eco2/layout/final.spef BREAKDOWN_SOURCES=build/eco2/src

It simulates the workload on the netlist with a SAIF dump of each window
(capturing 3,446,941 to 6,595,372 ns, solve 6,665,372 to 7,245,372 ns, and
the whole workload from 0 to 7,509,567 ns), counts every SRAM clock edge by
its enables, and adds up OpenSTA's power of every instance by unit and
group. The instances add up to report_power's total within 0.003% in every
window and corner, and activity reaches 100% of the pins. It took 66
minutes, nearly all of it the workload's simulation. The fast corner was
not run, and both corners use the flow's one SPEF at nominal RC.

Totals (mW, the PLL counted once, from its Liberty view):

===========  =============  =============  =============
corner       capturing      solve          workload
===========  =============  =============  =============
typical      13.290         147.469        19.584
slow         11.333         121.037        16.491
===========  =============  =============  =============

Workload at typical, by group and by unit (mW):

==================  ======  ============================  ======
group               mW      unit                          mW
==================  ======  ============================  ======
registers           6.346   lanes 0 to 5, each            0.87-0.92
logic               1.455   sequencer (241 registers)     1.160
clock network       2.451   capture                       0.782
pads                4.073   framer (56 registers)         0.317
flow SRAMs          0.102   status (45 registers)         0.226
gradient SRAMs      0.352   FIFO, ring                    0.157, 0.063
PLL                 4.805   clock trees                   2.451
==================  ======  ============================  ======

The sequencer, framer and status registers cost 4.8 to 5.3 uW each in
every window: they see every clk_core edge. The lanes' registers cost 7.4
to 7.6 uW each in the solve and nothing while capturing. The clk_core tree
above the gates takes 1.16 to 1.21 mW in every window.

SRAMs by access kind over the workload (six of each type): flow reads
447,552 edges at 36.0 pJ (2.15 mW), flow writes 447,552 at 42.3 pJ (2.52
mW), gradient reads 222,912 at 68.9 pJ (2.05 mW) and gradient writes 5,616
at 80.0 pJ (0.06 mW). The timer's own figure for the twelve SRAMs is 0.454
mW, because it weighs each when-condition by the product of the enables'
duty cycles: 99% low over the workload, 50% low for the gradient SRAMs in
the solve. With the counted energies the workload comes to 26.31 mW.

Diagnosis against the sign-off's 40.13 mW (r31):

- 16.33 mW sit on the two analog pads' padres pins, which are unconnected
  by design. The sign-off's power run gives them the analyzer's default
  activity (10^8 a second) on their 15 pF at 3.3 V. Here they take
  nothing. No design draws this power.
- The PLL's 4.8 mW are counted twice: once by its Liberty view and once
  by the configuration's macro_mw. This is the project's own setting on
  every level.
- Waste that the function does not need: the sequencer's settings,
  counters and pass counters, the status hold and the framer's field
  registers take every edge while they hold; each lane's gradient write
  data register loads and moves the gradient SRAM's data inputs on every
  edge of a solve, in which only single capture writes use it; the
  gradient read data register loads on every edge though the SRAM reads
  on even ones; the delay line moves 192 registers a lane for one word;
  the clock trees drive 3.6 sinks a leaf.
- Needed: the lanes' pipeline in the solve, the SRAM accesses (each read
  and write is used), the pads (flow_clk into 10 pF takes 3.9 mW) and the
  PLL.
