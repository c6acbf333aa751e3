Wewak-OFP interface
===================

Wewak-OFP takes the frames of a 384x288 global-shutter sensor on its west
pads and sends the optical-flow field of each solved frame on its east pads.
A serial register ring on the south pads carries the configuration in and the
status out, and the north pads carry the PLL reference and the raw lock flag.
The values of the flow field follow the arithmetic of the Wewak-OFP
specification (sections Number formats, Gradient pass and Solve), which the
reference model implements. Figures are for six lanes, where a lane row
``COLS`` is 8 points, unless four lanes (``COLS`` = 12) are named.

This document describes release 1.3. Release 1.1 is release 1.0 with ECO 1,
which adds the ``dropped`` count to the status. Release 1.2 adds spare cells
to release 1.1 and changes no function, and release 1.3 is release 1.2 with
ECO 2, which adds the ``lock_lost`` flag to the status (see `Status`_).
Neither ECO changes anything else: no port, configuration bit, interrupt or
timing. Release 2.0 is a speed grade of release 1.3 at 134.4 MHz, and what
it changes at the pins is described under `Release 2.0`_. Release 3.0
solves in four lanes, with the same pins, and its figures are under
`Release 3.0`_.

Ports
-----

Inputs are sampled and outputs launched on the rising edge of their clock.
Timings are at the pins and refer to the rising edge of the clock at its own
pin. Every output drives a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 36 30

   * - port
     - dir
     - clock
     - timing at the pins
     - in reset
   * - ``pix_clk``
     - in
     -
     - 38.4 MHz at most
     -
   * - ``pix_data[9:0]``
     - in
     - pix_clk
     - changes 2 to 12 ns after a rising edge and is sampled at the next
     - ignored while clk_pix is in reset
   * - ``pix_fval``
     - in
     - pix_clk
     - as pix_data
     - ignored while clk_pix is in reset
   * - ``pix_lval``
     - in
     - pix_clk
     - as pix_data
     - ignored while clk_pix is in reset
   * - ``flow_clk``
     - out
     - clk_core / 4
     - 28.8 MHz at DIV 6, 50% duty cycle
     - low while clk_core is in reset
   * - ``flow_data[7:0]``
     - out
     - flow_clk
     - changes one clk_core period after a rising edge of flow_clk, valid
       15 ns before the next rising edge and held past it
     - 0 while clk_core is in reset
   * - ``flow_valid``
     - out
     - flow_clk
     - as flow_data
     - 0 while clk_core is in reset
   * - ``flow_sof``
     - out
     - flow_clk
     - as flow_data
     - 0 while clk_core is in reset
   * - ``rst_n``
     - in
     - none
     - asynchronous, active low
     -
   * - ``ring_clk``
     - in
     -
     - 10 MHz at most, running at all times
     -
   * - ``ring_en``
     - in
     - ring_clk
     - changes 0 to 40 ns after a rising edge and is sampled at the next
     - ignored while clk_ring is in reset
   * - ``ring_in``
     - in
     - ring_clk
     - as ring_en
     - ignored while clk_ring is in reset
   * - ``ring_out``
     - out
     - ring_clk
     - valid 45 ns before the rising edge after the one that launched it, and
       held past that edge
     - 0
   * - ``ring_irq``
     - out
     - ring_clk
     - as ring_out
     - 0
   * - ``scan_en``
     - in
     - none
     - low whenever test_mode is low
     -
   * - ``test_mode``
     - in
     - none
     - static, changed only while rst_n is low
     -
   * - ``ref_clk``
     - in
     -
     - 19.2 MHz
     -
   * - ``pll_lock``
     - out
     - none
     - the PLL's LOCK output, through a path with a maximum delay
     - low while the PLL's EN is low

All reset values hold from the moment the reset is asserted, because the
resets are applied asynchronously.

Clocks and reset
----------------

The core clock is the PLL output, ``ref_clk`` times the divider DIV, and
is 115.2 MHz at DIV 6. Frame timing and the FIFO capacity are specified at
DIV 6. With a smaller divider the solve takes longer in proportion and the
FIFO can overflow, which makes frames incomplete. ``ring_clk`` must run
whenever the chip is powered, not only during transfers, because it also
clocks the PLL start, the copy of the frame settings and the status.
pix_clk may stop while pix_fval is low and restart at any time. The
functional clocks are asynchronous to each other.

