Wewak-OFP integration notes
===========================

Wewak-OFP is a full die in IHP SG13G2 for a 64-pad QFN, with 16 pads on each
side around a square core of about 2.25 mm and a die of about 3.0 mm. The
design top is ``wewak_chip``, which holds the pad ring and the core
``wewak_core``. The twelve SRAMs and the analog team's PLL are macros of the
one sign-off level ``wewak``. The behaviour at the pins is given in the
Wewak-OFP interface document, and the derivations in the Wewak-OFP
specification.

These notes describe release 1.3. Release 1.0 (commit 04a0f12) is the
base die. Release 1.1 (commit 30f2ae5) adds ECO 1, the count of dropped
frames in status bits 89:82. Release 1.2 adds spare cells and changes no
function, and release 1.3 adds ECO 2, lock_lost in status bit 90, made
from those spares by metal and via masks alone. Each of these releases
keeps every pad, pin, macro and cell of the one before in its place, so at
the pins they differ only in those status bits, which the earlier releases
read as 0. Figures that follow from the layout, such as scan chain
lengths, slack and IR drop, are those of the signed-off die of release 1.3
in run r18, with those of earlier releases where they differ. Each names
the run record that holds it.

Release 2.0 is a second speed grade, with the function of release 1.3 and
clk_core at 134.4 MHz, and release 1.3 stays the 115.2 MHz grade. Release
2.0 is a layout of its own on the pads, outline, pad ring, PLL and
keep-out, memories and lane floorplan of release 1.0. To the board it
differs from 1.3 only in its clock rates and in the range of pll_div,
which reaches 7. Where the board or the PLL must give something else for
2.0, these notes say so beside 1.3. Its layout figures come from its own
sign-off and are not given here.

Release 3.0 is a derivative with the function and clocks of release 1.3
on four lanes and eight SRAMs instead of six and twelve, on a smaller die
of its own. It keeps the 64 pads with their sides, order and cells, and
the timing at the pins of release 1.3 but for the longer solve (Wewak-OFP
interface document, Release 3.0). To the board it differs in its outline
and pad centres, and its PLL, scan chains and spare cells have places of
their own. `Release 3.0 die`_ gives these with the figures of its
signed-off die in run r31.

Release 1.4 has the function, clocks, pads and timing at the pins of
release 1.3 with less power, on a layout of its own on 1.0's floorplan.
Groups of registers that hold are clocked only when they load, and each
lane's delay line is a store written a word at a time (Wewak-OFP
specification, Power recovery of release 1.4). To the board it differs
from 1.3 only in its supply current, given in `Release 1.4 power`_.

Pads
----

Positions count along each side in the order of the pad placement, from the
south end on the west and east sides and from the west end on the north and
south sides. Input pads are ``sg13g2_IOPadIn``. The package pin numbers are
not assigned here.

.. list-table:: West, sensor
   :header-rows: 1
   :widths: 8 22 24 46

   * - pos
     - signal
     - cell
     - function
   * - 1 to 10
     - pix_data[0] to pix_data[9]
     - sg13g2_IOPadIn
     - pixel, LSB at position 1, and scan_in[3:0] at positions 1 to 4 in
       test mode
   * - 11
     - pix_lval
     - sg13g2_IOPadIn
     - line valid
   * - 12
     - pix_fval
     - sg13g2_IOPadIn
     - frame valid
   * - 13
     - pix_clk
     - sg13g2_IOPadIn
     - pixel clock
   * - 14
     - VDD
     - sg13g2_IOPadVdd
     - core supply
   * - 15
     - VSS
     - sg13g2_IOPadVss
     - core ground
   * - 16
     - IOVDD
     - sg13g2_IOPadIOVdd
     - I/O supply, next to the PLL

.. list-table:: East, flow output
   :header-rows: 1
   :widths: 8 22 24 46

   * - pos
     - signal
     - cell
     - function
   * - 1
     - IOVSS
     - sg13g2_IOPadIOVss
     - I/O ground
   * - 2
     - flow_sof
     - sg13g2_IOPadOut16mA
     - first byte of a field
   * - 3
     - flow_valid
     - sg13g2_IOPadOut16mA
     - byte valid
   * - 4 to 7
     - flow_data[0] to flow_data[3]
     - sg13g2_IOPadOut16mA
     - flow byte, and scan_out[3:0] in test mode
   * - 8
     - VDD
     - sg13g2_IOPadVdd
     - core supply
   * - 9
     - VSS
     - sg13g2_IOPadVss
     - core ground
   * - 10 to 13
     - flow_data[4] to flow_data[7]
     - sg13g2_IOPadOut16mA
     - flow byte
   * - 14
     - flow_clk
     - sg13g2_IOPadOut16mA
     - forwarded clock, clk_core / 4
   * - 15
     - IOVDD
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - 16
     - IOVSS
     - sg13g2_IOPadIOVss
     - I/O ground

.. list-table:: South, control and test
   :header-rows: 1
   :widths: 8 22 24 46

   * - pos
     - signal
     - cell
     - function
   * - 1
     - VDD
     - sg13g2_IOPadVdd
     - core supply
   * - 2
     - VSS
     - sg13g2_IOPadVss
     - core ground
   * - 3
     - test_mode
     - sg13g2_IOPadIn
     - test mode
   * - 4
     - scan_en
     - sg13g2_IOPadIn
     - scan shift enable
   * - 5
     - IOVDD
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - 6
     - rst_n
     - sg13g2_IOPadIn
     - chip reset, active low
   * - 7
     - VDD
     - sg13g2_IOPadVdd
     - core supply
   * - 8
     - VSS
     - sg13g2_IOPadVss
     - core ground
   * - 9
     - ring_clk
     - sg13g2_IOPadIn
     - ring clock
   * - 10
     - ring_en
     - sg13g2_IOPadIn
     - ring transfer frame
   * - 11
     - ring_in
     - sg13g2_IOPadIn
     - ring serial input
   * - 12
     - IOVSS
     - sg13g2_IOPadIOVss
     - I/O ground
   * - 13
     - ring_out
     - sg13g2_IOPadOut4mA
     - ring serial output
   * - 14
     - ring_irq
     - sg13g2_IOPadOut4mA
     - interrupt, active high
   * - 15
     - VDD
     - sg13g2_IOPadVdd
     - core supply
   * - 16
     - VSS
     - sg13g2_IOPadVss
     - core ground

.. list-table:: North, reference and PLL
   :header-rows: 1
   :widths: 8 22 24 46

   * - pos
     - signal
     - cell
     - function
   * - 1
     - IOVDD
     - sg13g2_IOPadIOVdd
     - I/O supply
   * - 2
     - VDDA
     - sg13g2_IOPadAnalog
     - PLL supply
   * - 3
     - VSSA
     - sg13g2_IOPadAnalog
     - PLL ground
   * - 4
     - ref_clk
     - sg13g2_IOPadIn
     - PLL reference, and the scan clock in test mode
   * - 5
     - pll_lock
     - sg13g2_IOPadOut4mA
     - raw PLL lock
   * - 6, 10, 14
     - IOVSS
     - sg13g2_IOPadIOVss
     - I/O ground
   * - 7, 11, 15
     - VDD
     - sg13g2_IOPadVdd
     - core supply
   * - 8, 12, 16
     - VSS
     - sg13g2_IOPadVss
     - core ground
   * - 9, 13
     - IOVDD
     - sg13g2_IOPadIOVdd
     - I/O supply

