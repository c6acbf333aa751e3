Wewak-OFP specification
=======================

Wewak-OFP is the full die of an optical-flow companion chip in IHP SG13G2.
It bins each frame of a 384x288 global-shutter sensor into a grid of 48x36
points, forms brightness gradients against the previous binned frame, and
solves the Horn-Schunck equations in six lanes at 115.2 MHz. The flow field
leaves on an 8-bit port with a forwarded 28.8 MHz clock. A serial register
ring carries configuration and status, and a PLL delivered as a black box
makes the core clock from a 19.2 MHz reference. Release 2.0 is a second
speed grade of the same function at 134.4 MHz (see `Speed grade of release
2.0`_).

The RTL is frozen at commit 0d1368c. A later change of rtl/ needs a reason
from a report, a review finding or a failing test, written in its commit
message.

The chip is one sign-off level, ``wewak``. The design top is ``wewak_chip``
(pad ring and core) and the logic is ``wewak_core``. The twelve SRAMs and the
PLL are macros of that level. The sizing parameter ``LANES`` of
``wewak_core`` is 6; 4 is the only other legal value, because the 48 columns
must divide evenly among the lanes. ``COLS = 48 / LANES`` is the number of
points of one lane in one row.

Frame processing
----------------

A frame passes through four steps, each started by the one before.

1. Capture, in ``clk_pix``: pixels are summed over 8x8 blocks, and each
   binned point is sent through an asynchronous FIFO to ``clk_core``, where
   the writer stores it in its lane's gradient SRAM.
2. Gradient pass, in ``clk_core``, after the frame's end event: each lane
   forms the gradient record of every one of its points and stores the
   current binned pixel as the previous pixel of the next frame.
3. Solve: the lanes run the configured number of Horn-Schunck iterations,
   starting from the flow that the previous frame left in the flow SRAMs.
4. Framer: the flow field is read in raster order and sent out, three bytes
   a point.

The sequencer starts the gradient pass when the frame end event leaves the
FIFO, the solve when the gradient pass ends, and the framer when the solve
ends. A frame whose end event arrives while a solve or framer is still
running is dropped (see `Restart and drop rules`_).

Timing of one frame at 36 rows and 256 iterations, six lanes, at the
115.2 MHz of releases 1.x and the 134.4 MHz of release 2.0:

================================================  ===============  ============  ============
step after the frame's last pixel                 clk_core cycles  1.x           2.0
================================================  ===============  ============  ============
last binned row into the lane SRAMs               under 200        under 2 us    under 2 us
clear pass (first frames only) and gradient pass  under 700        under 7 us    under 6 us
solve, 256 iterations x 288 points a lane         73,728           640 us        549 us
framer, 1,728 points x 3 bytes at clk_core / 4    20,736           180 us        154 us
total                                                              about 830 us  about 710 us
================================================  ===============  ============  ============