``rst_n`` can be asserted at any time for any length that meets the
flip-flops' reset pulse width. Each clock domain has a reset synchronizer
that asserts its reset at once and releases it on the second rising edge of
its clock after the last cause has gone. When the cause goes at least a
setup time before a clock edge, that edge is the first of the two, and the
domain acts from the third edge on. Otherwise the release can come one edge
later. A domain whose clock is stopped stays in reset.

.. list-table:: Start after rst_n
   :header-rows: 1
   :widths: 40 60

   * - event
     - result
   * - rst_n low
     - all domains in reset, the PLL's EN low, outputs at their reset values
   * - third ring_clk edge after rst_n rises
     - the ring acts, and the edge is a load edge if ring_en is high
   * - fourth ring_clk edge
     - DIV is loaded with 6
   * - fifth ring_clk edge
     - EN rises
   * - PLL lock time after EN rises
     - pll_lock rises, and clk_core leaves reset on its second edge after that
   * - second pix_clk edge after rst_n rises
     - clk_pix leaves reset and asks for its first settings copy
   * - first frame start after the FIFO hold has ended and the settings copy
       has arrived (see `Crossing latencies`_)
     - taken as a first frame, with no field sent
   * - the complete frame after it
     - solved and sent

The ring's configuration has reset values that need no transfer, so a chip
that only leaves reset sends a field for each frame from its second
captured frame on.

Sensor input
------------

A frame lies between a rise of ``pix_fval`` and its next fall, as sampled on
``pix_clk``. A line is a run of consecutive edges at which pix_fval and
``pix_lval`` are both high, and it ends at the first edge at which either is
low. A line that runs when pix_fval falls ends at that edge, within the frame.
Each edge of a line takes one pixel from ``pix_data``. Lines are counted y
from 0 within the frame and pixels x from 0 within the line, so the image
arrives top line first and left pixel first. Between lines pix_lval must be
low for at least one edge, and between frames pix_fval likewise.

Pixel (x, y) adds to the 16-bit sum of binned point (y / 8, x / 8). Pixels
with x of 384 or more are ignored, and so are lines with y of ``ROWS * 8`` or
more, where ROWS is the frame's rows setting. When line 8r+7 ends, the binned
pixels of row r (bits 15:8 of the 48 sums) go to the core in column order and
the sums are cleared.

A line shorter than 384 pixels is accepted. A binned row whose last line ends
at most 48 edges after the line that completed the previous binned row of the
frame is not sent, and the frame is incomplete. With one edge of line
blanking, lines therefore need at least 6 pixels. The columns that a short
line does not reach get nothing from it, so their binned pixels come out
smaller. A frame is complete when ``ROWS * 8`` lines ended within it and no
FIFO entry of the frame was lost. A frame with fewer lines is incomplete, and
the lines of a partial binned row at its end are not sent. Lines after the
last binned row have no effect.

The capture takes a frame when, at the edge that sees pix_fval rise, clk_pix
is out of reset, it holds a settings copy requested after its last reset, the
copy's capture_en is 1, and the FIFO is not held. Nothing of any other frame
reaches the core, so such a frame is neither dropped nor counted. A frame that
is already open when clk_pix leaves reset, or when a FIFO hold ends, is not
taken, and neither is a frame that the capture gives up.

The start entry of a frame waits in the capture while the last binned row of
the frame taken before it is sent (48 pix_clk cycles), and until the end entry
of that frame has followed the row. A frame that ends while its start entry
still waits is given up by the capture. A frame taken after one that sent no
binned row is never given up while the FIFO has room. A frame given up sends
no binned row and counts nowhere, and the next frame taken is a first frame,
as after any incomplete frame. While the FIFO has room, a frame is given up
exactly when the edge that sees its pix_fval fall comes at most 49 edges after
the edge at which the line that completed the last binned row of the frame
taken before it ended. A frame can therefore be given up only when the edge
that sees its pix_fval rise comes at most 48 edges after the edge that sees
the previous frame's pix_fval fall. At DIV 6 the FIFO fills only while a clear
or gradient pass keeps the core from taking points and frame ends, and a start
entry behind them then waits until the FIFO has room again. The FIFO holds
eight entries.

Frame outcomes
--------------