The corners are ``sg13g2_Corner`` cells and the gaps are filled with the
kit's pad fillers. Each pad has a 70 um bond pad. The inputs have no pull
resistors, so the board must tie test_mode and scan_en low for functional
use.

The floorplan rule check holds the DEF to the tables above: each pad's
side, position along the side, signal and cell. It runs on the placed DEF
in CI (``make check-floorplan``) and on the routed DEF in ``make signoff``
(``make check-routed``), and fails on a copy of this document with one
cell type or two supply pads swapped (``make check-floorplan-bad``).

Release 3.0, the four-lane derivative, keeps the 64 pads, their sides,
order and cells from the tables above on a die of 2,656 um, so the pads
stand 126 um apart, against about 149 um on release 1.0's die. The table gives
each position's pad centre along its side, from the die's west edge on the
north and south sides and from its south edge on the west and east sides.
The floorplan rule check holds the derivative's DEF to it
(``make lane4-check-floorplan``), and it fails on release 1.0's placed die
(``make lane4-check-floorplan-bad``). The hand-off set's pad list gives
each pad's centre on the routed die, and ``make handoff-check`` holds it
to this table as well.

.. list-table:: Pad centres, release 3.0
   :header-rows: 1
   :widths: 10 20

   * - pos
     - centre (um)
   * - 1
     - 383
   * - 2
     - 509
   * - 3
     - 635
   * - 4
     - 761
   * - 5
     - 887
   * - 6
     - 1,013
   * - 7
     - 1,139
   * - 8
     - 1,265
   * - 9
     - 1,391
   * - 10
     - 1,517
   * - 11
     - 1,643
   * - 12
     - 1,769
   * - 13
     - 1,895
   * - 14
     - 2,021
   * - 15
     - 2,147
   * - 16
     - 2,273

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - net
     - nominal
     - pads
     - feeds
   * - VDD, VSS
     - 1.2 V
     - 8 + 8
     - standard cells, SRAMs and the pads' core side, through the core ring on
       TopMetal1 and TopMetal2
   * - IOVDD, IOVSS
     - 3.3 V
     - 6 + 6
     - the pad drivers and receivers
   * - VDDA, VSSA
     - 1.2 V
     - 1 + 1
     - the PLL alone, 4 mA while it runs

The static IR drop is at most 2% on each rail, 24 mV on VDD and VDDA. VDDA
and VSSA reach the PLL's pins from the ``pad`` pin of their analog pads,
never from ``padres``, which passes through the pad's series protection
resistor. They pass under the core ring on Metal2 or Metal3 and join no
other net, although the pads' own clamps and diodes tie them to IOVDD and
IOVSS. On the signed-off die of release 1.3 the static drop is 0.98% on
VDDA, 0.83% on VSSA, 0.10% on VDD and 0.13% on VSS (run r18), as in
releases 1.0 to 1.2 (runs r13, r15 and r17). Release 2.0 draws more core
current at 134.4 MHz, which raises the estimate to about 0.12% on VDD and
0.15% on VSS. VDDA keeps 0.98% if the PLL draws no more than 4 mA at
DIV 7.

Power-up
~~~~~~~~

The project sets no order between VDD, IOVDD and VDDA. rst_n must be low
while they rise and until all three are stable, because the PLL's EN and
DIV come from flip-flops that hold no defined value before a reset, and EN
low is what keeps the PLL stopped. ref_clk, pix_clk and ring_clk run before
rst_n rises, since a domain whose clock is stopped stays in reset and
ring_clk clocks the PLL start. No ring transfer is needed: the reset values
of the configuration start the PLL at DIV 6 and enable capture, solve and
output.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - when
   * - rst_n rises
     - after the supplies and clocks are stable
   * - DIV loaded with pll_div (6)
     - fourth ring_clk edge after rst_n rises, one edge after the ring first
       acts
   * - the PLL's EN rises
     - fifth ring_clk edge, one ring_clk period after DIV
   * - LOCK rises, and pll_lock with it
     - the PLL's lock time after EN (64 ref_clk periods, 3.3 us, in the
       behavioural model)
   * - clk_core leaves reset
     - second clk_core edge after LOCK rises, with rst_n high and
       core_reset 0
   * - flow_clk starts
     - within four clk_core cycles after that
   * - pll_lock reads 1 in the ring status
     - within three ring_clk periods of LOCK
   * - FIFO hold ends
     - within 8 pix_clk and 8 clk_core periods after clk_pix and clk_core
       are both out of reset
   * - first frame taken
     - a first frame, with a clear pass and gradient pass but no field
   * - next complete frame
     - solved and sent on the flow port

clk_pix leaves reset on its second pix_clk edge after rst_n rises, whether
or not the PLL has locked. A commit of another pll_div later lowers EN,
loads DIV one ring_clk edge later and raises EN one edge after that, and
clk_core stays in reset from the fall of LOCK until the PLL has locked
again.

Release 2.0 starts in the same way, at DIV 6 and 115.2 MHz. Once pll_lock
reads 1, the system commits pll_div 7 through the ring. The PLL then
relocks as above, clk_core leaves reset again at 134.4 MHz, and the next
frame taken is a first frame.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 11 24 27 38

   * - clock
     - source
     - frequency
     - relation
   * - clk_ref
     - ref_clk pad
     - 19.2 MHz
     - PLL reference only, no register of its own
   * - clk_core
     - the PLL's CLK, through the core test clock mux
     - ref_clk x DIV, 115.2 MHz at DIV 6 (timed at 8.68 ns), and
       134.4 MHz at DIV 7 in release 2.0 (timed at 7.44 ns)
     - made from ref_clk by the PLL, with no path between the two, so it is
       timed as a clock of its own
   * - clk_flow
     - flow_clk pad, an output
     - clk_core / 4, 28.8 MHz at DIV 6 and 33.6 MHz at DIV 7 (release
       2.0), 50% duty cycle
     - divided from clk_core by a register, so synchronous to it
   * - clk_pix
     - pix_clk pad, through the pixel test clock mux
     - 38.4 MHz at most (timed at 26.04 ns)
     - asynchronous to clk_core and clk_ring
   * - clk_ring
     - ring_clk pad, through the ring test clock mux
     - 10 MHz at most (timed at 100 ns), running whenever the chip is
       powered
     - asynchronous to clk_core and clk_pix
   * - clk_scan
     - ref_clk pad in test mode, through all three test clock muxes
     - 19.2 MHz (timed at 52.08 ns)
     - takes the place of clk_core, clk_pix and clk_ring

ref_clk, pix_clk and ring_clk may come from independent sources. Every
crossing between clk_core, clk_pix and clk_ring enters a two-flop
synchronizer, as a toggle, a Gray pointer, the core's running flag or a
reset request, and the words that such a toggle qualifies are held until it
has been seen. Each crossing
is timed with a maximum delay of the faster clock's period. The setup
uncertainty of each clock is 3% of its period, and the jitter of its source
must fit inside it (0.26 ns for clk_core, 0.2232 ns in release 2.0). The
hold uncertainty is 50 ps.

In release 2.0 the board's flow receiver must take flow_clk at both
28.8 MHz and 33.6 MHz, because the chip sends fields at DIV 6 from
power-up and after each rst_n until the system commits pll_div 7.
The flow outputs keep the 15 ns output delay of 1.x before each rising
edge of flow_clk, and change one clk_core period after a rising edge,
7.44 ns against 8.68 ns in 1.x.

Resets
------

rst_n is asynchronous and resets every domain. Each domain also has causes
of its own and leaves reset on the second edge of its own clock after the
last cause has gone. A reset of one domain changes no output pin of another
domain, and the SRAM contents survive every reset.

