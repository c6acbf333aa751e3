r34: release 1.4, second attempt at placement
=============================================

The second attempt makes the first COLS - 2 taps of each lane's delay line
a store of words written in turn, each word behind its own gate, so that
one word of 24 bits loads a cycle where six did.

The first RTL (commit b15933b) kept the turn as a one-hot ring set to the
first word by the lane's reset. It passed 13 of 13 runs in the four-state
simulator, but the sign-off's bench, which runs two-state, failed 8 of 17
runs on the flow bytes::

    fail run/test=workload,cases=cases: BENCH FAIL at 7289841.9 ns: frame 1 byte 1 (point 0) is 00, expected 50

The delay store check named the cause in the two-state simulator: "delay
store gives 000000 and 000000 where a shift register gives 00a07f and
000000". The reset is low from time zero there, and the ring's register,
on a datapath clock that is stopped during the reset, saw neither a reset
edge nor a clock edge, kept 0, and never turned. The mended RTL (commit
fe98604) keeps the turn as a count whose reset value is 0. It passes 17 of
17 in the sign-off's bench and 13 of 13 in the four-state simulator, the
bad input delay_store fails, and the netlist is proved equal. Synthesis:
34,588 cells, 6,929 registers, 127 clock gates; the derived cell area is
699,302 um2, within half a step of the 2,268 um core.

At placement, with the workload's activity as in r33: 14.4 mW against the
first attempt's 14.7 mW. The registers lose 0.36 mW, the 36 new gates and
the store's read mux add 0.11 mW.