The capture's frame end reaches the sequencer within 200 clk_core cycles after
the edge that sees pix_fval fall, or, if that is later, within 52 pix_clk
cycles and 20 clk_core cycles after the edge at which the line that completed
the frame's last binned row ended. It waits longer only while the previous
frame's clear pass or gradient pass runs, and is taken when that pass ends.
Each frame that the capture takes then has one of these outcomes, unless a
reset cuts it short (see `Resets of one domain`_):

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - outcome
     - condition
     - effect
   * - dropped, overrun
     - its frame end reaches the sequencer while a solve or framer runs,
       whether the frame is complete or not
     - no field, overruns counts up, the next frame is a first frame
   * - dropped
     - incomplete, and no solve or framer runs
     - no field, dropped counts up, the next frame is a first frame
   * - first frame
     - complete, no solve or framer runs, and a first-frame cause holds
     - clear pass and gradient pass, no solve, no field, no count
   * - done
     - complete, no solve or framer runs, and no first-frame cause holds
     - gradient pass, then the solve if solve_en is 1, then the field if
       output_en is also 1, and frames_done counts up when the last of these
       ends

A frame counts in at most one of frames_done, overruns and dropped. An
incomplete frame whose end reaches the sequencer while a solve or framer runs
counts once, as an overrun. A frame that is not taken (one given up by the
capture among them), a frame that a reset cuts short, and a first frame count
nowhere. In release 1.0 a frame dropped without an overrun counts nowhere.

A frame is a first frame when any of these holds:

* It is the first frame taken after a core reset or after a capture reset,
  whether or not a frame was open when that reset came.
* Its capture_en was 0 at the start of the frame before it.
* Its ROWS differs from that of the last frame that reached its gradient pass.
* The frame before it was dropped or incomplete.

A dropped frame reaches no gradient pass, and its settings are forgotten. A
frame uses the settings of its own copy through all its steps, whatever is
committed meanwhile.

At DIV 6, with 36 rows and 256 iterations, the steps after a frame's last
pixel take:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - clk_core cycles
     - time
   * - last binned row into the lane SRAMs
     - under 200
     - under 2 us
   * - clear pass (first frames only) and gradient pass
     - under 700
     - under 7 us
   * - solve, ``iterations * ROWS * COLS``
     - 73,728
     - 640 us
   * - field, ``ROWS * 144`` bytes of four clk_core cycles
     - 20,736
     - 180 us

The last byte of a field leaves within 1.25 ms of its frame's last pixel. A
frame avoids an overrun when its pix_fval falls after the previous frame's
last step has ended, which at these settings is about 830 us after the
previous frame's last pixel.

Flow output
-----------

The framer sends the u and v of all points of a solved frame whose
output_en is 1, in raster order (row 0 first and column 0 first within a
row), three bytes a point:

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - byte
     - ``flow_data[7:0]``
   * - 0
     - ``u[11:4]``
   * - 1
     - ``{u[3:0], v[11:8]}``
   * - 2
     - ``v[7:0]``

u and v are 12-bit signed numbers with 6 fraction bits, in binned points a
frame. A field of ROWS rows has ``ROWS * 48 * 3`` bytes (5,184 at 36 rows,
432 at 3 rows), sent one a flow_clk period without a gap. ``flow_valid`` is
high for each byte of the field and low between fields, and ``flow_sof`` is
high with byte 0 of point (0, 0) only. The receiver samples the three outputs
on the rising edge of ``flow_clk`` and ignores flow_data while flow_valid is
low.

flow_clk runs whenever clk_core is out of reset, fields or not. Its first
rising edge comes within four clk_core cycles after clk_core leaves reset.
Because the reset of clk_core is asynchronous, a reset that comes while
flow_clk is high shortens that high phase, and it ends a field in progress at
once.

Register ring
-------------

The ring is a 96-bit shift register in clk_ring. A transfer is framed by
``ring_en`` and uses these rising edges of ``ring_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - edge
     - ring_en
     - action
   * - load
     - high, after an edge with ring_en low or the ring's reset
     - bits 47:0 take the committed configuration and bits 95:48 the status,
       ring_in is ignored, ring_out shows bit 0
   * - shift k (k = 1 to 96)
     - high
     - bit 95 takes ring_in, every other bit takes the one above it, and
       ring_out shows the new bit 0 (bit k of the loaded image for k below 96)
   * - commit
     - first low after a transfer
     - the configuration takes bits 47:0, each field clamped into its
       range, and ring_out keeps its value
   * - idle
     - low
     - nothing, ring_out keeps its value

