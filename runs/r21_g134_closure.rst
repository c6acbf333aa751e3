r21: closure of release 2.0 at 134.4 MHz
========================================

The routed die of r20, with the chain rule of commit 035c7b1 (chains of
1,753, 1,752, 1,748 and 1,750 flip-flops, two lockup latches each), was
signed off whole by ``signoff run signoff/wewak_134.toml``. Every check
passed but record, since runs/signoff.csv held no row of wewak-134 yet::

    SIGNOFF FAIL wewak-134 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
        error run: runs/signoff.csv has no row for wewak-134: run once with --record, and commit it

A recording run on the same die (``--record``, every check but drc and lvs)
then passed 28 checks and wrote the rows that commit e88e71d holds. A
rebuild of the layout after a change of the settings gave the same final
DEF (sha256 ccf5e9c2...). The release run, r22, gives the verdict.

Figures of the whole run:

=========================================  ==================================
setup, func, slow                          +0.108 ns (gradient SRAM read, lane 2)
hold, fast                                 +0.093 ns (into a gradient SRAM's A_DIN)
setup, shift, slow                         +16.65 ns
flow outputs, slow                         +6.05 ns setup, +5.76 ns hold
recovery and removal, func, slow           +1.66 ns and +1.11 ns
power (workload_134, at 134.4 MHz)         41.23 mW
static IR drop                             0.98% VDDA, 0.12% VSS, 0.11% VDD
cells                                      logic 32,841, placed 45,205
cell area, utilization, wire length        815,341 um2, 52.1%, 2.7295 m
coverage, mutants                          100%, 29 of 30 and 18 of 20
DRC (main, density, extra), LVS            clean, clean
=========================================  ==================================

Worst clk_core paths by group on the sign-off's slow parasitics
(``make worst-paths`` with the run's folder)::

    worst SRAM read        +0.108 lanes[2].gradient_memory A_DOUT[34] -> read_data[34]
    worst lane stage4      +0.545 lanes[0] stage3_q[1] -> stage4_m[19]
    worst lane stage2      +0.632 lanes[3] gradient_active -> stage2_p[19]
    worst other            +0.644 u_fifo.read_pointer[0] -> sequencer.read_iteration[7]
    worst lane stage1      +0.709 lanes[4] right_edge -> stage1_u[11]
    worst lane stage6      +0.746 lanes[2] stage5_t[3] -> stage6_u[19]
    worst ring link        +0.752 lanes[3] delay[8][0] -> lanes[4] stage1_v[10]

The flow's own timer, on the routed die with its SPEF, still lists the
rst_n bound (7.44 ns) at the test muxes' bypass inputs of the reset
synchronizers, up to -1.09 ns (u_pix_reset.u_bypass A1), while the
synchronizers' own resets keep +0.32 ns. At global route those inputs had
+0.44 ns; the routed repair's hold buffers for the shift mode, where rst_n
drives the flip-flops through that input, took the rest. func mode never
selects the input, and sign-off, whose slack check passed, does not take it
as an endpoint (review row G3).

Stage 2, the sequencer's alpha2 into every lane, which the plan gave
+0.03 ns by scaling, keeps +0.632 ns. Timing-driven placement and the
flow's repair placed and buffered the broadcast for 7.44 ns, with no step
of its own.

The ten worst are all gradient SRAM reads in lanes 0 and 2, +0.108 to
+0.119 ns. The flow SRAM reads, skewed in r20, lie above them. The skew
thus gave the flow SRAM read about 0.13 ns, and the unskewed gradient SRAM
read is now the limit, as the review's G2 row foresaw.

The project's checks on this die: scan shift through the four chains and
the four-state reset check passed, as did the floorplan rules with a chain
spread of 16 and the spare check with live resets (its two bad inputs
fail). Capture timing first stopped because its clock trace did not pass
the skew's delay cells. With that fixed (commit 03e8e11,
flow/settings.tcl, clock_pass_pins), cross-domain hold was +0.388 ns at slow
and +0.109 ns at fast. Idle power with 50 us windows gave 6.4% at slow; the
whole windows run in r22.