.. list-table::
   :header-rows: 1
   :widths: 11 19 35 35

   * - domain
     - causes
     - ports during the reset
     - ports after it
   * - clk_ring
     - rst_n only
     - ring_out and ring_irq 0, ring_en and ring_in ignored, and the PLL's
       EN low
     - the ring acts from the third ring_clk edge, an edge with ring_en high
       is a load, and the configuration holds its reset values
   * - clk_pix
     - rst_n, capture_reset
     - pix_data, pix_fval and pix_lval ignored. No output changes, and a
       solve or field already running goes on to its end.
     - the domain asks for a settings copy, and the first frame taken after
       the FIFO hold ends is a first frame, with no field
   * - clk_core
     - rst_n, core_reset, LOCK low
     - flow_clk low, flow_valid, flow_sof and flow_data 0 at once, cutting
       a field short. pll_lock follows the PLL.
     - flow_clk starts within four clk_core cycles, the next frame taken is
       a first frame, and frames_done, overruns and solve_cycles read 0 from
       the first status snapshot after the reset (within 10 ring_clk
       periods)

core_reset and capture_reset are bits of the ring's configuration, so the
host asserts and releases them with ring transfers. The interface
document's sections Resets of one domain and Requests that meet give the
outcome of each reset against traffic.

Test mode
---------

In func mode test_mode and scan_en are low, the core runs from the PLL, and
the sensor, flow and ring ports work as the interface document describes.
test_mode changes only while rst_n is low, and the chip starts as from
power-up after it falls. While test_mode is high, ref_clk clocks every
domain through the test clock muxes, the PLL's EN is held low so that the
PLL is bypassed and stopped, and rst_n resets the flip-flops directly, past
their synchronizers. rst_n is therefore held high while shifting and
capturing, and is timed as a tester input with recovery and removal against
clk_scan. pix_clk and ring_clk are unused.

scan_en high shifts four chains, chain i from pix_data[i] to flow_data[i].
Each chain visits clk_pix, then clk_ring, then clk_core flip-flops, with a
lockup latch (sg13g2_dllrq_1) at each change of domain, which adds no shift
cycle. The PLL's EN and DIV register stays out of the chains and keeps DIV
through a shift. On the dies of releases 1.2 and 1.3 the chains are:

.. list-table::
   :header-rows: 1
   :widths: 8 15 15 14 12 12 12 12

   * - chain
     - scan in
     - scan out
     - flip-flops
     - clk_pix
     - clk_ring
     - clk_core
     - lockup latches
   * - 0
     - pix_data[0]
     - flow_data[0]
     - 1,754
     - 324
     - 63
     - 1,367
     - 2
   * - 1
     - pix_data[1]
     - flow_data[1]
     - 1,754
     - 321
     - 56
     - 1,377
     - 2
   * - 2
     - pix_data[2]
     - flow_data[2]
     - 1,740
     - 325
     - 59
     - 1,356
     - 2
   * - 3
     - pix_data[3]
     - flow_data[3]
     - 1,750
     - 322
     - 59
     - 1,369
     - 2

Release 1.2 adds its 92 spare flip-flops to the chains at links of their
own clock domain beside their clusters (see `Spare cells`_), and release
1.3 keeps those chains, with one spare flip-flop now holding lock_lost. In
release 1.1 the chains hold 1,727, 1,727, 1,726 and 1,726 flip-flops, of
which 61, 56, 55 and 58 are on clk_ring. ECO 1 adds 24 flip-flops to the
chains, six to each, at links of their own clock domain, so the order of
the release 1.0 cells is kept. In release 1.0 (run r13) the chains hold
1,721, 1,721, 1,720 and 1,720 flip-flops, of which 56, 56, 55 and 55 are
on clk_ring and 1,344, 1,344, 1,344 and 1,345 on clk_core. The scan chain
list of the hand-off set gives each release's order.

Release 2.0 has chains of its own, stitched on its layout before the
spare flip-flops join them: 1,753, 1,752, 1,748 and 1,750 flip-flops, of
which 321, 328, 323 and 322 are on clk_pix, 58, 59, 58 and 60 on clk_ring
and 26, 25, 21 and 24 are spares, each chain with two lockup latches.

A full load takes 1,754 shift cycles in releases 1.2 and 1.3, 91.35 us at
19.2 MHz (1,753 in release 2.0, 1,727 in release 1.1 and 1,721 in release
1.0). Shift
runs from clk_scan at 52.08 ns, and each scan input and output has 40% of
that period (20.832 ns) for its delay from the clk_scan edge at the
ref_clk pin. The scan shift check simulated every chain of the routed
netlist of release 1.3 with the pattern out after exactly its number of
flip-flops, and read every flip-flop on eight shift cycles (run r18). The
sign-off times the shift mode at the slow and fast corners, with a setup
slack of +16.94 ns at slow and a hold slack of +0.091 ns at fast in r18
and r17 (+16.94 and +0.089 ns in release 1.1, r15, and +16.96 and +0.089
ns in release 1.0, r13). The other outputs show their flip-flops in test
mode.

In a capture cycle (test_mode high, scan_en low) one ref_clk edge clocks
all three domains, whose clock trees are not balanced with each other.
constraints/wewak_capture.sdc times these cycles as paths of the one clock
clk_scan, with the tester budgets of the shift mode, and
``make capture-timing`` runs it at the slow and fast corners, since the
sign-off times only the func and shift modes. On the dies of releases
1.2 and 1.3 (runs r17 and r18) the 317 capture pins reached from another
domain have a hold slack of +0.334 ns at slow and +0.122 ns at fast, and a
setup slack of +45.410 and +48.418 ns, and on that of release 1.1 (run
r15) +0.335 and +0.122 ns of hold and +45.413 and +48.419 ns of setup. In
release 1.0 (run r13) the 301 such pins have
+0.335 and +0.121 ns of hold and +45.517 and +48.461 ns of setup. The check
reads the flow's one SPEF, at nominal RC, at both corners. With the
sign-off's parasitics of each corner the hold slack of release 1.0 was
+0.409 ns at slow and +0.094 ns at fast (run r13); the later releases
were not timed so.

PLL
---

The PLL ``wewak_pll`` is 250 um square, with every pin on its east edge. It is
placed 60 um in from the core's north and west edges, with a keep-out 40 um
wide on every side that holds no cells and no routing other than its own. It
multiplies REF by DIV while EN is high and raises LOCK once CLK is stable.
The chip holds DIV still for at least one ring_clk period (100 ns) before EN
rises and never changes it while EN is high.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - view
     - contents
   * - ``views/pll/wewak_pll.lef``
     - abstract of class BLOCK, 250 x 250 um, with REF, EN, DIV[5:0], CLK and
       LOCK on Metal3 at the east edge, VDDA and VSSA as 10 um squares on
       TopMetal2 at the east edge, and obstructions over the whole macro on
       every layer, open only at the pins
   * - ``views/pll/wewak_pll_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, written
       by ``views/pll/make_pll_lib.py``, which the sign-off runs again and
       compares with the committed files
   * - ``views/pll/wewak_pll.cdl``
     - empty subcircuit for LVS, pins REF EN DIV<5:0> CLK LOCK VDDA VSSA
   * - ``views/pll/wewak_pll_stub.v``
     - empty module with the signal pins, for synthesis and equivalence
   * - ``views/pll/wewak_pll_model.sv``
     - behavioural model for simulation, which flags a DIV change while EN
       is high