Both directions are LSB first. The host drives bit k of its image for shift
edge k+1 and reads bit k of the loaded image at the same edge, so one transfer
of 98 edges (load, 96 shifts, commit) reads the status and writes the
configuration. A transfer with another number of shifts commits whatever the
ring then holds, for example the unchanged configuration after no shifts.
A transfer of 96 shifts commits what was shifted in, so the host keeps a
copy of the configuration it last wrote and shifts that in when it only wants
to read. Bits 95:48 of the shifted image are ignored.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 13 23 30

   * - bits
     - field
     - reset
     - range
     - clamping
     - takes effect
   * - 8:0
     - iterations
     - 256
     - 1 to 256
     - 0 to 1, above 256 to 256
     - next settings copy
   * - 14:9
     - rows
     - 36
     - 3 to 36
     - below 3 to 3, above 36 to 36
     - next settings copy
   * - 29:15
     - alpha2
     - 64
     - 1 to 32767
     - 0 to 1
     - next settings copy
   * - 30
     - capture_en
     - 1
     -
     -
     - next settings copy
   * - 31
     - solve_en
     - 1
     -
     -
     - next settings copy
   * - 32
     - output_en
     - 1
     -
     -
     - next settings copy
   * - 33
     - core_reset
     - 0
     -
     -
     - asserts the reset of clk_core at the commit edge
   * - 34
     - capture_reset
     - 0
     -
     -
     - asserts the reset of clk_pix at the commit edge
   * - 35
     - irq_done_en
     - 0
     -
     -
     - ring_irq from the commit edge
   * - 36
     - irq_overrun_en
     - 0
     -
     -
     - ring_irq from the commit edge
   * - 37
     - pll_en
     - 1
     -
     -
     - PLL sequence from the edge after the commit
   * - 43:38
     - pll_div
     - 6
     - 1 to 6
     - 0 to 1, above 6 to 6
     - PLL sequence from the edge after the commit
   * - 47:44
     - reserved
     - 0
     -
     - committed as 0
     -

The reset image of bits 47:0 is ``0x01A1_C020_4900``. A load after a commit
shows the clamped values, so a commit of rows = 1 reads back as 3. The
frame settings are iterations, rows, alpha2 and the three enables. Releasing
core_reset or capture_reset lets the domain leave reset two edges of its own
clock later.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 15 76

   * - bits
     - field
     - value at the load edge
   * - 48
     - pll_lock
     - the PLL's LOCK through a two-flop synchronizer in clk_ring
   * - 56:49
     - frames_done
     - frames done since the last core reset, modulo 256 (see `Frame
       outcomes`_)
   * - 64:57
     - overruns
     - overruns since the last core reset, modulo 256
   * - 81:65
     - solve_cycles
     - cycles from the first point issue of the last solve that ended to its
       last, inclusive, which is ``iterations * ROWS * COLS`` (73,728 at 36
       rows and 256 iterations), or 0 if no solve has ended since the last
       core reset
   * - 89:82
     - dropped
     - frames with the outcome dropped without an overrun since the last core
       reset, modulo 256 (see `Frame outcomes`_)
   * - 90
     - lock_lost
     - 1 if the synchronized lock (bit 48) was 0 at any ring_clk edge after
       the previous load edge up to and including this one, or if this is
       the first load after rst_n (see `Lock loss`_)
   * - 95:91
     - reserved
     - 0

Release 1.0 has no dropped field and reads bits 89:82 as 0 (reserved).
Releases 1.0 to 1.2 have no lock_lost flag and read bit 90 as 0 (reserved).

All status fields but lock_lost read 0 after rst_n. The core fields
(frames_done, overruns, dropped and solve_cycles) come from a snapshot that
the core takes at one clk_core edge on the ring's request, so they always
agree with each other. The ring asks for a new snapshot as soon as the
previous one has arrived. A solve that runs during a load is therefore not
seen in solve_cycles until it has ended.

While clk_core is in reset the ring asks for no snapshot, and the core
fields read either the last snapshot from before the reset or 0. The ring
resumes when it sees the end of the core's reset through a synchronizer,
and the first snapshot after that shows the cleared counts.

Lock loss
~~~~~~~~~

``lock_lost`` is a sticky flag in clk_ring that a load clears. It reports
every ring_clk edge at which the synchronized lock, the value that the edge
would load into bit 48, was 0. With L the edge of a load and L0 the edge of
the load before it, the load reads lock_lost as 1 exactly when the
synchronized lock was 0 at one or more edges e with L0 < e <= L. Each load
therefore covers the edges after the previous load edge up to and including
its own edge, and an edge with the lock low shows as 1 in the first load at
or after it and in no other load. The edges between transfers count as well
as those of a transfer, because the flag is clocked by clk_ring whether
ring_en is high or not. A load whose bit 48 reads 0 always reads lock_lost
as 1.

