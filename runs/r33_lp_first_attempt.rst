r33: release 1.4, first attempt at placement
============================================

The first attempt (commit a802931) gates the registers that hold: the
sequencer's five groups, the status hold register, the framer's field and
output registers, the capture's settings copy and frame settings, and
each lane's gradient write and read data registers (22 clock gates). The
bench passed all 13 runs with the gate checks in the four-state simulator
and, run later on its commit, 17 of 17 in the sign-off's bench, and each of the twelve bad inputs failed and named its group.
Synthesis gave 33,651 cells (1.3: 33,769) and 91 clock gates (69), and the
netlist and the placed netlist were proved equal to the patched RTL.

The placed netlist was judged with the workload's activity: the workload
run of the idle-power check's bench on 8_detail_place.v in the simulator,
with a SAIF dump from 0 to 7,509,000 ns, then scripts/idle_power.tcl at
typ_1p20V_25C with parasitics estimated from the placed DEF. These steps
were run by hand with the check's own functions; the run took 64 minutes.

=====================  ==========  ==========
group (mW)             attempt 1   attempt 2
=====================  ==========  ==========
sequential             4.290       3.930
combinational          1.330       1.370
clock (ideal clocks)   0.414       0.485
macros (SRAMs, PLL)    4.930       4.930
pads                   3.720       3.720
total                  14.700      14.400
=====================  ==========  ==========

Before the clock tree the clock group holds only the gates, so the figures
compare attempts with each other and not with a routed die. The floorplan
rules passed on the placed die (utilization 51.1%), the early sign-off
passed, and the routed figure is in r35.