Against these views the analog team must deliver:

* A GDS of ``wewak_pll`` inside the 250 um outline, with its pins at the
  positions, layers and names of the LEF and nothing drawn outside the
  outline.
* A layout that is DRC and LVS clean on its own, with the antenna areas of
  the LEF, because the chip's LVS takes the PLL as the black box of the CDL.
* CLK at REF x DIV for DIV from 1 to 6 at all corners, with period jitter
  inside the 0.26 ns setup uncertainty of clk_core.
* For release 2.0, CLK at DIV 7 (134.4 MHz) at all corners as well, with
  period jitter inside the 0.2232 ns setup uncertainty of clk_core at
  7.44 ns. The PLL's description gives no output range and no jitter
  figure, so release 2.0 assumes both. They stay open until the analog
  team confirms them.
* LOCK that falls as soon as EN falls and stays low while CLK is off
  frequency, and no short CLK pulse while LOCK is high, because LOCK low
  holds the core in reset.
* The lock time, which the behavioural model takes as 64 ref_clk periods,
  and the pin capacitances, drive and delays of the Liberty views,
  confirmed or corrected at each corner.
* A current of at most 4 mA from VDDA while running, at DIV 7 too.

Spare cells
-----------

Release 1.2 adds clusters of spare cells to the routed die of release 1.1,
so that a later fix costs metal and via masks only. No cell of release 1.1
moves or changes, and the function is that of release 1.1. Release 2.0
follows the same plan in its own layout, with the difference in resets
given below. The spare stage (flow/spares_patch.tcl and
flow/spares_repair.tcl, ``make spares-layout``) writes the clusters' cells
with their places, clocks and resets into spares.tsv beside the layout,
and the hand-off set of release 1.2 lists them. In release 2.0 the stage
is flow/spares_place.tcl, after scan stitching and before the clock tree,
and the hand-off sets of 1.2, 1.3 and 2.0 each list their own spares.

Each cluster holds the cells below, all from the library that the flow
maps to. Small fixes are mostly a changed condition, an extra term or a
flag. A flip-flop, an inverter and a few two-input gates cover most of
these, and the AND-OR-invert, OR-AND-invert and multiplexer each take one
cell for a gate pair that is common in synthesized logic. The strong
buffer mends a slow net that a fix lengthens.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - kind
     - cell
     - count
     - use
   * - flop
     - sg13g2_sdfrbpq_1
     - 2
     - a new register, in a scan chain already
   * - inv
     - sg13g2_inv_1
     - 2
     - a changed polarity
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - a new term or condition
   * - mux2
     - sg13g2_mux2_1
     - 1
     - a new source for a register or an output
   * - xnor2
     - sg13g2_xnor2_1
     - 1
     - a compare or a parity
   * - a21oi, o21ai
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - an AND-OR or OR-AND pair in one cell
   * - buf
     - sg13g2_buf_8
     - 1
     - a repair of a longer net
   * - tie
     - sg13g2_tielo
     - 3
     - holds the inputs low, eight to a tie

A cluster therefore holds 16 cells in about 30 um square. Its centre is
chosen by scripts/spare_plan.py from the places of the registers in the
chain list of release 1.1. The script takes centres from those places
greedily until every register lies within 180 um of one, and then moves
each centre to the middle of the registers nearest to it where that keeps
the cover. The 20 um left to the aim of 200 um allows for the spread of a
cluster's cells around its centre. That cover needs 46 clusters, which is
736 cells, or 1.7% of the 44,142 placed cells of release 1.1 (in release
2.0, from its own stitched registers, 48 clusters, 768 cells, 1.7% of
45,205 placed cells, with every register within 187 um of a centre and
287 um of a spare flip-flop of its domain). Five of them
stand by the east pads, where the ten output registers of the flow port
lie apart from the logic. A cluster's
first flip-flop takes the clock domain of most registers within 180 um of
it, and its second the domain with the most registers there that no spare
flip-flop of their own domain reaches within 300 um. With the cells placed,
every register lies within 186 um of a cluster's centre and within 261 um
of a spare flip-flop of its own domain (``make check-spares``, which fails
beyond 200 and 300 um).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - domain
     - registers
     - spare flip-flops
     - where
   * - clk_core
     - 5,393
     - 76
     - in 39 clusters over the six lanes and the logic band
   * - clk_pix
     - 1,283
     - 9
     - in 5 clusters by the capture
   * - clk_ring
     - 230
     - 7
     - in 4 clusters by the ring and the PLL control

Every input of a spare gate and the D input of a spare flip-flop are tied
low by a tie of the cluster, with at most eight loads on a tie. Outputs are
left open. The stages after the spare stage set dont_touch on every cell
and net whose name starts with ``spare_``, so that no repair uses, sizes or
removes them. Cells are named ``spare_<cluster>_<kind>_<n>`` (for example
spare_c21_nand2_1), so that an ECO finds them by query.

A spare flip-flop has these connections:

* Its clock is a leaf net of its domain's clock tree that holds fewer than
  eight sinks, so that no leaf exceeds the cells' fanout limit of 8. A
  free-running leaf is taken where one lies within 180 um, and otherwise
  the nearest leaf behind a clock gate, which a fix in that gated logic
  would want anyway. spares.tsv names each flip-flop's leaf and whether it
  is gated. The flip-flops of the four clk_ring clusters are on
  free-running leaves.
* Its reset is that of the nearest register of its domain that is no
  synchronizer stage. In releases 1.2 and 1.3, in the lanes' datapath,
  whose registers have no reset, the spare is held out of reset as those
  registers are, by their tie-high net. A fix that needs a reset there
  must take a spare flip-flop with a reset elsewhere, which lies up to
  1.12 mm from the farthest register of its domain. In release 2.0 every
  spare flip-flop takes a live reset of its own clock domain, those in the
  lanes included.
* Its scan enable and its reset are copies that lie within 60 um and have
  room for another load. Where none has, a buffer of the cluster
  (``spare_<cluster>_reset_<n>`` or ``_enable_<n>``) takes over the pin of
  the nearest register and feeds the spare flip-flops too, so that no net
  gains a load over the limit.
* It joins the scan chain at the link of its own domain where it adds the
  least wire, and the cluster's second flip-flop follows the first where
  both share a domain. No link starts at a synchronizer's first stage. The
  longest addition is 39 um. The chains then differ by up to 14
  flip-flops, against one in release 1.1.

A fix on the spares disconnects their pins from the ties and joins them to
its nets, and so changes wires and vias only. A gate that the fix leaves
without a load stays in place, with its inputs moved to a tie. A spare
flip-flop with a live reset can also stand in for a register without one,
as a spare in the lanes of release 2.0 must. Its RESET_B is then driven
high by a spare inverter of its cluster, whose input the fix moves onto
the cluster's tie-low.