The synchronized lock at edge e is the PLL's LOCK as sampled at edge e-2 by
the synchronizer's first flip-flop. An edge samples 0 when LOCK is low from
the setup time before it to the hold time after it, and either value when
LOCK changes within that time. A LOCK low that spans no ring_clk edge is
therefore not seen, and one that lasts longer than one ring_clk period plus
the setup and hold time is always seen. Such a LOCK low is reported by the
first load that comes 3 ring_clk periods or more after LOCK falls, unless an
earlier load has reported it. Any other LOCK low is reported only if an edge
samples it as 0.

The first load after rst_n reads lock_lost as 1 whatever the lock, since it
has no previous load. The synchronizer also starts from 0, and rst_n lowers
the PLL's EN, so the lock is low at the first edges anyway.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - lock_lost
   * - pll_en committed 0 at edge c
     - EN falls at c+1 and LOCK with it, so the synchronized lock is 0 from
       edge c+4 on. A load at c+2 or c+3 does not yet see the loss, and
       every load from c+4 on reads 1 while pll_en is 0.
   * - pll_en committed 1, or the lock returns after another loss
     - pll_lock reads 1 from the third edge after LOCK rises. The first load
       after that reads 1 if its window holds an edge with the lock low,
       which it does whenever the load before it came during the loss. The
       next load reads 0 if the lock stayed high.
   * - core reset or capture reset, by the ring or by a loss of lock
     - none, because neither resets clk_ring. A loss before or during such
       a reset is kept until a load.
   * - rst_n
     - the first load after it reads 1 whatever the lock
   * - test mode
     - EN is held low, so the lock is lost, and the flag's flip-flop is part
       of the scan chains. After test mode the chip starts with rst_n as
       from power-up, and the first load reads 1.

Interrupt
~~~~~~~~~

``ring_irq`` is a clk_ring register that is high while irq_done_en is 1 and a
frame was done since the last load, or while irq_overrun_en is 1 and an
overrun was counted since the last load. The two pending conditions are kept
whatever the enables, so committing an enable while a condition is pending
raises ring_irq at the commit edge. A load clears both conditions, and
ring_irq falls at the load edge unless a condition arrives at that edge.
A snapshot that arrives at the load edge itself is not in the loaded status,
and the change it brings stays pending. A core reset sets no condition and
clears none. A count of dropped sets no condition. Clearing an enable lowers
ring_irq at the commit edge but keeps the condition pending.

Frame settings
~~~~~~~~~~~~~~

The pixel domain asks for a copy of the frame settings when it leaves reset
and at every edge that sees pix_fval fall, whether it took the frame or not,
and at no other time.
The ring copies the six committed fields at one clk_ring edge, so a copy never
mixes two commits. A frame uses the copy held by the pixel domain when it
starts, and that copy goes with the frame through the FIFO and all later
steps. A commit therefore applies from the first frame that starts after the
copy following the commit has arrived. If a frame starts before the copy
asked for at the previous frame's end has arrived, it uses the older copy.

While clk_pix is in reset the ring keeps its side of the settings handshake
cleared, so the copy asked for after the reset is always answered.

PLL control
~~~~~~~~~~~

The PLL's EN and DIV pins come from a register in clk_ring. EN resets to 0 at
once with rst_n, and DIV is not reset, so it holds its old value through a
warm reset and no defined value after power-up until its first load. With
commit edge c, the register moves on these edges:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - EN and DIV
   * - ring leaves reset, first edge the ring acts on is r
     - DIV loaded at r+1, EN high at r+2
   * - pll_div committed unequal to DIV while EN is high
     - EN low at c+1, DIV loaded at c+2, EN high at c+3
   * - pll_en committed 0
     - EN low at c+1
   * - pll_en committed 1 while EN is low
     - DIV loaded at c+1 and EN high at c+2, or EN high at c+1 if DIV
       already holds the committed pll_div
   * - pll_div committed equal to DIV, or clamped to it
     - no change
   * - test_mode high
     - EN low at once, DIV unchanged

DIV therefore never changes while EN is high, and it is stable for at least
one ring_clk period before EN rises. The PLL drops LOCK when EN falls, so
a divider change or a pll_en of 0 puts clk_core into reset until the
PLL has locked again (see `Resets of one domain`_).

Crossing latencies
------------------