The testbench's workload measures 824,388 ns from the last pixel to the
last flow byte, on the RTL and on the routed netlist's gate-level run alike
(the sign-off's bench and gatesim checks, run r13). Nearly all of it is
counted in clk_core cycles, so at 134.4 MHz the last byte leaves about
707 us after the last pixel, about 117 us earlier. That is an estimate
until the grade's own workload measures it.

The latency limit is 1.25 ms. With four lanes the solve takes 110,592 cycles
(960 us) and the total is about 1.15 ms. The solve overlaps the next frame's
capture, which is why the gradient SRAM holds two regions.

Number formats
--------------

All signed values are two's complement. ``>>>`` is an arithmetic right
shift, which rounds towards minus infinity. ``sat_n(x)`` clamps x to the
range of an n-bit signed number.

=====================  ======  ======================================================
quantity               bits    format
=====================  ======  ======================================================
pixel                  10      unsigned, from the sensor
binned pixel           8       unsigned, sum of the 64 pixels of a block, bits 15:8
u, v                   12      signed, 6 fraction bits, in binned points a frame
Ix, Iy, It             8       signed, integer
alpha squared          15      unsigned, 1 to 32,767
denominator D          16      unsigned, alpha squared + Ix^2 + Iy^2, 1 to 65,535
reciprocal exponent k  4       position of the leading one of D (0 to 15)
reciprocal fraction f  4       the four bits of D after its leading one
=====================  ======  ======================================================

The reciprocal of D is taken as ``Q[f] * 2^-(k+8)`` with the table
``Q[f] = floor(4096 / (16 + f))``:

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
f=0  1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
256  240  227  215  204  195  186  178  170  163  157  151  146  141  136  132
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

For k below 4 the missing bits of f are zero: f is bits 14:11 of
``D << (15 - k)``. The approximation lies between 0.52% below 1/D (from the
rounding down of Q) and 1/16 above it.

Points and memories
-------------------

Point (r, c) is in row r (0 at the top) and column c (0 at the left). Lane
``c mod LANES`` owns it, as its point ``p = r * COLS + c / LANES``. ``ROWS``
is the number of binned rows of the frame (3 to 36), and ``N = ROWS * COLS``
is the number of points of one lane.

Each lane has two SRAMs, both clocked by the lane's SRAM clock:

============  ===================================  =================================================
SRAM          macro                                 word
============  ===================================  =================================================
flow          RM_IHPSG13_2P_512x32_c2_bm_bist       address p; bits 31:20 u, 19:8 v, 7:0 previous pixel
gradient      RM_IHPSG13_1P_512x64_c2_bm_bist       address {region, p[8:1]}; bits 31:0 point p with
                                                    p even, bits 63:32 point p+1
============  ===================================  =================================================

A half of a gradient word holds the binned pixel in bits 7:0 from capture
until the gradient pass replaces the whole half with the gradient record:

=======  =================================
bits     field
=======  =================================
31:24    Ix
23:16    Iy
15:8     It
7:4      k
3:0      f
=======  =================================

Every write is a masked write of only the fields that it changes. A read
has the write enable low, because the macros take a cycle with both enables
high as a write even when every mask bit is 0. The SRAM outputs are
registered next to the macros. The delay inputs ``A_DLY`` and
``B_DLY`` are tied high, and every BIST input is tied low.

The region bit selects which half of the gradient SRAM is written by the
capture. The region that the capture fills is the region that the next
gradient pass and solve read, and the capture moves to the other region when
a gradient pass starts. The region bit is 0 after a core reset.

=============  ==================  ========================  ============================================
phase          flow port A         flow port B               gradient SRAM
=============  ==================  ========================  ============================================
clear pass     none                masked write u = v = 0    capture writes
gradient pass  read prev. pixel    masked write of pixel     read pixel pairs, write record pairs
solve          read point below    masked write of u, v      record pair read when the issued point is
                                                             even, capture writes in the other cycles
framer         read u, v           none                      capture writes
=============  ==================  ========================  ============================================

Gradient pass
-------------

For each point, with ``cur`` the binned pixel of the frame just captured and
``prev`` the one stored in the flow SRAM, ``S = cur + prev`` (9 bits). With
``S_right`` the S of (r, c+1) and ``S_below`` that of (r+1, c), and each
replaced by the point's own S in column 47 and in row ROWS-1:

* ``Ix = sat_8((S_right - S) >>> 1)``
* ``Iy = sat_8((S_below - S) >>> 1)``
* ``It = sat_8(cur - prev)``
* ``D = alpha2 + Ix*Ix + Iy*Iy``, with k and f as above

The pass also writes ``cur`` into bits 7:0 of the flow word, where it
becomes the previous pixel of the next frame.

The pass moves through a lane's points in order, one a cycle, like the solve:
the point p+COLS is read while point p is worked on, the delay line holds the
row in between, and S of (r, c+1) comes from the neighbour lane's ring link.
Record pairs are written in the cycles in which no pair is read. A pass takes
N + COLS cycles and a few cycles of pipeline.

Solve
-----

Each iteration updates every point once, in each lane in the order of p.
For point (r, c) in iteration i, with values from iteration i-1 called old:

* ``u_avg = (u_left + u_right + u_above + u_below) >>> 2``, and ``v_avg``
  alike (14-bit sums);
* left, right and below are old values; above is the new value of (r-1, c)
  from iteration i;
* a neighbour outside the grid (row -1, row ROWS, column -1 or column 48) is
  replaced by the point's own old value;
* ``P = Ix*u_avg + Iy*v_avg + (It << 6)`` (22 bits signed);
* ``M = P * Q[f]`` (31 bits signed), ``T = sat_16(M >>> (k + 8))``;
* ``u = sat_12(u_avg - Ix*T)``, ``v = sat_12(v_avg - Iy*T)``.

The first iteration's old values are the flow that the last solved frame
left in the SRAMs, or zero after a clear pass.

Lane pipeline. A lane issues one point a cycle into stage 1 and reads the
point COLS further on (the point below) from flow port A in the same slot of
the address sequence. Reads run COLS points ahead of issue and continue
without a break into the next iteration, so the solve issues
``iterations * N`` points in exactly that many consecutive cycles. The last
COLS reads of each iteration are held in a delay line whose end register
holds the old value of the point in stage 1; that register drives the ring
links to both neighbour lanes. Lane 0 takes its left neighbour from lane
LANES-1 one cycle late, and lane LANES-1 takes its right neighbour from lane
0's delay line one tap early.

=======  =============================================================
stage    work
=======  =============================================================
1        neighbour select and the two four-way averages
2, 3     P
4, 5     M, then T
6, 7     Ix*T and Iy*T
8        u and v, saturated, into the bypass and port B write register
=======  =============================================================

Stages 4 and 5 form T in every pass from the P, k and f that stage 3 holds,
and hold it to 13 bits, which gives the same u and v as ``sat_16`` because
any nonzero Ix*T with a magnitude of T above 4095 saturates u and v anyway.

The new value of a point leaves stage 8 in the cycle before the point below
it enters stage 1, so the loop through the three multiplies is eight stages.
With four lanes COLS is 12 and the loop is the same eight stages plus four
delay registers. A point is written through port B COLS + 10 cycles after
its own read, and read again N cycles after that read, so the write leads
the next read of its address by ``N - COLS - 10`` cycles. That is 6 cycles
at three rows and six lanes, and at two rows the read would come 2 cycles
before the write, which is why fewer than three rows is not allowed.
``make port-distance`` measures it in the testbench's pll run.

``solve_cycles`` counts the cycles from the first issue of a solve to its last,
inclusive: ``iterations * ROWS * COLS``, or 73,728 at 256 iterations, 36 rows
and six lanes.

Framer
------

The framer reads u and v of every point in raster order (r from 0, c from 0
within a row) and sends three bytes a point: ``u[11:4]``, then
``{u[3:0], v[11:8]}``, then ``v[7:0]``. ``flow_clk`` is clk_core divided by
4, with a duty cycle of 50%, and runs at all times outside reset. Each
output byte is driven for one flow_clk period: ``flow_data``,
``flow_valid`` and ``flow_sof`` change only in the clk_core cycle after a
rising edge of flow_clk and are sampled by the receiver on the next rising
edge. ``flow_valid`` is high for each byte of the field, which is sent
without gaps, and ``flow_sof`` is high with its first byte. The framer runs
only for a solved frame whose output enable was set at its start. A field of
ROWS rows has ``ROWS * 48 * 3`` bytes.

Capture
-------

A frame lies between the rise and the fall of ``pix_fval``. A pixel is taken
on a rising edge of ``pix_clk`` with pix_fval and ``pix_lval`` high. Within a
line, pixel x (from 0) adds to the sum of column ``x / 8``; pixels beyond 383
are ignored. Line y of the frame (from 0) adds to binned row ``y / 8``, and
lines from ``ROWS * 8`` on are ignored. When the eighth line of a binned row
ends, its 48 binned pixels, ``sum[15:8]``, are sent to the FIFO in column
order. The accumulator of a column is clocked only while its pixels arrive
and while it is read out.

The FIFO carries three kinds of entries: a frame start with the frame's
settings and its first flag, a point with its row, column and value, and a
frame end with a flag that says whether the frame was complete. The first
flag is set unless the frame is the only one that began since the last frame
start entry, with no reset of the pixel domain and no FIFO hold in between.
A frame is complete when all ROWS binned rows were sent and no entry was
lost to a full FIFO. The capture sends nothing of a frame that starts while its capture
enable is off, or while the FIFO is held (see `Resets`_).

Restart and drop rules
----------------------

The gradients need the previous frame's pixels for every point. A frame is
therefore a first frame, whose end runs a clear pass and a gradient pass but
no solve and no framer, when any of these holds:

* it is the first frame to start after a core reset or after a capture
  reset, whether or not a frame was open when that reset came;
* its capture enable was off at the start of the frame before it;
* its ROWS differs from that of the last frame that reached its gradient
  pass;
* the frame before it was dropped or incomplete.

The clear pass writes u = v = 0 to points 0 to N-1 of every lane, one a lane
a cycle. At a first frame's end, the previous frame's solve and framer have
ended (else the first frame is dropped), so the clear pass never meets them.

A frame end that arrives while a solve or framer is still running drops the
frame, counts an overrun, and makes the next frame a first frame, whether
the frame was complete or not. An incomplete frame that ends while the
sequencer is idle is dropped the same way, without counting an overrun; in
release 1.1 it counts in ``dropped`` instead. A frame that ends before its
start entry has left the capture is given up there, is not taken and counts
nowhere (Wewak-OFP interface document, Frame outcomes). A
frame end that arrives during a clear or gradient pass waits in the FIFO
until the pass ends, and the rules above then apply to it.

Register ring
-------------

The ring is a 96-bit shift register in clk_ring. ``ring_en`` and
``ring_in`` are sampled on rising edges of ``ring_clk``:

* the first edge with ring_en high loads the ring with the committed
  configuration (bits 47:0) and the status (bits 95:48);
* each further edge with ring_en high shifts by one bit: bit 95 takes
  ring_in and ring_out shows bit 0;
* the first edge with ring_en low after a transfer commits bits 47:0, with
  each field clamped into its range.

A host therefore reads and writes the ring LSB first: after the load edge
ring_out shows bit 0, and the bit driven before the first shift edge ends in
bit 0 after 96 shifts. ``ring_out`` is a register output. A transfer of other
than 96 shifts commits whatever the ring holds.

=======  ===============  =====  ==========  =======================================
bits     field            reset  range       meaning
=======  ===============  =====  ==========  =======================================
8:0      iterations       256    1 to 256    iterations of a solve
14:9     rows             36     3 to 36     binned rows captured from the top
29:15    alpha2           64     1 to 32767  alpha squared
30       capture_en       1                  capture frames
31       solve_en         1                  solve captured frames
32       output_en        1                  send solved frames
33       core_reset       0                  hold the core domain in reset
34       capture_reset    0                  hold the pixel domain in reset
35       irq_done_en      0                  interrupt on a frame done
36       irq_overrun_en   0                  interrupt on an overrun
37       pll_en           1                  PLL enable
43:38    pll_div          6      1 to 6      PLL multiplier
47:44    reserved         0                  reads 0
48       pll_lock         -                  PLL lock, synchronized (read only)
56:49    frames_done      -                  frames done, modulo 256
64:57    overruns         -                  overruns, modulo 256
81:65    solve_cycles     -                  cycles of the last solve
89:82    dropped          -                  dropped frames, modulo 256 (1.1)
90       lock_lost        -                  lock lost since the last load (1.3)
95:91    reserved         -                  reads 0
=======  ===============  =====  ==========  =======================================

A field outside its range is clamped to the nearer end of it when committed.
In release 2.0 the range of pll_div is 1 to 7, so a write above 7 commits
7. Its reset value stays 6.
Release 1.0 has no ``dropped`` field and reads bits 89:82 as 0. ECO 1 adds it
in release 1.1, with the core's count and the widened snapshot and ring copy
below. Releases 1.0 to 1.2 have no ``lock_lost`` flag and read bit 90 as 0.
ECO 2 adds it in release 1.3, with one flip-flop in clk_ring beside the lock
synchronizer (Wewak-OFP interface document, Lock loss).
A frame that is neither a first frame nor dropped is done when its last
step ends: the framer, or the solve when output_en is 0, or the gradient
pass when solve_en is 0. ``ring_irq`` is a register in clk_ring, high while
``(irq_done_en and a frame was done since the last ring load)`` or
``(irq_overrun_en and an overrun was counted since the last ring load)``.
A ring load clears both pending conditions.

Frame settings. The pixel domain asks for a copy of the frame settings
(iterations, rows, alpha2 and the three enables) after its reset ends and at
each frame end, by toggling a request synchronized into clk_ring. The ring
copies its committed fields into a hold register and toggles an answer
synchronized into clk_pix, and the pixel domain loads the hold register on
that answer. A frame uses the copy that the pixel domain holds when it
starts, and that copy travels with the frame start through the FIFO. The
sequencer keeps the settings of the frame being captured and of the frame
being solved and sent, so a commit never changes a frame in progress.

Status. The ring asks for the core status (frames_done, overruns,
solve_cycles and, in release 1.1, dropped) in the same way, with a request and an answer toggle and a
hold register in clk_core. While the core domain is in reset, the ring keeps
its request and answer state cleared and asks nothing; it resumes when it
sees the core's reset end through a synchronizer. The settings handshake
follows the same rule while the pixel domain is in reset. pll_lock is sampled
through a two-flop synchronizer in clk_ring. In release 1.3 a flip-flop
beside it, on the ungated clk_ring and reset by the ring's reset, holds
whether the synchronized lock has been 1 at every edge since the last load:
a load edge sets it, and any other edge with the synchronized lock at 0
clears it. lock_lost is 0 only while the flip-flop and the synchronized lock
are both 1, so a load reads the edges after the load before it up to its own
edge, and the flip-flop's reset value makes the first load after rst_n read 1.

PLL control. EN and DIV of the PLL come from a register in clk_ring. After a
ring reset its EN is 0, and its DIV holds no defined value until the second
edge the ring acts on. While the committed pll_en is 1 and the register's EN
is 0, DIV is loaded with the committed pll_div, and EN rises on the next
ring_clk edge, or on the same edge if DIV already held that value, but never
before the third edge the ring acts on after its reset. When pll_en
falls, or pll_div is committed with a value other than DIV, EN falls first,
DIV is loaded one edge later and EN rises one edge after that. DIV therefore
never changes while EN is high. While test_mode is high, EN is held low and
DIV keeps its value.

Clocks
------

==========  ==================================================  ===========  =====
clock       source                                              period (ns)  mode
==========  ==================================================  ===========  =====
clk_core    PLL output, through the core test clock mux         8.68         func
clk_pix     pix_clk pad, through the pixel test clock mux       26.04        func
clk_ring    ring_clk pad, through the ring test clock mux       100          func
clk_ref     ref_clk pad, PLL reference only                     52.08        func
clk_flow    clk_core divided by 4, generated on flow_clk        34.72        func
clk_scan    ref_clk pad, through every test clock mux           52.08        shift
==========  ==================================================  ===========  =====

The four functional sources are asynchronous to each other. The PLL
multiplies its reference by DIV, so the reset value 6 gives 115.2 MHz.
Release 2.0 runs at DIV 7, with the clocks of `Speed grade of release
2.0`_.
Every flip-flop, those of the synchronizers included, is clocked on the
rising edge of its domain's clock.

Speed grade of release 2.0
--------------------------

Release 2.0 runs the function of release 1.3 with clk_core at 134.4 MHz.
It is a layout of its own, with its own base layers, on the pads, outline,
pad ring, PLL and keep-out, memories and lane floorplan of release 1.0.
Release 1.3 stays the 115.2 MHz grade.

==========  ===========================  =====================================
clock       releases 1.x                 release 2.0
==========  ===========================  =====================================
clk_core    8.68 ns, 115.2 MHz at DIV 6  7.44 ns, 134.4 MHz at DIV 7
clk_flow    34.72 ns, 28.8 MHz           29.76 ns, 33.6 MHz, still clk_core / 4
==========  ===========================  =====================================

clk_pix, clk_ring, clk_ref and clk_scan keep their periods. The setup
uncertainty stays 3% of each period (0.2232 ns on clk_core and 0.8928 ns
on clk_flow), the hold uncertainty 50 ps and the derates 5%. Every port
budget is that of 1.x, and the flow outputs keep their 15 ns output delay
at 33.6 MHz. pll_div still resets to 6, so the PLL first locks at
115.2 MHz, and the system writes 7 through the ring after lock.

Core paths. Every clk_core path loses 1.203 ns against 1.x, which is
1.24 ns of period less the 0.037 ns by which the uncertainty shrinks. The
worst endpoint of each group on release 1.0's signed-off die (run r13),
which has the floorplan of 2.0, then gives these estimates:

======================================  ======================  ============
group, worst endpoint                   1.x, 8.68 ns            2.0, 7.44 ns
======================================  ======================  ============
flow SRAM read into its data register   +1.186 ns (r13, r18)    -0.017 ns
stage 2, alpha2 from the sequencer      +1.232 ns (r13)         +0.029 ns
stage 4                                 +1.356 ns (r13)         +0.153 ns
ring link between lanes                 +1.606 ns (r13)         +0.403 ns
stage 1                                 +1.692 ns (r13)         +0.489 ns
======================================  ======================  ============

Only the SRAM read fails by scaling. Stage 2 keeps 29 ps, so the layout
places and buffers the broadcast of alpha2 to the six lanes for the
shorter period. The RTL and the eight-stage loop stay as they are.

SRAM read. The flow SRAM's clock-to-output (A_CLK to A_DOUT) in its
slow_1p08V_125C Liberty lies between 6.555 and 6.864 ns for a rising
output over the table (6.446 to 6.726 ns falling). At the clock slew
(36 ps at A_CLK) and load (3.9 fF on A_DOUT) of release 1.0's routed die,
on the flow's parasitics, it is 6.574 ns, and 6.902 ns with the late
derate. The read has 7.217 ns (7.44 ns less the uncertainty) for that,
for the data register's setup (0.325 ns for sg13g2_sdfrbpq_1 at slow) and
for the clock tree's difference between the SRAM's pin and the register,
0.006 ns after reconvergence pessimism. That leaves the -0.017 ns above.

Useful skew. The read data registers take their clock later than the
SRAM's clock pin. A delay added to their leaves counts at 95% for the read,
under the early derate, and at 105% against every path that the registers
start, under the late derate. It must therefore be at least 0.017 / 0.95,
about 0.02 ns, and at most the smallest slack of those paths over 1.05:

====================================  ==========================  ==========================
path from the read data registers     run record, scaled to 2.0   release 1.0's die at
                                                                  7.44 ns, flow parasitics
====================================  ==========================  ==========================
stage 1, through the row-below        +0.489 ns (worst stage-1    +1.485 ns (lane 5)
select                                endpoint, r13)
first delay register                  at least -0.007 ns (r13)    +2.567 ns (lane 2)
framer's lane select, which crosses   at least -0.007 ns (r13)    +2.463 ns (lane 0)
the die from lanes 0 and 5
====================================  ==========================  ==========================

The run record bounds the last two only by its tenth worst endpoint,
+1.196 ns at 8.68 ns, which alone would leave no window. Timed with the
2.0 constraints on release 1.0's routed netlist and the flow's
parasitics, they keep more than 2.4 ns, and the read registers' own paths
into stage 1 keep 1.48 ns. The worst stage-1 endpoint then sets the upper
end, 0.489 / 1.05 or about 0.46 ns, and the skew lies between about 0.02
and 0.46 ns. The layout aims near the middle of that window, and every
path of the table is timed again on the 2.0 die.

The skew is relative. Where the SRAM's clock pin is taken earlier instead,
the SRAM inputs give the skew from their setup. At 7.44 ns on release
1.0's die (flow parasitics) that setup is +5.06 ns into the flow SRAM and
+4.32 ns into the gradient SRAM, so at least 4 ns remain, and the inputs'
hold gains the skew. A path into a read data register other than the read
itself, a scan link, loses the skew in hold, which the hold repair covers
at the fast corner.

Ports and bounds. The flow outputs change in the clk_core cycle after a
rising flow_clk edge and are sampled three core cycles later, with one
core cycle of hold, so setup loses 3 x 1.24 ns and gains back 0.149 ns of
uncertainty, and hold loses 1.24 ns. The crossings, the rst_n bound and the
bound from the PLL's LOCK to the core and ring take one core period.

=======================================  ========  ========  ===========================  ==============
path                                     1.x       2.0       1.x slack (run)              2.0 slack,
                                         bound     bound                                  estimate
=======================================  ========  ========  ===========================  ==============
flow outputs, setup (multicycle 3)       15 ns     15 ns     +9.251 ns (r14)              +5.68 ns
flow outputs, hold (one core cycle)      0 ns      0 ns      +7.323 ns (r14)              +6.08 ns
crossings of clk_core with clk_pix and   8.68 ns   7.44 ns   n/a                          +2.85 ns [1]
clk_ring
LOCK into the core and ring              8.68 ns   7.44 ns   n/a                          +4.66 ns [1]
synchronizers
pll_lock output, PLL EN and DIV          20 ns     20 ns     n/a                          as in 1.x
rst_n into the reset synchronizers       8.68 ns   7.44 ns   n/a                          +1.13 ns [1]
rst_n into the test muxes' reset bypass  8.68 ns   7.44 ns   n/a                          -0.37 ns [1]
scan shift, clk_scan                     52.08 ns  52.08 ns  +16.94 ns setup, +0.091 ns   on the 2.0 die
                                                             hold (r18)
scan capture across domains, clk_scan    52.08 ns  52.08 ns  +0.122 ns hold, fast (r18)   on the 2.0 die
=======================================  ========  ========  ===========================  ==============

[1] Timed with the 2.0 constraints on release 1.0's routed netlist and the
flow's parasitics at nominal RC, not a sign-off figure.

The rst_n bound fails on release 1.0's route. It reaches the bypass
inputs of the reset synchronizers' test muxes, which the func mode never
selects, through the board's drive into the pad (1.5 ns), the pad
(2.0 ns), repair buffers and four hold cells (1.5 ns) from the shift
mode's hold repair. The reset synchronizers themselves are reached in
6.1 ns. The 2.0 layout must shorten that route by at least 0.37 ns, or the
func bound must end at the synchronizers. On the 2.0 die (run r21) the
flow's timer gives the synchronizers' resets +0.32 ns against the bound
and the bypass inputs -1.09 ns, after the shift mode's hold repair on the
routed die. Sign-off does not take the unselected mux input as an
endpoint, and its slack check passes, so the constraints stay as they are.

The scan chains, clock trees and hold repair of 2.0 are its own, so its
scan shift and capture figures are measured on the 2.0 die and none is
carried over from 1.x.

Spare cells. Release 1.2 placed its spares on a routed die, clocked them
from leaves of the built tree and took the cluster centres from the
places of release 1.1, and its chains ended 14 flip-flops apart. In 2.0
the spares are placed after scan stitching and before the clock tree,
with the centres taken from 2.0's own stitched registers. Each spare
flip-flop is clocked from the pre-tree clock net of the nearest ungated
register of its domain within the cover radius of 180 um, or else from
that of the nearest register, so the tree builder takes it as any other
sink. It takes the reset of the nearest register of its domain whose
reset tree is not driven by a tie. It joins the nearest link of its domain
in a chain that is still below its share of all flip-flops and latches
plus two, which leaves the chains with 1,753, 1,752, 1,748 and 1,750
flip-flops.

Power. Capturing takes about 355 x 134.4 MHz + (175 + 17) x 38.4 MHz +
220 x 10 MHz, or 57 x 10^9 flip-flop edges a second, and a solve adds
5,022 x 134.4 MHz, or 675 x 10^9. Both windows of the idle-power check
scale with the core clock, so the ratio hardly moves. Scaled from the 6.7%
of release 1.3 (r18), it is about 7%, against the limit of 15%. The static
IR drop of VDD and VSS grows with the core current, from 0.10% and 0.13%
(r18) to about 0.12% and 0.15%. VDDA keeps 0.98% if the PLL still draws
4 mA at 134.4 MHz, which the analog team must confirm (Wewak-OFP
integration notes, PLL). All of these are estimates.

Every other target holds as for 1.x: a latency of at most 1.25 ms, an
idle-power ratio of at most 15% at slow_1p08V_125C, a static IR drop of
at most 2% per rail, four scan chains, the die outline, and DRC and LVS
without waiver.

Four-lane derivative of release 3.0
-----------------------------------

Release 3.0 runs the function of release 1.3 at 115.2 MHz, with PLL divider
6 and the ring's clamp at 6, on four lanes instead of six. Its sign-off
level is ``wewak-4lane``. The one source change sets ``LANES = 4`` where
the chip top instantiates ``wewak_core`` (eco/lane4/rtl.patch, applied after
ECO 2's patches). The derivative's patches in eco/lane4/ are frozen at
commit 439a409, and a later change of them needs a report as its reason.
Every size that depends on the lane count is derived in the RTL:

=========================================  ===========  ============
quantity                                   six lanes    four lanes
=========================================  ===========  ============
COLS, points of a lane in a row            8            12
points of a lane at 36 rows (N)            288          432
flow SRAM addresses                        0 to 287     0 to 431
gradient SRAM addresses a region           0 to 143     0 to 215
lane select in framer and sequencer        3 bits       2 bits
delay line, reads                          8            12
registers from stage 8 to the write        none         4
SRAMs                                      12           8
solve at 36 rows and 256 iterations        73,728       110,592
                                           cycles       cycles
=========================================  ===========  ============

The solve then takes 960 us and the framer 180 us, so the last flow byte
leaves about 1,146 us after the frame's last pixel, against the limit of
1,250 us. At the sensor's 453 us of vertical blanking the solve overlaps
the next frame's capture by at least about 544 us, which the gradient
SRAM's two regions and odd-cycle capture writes allow. The ring's bound of
three rows stays as it is. At four lanes the write leads the next read of
its address by N - COLS - 10 cycles, 14 at three rows and 2 at two
(``make lane4-port-distance``), where the plan's review had taken the
write four cycles later than at six lanes and counted N - COLS - 12.

Outline. The derivative is sized by the method of release 1.0 from its own
synthesis (run r23):

=====================================================  ==============
quantity                                               value
=====================================================  ==============
standard cells after synthesis, four lanes             477,565 um2
scan flip-flops swapped in (6,014 flip-flops)          +87,294 um2
clock tree, hold buffers and repair (15%)              +84,729 um2
standard cells, total estimate                         649,588 um2
eight SRAMs (4 x 0.1507 + 4 x 0.1501 mm2)              1,203,010 um2
PLL (250 x 250 um)                                     62,500 um2
core area at 52%                                       3.68 mm2
core side, to the nearest 30.24 um of whole rows       1,905.12 um
and sites
die side: core + 2 x (55 gap + 180 pad + 70 bond pad
+ 70 seal ring), up to whole microns                   2,656 um
die area                                               7,054,336 um2
=====================================================  ==============

The die is 77% of release 1.0's 9.11 mm2. The 64 pads keep their sides,
order and cells and stand 126 um apart (Wewak-OFP integration notes, Pads).

Floorplan. Two rows of two lanes stand east of the PLL, with lanes 0 and 1
in the top row and lanes 3 and 2 in the bottom row, so the ring runs 0, 1,
2, 3 and back to 0. A lane keeps release 1.0's order, with the flow SRAM
(R90) west, the logic band and the gradient SRAM (R270) east, but its band
is 210 um wide, because the 12-read delay line and the four registers
before the write add about 190 flip-flops a lane. A lane is then 621 by
784 um. Coordinates are from the core's lower-left corner on the 1,905 um
core:

===============  ===================================  =================================================
region           place                                contents
===============  ===================================  =================================================
PLL              x 60 to 310, y 1,595 to 1,845        PLL macro, pins east, 40 um keep-out on every side
clock root       x 350 to 400, level with the PLL's   core clock test mux and the clock tree's root
                 CLK pin (y 1,733)                    buffer, the PLL's control and lock nets
west strip       x 0 to 350, below the keep-out       capture binning, the whole FIFO, the ring, the
                                                      status unit, the pixel and ring clock muxes and
                                                      the reset synchronizers, by the sensor pads
top lane row     x 400 to 1,662, y 1,086 to 1,870     lanes 0 and 1 from west to east
north strip      y 1,870 to 1,905                     nets from the north pads to the clock root
centre channel   y 923 to 1,086                       sequencer, the framer's read side, clock trunk,
                                                      buffers of the vertical ring hops
bottom lane row  x 400 to 1,662, y 139 to 923         lanes 3 and 2 from west to east
east strip       x 1,662 to 1,905                     the framer's output registers, each by its pad,
                                                      and the flow_clk divider by its pad
south band       y 0 to 139                           nets and buffers of the ring and test pads,
                                                      spare cells
===============  ===================================  =================================================

Where the units landed was read from the routed database (``make
lane4-unit-placement``, runs r28, r29 and r31), and the table follows it. Two
cells are placed by the flow after global placement and before the scan
chains are stitched: the core clock mux, in the clock-root column level
with the PLL's output, where the tree builder then puts the root buffer
beside it, and the flow_clk divider, its two registers with the gates and
the buffer on their data input and output, just inside the core edge
level with the flow_clk pad. Left to the placer, the mux lay 480 um below
the PLL's pin, toward the tree's sinks, and the divider 650 um from its
pad in the centre channel, with 840 um of routed wire from the pad's
buffer into the pad (run r28); moved without its gates, the divider left
that buffer behind (run r29). By the pad the net into it is 103 um (run
r31). The rest follows the placer, where the report gives it the better
reason:

* The framer's read side (its row, column, lane and address counters and
  the saved byte, 292 cells) lies in the centre channel, centred at
  (1,027, 979) um, because it addresses and reads the flow SRAMs of all
  four lanes, whose read paths are the die's worst. Its output registers
  lie by their pads, 149 to 164 um from each pad's centre, with no guide.
* The FIFO lies whole in the west strip, centred at (275, 806) um,
  between the capture that writes it and the sequencer's west end that
  reads it, so its read side needs no place in the channel.
* The ring (1,026 cells) lies in the west strip, centred at (228, 1,077)
  um, beside the capture, status and clock-reset cells with which it
  shares its settings, status and reset nets, rather than by its five
  south pads, whose nets have over 35 ns of slack on ring_clk.

The flow places the macros from the outline and from queries of the
database, with no coordinate taken from the six-lane die: the lanes start
50 um east of the keep-out, the top row ends 35 um below the core's north
edge, and the bottom row stands on the south band, 140 um of the plan's
1,920 um core scaled to the outline. The centre channel takes the rest,
162 um here. The sequencer, FIFO and status cells take about 39,500 um2,
which fill about 52 um of a 1,262 um channel at the placement density of
60%, so the flow stops below a channel of 120 um and leaves the rest to the
clock trunk and the buffers of the vertical ring hops. The smallest core
side that these rules allow is 1,874.88 um (62 steps of 30.24 um), where
the east strip keeps 213 um. Each horizontal ring hop crosses two SRAM
strips on Metal5 as in release 1.0, and the two vertical hops cross only
the centre channel. Power grid, PLL supply route, spare cells (placed
before the clock tree, each spare flip-flop on a live reset) and the four
scan chains follow release 2.0.

Power recovery of release 1.4
-----------------------------

Release 1.4 is release 1.3's function at 115.2 MHz with less power over the
testbench's workload. Its sign-off level is ``wewak-lp``, with the goal
``power_mw`` at most 36.1 mW, 90% of 1.3's 40.13 mW (run r18; 40.13 mW again
in r31). The ports, registers, pads, clocks, modes, constraints and floorplan
method are 1.3's, and the spare cells follow release 2.0. The source changes
are patches in eco/lp/, applied after ECO 2's, and the layout runs 1.0's
scripts with ``LAYOUT_LEVEL=lp``.