ECO 2 of release 1.3 is such a fix (flow/eco2_patch.tcl). Synthesis of the
changed RTL gives one new register, lock_held, and one changed input, the
data of bit 90 of the ring's shift register, whose cone holds four NAND2
and one O21AI. scripts/eco_patch.py finds both by random simulation of the
new netlist against the routed netlist of release 1.2, and matches the
cone's other inputs (the load, its complement, the synchronized lock and
bit 91) to nets of the same function. lock_held goes on the nearest spare
flip-flop of clk_ring whose leaf is free-running and whose reset is one of
the matched copies of the ring's reset, spare_c20_flop_2, 96 um from bit
90. Each gate goes on the nearest unused spare of its cell, in clusters c20
and c21. The AND gate that held bit 90 at 0 on a load is left without a
load and keeps its place, with its inputs on a spare tie. Where the cone
reads a net that this gate read, that net is taken first: bit 91 reaches
the O21AI through the hold delay cell that fed the AND gate, which keeps
the hold margin of the link from bit 91 to bit 90. The stage stops if an
input of a used spare is left on a tie or on the output of a gate that it
tied, and the patched netlist is proved equal to ECO 2's synthesis before
anything is routed (``make eco2-patch-equiv``). The 14 changed nets are
routed on Metal1 to Metal5 with every other wire held (flow/hold_route.tcl,
scripts/hold_route.py), and release 1.2's fill is kept on every layer that
the route leaves as it was.

Release 3.0 die
---------------

The four-lane die is sized from its own synthesis by the method of
release 1.0 (Wewak-OFP specification, Four-lane derivative of release
3.0). Its die side is the core side plus twice the 55 um gap, the 180 um
pad, the 70 um bond pad and the 70 um seal ring, taken up to whole
microns. A pad's centre therefore lies 230 um in from its own die edge
(seal ring, bond pad and half the pad), and the pads stand 126 um apart
along each side, at the centres of the table `Pads`_ gives for release
3.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - core side
     - 1,905.12 um, 504 rows of 3.78 um and 3,969 sites of 0.48 um
   * - core's lower-left corner
     - (375.36, 374.22) um from the die's lower-left corner
   * - die side
     - 2,656 um
   * - die area
     - 7,054,336 um2
   * - pad centre across its side
     - 230 um from the die edge
   * - pad pitch along a side
     - 126 um, from 383 um to 2,273 um

The PLL instance ``u_core.u_clock_reset.u_pll.u_pll`` is placed at
(435.36, 1,969.38) um from the die's lower-left corner in orientation N,
as on the six-lane dies, so it covers x 435.36 to 685.36 um and y
1,969.38 to 2,219.38 um with its pins on the east edge. That is 60 um in
from the core's west edge and 59.96 um below its north edge, with the
40 um keep-out on every side. The analog pads VDDA and VSSA (north
positions 2 and 3, centred at x 509 and 635 um) stand above it. The clock
root lies in a column east of the keep-out, and the lanes east of that.

After global placement the flow places the core clock mux in the
clock-root column level with the PLL's CLK pin, and the clock tree builder
then puts the tree's root buffer beside it. In the same step the two
registers of the flow_clk divider are placed just inside the core's east
edge, level with the flow_clk pad, together with the gates on their data
input and output. In run r31 these cells lie at the following places, in
um from the core's lower-left corner:

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - instance
     - cell
     - place
   * - ``u_core.u_clock_reset.u_pll.u_pll`` (pin CLK)
     - wewak_pll
     - (310, 1,733)
   * - ``u_core.u_clock_reset.u_core_mux.u_cell``
     - sg13g2_mux2_2
     - (364, 1,733)
   * - ``clkbuf_0__00608_``
     - sg13g2_buf_16
     - (363, 1,786)
   * - ``u_core.u_solver.framer.divider[0]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1,894, 1,646)
   * - ``u_core.u_solver.framer.divider[1]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1,875, 1,646)
   * - ``_25554_``, next state
     - sg13g2_inv_1
     - (1,866, 1,646)
   * - ``_38552_``, next state
     - sg13g2_o21ai_1
     - (1,862, 1,646)
   * - ``remap8362``, decode
     - sg13g2_nor2b_1
     - (1,864, 1,646)
   * - ``rebuffer3945``, flow_clk pad buffer
     - sg13g2_buf_2
     - (1,859, 1,646)
   * - flow_clk pad centre
     -
     - (2,051, 1,647)

The divider register that drives flow_clk lies 176 um from the pad's
centre, as the flow output registers lie 149 to 164 um from theirs, where
it lay 941 um from the pad in run r25. The decode is ``_25555_`` (an
sg13g2_and2_1) when placed, and the clock tree stage remaps it into
``remap8362`` on the same site. The net into the flow_clk pad has 2 pins
and 103 um of routed wire, where run r29 left the pad's buffer behind with
891 um (840 um in run r25).

The four scan chains are stitched as in release 2.0, and the spare
flip-flops join them before the clock tree (run r31):

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 12 12 14 14

   * - chain
     - scan in
     - flip-flops
     - clk_pix
     - clk_ring
     - clk_core
     - of them spares
     - lockup latches
   * - 0
     - pix_data[0]
     - 1,521
     - 323
     - 58
     - 1,140
     - 18
     - 2
   * - 1
     - pix_data[1]
     - 1,521
     - 325
     - 60
     - 1,136
     - 18
     - 2
   * - 2
     - pix_data[2]
     - 1,514
     - 324
     - 58
     - 1,132
     - 12
     - 2
   * - 3
     - pix_data[3]
     - 1,520
     - 324
     - 57
     - 1,139
     - 18
     - 2

Chain i ends at flow_data[i] as on the other dies. A full load takes 1,521
shift cycles, 79.22 us at 19.2 MHz.

The spare cells follow the plan of release 2.0 on the stitched registers,
with every spare flip-flop on a live reset of its own domain. The plan
reaches every register from a spare flip-flop of its domain within 270 um,
so that the spare check's 300 um still holds after the later stages have
moved registers. The die holds 33 clusters of the 16 cells listed under
`Spare cells`_, 528 cells or 1.6% of its 33,864 placed cells. On the
routed die every register lies within 186.0 um of a cluster's centre and
within 255.4 um of a spare flip-flop of its own domain (run r31):

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 32

   * - domain
     - registers
     - spare flip-flops
     - clusters holding them
     - farthest register from one
   * - clk_core
     - 4,496
     - 51
     - 26
     - 255.4 um
   * - clk_pix
     - 1,283
     - 13
     - 7
     - 184.5 um
   * - clk_ring
     - 231
     - 2
     - 1
     - 204.2 um

The hand-off set's spare list gives every cell with its cluster and place.

The board gives release 3.0 what it gives release 1.3: the supplies of
`Supplies`_, ref_clk at 19.2 MHz, pix_clk and ring_clk as under
`Clocks`_, test_mode and scan_en tied low, and the 10 pF load on each
output. The PLL starts at DIV 6 from reset, and the board's flow receiver
takes flow_clk at 28.8 MHz alone. The static IR drop is 0.11% on VDD,
0.12% on VSS, 1.01% on VDDA and 0.88% on VSSA (run r31). The flow outputs
keep the output delays of 1.3 against flow_clk, at most 15 ns and at
least 0 ns, with this slack in the sign-off (``clk_flow`` path group):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - setup, 1.3 (r22)
     - setup, 3.0 (r31)
     - hold, 1.3 (r22)
     - hold, 3.0 (r31)
   * - slow_1p08V_125C
     - +9.454 ns
     - +9.105 ns
     - +7.134 ns
     - +7.558 ns
   * - typ_1p20V_25C
     - +9.618 ns
     - +9.450 ns
     - +7.583 ns
     - +7.798 ns
   * - fast_1p32V_m40C
     - +9.703 ns
     - +9.637 ns
     - +7.866 ns
     - +7.979 ns

The sensor inputs keep their budgets of 2 to 12 ns after pix_clk, with a
setup slack of +9.513 ns and a hold slack of +3.221 ns at slow (run r31).

Release 1.4 power
-----------------

