r19: first layout at 134.4 MHz
==============================

Release 2.0's netlist (release 1.3's sources with eco/g134/, synthesized
against the grade's constraints at 7.44 ns: 33,740 cells, 6,911 registers)
went through release 1.0's stages with the spare cells placed and stitched
before the clock tree, and without useful skew. The run used the working
tree ahead of commit 7d82e31, which holds the same files with the useful
skew settings added. Synthesis estimated a miss of 0.26 ns on the rst_n
bound and 0.03 ns on a lane's stage 4, both before placement.

Worst setup slack by path group at slow with the flow's estimates, and
hold at fast:

==============  ==================  ==================
group           clock tree stage    global route
==============  ==================  ==================
clk_core        -0.03 (flow SRAM    -0.03 (flow SRAM
                read, 62 ends)      read, 62 ends)
clk_flow        +6.31               +6.11
clk_pix         +9.73               +9.83
clk_ring        +39.45              +39.99
asynchronous    +1.40               +1.23
path (rst_n,    +1.59               +0.44
LOCK, PLL)
hold clk_core   +0.10               +0.05
==============  ==================  ==================

Every failing clk_core endpoint was a flow SRAM's read into its data
register, in lanes 2, 3 and 5::

    u_core.u_solver.lanes[2].lane_unit.flow_memory.read_data[14]$_DFF_P_/D   9.26   9.29   -0.03 (VIOLATED)
    u_core.u_solver.lanes[5].lane_unit.flow_memory.read_data[3]$_DFF_P_/D    9.30   9.32   -0.02 (VIOLATED)

The read register's clock arrived 0.03 to 0.10 ns after the SRAM's A_CLK
(3.50 against 3.53 to 3.60 ns in lane 2), so the SRAM's clock-to-output
of about 6.9 ns with the late derate sets the path, and repair cannot
shorten it. This is the limit that the plan expected from release 1.0's
figures scaled to 7.44 ns.

The flow's timer also listed the forwarded clock's port, flow_clk, at
-1.19 ns. Its output delay against clk_core only marks the port as
constrained, and the timer times the clock itself there as data (clock
network delay 8.36 ns, the pad into 10 pF included). Sign-off does not
time it, since its slack check passed at +0.130 ns on the routed die of
r20. The flow's stage figures and the router's gate now leave that port
out (flow/settings.tcl, timing_marker_ports).

Two faults of the new stages were found and fixed before the figures
above: the spare stage ran the placement check on a die that is only
legalized in the next stage, and a held spare flip-flop stopped the scan
enable's buffer tree, so only the spare gates and ties are now held.