Where the power goes. The sign-off figure is the workload's activity on the
routed netlist at typ_1p20V_25C, from a table of every instance. Over the
workload of 7.51 ms, r31's table of release 1.3 holds:

===========================================  =========  ===========================================
part                                         mW         note
===========================================  =========  ===========================================
analog pads, pin padres                      16.33      unconnected, 15 pF at the analyzer's
                                                        default activity and 3.3 V; drawn by nothing
PLL                                          9.60       4.8 mW in its Liberty view and 4.8 mW more
                                                        from the sign-off configuration
output pads                                  3.70       flow_clk into 10 pF: 3.56 mW
flip-flops                                   6.29       6,998 (138 of them sg13g2_sdfrbpq_2)
clock network                                2.34       2,252 clock buffers; the clk_core root
                                                        tree 1.09
logic and data buffers                       1.39
SRAMs                                        0.46       access energies weighed by enable duties
                                                        taken as independent
===========================================  =========  ===========================================

Two of these are not power that the chip draws. The analog pads' padres
pins are left open by design, and the sign-off's power run gives them the
analyzer's default activity, so 16.33 mW of the figure belongs to no
design. The PLL's Liberty view states its 4.8 mW, and the configuration
adds 4.8 mW a second time. 1.4's configuration keeps 1.3's accounting, so
that the goal compares with 1.3's figure on the same terms. The SRAM part
is low by about an order of magnitude, because the access energies are
weighed by the product of the enables' duty cycles: the windows of r11
imply about 6 mW averaged over the workload. Run r32 breaks 1.3's power
down from its own simulation by unit, group and SRAM access kind, for the
capturing and solve windows and the whole workload, at the typical and
slow corners.