Power of the core and I/O supplies from the workload's activity on each
release's routed netlist with its SPEF (runs r32 and r35), in mW. Each
figure holds the PLL's 4.8 mW (4 mA at 1.2 V on its own supply) once, from
its Liberty view, and the output pads' share is that of the board's 10 pF
on every output, mostly flow_clk. Capturing is a frame captured with no
pass running; solving is a pass of 256 iterations over 36 rows.

=================  ==========  ==========  ==========  ==========
state              1.3 typ     1.4 typ     1.3 slow    1.4 slow
=================  ==========  ==========  ==========  ==========
capturing          13.29       11.20       11.33       9.65
solving            147.47      130.75      121.04      107.76
workload average   19.58       16.21       16.49       13.79
=================  ==========  ==========  ==========  ==========

These figures weigh the SRAMs' access energies by their enables' duty
cycles taken as independent, as the timer does, about 6.8 mW low over the
workload. With every SRAM clock edge counted at the energy that Liberty
states for its access kind, the workload takes 26.31 mW for 1.3 (r32) and
22.94 mW for 1.4 (r40) at typical, 21.99 and 19.28 mW at slow; a supply
should be sized from these. ``make lp-power-goal`` holds 1.4's figures to
90% of 1.3's. In the solve the flow SRAMs are counted in full and the
gradient SRAMs at about half, so the peak is about 12 mW above the solving
figures.

The sign-off's own figure for the workload, with the PLL counted once since
r37, is 35.33 mW for 1.3 and 32.04 mW for 1.4 (r37). It holds 16.33 mW on
the analog pads' unconnected padres pins, which the chip does not draw
(W30).

Hand-off views
--------------

``make handoff`` writes the views of release 2.0 into build/handoff/2.0
(``HANDOFF_DIR``) from its routed die in build/g134/layout, and copies the
reports of its sign-off run in ``SIGNOFF_OUT`` (build/signoff/wewak-134 by
default) beside them, with the list of its spare cells. ``RELEASE=1.3``
writes those of release 1.3 from ECO 2's routed die in build/eco2/layout
and build/signoff/wewak-eco2. ``RELEASE=1.2`` writes those of release 1.2 from
build/spares/layout and build/signoff/wewak-spares, ``RELEASE=1.1`` those
of release 1.1 from build/eco1/layout and build/signoff/wewak-eco1, and
``RELEASE=1.0`` those of release 1.0 from build/layout and
build/signoff/wewak, each into build/handoff/RELEASE. ``RELEASE=3.0``
writes those of release 3.0 from build/lane4/layout and
build/signoff/wewak-4lane, with its spare list, a pad list and the
sign-off run's parasitics of each corner. ``RELEASE=1.4`` writes those of
release 1.4 from build/lp/layout and build/signoff/wewak-lp, with its spare
list and the sign-off run's parasitics of each corner; in r40 the set, with
1.4's fill of r38, read back 173 of 173 and the check's bad inputs failed.
Nothing in the folder is edited by hand. SHA256SUMS lists a checksum of every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``wewak_chip.gds``
     - the die with its pad ring, seal ring and fill, with the kit's cells,
       pads and SRAMs merged in and the PLL as a black box of its outline
       and pins
   * - ``wewak_chip.lef``
     - abstract of the die, 3,018 um square (2,656 um in release 3.0),
       with the 34 signal pins and the six supply pins on the bond pads
   * - ``wewak_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the die at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each written in a session with only its own corner
       loaded, the fast one with the SRAMs' fast_1p32V_m55C views, the
       kit's only fast SRAM corner
   * - ``wewak_chip.v``
     - the routed Verilog netlist of ``wewak_chip``, with scan chains, as
       the sign-off reads it (no corner cells, bond pads or fillers)
   * - ``wewak_chip.spef``
     - releases 1.0 to 2.0: parasitics of the routed die, as the flow
       extracts them at nominal RC, one file for every corner
   * - ``wewak_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - release 3.0: the sign-off run's parasitics of the routed die at
       slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, one extraction
       whose capacitance the file's C_UNIT scales by 1.12, 1 and 0.88. Each
       corner's timing model is written from its own file.
   * - ``wewak_func.sdc``, ``wewak_shift.sdc``, ``wewak_common.sdc``
     - constraints of the ``func`` and ``shift`` modes
   * - ``wewak_grade.sdc``
     - the speed grade's core period, PLL divider and setup uncertainties,
       which the func constraints read
   * - ``model/``
     - ``wewak_func.sdc``, ``wewak_common.sdc`` and ``wewak_grade.sdc`` as
       the timing models were written with them (see below), in the set of
       every release that ``make handoff`` now writes
   * - ``wewak_capture.sdc``
     - constraints of the scan capture cycles, which ``make capture-timing``
       times
   * - ``wewak_scan_chains.txt``
     - the four scan chains: for each its length, its scan-in and scan-out
       pads, and its cells in shift order with their clock domains
   * - ``wewak_spares.tsv``
     - releases 1.2, 1.3, 2.0 and 3.0: every spare cell with its cell,
       clock domain, cluster and place, read back against the DEF by
       ``make handoff-check``
   * - ``wewak_pads.tsv``
     - release 3.0: every pad with its cell, side, position along the
       side, port or supply net, and centre in um from the die's
       lower-left corner, written from the final DEF
   * - ``wewak_changed_masks.tsv``
     - release 1.3: each GDS layer with whether it differs from release
       1.2, from a layer-by-layer comparison of the two GDS files, which
       ``make handoff-check`` repeats
   * - ``pll/``
     - the PLL views listed under `PLL`_
   * - ``reports/``
     - the sign-off run's reports, listed below

The timing models are written from a copy of the func constraints that
differs in two places, and the set carries that copy in ``model/``. The
board's driving cell is left out, because the model writer would count it
into every port arc. clk_core is a clock generated from ref_clk at the
grade's divider times its frequency (6 in releases 1.x and 3.0, 7 in
release 2.0, pll_divider in wewak_grade.sdc) on the PLL's CLK pin, where
the func constraints create it as a clock of its own. No other line may
differ. The PLL view's arc from REF to CLK then carries ref_clk into the
core, and flow_clk and the flow outputs get arcs from ref_clk, which they
would otherwise lack. The time of a flow output after flow_clk is the
difference of the two arcs. The arcs themselves hold the PLL view's
placeholder delay from REF to CLK, and give no phase of the real PLL.

Both arcs of that difference run through ref_clk's tree and the PLL arc,
whose early and late delays differ by about 8 ps at the slow corner. A
timer that reads the model takes the late data arc against the early clock
arc and cannot remove that shared spread, so a flow output reads up to
about 8 ps later after flow_clk, and its hold about 8 ps worse, than on
the flat die (run r26). The error is on the safe side. On release 3.0's
die every compared arc lies within 3.8 ps of flat timing (run r31).

The models carry no clock uncertainty. Their setup and hold checks at the
inputs include the func mode's timing derates, and their output arcs do
not, so the integrating level applies its own derates to the outputs. The
model writer leaves out path exceptions with -through or -to, so the
bounds on rst_n, LOCK, EN and DIV are not in the models. Output arcs are
tabulated for loads from 1.62 to 15 pF, which covers the 10 pF board load.