These bounds count periods of the clock named and hold at any pix_clk and
ring_clk up to their maximum, with clk_core at DIV 6 (DIV 7 in release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - path
     - bound
   * - request for a settings copy to the ring's copy edge
     - 4 ring_clk periods
   * - ring's copy edge to the copy held in clk_pix
     - 4 pix_clk periods
   * - age of the core snapshot at a load edge
     - 8 ring_clk periods
   * - frame done or overrun to ring_irq, with its enable set
     - 10 ring_clk periods
   * - end of a core reset to the first load that shows the cleared counts
     - 10 ring_clk periods
   * - both domains out of reset to the end of the FIFO hold
     - 8 pix_clk periods and 8 clk_core periods
   * - PLL LOCK to pll_lock in the status
     - 3 ring_clk periods
   * - fall of PLL LOCK to lock_lost in a load, for a LOCK low that lasts
       longer than one ring_clk period plus the synchronizer's setup and
       hold time
     - 3 ring_clk periods

Resets of one domain
--------------------

A reset of one domain changes no output pin of another domain. The SRAM
contents and the committed configuration are kept through all resets except
rst_n, which resets the configuration.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - domain
     - causes
     - effect
     - at the pins
   * - clk_pix
     - capture_reset = 1, rst_n
     - the open frame is abandoned and does not reach the sequencer, the sums
       are cleared, the FIFO is held, the entries still pending when the hold
       reaches the core are discarded, and the next frame taken is a first
       frame
     - none, because a solve or field already running goes on to its end,
       and sensor inputs are ignored
   * - clk_core
     - core_reset = 1, LOCK low, rst_n
     - the solve, framer and sequencer stop, frames_done, overruns, dropped
       and solve_cycles are cleared, the capture region goes to 0, the FIFO is
       held, the capture abandons its open frame, and the status handshake
       stops
     - flow_clk low, flow_valid, flow_sof and flow_data 0 at once, cutting a
       field short, and pll_lock as the PLL drives it
   * - clk_ring
     - rst_n only
     - the configuration goes to its reset values, a transfer is abandoned
       without a commit, the PLL's EN falls, pending interrupt conditions
       and the status are cleared, and the first load reads lock_lost as 1
     - ring_out and ring_irq 0

The FIFO hold works in both directions. While either side is in reset,
neither side moves an entry, the pointers are cleared after the hold has
reached both sides, and the hold ends only after both sides are out of reset.
The capture then waits for the next frame start.

Test mode
---------

While ``test_mode`` is high, ``ref_clk`` clocks clk_core, clk_pix and clk_ring
through their test clock muxes, the PLL's EN is held low, and rst_n resets the
flip-flops directly without their synchronizers. ``scan_en`` high shifts the
four scan chains, which run from ``pix_data[i]`` to ``flow_data[i]`` for i
from 0 to 3. Shift runs at 19.2 MHz, and each scan input and output has 40%
of the scan period for its input or output delay. pix_clk and ring_clk are
unused in test mode. The other outputs show their flip-flops.

The chains exist only in the netlist after the layout flow has stitched
them. In RTL simulation the scan outputs of the core are tied low, so
flow_data[3:0] carry no scan data there. Capture cycles (test_mode high and
scan_en low) are timed as the Wewak-OFP integration notes describe (section
Test mode). After test mode the chip starts as from power-up, with rst_n
low while test_mode falls.

Requests that meet
------------------

The outcome of each case in which two requests meet on one address, one
resource or one clock edge is listed below. Where the order is free, both
outcomes are allowed and the testbench must accept either.

.. list-table:: Ring, configuration and frame settings
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - commit during a frame's capture
     - the frame keeps its settings, and the commit applies from the frame
       that starts after the copy asked for at this frame's end
   * - commit during a solve or a field
     - the frame being solved or sent keeps its settings
   * - two commits within one frame
     - the copy at the frame's end holds the later commit, and the earlier
       one is used by no frame
   * - commit close to a frame end
     - a commit before the edge that sees pix_fval fall is in the next copy,
       one more than 4 ring_clk periods after it is not, and in between the
       order is free
   * - frame start before the copy asked for at the previous frame's end
     - the frame uses the older copy
   * - change of rows
     - the frame being solved keeps its rows, the first frame with the new
       rows is a first frame with no field, and the frame after it gives a
       field of the new size
   * - capture_en turned off, then on
     - frames that start with the copy's capture_en at 0 are not taken, the
       first frame taken afterwards is a first frame, and the one after it is
       solved
   * - ring transfer while clk_core is in reset
     - accepted, commits take effect (core_reset = 0 releases the core), and
       the status reads as under `Status`_
   * - ring transfer while clk_pix is in reset
     - accepted, and the pixel domain gets a fresh copy when it leaves reset
   * - rst_n during a transfer
     - the transfer is abandoned without a commit, and after the reset a new
       transfer starts with a load
   * - ring_en high at the first edge after the ring's reset
     - that edge is a load edge
   * - synchronized lock 0 at a load edge
     - the load reads pll_lock 0 and lock_lost 1, and the edge is not in the
       window of the next load
   * - synchronized lock 0 at one edge between loads
     - the next load reads lock_lost 1 and the one after it 0, if the lock
       stayed high
   * - core reset or capture reset during a loss of lock
     - lock_lost is kept, since clk_ring is not reset
   * - load at the edge at which a new status snapshot arrives
     - the load takes the older snapshot, and a done or overrun that the new
       one brings stays pending
   * - interrupt enable committed while its condition is pending
     - ring_irq rises at the commit edge

.. list-table:: Sequencer and frames
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - frame ends while the previous solve or framer runs
     - the frame is dropped and counts an overrun, the running solve and
       field finish, and the next frame is a first frame
   * - the previous frame's last step ends within the bound under
       `Frame outcomes`_ in which the frame's end reaches the sequencer
     - the order is free, so the frame is either dropped with an overrun or
       handled as if the step had ended first
   * - first frame ends while the previous solve or framer runs
     - dropped with an overrun, so a clear pass never meets a solve or a
       field
   * - frame ends while the previous clear pass or gradient pass runs
     - its end waits until the pass is over, then it is dropped with an
       overrun if the previous frame goes on to a solve, and handled
       normally otherwise
   * - binned rows arrive during a gradient pass
     - they wait in the FIFO, and if it fills the frame becomes incomplete
   * - incomplete frame ends while a solve or framer runs
     - dropped with an overrun, and not counted in dropped
   * - frame ends while its start entry waits behind the last binned row or
       the end entry of the frame taken before it
     - given up by the capture, counted nowhere, and the next frame taken is
       a first frame (see `Sensor input`_)
   * - read of solve_cycles during a solve
     - the count of the last solve that ended

.. list-table:: Resets against traffic
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - capture reset during a frame's capture
     - the frame is abandoned, counts nothing, and the next frame taken is a
       first frame
   * - capture reset with FIFO entries pending
     - entries that the core takes before the hold reaches it are used, and
       the rest are discarded, so a frame whose end was pending is either
       handled or lost without a count, and the next frame taken is a first
       frame either way
   * - capture reset between frames
     - the next frame taken is a first frame
   * - capture reset during a solve or field
     - the solve and field go on to their end
   * - core reset during a solve or field
     - both stop at once, the field is cut short at the pins, and the frame
       is not done
   * - core reset during a frame's capture, or with FIFO entries pending
     - the frame and the pending entries are discarded, and the next frame
       taken is a first frame
   * - core reset between frames
     - the next frame taken is a first frame, with the counts at 0 and the
       capture region at 0
   * - frame starts while the FIFO hold is ending
     - a frame that starts within the bound of the hold's end may or may not
       be taken, and a later one is taken
   * - frame start at the first pix_clk edge after clk_pix leaves reset
     - not taken, because the settings copy and the end of the FIFO hold come
       later
   * - first clk_core edges after a core reset
     - no field, and flow_clk starts within four cycles
   * - core reset while a status snapshot is on its way
     - the snapshot is used or lost, and the core fields read the values from
       before the reset or 0 until the first snapshot after the reset

.. list-table:: PLL
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - pll_div commit while the PLL runs
     - EN falls, DIV is loaded, EN rises (see `PLL control`_), and clk_core
       is in reset from the fall of LOCK until the PLL has locked again
   * - pll_en commit of 0
     - EN falls and clk_core stays in reset until pll_en is 1 again and the
       PLL has locked
   * - rst_n while the PLL runs at another divider
     - EN falls at once, DIV keeps its value through the reset, DIV takes 6
       at the second edge the ring acts on, and EN rises one edge later
   * - test_mode high while the PLL runs
     - EN falls at once and DIV is kept

.. list-table:: SRAM ports
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - flow SRAM, port B write of a point against the next iteration's port
       A read of the same address
     - with ROWS of 3 or more the write comes first, 6 cycles ahead at
       three rows, and with 2 rows the read would come 2 cycles before the
       write and take the old value, so rows is clamped to at least 3
   * - flow SRAM in the gradient pass
     - a point's previous pixel is read before its current pixel is written,
       and the masked writes of the pixel and of u and v touch different bits
   * - gradient SRAM, capture writes against record reads
     - the capture writes the region that the solve does not read. During a
       solve the record pair read takes the cycles in which the issued point
       is even and capture writes take the others, and during a gradient
       pass capture writes wait in the FIFO. The solve never stalls.
   * - gradient SRAM region after a dropped frame
     - unchanged, so the next frame overwrites the dropped one

Release 2.0
-----------

Release 2.0 runs clk_core at ``ref_clk`` times DIV 7, which is 134.4 MHz
(7.44 ns), so ``flow_clk`` runs at 33.6 MHz (29.76 ns) with a 50% duty cycle.
Its logic differs from release 1.3 only in the top of the pll_div range.
Every port, configuration bit, status field and interrupt, and every timing
given in clk_core cycles or at the pins, is that of release 1.3.

pll_div keeps its reset value of 6, so after rst_n the chip starts at
115.2 MHz as release 1.3 does. Once pll_lock has risen, the host commits
pll_div = 7 through the ring. The PLL then locks again at the new divider,
and clk_core stays in reset until it has (see `PLL control`_). DIV takes 6
again at every rst_n, so the host writes 7 again after each chip reset.

.. list-table:: pll_div by release
   :header-rows: 1
   :widths: 16 14 26 24 20

   * - release
     - range
     - clamping
     - clk_core in operation
     - flow_clk
   * - 1.0 to 1.3
     - 1 to 6
     - 0 to 1, above 6 to 6
     - 115.2 MHz at DIV 6
     - 28.8 MHz
   * - 2.0
     - 1 to 7
     - 0 to 1, above 7 to 7
     - 134.4 MHz at DIV 7
     - 33.6 MHz

A chip of release 1.x commits a write of 7 as 6, so the pll_div that the next
load reads back tells the host which release it drives.

At DIV 7, with 36 rows and 256 iterations, the solve of 73,728 cycles takes
549 us and the field of 20,736 cycles takes 154 us. The last byte of a field
then leaves about 707 us after its frame's last pixel, and a frame whose
pix_fval falls later than that avoids an overrun. The core takes FIFO entries
faster than at DIV 6, so the FIFO capacity given for DIV 6 holds at DIV 7 as
well.

Release 3.0
-----------

Release 3.0 solves in four lanes instead of six, and lane k holds the
columns 4j + k. It runs clk_core at 115.2 MHz (DIV 6) with the pll_div range
of release 1.3. Its ports, configuration bits, status fields, interrupts and
field bytes are those of release 1.3, and so is every timing at the pins
except the steps of a frame below. A lane row has ``COLS`` = 12 points.

.. list-table:: Lane sizes
   :header-rows: 1
   :widths: 52 24 24

   * - size
     - six lanes
     - four lanes
   * - points of a lane in one row (COLS)
     - 8
     - 12
   * - points of a lane at 36 rows
     - 288
     - 432
   * - flow SRAM addresses in use
     - 0 to 287
     - 0 to 431
   * - gradient SRAM addresses in use, in each region
     - 0 to 143
     - 0 to 215

At DIV 6, with 36 rows and 256 iterations, the steps after a frame's last
pixel take:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - clk_core cycles
     - time
   * - last binned row into the lane SRAMs
     - under 200
     - under 2 us
   * - clear pass (first frames only) and gradient pass, each
       ``ROWS * COLS + COLS + 11``
     - 455 each
     - 4 us each
   * - solve, ``iterations * ROWS * COLS``
     - 110,592
     - 960 us
   * - field, ``ROWS * 144`` bytes of four clk_core cycles
     - 20,736
     - 180 us

The workload run of the four-lane bench (sign-off level wewak-4lane, bench
check, run r25) reads solve_cycles 110,592 after such a frame, which the field's 17
bits hold. It sends frames at the sensor's 300 frames/s with one pix_clk
edge of line blanking, which leaves 446 us of vertical blanking, and it
measures 1,145,470 ns from a frame's last pixel to the last byte of its
field, within the 1.25 ms limit. A frame avoids an overrun when its pix_fval
falls after the field of the frame before has ended, which at these settings
is about 1,146 us after that frame's last pixel. At 300 frames/s the solve
and field of a frame therefore overlap the capture of the next frame and end
long before its last pixel.

The two passes of a first frame take 910 cycles (7.9 us) against under 700
at six lanes, and the points that the capture sends meanwhile wait in the
FIFO as described under `Sensor input`_. With lines of 384 pixels the first
binned row of the next frame ends about 80 us after that frame starts, well
after the passes.

The ring's lower bound of three rows holds at four lanes. Port B of the flow
SRAM writes a point's new u and v ``COLS + 10`` cycles after port A read the
point, and port A reads it again for the next iteration N cycles after that
read, where ``N = ROWS * COLS``. With four lanes the write therefore comes
``N - COLS - 10`` cycles before that read, which is 14 cycles at three rows
and 2 cycles at two. The pll run of the four-lane bench solves 16 iterations
at three rows, and its field matches the reference model.