Of the remaining 10.5 mW, a flip-flop clocked at 115.2 MHz takes about
3.7 uW while it holds. About 380 clk_core flip-flops outside the lanes see
every edge although most of them hold for thousands of cycles: the
sequencer (241, 1.12 mW), the status hold register (41, 0.20 mW) and the
framer (56, 0.29 mW). In each lane the gradient write data register (64
bits) loads on every SRAM clock edge of a solve, in which the gradient SRAM
is written only by single capture writes in odd slots, and the gradient
read data register loads on every edge although the SRAM reads in even
slots only. The lanes' delay lines shift 192 flip-flops a lane on every
edge of a pass to delay one 24-bit word by eight cycles. The clock trees
hold 2,252 buffers for 7,000 sinks, 263 of them driving one sink and 1,242
driving two to five.

Measures. Each group of registers that holds goes behind a clock gate of
its own (``wewak_clock_gate``), whose enable is the condition under which
the group loads. Savings are estimated from r31's table, as the share of
clock edges that each group loses:

====  ====================================================  =======  ============
id    registers and the enable of their gate                flops    saving, mW
====  ====================================================  =======  ============
P1    sequencer: captured frame's settings (frame start),   232      0.96
      solved frame's settings (frame accepted), counters
      (their events), writer data (point taken), pass
      counters (a pass starting or running, a tap set, or
      the odd slot flag set)