.. list-table:: Reports
   :header-rows: 1
   :widths: 30 70

   * - report
     - contents
   * - ``signoff_run.txt``, ``report.json``
     - the run, its verdict and the status of each check; the run must have
       read the DEF that is handed off
   * - ``timing.txt``, ``timing/``
     - worst setup and hold slack by mode, corner and path group, with the
       timer's reports of the five worst paths of each group
   * - ``interfaces.txt``
     - slack of the port paths at the sensor, flow, ring, reset and test
       ports in both modes, and the skew of the registers at the ports
   * - ``clock_trees.txt``
     - insertion delay and skew of each tree by mode and corner, over the
       latencies of its sinks
   * - ``electrical.txt``, ``electrical/``
     - slew, capacitance and fanout at each mode and corner
   * - ``power.txt``
     - power by group and by kind, with the workload and its window
   * - ``idle_power.txt``, ``idle_power/``
     - idle-power ratio at slow_1p08V_125C and typ_1p20V_25C, from the
       work folder of ``make idle-power`` (``IDLE_POWER_OUT``), with the
       netlist it was measured on
   * - ``ir_drop.txt``, ``ir/``
     - static IR drop of VDD, VSS, VDDA and VSSA

``make handoff-check`` reads each view back with another tool than the one
that wrote it, and fails when one disagrees with the routed die.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - view
     - read by
     - held against
   * - abstract
     - OpenROAD
     - the DEF's design name, die size and pins with their directions
   * - netlist
     - OpenROAD
     - links against the kit's and the PLL's views; its ports equal the
       abstract's signal pins
   * - scan chain list
     - OpenROAD
     - each cell takes its scan input from the one before it, past buffers
       and an even number of inverters, from the scan-in pad and to the
       scan-out pad
   * - constraints
     - OpenSTA
     - each mode's file reads on the netlist without a name that matches
       nothing
   * - model constraints
     - line by line
     - the release's file with the board's driving cell dropped and
       clk_core generated from ref_clk at pll_divider, and no other change
   * - timing models
     - OpenSTA
     - flat timing of the netlist with the SPEF at the same corner, with
       the constraints in ``model/``: setup and hold of the sensor inputs
       against pix_clk, and the early and late time of each flow output
       after flow_clk, within 15 ps
   * - SPEF
     - OpenSTA
     - every driven net with a load has parasitics, in each corner's file
       for release 3.0
   * - pad list
     - line by line
     - the DEF's pads, the pad tables and the pad centres of release 3.0
       under `Pads`_
   * - GDS
     - KLayout
     - the DEF's design name as the only top cell, the die outline, and the
       pads and bond pads by cell
   * - copies
     - checksum
     - the file that each copy is made from

``make handoff-check-bad-input`` gives the check three bad inputs, on
which it must fail and name the fault: a slow model with the setup arc of
pix_data[3] moved by 0.1 ns, the model's func constraints with the
sensor's maximum input delay raised from 12 to 12.5 ns, and for release 3.0
a pad list with flow_clk's pad one pitch south.

Known weaknesses
----------------

The table lists what is open or known to be weak on the released dies,
with the run that shows each item where there is one. W1 and W2 are open
items, and W3 to W12 concern release 3.0.

