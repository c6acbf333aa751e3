r11: idle power at the slow corner
==================================

The idle-power target holds at slow_1p08V_125C, where the check had only
measured the typical corner. The check now reads each window's activity at
slow_1p08V_125C (the kit's slow Liberty of cells, SRAMs and I/O, and the
PLL's slow view), judges the ratio there, and prints the typical ratio
beside it (commit 4a0e590). The windows and the activity are those of
earlier runs.

The run took the routed netlist and SPEF of the rebuilt die of r08 (layout
scripts of commit 4d01fd0) with the workload of the testbench, LAYOUT being
that layout's folder, after ``make -n`` had shown no other step to run::

    make idle-power POWER_NETLIST=$LAYOUT/final.v CHECKS_DIR=build/power/checks

The idle window runs from 100 us after the start of the workload's last
frame to 50 us before its last pixel (3,446,941 to 6,595,372 ns, 3.15 ms),
and the solve window from 20 us to 600 us after that last pixel (6,665,372
to 7,245,372 ns). Both corners use the one SPEF that the flow extracts, at
nominal RC. Sign-off times the slow corner with maximum RC, which this
check does not apply.

::

    corner           window   seq mW  comb mW clock mW  leak mW  cells mW macros mW  pads mW    pins
    slow_1p08V_125C  idle      2.180    0.129    1.190    0.046     3.499     4.350    3.230  100.0%
    slow_1p08V_125C  solve    34.200   12.200    9.190    0.045    55.590    61.900    3.230  100.0%
    typ_1p20V_25C    idle      2.590    0.143    1.500    0.010     4.233     4.810    3.920  100.0%
    typ_1p20V_25C    solve    40.400   15.600   11.700    0.010    67.700    75.500    3.920  100.0%
    slow_1p08V_125C: standard-cell power 3.499 mW idle, 55.590 mW solving, ratio 6.3% against 15%: PASS
    typ_1p20V_25C: standard-cell power 4.233 mW idle, 67.700 mW solving, ratio 6.3%, for information

===================  ===============  ===============  ===============
figure               r04, typical     r08, typical     r08, slow
===================  ===============  ===============  ===============
idle, cells          4.206 mW         4.233 mW         3.499 mW
solve, cells         68.200 mW        67.700 mW        55.590 mW
ratio (limit 15%)    6.2%             6.3%             6.3% (6.29%)
===================  ===============  ===============  ===============

At slow both windows lose about 17% of their power to the lower supply, so
the ratio hardly moves. Leakage rises about fourfold at 125 C but stays
under 0.05 mW. Of the idle power at slow, 62% is in the flip-flops and 34%
in the clock network.

The bad input, every clock gate held open (``make idle-power-bad-input``
on the same netlist, 183 us windows), fails as it must, on the slow ratio::

    slow_1p08V_125C: standard-cell power 34.633 mW idle, 35.887 mW solving, ratio 96.5% against 15%: FAIL

Not run: the fast corner, and any corner with maximum RC. The netlist
simulation of both windows took 46 minutes and the four power sessions
under a minute.

Scan checks on the same netlist
-------------------------------

The scan shift and capture timing checks had been run on the routed
netlist of r04 and on the layout before the rebuild of r08. Both were run
again on the netlist and SPEF of r08, with the layout's chain file::

    chain 0: 1721 flip-flops, 2 lockup latches, pattern out after 1721 cycles, every flop holds its bit: PASS
    chain 1: 1721 flip-flops, 2 lockup latches, pattern out after 1721 cycles, every flop holds its bit: PASS
    chain 2: 1720 flip-flops, 2 lockup latches, pattern out after 1720 cycles, every flop holds its bit: PASS
    chain 3: 1720 flip-flops, 2 lockup latches, pattern out after 1720 cycles, every flop holds its bit: PASS
    PLL EN 0 and DIV 000xxx held through 3508 shift cycles: PASS

    corner paths          setup (ns)    hold (ns)   end pins      pairs
    slow   cross-domain       45.470        0.345        301       5651
    fast   cross-domain       48.445        0.123        301       5651

The capture figures equal those of the layout before the rebuild, whose
netlist and SPEF are the same files byte for byte. The capture check reads
the one SPEF at both corners, so both figures use nominal RC, not the
maximum and minimum RC with which sign-off times the slow and fast corners.