P2    status hold register (status capture)                 41       0.20
P3    framer: field position and saved bytes (flow_clk      50       0.18
      tick while armed or sending); output registers
      (the tick)
P4    capture: the settings copy (its arrival) and the      65       0.11
      frame's settings (frame start)
P5    each lane: gradient write data (gradient pass or      768      0.41
      capture write); gradient read data (the edge after
      a read)
P6    clock network behind the new gates                    ..       about 0.5
P7    each lane: the first COLS - 2 taps of the delay       864      about 0.4
      line (six at six lanes) become a store of words
      written in turn, each word behind its own gate on
      the datapath clock, so that one word loads a cycle;
      the last two taps stay registers, so the ring's path
      is unchanged, and the turn is a count that the lane's
      reset clears
P8    clock trees: leaf clusters may span 100 um instead    ..       about 0.3
      of 50, so that they fill toward the fanout limit of
      8
====  ====================================================  =======  ============

P1 to P6 (first attempt) add up to about 2.3 mW, less about 0.1 mW for the
new gates. P7 (second attempt) and P8 (third) add about 0.7 mW, for a
figure near 37.2 mW. The goal asks for 4.03 mW off a figure of which 21.1
mW (the open pads and the PLL's second count) and 3.7 mW (output pads)
cannot move, 38% of the remaining 10.5 mW, so the three attempts are not
expected to reach it. 10% of the figure without the open pads' 16.33 mW is
2.38 mW. Each attempt is judged at placement with the workload's activity
before it is routed, and the one with the lowest figure is routed and
signed off. The SRAM accesses were examined from the RTL: the gradient SRAM
is read once per record pair, the flow SRAM reads and writes each point
once per iteration, and the SRAM clock stops outside passes, so no access
is skipped.

Every gated group has a check bound into the RTL beside the gate (the
bench's gate checks), which runs in every run of the bench. For P1 to P4,
on every edge on which a gate is closed, the group's next value must equal
the value it holds. For P5's write data, every record write must follow
two edges with the gate open and every capture write one. For P5's read
data, the SRAM's output must equal the held value on every SRAM clock edge
with the gate closed. For P7, the last two taps must equal those of a
shift register of COLS taps, from the COLS-th datapath edge after a reset
on, since the turn restarts at a reset and a shift register would not. Each check has a bad input, an enable that
misses a load, which must fail.

Resets
------

``rst_n`` is asynchronous. Each domain has its own reset synchronizer,
asserted at once and released after two edges of its clock.

=============  ====================================================  ==========================================================
domain         held in reset while                                   effect
=============  ====================================================  ==========================================================
clk_ring       rst_n is low                                          configuration to its reset values, PLL EN low
clk_pix        rst_n is low or capture_reset is 1                    open frame abandoned, accumulators cleared
clk_core       rst_n is low, the PLL is unlocked or core_reset is 1  sequencer idle, counters cleared, region 0
=============  ====================================================  ==========================================================

The FIFO. Each side's reset request is synchronized into the other domain.
While either side is in reset, both sides hold the FIFO: the writer accepts
nothing and the reader takes nothing. The pointers are cleared only some
cycles after the hold has taken effect in both domains, and the hold is
released only after both domains are out of reset, so a reset of one side
never changes a pointer that the other side is using. After a hold the
capture waits for the next frame start, and that frame is a first frame.

The SRAM contents are kept through every reset. No output pin of the core
changes on a reset of the pixel or ring domain alone, except ring_out and
ring_irq for the ring.

Modes and test
--------------

The modes are ``func`` and ``shift``. While ``test_mode`` is high, ref_clk
drives clk_core, clk_pix and clk_ring through their test clock muxes, the
PLL's EN is held low, and rst_n drives the flip-flop resets without their
synchronizers. Four scan chains use ``pix_data[3:0]`` as scan inputs and
``flow_data[3:0]`` as scan outputs. Scan flip-flops are swapped in and
stitched by the flow, so the RTL has the scan ports on ``wewak_core`` with
the outputs tied low. Clock gates are ``sg13g2_slgcp_1`` with their scan
enable on ``scan_en``.

Pads and ports
--------------

==============  =====  ===  =====================================  ==============================
port            side   dir  function                               timing
==============  =====  ===  =====================================  ==============================
pix_clk         west   in   pixel clock, 38.4 MHz                  clock
pix_data[9:0]   west   in   pixel; scan_in[3:0] in test mode       valid 2 to 12 ns after pix_clk
pix_fval        west   in   frame valid                            as pix_data
pix_lval        west   in   line valid                             as pix_data
flow_clk        east   out  clk_core / 4                           forwarded clock
flow_data[7:0]  east   out  flow byte; scan_out[3:0] in test mode  15 ns output delay
flow_valid      east   out  byte valid                             as flow_data
flow_sof        east   out  first byte of a field                  as flow_data
rst_n           south  in   chip reset, active low                 asynchronous
ring_clk        south  in   ring clock, 10 MHz                     clock
ring_en         south  in   ring transfer frame                    40 ns input delay
ring_in         south  in   ring serial input                      40 ns input delay
ring_out        south  out  ring serial output                     45 ns output delay
ring_irq        south  out  interrupt, active high                 45 ns output delay
scan_en         south  in   scan shift enable                      static in func
test_mode       south  in   test mode                              static
ref_clk         north  in   PLL reference, 19.2 MHz                clock
pll_lock        north  out  raw PLL lock                           bounded by a maximum delay
==============  =====  ===  =====================================  ==============================

There are 34 signal pads, 16 core supply pads (VDD, VSS), 12 I/O supply pads
(IOVDD, IOVSS) and the PLL's analog pair on ``sg13g2_IOPadAnalog``, 64 in
all and 16 a side. Every output drives a 10 pF board load.

Floorplan
---------

The core is square and sized so that standard cells and macros fill 52% of
it. The die adds the core ring gap, the pad ring, the bond pads and the seal
ring on every side.

=====================================================  ==============
quantity                                               value
=====================================================  ==============
standard cells after synthesis, six lanes              590,928 um2
scan flip-flops swapped in (6,892 flip-flops)          +100,039 um2
clock tree, hold buffers and repair (15%)              +103,645 um2
standard cells, total estimate                         794,612 um2
twelve SRAMs (6 x 0.1507 + 6 x 0.1501 mm2)             1,804,515 um2
PLL (250 x 250 um)                                     62,500 um2
core area at 52%                                       5.12 mm2
core side, rounded up to whole rows and sites          2,268.00 um
die side: core + 2 x (55 gap + 180 pad + 70 bond pad
+ 70 seal ring)                                        3,018 um
=====================================================  ==============

Coordinates below are from the core's lower-left corner, as the plan's
2,250 um core scaled to the final outline.

==============  ==============================  ==================================================
region          place                           contents
==============  ==============================  ==================================================
PLL             x 60 to 310, y 1958 to 2208     PLL macro, pins east, 40 um keep-out on every side
lane rows       bottom y 141, top y 1118        lanes 5, 4, 3 and 0, 1, 2 from west to east
lane            about 600 x 785 um              flow SRAM (R90) west, 190 um logic band, gradient
                                                SRAM (R270) east, 20 um between lanes
west strip      x 0 to 150                      capture binning, by the sensor pads
centre channel  between the rows                sequencer, FIFO read side, clock trunk
east strip      east of the lanes               framer and flow_clk divider, by the output pads
==============  ==============================  ==================================================

The SRAMs' pin edges face the logic band of their lane. Each ring link
between lanes crosses two SRAM strips, about 430 um where Metal1 to Metal4
are blocked, on Metal5. The PLL's keep-out holds no cell, no row and no
other net's wire, and the core ring passes outside it.

The power grid has Metal1 rails, 6 um TopMetal1 straps running north and
6 um TopMetal2 straps running east at a 60 um pitch, and a 10 um core ring
on both top metals joined to the pad ring's supply rails. Each Metal1 rail
joins a TopMetal1 strap through a via stack four cuts across, which leaves
most of the vertical Metal2 and Metal4 tracks under the strap to the
router. Over each SRAM the
TopMetal1 straps drop stacked vias onto its Metal4 supply pins, and one VDD
strap lands on the periphery stripes by its pin edge. No strap crosses the
PLL or its keep-out. VDDA and VSSA leave their analog pads on Metal2 under
the core ring and run on the top metals inside the keep-out to the PLL's
east-edge pins. Signals use Metal1 to Metal5.

Pad order
---------

West and east sides are listed from south to north, south and north sides
from west to east. Each pair of pads has an I/O filler between them.

=====  ===================================================================
side   pads
=====  ===================================================================
west   pix_data[0] to pix_data[9], pix_lval, pix_fval, pix_clk, VDD, VSS,
       IOVDD
east   IOVSS, flow_sof, flow_valid, flow_data[0] to flow_data[3], VDD, VSS,
       flow_data[4] to flow_data[7], flow_clk, IOVDD, IOVSS
south  VDD, VSS, test_mode, scan_en, IOVDD, rst_n, VDD, VSS, ring_clk,
       ring_en, ring_in, IOVSS, ring_out, ring_irq, VDD, VSS
north  IOVDD, VDDA, VSSA, ref_clk, pll_lock, IOVSS, VDD, VSS, IOVDD, IOVSS,
       VDD, VSS, IOVDD, IOVSS, VDD, VSS
=====  ===================================================================

Clock structure
---------------

clk_core leaves the PLL's east edge into the core test clock mux, placed
by the PLL, and is distributed from there as one tree to the sequencer, the
framer and, through each lane's two clock gates, to the lane registers and
the SRAM clock pins. clk_pix enters from the west side and reaches the
capture accumulators through their column clock gates. clk_ring enters from
the south side. flow_clk is a register output in clk_core, sent through its
16 mA pad with the flow data, so that data and clock leave together.

Clock gating
------------

Each lane has two clock gates on clk_core. The datapath gate is open while a
pass runs. The SRAM gate clocks both SRAMs of the lane and their input and
output registers. For a single access it opens in the cycle of the request,
so that one edge loads the input registers and the next makes the access,
and after a read it passes one more edge, which loads the output register.
During a pass it stays open until the pass has drained its pipeline. After
the lane's last access to either SRAM, the SRAM clock gives at most
COLS + 9 more rising edges (17 with six lanes). The longest such run lies
between the last write of a clear pass and the first read of the gradient
pass that follows it. Outside passes, as between the capture's writes, the
SRAM clock stops.

Idle power
----------

Standard-cell power (the sequential, combinational and clock groups, without
SRAMs, PLL and pads) while a frame is captured and no pass runs is at most
15% of that during a solve, at slow_1p08V_125C like every other target.
The gates above decide it, because the lanes hold most of the flip-flops
and are clocked only during passes. The flip-flops in the scan chains of
the signed-off die (r08 and r13 have the same chains), by the clock edges
they see:

======================================  ======  ==========  ============================  ==============
unit                                    flops   clock       capturing, no pass            solving
======================================  ======  ==========  ============================  ==============
lanes                                   5,022   clk_core    stopped, but for single       every edge
                                                            capture writes
capture column sums and flags           816     clk_pix     one column of 17 at a time    the same
FIFO words                              288     clk_pix     one word on a write           the same
capture and FIFO write side, the rest   175     clk_pix     every edge                    the same
sequencer, framer, status, FIFO read    355     clk_core    every edge                    the same
side, clock and reset
ring                                    220     clk_ring    at most every edge            the same
======================================  ======  ==========  ============================  ==============

Capturing then takes about 355 x 115.2 MHz + (175 + 17) x 38.4 MHz +
220 x 10 MHz, or 50 x 10^9 flip-flop edges a second, and a solve adds
5,022 x 115.2 MHz, or 579 x 10^9, for a ratio of about 8%. The lanes' logic switches only
during a solve, so the ratio of power lies below that of edges.

The ratio hardly moves between corners. Dynamic power makes up nearly all
of both states, and it scales with the square of the supply in both (0.81
from 1.20 V to 1.08 V). Leakage is four to five times higher at 125 C than
at 25 C but stays near 0.05 mW, against some 3.5 mW while capturing, so it
raises the slow ratio by about 0.1 points.

``make idle-power`` measures the ratio on the routed netlist from the
activity of the testbench's workload. Its capturing window runs from 100 us
after the start of the workload's last frame to 50 us before that frame's
last pixel, and its solve window from 20 us to 600 us after that pixel.
In release 2.0 the solve window ends about 514 us after that pixel
instead, inside the solve that ends about 552 us after it, because a
window to 600 us would take in framer time. It ends as many clk_core
cycles (5,115) ahead of the framer as the 600 us window does at 8.68 ns. The check judges the ratio at slow_1p08V_125C and prints it at
typ_1p20V_25C beside it, both with the flow's one SPEF at nominal RC. On
the signed-off die it measured 6.3% at both corners (3.487 mW against
55.350 mW at slow, run r13).

In release 3.0 a four-lane solve ends about 997 us and its framer about
1,146 us after the frame's last pixel, well into the next frame's capture,
since the sensor leaves only about 450 us of vertical blanking. A window
opened 100 us after the frame's start would then hold about 413 us of the
previous solve and 180 us of its framer. The capturing window therefore
opens 100 us after the last flow byte ahead of the measured frame, and no
earlier than 100 us after that frame's start, and closes as at six lanes.
The check reads the passes, the framer and the flow bytes from the RTL
run and fails if a pass or the framer runs inside the capturing window,
or the framer inside the solve window (``make lane4-idle-power``). The
lanes hold a smaller share of the flip-flops, so the ratio rises to an
estimated 9.5%.

Scan
----

Every flip-flop but the PLL's EN and DIV register is swapped for its scan
twin after the floorplan and stitched into four chains after global
placement. The chains are balanced within one flip-flop and visit the
domains in the order clk_pix, clk_ring, clk_core, with a lockup latch
(sg13g2_dllrq_1) at each change of domain. No chain ends on a
synchronizer's first stage. The PLL's control register stays out of the
chains so that DIV keeps its value during scan shift.