.. list-table:: Known weaknesses
   :header-rows: 1
   :widths: 6 58 12 24

   * - row
     - weakness
     - run
     - described in
   * - W1
     - The PLL's description gives no output range and no jitter figure.
       Lock at 134.4 MHz and a jitter within the 0.2232 ns setup
       uncertainty are assumptions for the analog team to confirm, and
       the PLL's 4 mA at divider 7 with them.
     - none
     - `PLL`_
   * - W2
     - No test patterns (ATPG) exist for 1.3, 2.0 or 3.0. The chains are
       flushed by ``make scan-shift`` only.
     - r22
     - Wewak-OFP design review, ECO 2
   * - W3
     - At a release the mutant check of 3.0, on the design's own bench
       alone, catches 27 of 30 mutants over all modules and 16 of 20 in
       the control logic (bars 85% and 70%). With the extra benches it
       catches 29 and 18 (r31), and 29 and 19 with the checks on kit cell
       pins (r39).
     - r31, r39
     - run record r31
   * - W4
     - The survivor over all modules there is the missing reset of the
       ring's settings hold register, which no test can see, since the
       pixel domain loads that register only on the ring's answer and the
       ring writes it on the same edge. Every ring reset also resets the
       capture, which asks again, and the register has no read path.
       Only a check that every register is known after reset would see
       it.
     - r31, r39
     - run record r39
   * - W5
     - Checks bound inside RTL modules never run on the sign-off's
       mutants, which are flattened netlists. Of the two capture survivors
       of 3.0's control draw, fval_last without reset is caught since r39
       by a check on kit cell pins. The FIFO handshake stuck in the
       restart logic survives: in the bench it drops one start entry of a
       frame that finds the FIFO full, and the next frame is a first frame
       either way. A case with points after such a refused start would
       show it, and the locked bench makes full-FIFO frames only in its
       run pll.
     - r31, r39
     - run record r39
   * - W6
     - The routed die's utilization, 53.0%, lies 0.24 points over the
       figure that its outline's derivation gives after the growth
       allowance, since the tree, hold buffers and repair added 16.6% to
       the scan-swapped cells against the 15% allowed. It stays within
       the half step that the floorplan check allows.
     - r31
     - Wewak-OFP design review, F3
   * - W7
     - Most of the east strip holds no cells, since the placer keeps the
       framer's read side in the centre channel beside the flow SRAMs it
       reads.
     - r28
     - Wewak-OFP specification, Four-lane derivative of release 3.0
   * - W8
     - Six of the flow outputs share their register's output net with a
       scan link and the framer's feedback, so their pad nets run 202 to
       636 um. Their slack is over 7.5 ns.
     - r31
     - run record r31
   * - W9
     - The clk_core spread over all clock pins grew from 346 to 423 ps at
       slow with the divider by its pad, inside the hold margin.
     - r31
     - run record r31
   * - W10
     - The workload's frames leave 446 us of vertical blanking, not the
       sensor's 453 us, which would need lines without blanking.
     - none
     - Wewak-OFP design review, Release 3.0
   * - W11
     - The idle-power window's rule for a field ahead of the measured
       frame is exercised only by its bad input, since the workload's
       measured frame follows a first frame, which sends no field.
     - r25
     - Wewak-OFP specification, Idle power
   * - W12
     - The density-margin check takes about 35 minutes beside the other
       runs of ``make signoff``, and is not part of CI.
     - none
     - Wewak-OFP command reference, Release 3.0
   * - W13
     - The unskewed gradient SRAMs' reads set 2.0's setup slack at +0.108
       ns, the smallest margin of any release.
     - r21, r22
     - run record r21
   * - W14
     - The flow-output check of the locked testbench holds the outputs
       from the falling edge of flow_clk to 0.5 ns after its rising edge,
       and does not check that they change only in the core cycle after
       the rise.
     - r22
     - Wewak-OFP design review, T1
   * - W15
     - At divider 7 only the workload run and part of the pll run go. The
       other runs of the grade's bench run at divider 6, and the
       divider-6 workload runs only on the RTL, in the extra bench.
     - none
     - Wewak-OFP design review, Release 2.0
   * - W16
     - A frame that starts within 48 pixel clocks of the end of the frame
       before it is given up inside the capture and counts nowhere, not
       as dropped. Counting it would change the FIFO's entries, far
       beyond an ECO.
     - none
     - Wewak-OFP interface document, Frame outcomes
   * - W17
     - In 1.2 and 1.3, whose lanes' datapath registers have no reset, the
       lanes' spare flip-flops are held out of reset like those
       registers. A fix there that needs a reset must take a spare
       flip-flop with a reset up to 1.12 mm away.
     - r17
     - `Spare cells`_
   * - W18
     - The run lock_lost is in the extra bench, which the sign-off's
       coverage and mutant checks and CI run, but not in the bench and
       gate-level checks, since the bench holds at most 12 runs.
     - r18
     - run record r18
   * - W19
     - The two hand-written mutants of lock_held's reset value cannot be
       caught by any test, since the first edge after reset overwrites
       it.
     - r18
     - run record r18
   * - W20
     - To keep the four chains of 1.1 to 1.3 balanced, three of ECO 1's
       flip-flops join chains whose nearest link of their clock domain is
       0.5 to 1.1 mm away. In 2.0 a spare flip-flop's link is at most 320
       um longer.
     - r15
     - run record r15
   * - W21
     - One mutant of the draw over all modules and two of the control
       draw survive, in 1.0's logic. Three of the seven former survivors
       are caught only by checks bound inside RTL modules, which the
       mutant check's flattened netlist does not hold.
     - r10
     - run record r10
   * - W22
     - The idle-power and capture timing checks use the flow's parasitics
       at nominal RC at every corner. Run once with the sign-off's
       parasitics of each corner in 1.0, the idle-power ratio was 6.3% as
       well and the capture hold +0.094 ns at fast.
     - r13
     - `Test mode`_
   * - W23
     - The PLL's power is an estimate from its description (4 mA at 1.2
       V).
     - none
     - `Supplies`_
   * - W24
     - The flow repairs timing against the kit's later revision of the
       cell Liberty, while the sign-off times with the platform's copy,
       which reads up to 0.2 ns faster on long paths.
     - r09
     - Tools, Repair fault with the platform's Liberty
   * - W25
     - The router's repair on extracted wires stops with an internal
       error on the ECO databases and on 2.0's, so those stages run
       OpenROAD's repair_design ahead of the router's repair, which then
       leaves out its own slew and load pass.
     - r20
     - Tools, Router hooks
   * - W26
     - The flow's timer times the forwarded clock's own port against
       clk_core, which sign-off does not, and the flow leaves that port
       out of its figures.
     - r19
     - run record r19
   * - W27
     - The stricter copy of the kit's antenna deck found no marker on the
       GDS of 1.0 (r13), 1.1 (r15), 2.0 (r22), 3.0 (r25) and 1.3 (a run
       outside the records). It is not part of ``make signoff``.
     - r13, r15, r22, r25
     - Wewak-OFP command reference, Release 2.0
   * - W28
     - Each GDS carries the dates of the run that wrote it, so two builds
       of one layout are equal only apart from those dates, which
       scripts/gds_compare.py and scripts/gds_layers.py leave out.
     - r15
     - run record r15
   * - W29
     - Release 1.4's workload power by the sign-off's figure is 32.04 mW
       against its goal of 31.80 mW, 90% of 1.3's 35.33 mW, both with the
       PLL counted once. The miss lies in the padres pins of W30: without
       them 1.4 takes 82.6% of 1.3's figure. The goal stays open in the
       pending list with a 'tool:' reason, 1.4 is not signed off on it,
       and ``make lp-power-goal`` stands in (1.4's workload by the
       project's breakdown against 90% of 1.3's, at typical and slow).
     - r33 to r37, r40
     - `Release 1.4 power`_
   * - W30
     - The sign-off's power figure gives the two analog pads' unconnected
       padres pins the analyzer's default activity on their 15 pF at
       3.3 V, 16.33 mW on every level, which no design draws. The
       project's power breakdown counts nothing there.
     - r32
     - run record r32
   * - W31
     - Up to r36 every level's configuration added the PLL's 4.8 mW
       (macro_mw) to the same 4.8 mW that its Liberty view states, so the
       sign-off power figures of the records before r37 count the PLL
       twice. Since r37 the configurations count it once, and
       runs/signoff.csv holds the restated figures.
     - r32, r37
     - Wewak-OFP design review, Release 1.4, V6
   * - W32
     - The sign-off's extraction leaves out the router's patches. A net
       joined through a patch alone then reads as split there, though
       the sign-off's routing trace finds it whole. Release 1.4 routes
       such nets again in a stage of its own, which names them; a
       changed route can need another name.
     - r36
     - run record r36
   * - W33
     - The placement and clock-tree power figures of 1.4's three
       attempts were made by hand with the idle-power check's own
       simulation and power script on each stage's netlist and DEF. No
       make target rebuilds them.
     - r33 to r35
     - run records r33 to r35
   * - W34
     - The four-state bench passed a delay store that the sign-off's
       two-state bench failed, whose one-hot turn saw no reset edge. Only
       the sign-off's bench, in CI, stands between such a fault and a
       layout.
     - r34
     - Wewak-OFP design review, Release 1.4, V11
   * - W35
     - At 1.4's release run the mutant check catches 27 of 30 mutants over
       all modules and 17 of 20 in control logic on the design's own
       bench, above its bars of 85% and 70%. The checks on kit cell pins
       (tb/wewak_cell_checks.sv) catch fval_last without reset and the
       FIFO handshake stuck in the restart logic in the flattened mutants;
       with the extra benches 29 of 30 and 20 of 20 are caught. Bit 8 of
       lane 5's stage 4 product stuck at 1 survives: it reaches the step
       only where the step has no effect, or the bits that the flow
       SRAM's mask leaves unwritten, so no stored or sent data shows it.
     - r36, r39
     - run record r39
   * - W36
     - Up to r36 release 1.4's fill kept 0.73 points over the global
       Activ minimum and 0.46 over the global GatPoly minimum, under the
       one point that the density-margin check asks. Since r38 it takes
       the four-lane die's fill options and keeps 5.87 points or more over
       every minimum. 1.3 and 2.0 keep their fill.
     - r36, r38
     - run record r38
   * - W37
     - ``make signoff`` has not yet run to its end in one start. In r40 it
       stopped at 1.4's worst paths, whose ring-link search knew only 1.3's
       names of the delay line's last taps (mended in commit 92192ab). In
       r41 it stopped in its second phase on two time limits of the
       project's own checks, which that phase's load pushed past: 3.0's
       density deck (one hour, against about 25 minutes alone) and 1.4's
       power goal simulation (three hours, against about two in r40).
       3.0's density margins now run in the last phase, and the limits
       are 3 and 6 hours (commits a1e048c and 1b6789c), not yet run by
       make signoff. In both runs the remaining targets ran by hand on the
       same build. A clean end needs another start of about five hours.
     - r40, r41
     - run records r40 and r41
   * - W38
     - The crossing check sees the core's running flag as a synchronized
       data bit into the ring's status synchronizer (r41), but it judges
       the structure only, not the flag's reconvergence with the status
       answer toggle. A core reset that the ring sees on the answer one
       edge before the flag gives one status update before the clear; it
       is harmless only because the clear has priority over the update
       and the status hold is on the chip reset alone. No check of the
       project was shown to fail if either fact were broken: the bench's
       core-reset run was not shown to reach that order of the two bits.
     - r41
     - run record r41
   * - W39
     - The reference model of ECO 2's lock_lost run says, in a comment on
       its reset step, that EN is low only until the edge after the first
       one the ring acts on; the RTL raises EN one edge later (Wewak-OFP
       interface document, PLL control). The model's lock window after a
       reset is a lower bound of 30 ring_clk edges against the PLL's 64
       ref_clk periods, about 33 edges of the bench's 10 MHz ring_clk, so
       one more edge keeps it a lower bound, but the comment is false.
       Found by reading; the model was not changed and no run was made
       for it.
     - none
     - this table
