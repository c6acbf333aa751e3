r01: lane count from the first synthesis
========================================

The plan sizes the chip at about 31,000 standard cells with six lanes and
accepts four to six lanes after trial synthesis. The full RTL was
synthesized flat at the slow corner with the technology LEF, once with each
legal lane count.

=============================  ==========  ==========
figure                         LANES = 6   LANES = 4
=============================  ==========  ==========
logic cells (buffers aside)    32,304      24,192
flip-flops                     6,893       5,996
standard-cell area             0.592 mm2   0.476 mm2
solve of 256 x 36 rows         73,728      110,592
=============================  ==========  ==========

Six lanes come within 4% of the planned size and four lanes fall 22% short,
so LANES stays at 6. A lane is 4,470 to 4,540 cells, about 7% above the
plan's 4,200, mostly in the solve's three multipliers.

Synthesis's own timing estimate missed clk_core by 1.78 ns on the stage 3
to 4 multiply with ideal clocks and no sizing. The timer on the same
netlist read +1.33 ns (SRAM read path), so no RTL change followed.
