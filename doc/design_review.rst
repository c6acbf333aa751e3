Wewak-OFP design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets (R1 to R12). A
second review read the plan as fixed, with nothing run, and found the cases C1
to C6. Each ``+test=`` name is a run of the chip testbench in
tb/wewak_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rows is changed from 36 to 18 during a frame. If each clock domain took
       the new value at its own time, the running solve would wrap its rows
       at 18, or the gradient pass would convert rows that still hold records
       two frames old.
     - serious
     - The pixel domain pulls a copy of the frame settings by request and
       answer toggles after its reset and at each frame end. The copy travels
       with the frame start through the FIFO, and the sequencer keeps one copy
       for each frame in flight.
     - ``+test=settings``: commits in mid-frame and mid-solve, two
       commits in one frame, and commits across a core reset, each frame
       checked against the model with its own settings
   * - R2
     - The PLL loses lock with write pointer 13 and read pointer 11. The read
       pointer alone jumps to 0, and after the release the core reads 13
       entries from a FIFO of depth 8, old frame events among them.
     - serious
     - Each side's reset request is synchronized into the other domain, both
       sides hold the FIFO, the pointers are cleared after the hold, and the
       capture waits for the next frame start.
     - ``+test=reset_core``, ``+test=reset_lock`` and
       ``+test=reset_capture``: core reset alone (ring bit and loss of lock)
       and capture reset alone, each with FIFO entries pending, and an access
       in the first cycle after each reset ends
   * - R3
     - At rows = 2 a point's write on flow port B falls in the cycle in which
       the next iteration reads the same address on port A. The macro does not
       arbitrate, and every old value is one iteration stale.
     - serious
     - The rows field is 3 to 36 and is clamped when committed.
     - ``+test=sizes``: a run at rows = 3 against the model, and a commit of
       rows = 1 that reads back as 3
   * - R4
     - From reset, a transfer that writes DIV = 5 changes DIV while EN is
       high, and a transfer that raises EN with a new DIV races the two pins.
       Scan shift also toggles them, and DIV = 7 would clock the core at
       134.4 MHz.
     - serious
     - DIV is loaded only while the PLL register's EN is 0, EN rises one
       ring_clk edge later, pll_div is clamped to 1 to 6, and test_mode holds
       EN low and DIV still.
     - ``+test=pll`` with an assertion in the PLL model that DIV never
       changes while EN is high, and ``make scan-shift``, which holds EN at 0
       and DIV still through 3,508 shift cycles of the routed netlist (r13)
   * - R5
     - After rst_n the host sets rows = 18 and later 36. The previous pixels
       of rows 18 to 35 were never written, and the error spreads down whole
       columns. A capture enable turned back on, or a dropped frame, gives
       gradients across two frame periods.
     - serious
     - A change of rows, a capture enable that was off and a dropped or
       incomplete frame make the next frame a first frame, which clears u and
       v and stores the pixels without a solve.
     - ``+test=restart``: each cause. The sign-off's gate-level runs of
       the routed netlist pass from three random start states and from all
       ones (r13)
   * - R6
     - With the PLL in the corner of the core, its 40 um keep-out reaches
       past the core's west and north edges into the core ring and the pads,
       in a gap of about 55 um.
     - serious
     - The PLL is placed 60 um in from the core's north and west edges, the
       die (about 3.0 mm) is derived with that margin, and the PLL supply
       passes under the core ring on Metal2 or Metal3.
     - ``scripts/check_floorplan.py`` in CI (keep-out free of cells and other
       nets), and DRC and LVS of the die in the sign-off run (r13)
   * - R7
     - The overlap of a solve with the next frame's capture was given as an
       upper bound. It is a lower bound, at least 224 us with six lanes and
       544 us with four.
     - minor
     - The overlap is taken as always present. The gradient SRAM holds two
       regions, and each frame keeps its own settings.
     - ``+test=workload``, which captures the next frame during each solve
       and measures solve_cycles and the latency
   * - R8
     - Reset bits taken at a frame boundary can never release a core that is
       held in reset, because a core in reset sees no frame boundary.
     - minor
     - core_reset and capture_reset drive their domains' reset synchronizers
       directly.
     - ``+test=reset_core`` and ``+test=reset_capture``: each reset bit set
       and cleared by the ring
   * - R9
     - The raw lock path to the pll_lock pad has no timing bound, so its
       endpoint is unconstrained.
     - minor
     - The path gets a maximum delay with its written reason.
     - sign-off timing, and the flow's check for unconstrained endpoints
   * - R10
     - Every output pad's Liberty capacitance limit (0.66 to 2.63 pF at the
       slow corner) lies below the 10 pF board load, so every output fails
       the capacitance check.
     - minor
     - The pad pins are listed as macro pins and held to the range of their
       own tables, and the 10 pF load stays on the ports.
     - the sign-off slew and capacitance checks
   * - R11
     - SRAM input hold is 0.85 to 1.02 ns at the slow corner, about one delay
       cell on each of about 1,300 driven inputs, which the area plan did not
       hold.
     - minor
     - The delay cells are budgeted in the logic bands between each lane's
       SRAMs.
     - sign-off hold at the slow and fast corners
   * - R12
     - The size estimate used 63.5 um2 for a scan flip-flop, where
       sg13g2_sdfrbp_1 is 69 um2.
     - minor
     - The estimate uses 69 um2.
     - the utilization check in ``scripts/check_floorplan.py``
   * - C1
     - A capture reset clears the FIFO pointers at once while the core side
       is still reading from them.
     - serious
     - Both sides hold the FIFO first, the pointers are cleared some cycles
       after the hold has reached both domains, and the hold is released only
       after both domains are out of reset.
     - ``+test=reset_capture``: capture reset with entries pending, in
       mid-frame and during a field
   * - C2
     - The clear pass of a restart had no defined time, so it could write u
       and v while the previous frame's solve or framer still ran.
     - serious
     - The clear pass runs at the first frame's end, when the previous solve
       and framer have ended, and the first frame is dropped otherwise. Each
       cause of a first frame is named.
     - ``+test=overrun`` and ``+test=restart``: a frame dropped while a solve
       runs and the first frame after it, against the model
   * - C3
     - A capture reset between frames left the old previous pixels in use,
       so the next frame's gradients spanned the reset.
     - serious
     - Every capture reset makes the next frame a first frame, whether or not
       a frame was open.
     - ``+test=reset_capture``: capture reset between frames
   * - C4
     - A warm rst_n reset DIV to 6 while the PLL was still enabled at another
       divider.
     - serious
     - The PLL register's EN resets to 0 and DIV is not reset. DIV is loaded
       while EN is 0, and EN rises one ring_clk edge later.
     - ``+test=pll``: rst_n while the PLL runs at DIV = 4, with the PLL
       model's assertion on every DIV change, the reset configuration read
       back and the core clock back at 115.2 MHz
   * - C5
     - A core reset in the middle of a status handshake could leave the
       request and answer toggles out of step, so the status stopped for
       good.
     - serious
     - While the core is in reset the ring keeps its request and answer state
       cleared, and it resumes after a synchronized indication that the reset
       has ended.
     - ``+test=reset_core`` and ``+test=reset_lock``: status read back
       after each core reset
   * - C6
     - Scan capture cycles launch and capture across clock domains and are
       timed in no mode, so cross-domain hold can fail on the tester.
     - serious
     - A capture mode (constraints/wewak_capture.sdc, test_mode high and
       scan_en low) is timed on the routed die at the slow and fast corners
       by the project's own check. Cross-domain hold came out at +0.345 ns
       (slow) and +0.123 ns (fast) over 301 capture pins, so no repair was
       needed.
     - ``make capture-timing`` (scripts/capture_timing.tcl), which fails on
       its bad input ``make capture-timing-bad-input``

The fixes of R6, R10, R11 and R12 belong to the floorplan, the constraints
and the size estimate, which the specification's Floorplan section
derives. The review also recomputed and found to hold the solve and latency figures, the
memory maps and port use for three or more rows, the eight-stage loop, the
SRAM read path, the neighbour links over the SRAMs, the flow output window,
the pad count, the idle power and the static IR drop.

ECO 1
-----

ECO 1, the dropped count of release 1.1, was reviewed on the patched RTL,
model and testbench and on the ECO's layout. The review graded its findings
high, medium and low, and found the cases E1 to E4 and the latent risk E5.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A frame that the capture takes at its start, but that ends before its
       start entry is written, counts nowhere. This happens when it starts
       within about 48 pix_clk cycles of the end of the frame before, while
       that frame's last binned row and end entry are still queued. Neither
       its start nor its end reaches the core, while the model and the
       testbench counted it as dropped: in ``+test=dropped`` frame 22 expected
       dropped 40, and the RTL gave 39.
     - high
     - The specification. Counting the frame would need a new kind of FIFO
       entry from the capture, which changes the write data of every FIFO
       word and far exceeds the ECO's cell bound. Such a frame is given up by
       the capture: it is not taken, counts in none of frames_done, overruns
       and dropped, and the next frame taken is a first frame, as the RTL of
       release 1.0 already does. The model gives such a frame up by the limit
       that the specification states.
     - ``+test=dropped``: frame 22 now expects the count of the RTL, and
       frames 29 to 31 give up a frame after a solved one and check that the
       next frame is a first frame. The model's test checks the limit on both
       sides.
   * - E2
     - The ECO put all 24 new flip-flops into scan chain 2, so the four chains
       are no longer balanced within one flip-flop. The floorplan rule check
       counts 1,721, 1,721, 1,744 and 1,720 flip-flops in chains 0 to 3.
     - medium
     - The layout script spreads the new flip-flops over the four chains, so
       that their lengths stay within one flip-flop of each other.
     - the floorplan rule check on the ECO's layout, ``make
       eco1-check-routed``
   * - E3
     - The check that a drop count and a status snapshot fall on the same
       clk_core edge runs only in the extra testbench, whose runs were
       ``+test=ring`` and ``+test=pll``. Neither drops a frame, so the sign-off
       never ran the check.
     - low
     - The ECO's sign-off configuration adds ``+test=dropped`` to the runs of
       its extra testbench, so that the snapshot probe runs in the sign-off.
     - the extra testbench's run ``+test=dropped``, which the sign-off runs
       in its coverage and mutant checks (``signoff run
       signoff/wewak_eco1.toml --only coverage,mutants``), and not in its
       bench check
   * - E4
     - The specification contradicts itself. Every frame that the capture
       takes has one of the four outcomes, but a frame cut by a capture reset
       counts nothing. It also says nothing of a frame whose end never
       reaches the core.
     - low
     - The outcomes hold for every taken frame unless a reset cuts it short,
       and such a frame counts nowhere. The frame whose end never reaches the
       core is the frame given up by the capture (E1), which is not taken.
     - ``+test=reset_capture``, and frames 19 and 23 of ``+test=dropped``,
       which load the status right after a capture and a core reset in
       mid-frame
   * - E5
     - The reset nets of the new flip-flops could be taken from before the
       test-mode reset bypass, so that rst_n would not reset them directly
       in test mode.
     - latent
     - The ECO's patch script holds only scan_en when it matches nets, so
       test_mode keeps the two reset nets apart.
     - ``make scan-shift`` and the crossings check, each on the ECO's
       database (``make eco1-own-checks`` and ``signoff run
       signoff/wewak_eco1.toml``)

The review also worked through these cases and found them to hold: a drop
and a snapshot at the same clk_core edge, whose fields agree, the three
counts, which never step at the same edge, a drop at the edge where a core
reset asserts, after which the next load reads 0, the release edge, at which
no drop can come, the wrap from 255, an incomplete overrun, which counts once
as an overrun, and a capture reset in mid-frame. The 41-bit hold is stable
across the crossing and its reset agrees with that of the counter, a drop
raises no interrupt, and the scan domains and chain ends of the new
flip-flops and the mapping of status bits 89:82 are as specified.

ECO 2
-----

ECO 2, the lock_lost flag of release 1.3, was reviewed on the patched RTL,
model and testbench, on the written plan for mapping it onto the spare
cells, and on the committed layout. The review graded its findings high and
low, and found the cases L1 to L4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The mapping plan could leave the B1 input of the O21AI spare on a net
       that it then ties to a constant. scripts/eco_patch.py offers two
       nets that carry the value of shifter[91] for B1, net10948 (the
       output of the hold cell hold10977) and u_core.u_ring.shifter[91].
       The nearest-copy rule of ECO 1 picks net10948, and the plan then
       ties the input of the hold cell, so B1 is held at 0 and shifter[90]
       takes load & lock_lost instead of shifter[91] at every shift edge. Every ring transfer is
       then wrong, and a commit writes zeros. A gate-level run of
       ``+test=lock_lost`` on such a netlist fails at its first step
       (22.3 us) with the ring read-back 004000008601 where 01a1c0204900
       is expected, and the equivalence check finds the netlist not
       equivalent at spare_c20_nand2_2. The committed layout does not have
       the fault. Its patch script prefers the nets that the dead AND gate
       read and ties dead gates only after the new connections are made,
       so B1 is on net10948, hold10977 stays in use and only _28348_ is
       tied. Hold from shifter[91] to shifter[90] is +0.559 ns at the fast
       corner with the hold cell, against +0.212 ns without it.
     - high
     - The layout's patch script (flow/eco2_patch.tcl) stops if an input of
       a used spare ends on a tie net or on a net whose driver has no load
       left, and the patched netlist is proved equal to the ECO 2
       synthesis before the route.
     - ``make eco2-patch-equiv``, which proves the patched netlist before
       the route, and ``make eco2-patch-equiv-bad``, which shows the proof
       failing on a copy with the O21AI's B1 on a tie
   * - L2
     - The specification said that a fall of LOCK is reported by the first
       load 3 ring_clk periods or more after it, which the sentence before
       it contradicts for short drops. LOCK low for 40 ns, from 20 ns after
       a ring_clk edge, spans no edge, so a load 4 periods later reads
       lock_lost 0, as the RTL should. The crossing latency row for
       lock_lost said the same, and "pll_lock was 0" in the status table
       could be read as the pll_lock pin, which leads bit 48 by two edges.
     - low
     - The specification (sections Status, Lock loss and Crossing
       latencies) says that a LOCK low spanning no edge is not seen, and
       that one lasting longer than one ring_clk period plus the
       synchronizer's setup and hold time is always seen and is reported
       by the first load 3 periods or more after its fall. The rows of bit
       90 and of a one-edge loss name the synchronized lock (bit 48). The
       RTL is unchanged.
     - a change of the specification alone. ``+test=lock_lost`` holds LOCK
       low across single ring_clk edges and checks every load's window
       against the model.
   * - L3
     - The run lock_lost had an idle edge before every load and 96 shifts in
       every transfer, so no window shorter than 99 edges was tested at chip
       level. No load came at the first edge after a commit, and no transfer
       was short or without shifts.
     - low
     - The ring script has 13 more steps, with transfers without shifts,
       transfers of 91 shifts, which still read bit 90, and loads at the
       first edge after a commit. They give windows of 2, 93 and 98 edges,
       with the synchronized lock low at the edge of a load without shifts,
       at its commit edge, at the edge of a load at once after it, and at
       the load and commit edges of transfers of 91 shifts. The model refuses a short transfer
       that would commit status bits or new reset and PLL bits.
     - ``+test=lock_lost`` in the extra testbench (``make
       eco2-bench-sim``), which fails on both broken copies of ``make
       eco2-bench-bad-input``, and the coverage and mutant checks of
       ``signoff run signoff/wewak_eco2.toml``
   * - L4
     - The integration notes gave no full-load shift count for releases 1.2
       and 1.3. Their figure of 1,727 shift cycles is that of release 1.1,
       while the spare flip-flops lengthen the longest chain to 1,754.
     - low
     - The integration notes give 1,754 shift cycles for releases 1.2 and
       1.3.
     - a change of the notes alone, which no check reads. The count is
       that of the longest chain in the chain list of the layout of
       release 1.3.

The review also worked through these cases and found them to hold: the
window L0 < e <= L of every load, the synchronizer's sample at edge e-2,
and the first load after rst_n, which reads 1. A ring-level random test of
about 75,000 loads passed, and it is not part of the project. Gate-level
runs of ``+test=ring``, ``+test=pll``, ``+test=dropped`` and
``+test=lock_lost`` on the routed netlist of release 1.3 passed with every
flip-flop starting from X. Hold into lock_held and shifter[90] is +0.304 and
+0.339 ns at the fast corner.

The review did not check the routing DRC and LVS, the sign-off's rtl and
gatesim checks, or scan shift at gate level on release 1.3, which the
release runs cover. The ATPG patterns must be generated again for release
1.3, because the spare flip-flop that now holds lock_held and the
flip-flop of shifter[90] capture other values than in release 1.2.

Release 2.0
-----------

Release 2.0, the 134.4 MHz speed grade, was reviewed on its plan
(Wewak-OFP specification, Speed grade of release 2.0) before its layout.
The plan's own review found the cases S1 to S5. An independent review,
with no part in the plan, then read it with the requirements and tried it
against the budgets and the mode changes, and found the cases G1 to G7.
It was a reading of the documents and constraints with the Liberty files,
and nothing was run. The table also holds two points left open by
releases 1.2 and 1.3 (P1 and P2), and T1, a record of what the grade's
testbench patch changes, which is no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ring clamps a committed pll_div above 6 to 6, so a write of 7
       commits 6 and the PLL stays at 115.2 MHz. No die of release 2.0
       would run at 134.4 MHz, while its timing passes at 7.44 ns.
     - serious
     - The ring commits a value above 7 as 7 (eco/g134/rtl.patch), and the
       model clamps in the same way (eco/g134/model.patch).
     - ``+test=pll`` of the grade's bench (``make g134-bench-sim``) at
       divider 7, where a write of 63 reads back 7, and ``make
       g134-bench-bad-input``, on which the pll run fails with the clamp
       back at 6
   * - S2
     - The testbench, which is locked, clamps pll_div at 6 in its copy of
       the configuration, in its divider-63 case and in the read-back, and
       its workload runs at the reset divider. Every figure of release 2.0
       would then come from 115.2 MHz.
     - serious
     - The grade's testbench patch (T1) and the run ``+test=workload_134``,
       which commits 7 before its first frame. eco/g134/design.patch puts
       that run in the main bench.
     - the grade's bench and its FIGURE lines, solve_cycles 73728 and
       latency_ns 706843 on the RTL
   * - S3
     - The idle-power check's solve window runs to 600 us after the last
       pixel, past the solve, which ends about 552 us after it at
       134.4 MHz. The window would take in framer time.
     - not graded
     - For the grade the check ends the window inside the shorter solve.
       scripts/idle_power.py takes the core period from the grade file,
       finds the framer's start from the workload's own latency less the
       field's 20,736 core cycles (about 552.3 us after the last pixel),
       and ends the window 5,115 core cycles before it, as far ahead as
       the bench's 600 us window lies at 8.68 ns. It ends about 514 us
       after the last pixel (g134_checks.mk).
     - ``make g134-idle-power`` on the database of release 2.0, run r21
   * - S4
     - The skewed read data registers also feed the first delay register
       and the framer's lane select, which the skew window did not count.
     - not graded
     - The useful skew step reports every path that starts or ends at the
       skewed registers, and those into the SRAM inputs, before repair,
       and repair runs after it (flow/useful_skew.tcl).
     - run r20, with its skew table and worst paths
   * - S5
     - The hand-off script made clk_core a generated clock only where it
       read ``-period 8.68``, and wrote a multiplier of 6, so it gave no
       timing model for 7.44 ns at DIV 7.
     - not graded
     - The model constraints are written from the grade file's
       core_period and pll_divider, and the grade file is handed off with
       them.
     - ``make handoff RELEASE=2.0`` and ``make handoff-check RELEASE=2.0``
       (run r22: the models generate clk_core with the multiplier 7; the
       check's 20 misses on the slow model's flow outputs came from its own
       flat timing, which timed clk_core from the PLL's output, and all 167
       items pass once it reads the model's clock, run r26)
   * - P1
     - The stricter antenna deck, in which a diode protects only the layers
       that already join it to the gate, was not run on release 1.2 or
       1.3.
     - not graded
     - It runs once on the GDS of release 2.0 (``make
       g134-antenna-strict``), and fails on a long Metal1 wire without a
       diode (``make g134-antenna-strict-bad-input``).
     - run r21
   * - P2
     - The lanes' spare flip-flops had no live reset, because the lanes'
       registers have none. A fix that needed a reset there had to take a
       spare up to 1.12 mm away.
     - not graded
     - In release 2.0 every spare flip-flop takes the reset of the nearest
       register of its domain whose reset tree is not driven by a tie
       (flow/spares_place.tcl).
     - ``make g134-check-spares`` (option --live-resets), which fails on a
       spare moved onto the tie and onto another domain's reset (``make
       g134-check-spares-bad``)
   * - G1
     - Under the rule of release 1.2 the lanes' spare flip-flops would land
       on the tie-high net that holds the lanes' registers out of reset.
       A spare with a live reset that stands in for a register without one
       needs a 1 on RESET_B, which no rule gave.
     - moderate
     - As P2. The integration notes (Spare cells) add that such a spare
       has RESET_B driven high by a spare inverter of its cluster, whose
       input is on the cluster's tie-low.
     - as P2
   * - G2
     - The skew window and the claim that only the SRAM read fails rest on
       a list of paths picked by hand. The gradient pass's S = cur + prev
       starts at the same registers and is not named.
     - moderate
     - The skew step times every path from the skewed registers' Q, and
       the worst paths of each group are reported on the die of release
       2.0.
     - run r20, and the worst paths of run r21 (``make g134-worst-paths``)
   * - G3
     - The rst_n bound of 7.44 ns fails by 0.37 ns on release 1.0's route,
       into the bypass inputs of the reset synchronizers' test muxes.
     - moderate
     - None in the constraints. The layout of release 2.0 is timed against
       the bound. The flow's timer still gives the bypass inputs -1.09 ns
       on the routed die, after the shift mode's hold repair, and the
       synchronizers +0.32 ns. func mode never selects those inputs, and
       sign-off does not take them as endpoints.
     - the sign-off's slack check on release 2.0, runs r21 and r22. The
       flow's figure at the bypass inputs stays a miss of its own timer,
       which no check of the project gates on.
   * - G4
     - The spare rules of release 1.2 do not carry over to a stage ahead of
       the clock tree. No leaf nets exist yet, the cluster centres came from
       the places of release 1.1, and the chains ended 14 flip-flops apart.
     - moderate
     - The stage of release 2.0 places the spares after scan stitching and
       before the tree, from the stitched registers of 2.0. Each spare
       flip-flop takes the pre-tree clock net of the nearest ungated
       register of its domain within the cover radius, or else of the
       nearest register, and joins the nearest link of its domain in a
       chain below its share plus two. The chains hold 1,753, 1,752, 1,748
       and 1,750 flip-flops, with two lockup latches each.
     - ``make g134-check-routed`` (chain spread) and ``make
       g134-check-spares``
   * - G5
     - The solve window of S3 ends with little margin before the framer.
     - minor
     - See S3. The window ends at no fixed time but 5,115 core cycles
       (38 us) ahead of the framer's start in the run itself, the margin
       of release 1.x. The check cannot run, and fails, when
       the time before the solve is not 0 to 900 core cycles, which means
       that the workload ran at another clock, or when a window is empty.
     - as S3
   * - G6
     - The plan gave the scan hold and capture figures of release 2.0 as
       those of 1.x, for a layout of its own.
     - minor
     - They are measured on the die of release 2.0.
     - ``make g134-own-checks`` (scan shift, capture timing), run r21
   * - G7
     - The hand-off table of the integration notes leaves out
       wewak_grade.sdc. The flow receiver gets flow_clk at 28.8 MHz from
       power-up and after each rst_n until the host writes 7.
     - minor
     - The notes list the file and require a receiver that takes both
       28.8 and 33.6 MHz.
     - a change of the notes alone
   * - T1
     - The grade's testbench patch (eco/g134/tb.patch) raises the clamp()
       bound of the package from 6 to 7. The divider-63 case reads pll_div
       back as 7 and checks flow_clk at 29.76 ns for at least 20 edges
       after the commit of 7, and the FIGURE lines are printed for
       workload_134 as for workload. eco/g134/design.patch puts
       ``+test=workload_134`` in the main bench in place of
       ``+test=workload``, which moves to the extra bench of
       signoff/wewak_134.toml. The patch loosens nothing.
     - none
     - None. The flow-output assertion checks that the outputs hold from
       the falling edge of flow_clk to 0.5 ns after the rising edge, not
       that they change only in the core cycle after the rise, so a framer
       that launched on the falling edge would pass. The testbench is
       locked, and this stays open.
     - ``make g134-bench-sim``

The independent review also recomputed these and found them to hold: the
1.203 ns that every clk_core path loses, a skew window of about 0.02 to
0.46 ns, at least 4 ns of setup at the SRAM inputs, about +5.7 ns of setup
and +6.1 ns of hold on the flow port with the multicycle of 3, the
crossings, an idle-power ratio of about 7%, and a static IR drop of about
0.12% on VDD, 0.15% on VSS and 0.98% on VDDA. The gradient SRAM's read
into its data register keeps about +0.13 ns, which holds but is thin.

Nothing was run, so the review did not check the die of release 2.0, its
sign-off, gate-level runs or scan, or the PLL at DIV 7, whose output
range, jitter and current the analog team must still confirm.

Release 3.0
-----------

The four-lane derivative of release 3.0 was reviewed on its plan
(Wewak-OFP specification, Four-lane derivative of release 3.0) before its
layout, by one reviewer with no part in the plan, with the requirements,
the plan, the trial synthesis at four lanes and the six-lane
specification. It found the cases D1 to D5. The table also holds T2, a
record of what the derivative's testbench patch changes, and Q1, a
figure of the six-lane specification that the measurement for D5 showed
to be wrong, and F1 to F4, found by a read of the first pass (runs r23 to
r27) against the plan and the rules.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At four lanes the solve ends about 966 us and the framer about
       1,146 us after a frame's last pixel, and the next frame starts about
       450 us after that pixel. An idle-power capturing window that opens
       100 us after the frame's start would hold about 413 us of the solve
       and 180 us of the framer, a ratio near 22% against 15%.
     - serious
     - The capturing window opens 100 us after the last flow byte ahead of
       the measured frame, and no earlier than 100 us after its start. The
       check reads the passes, the framer and the flow bytes from the RTL
       run and fails if a pass or the framer runs inside the capturing
       window, or the framer inside the solve window.
     - ``make lane4-idle-power`` (run r25) and ``make
       lane4-idle-power-bad-window``, whose workload has one more solved
       frame ahead of the measured one: with its field held back the pass
       runs about 420 us into the capturing window and the check fails,
       and with the field sent the window opens 100 us after it and the
       check passes
   * - D2
     - The two lane rows with the centre channel and south band need
       1,885 um of height, and a 52% core is 1,918 um only with the
       estimated 0.648 mm2 of standard cells. At 0.58 mm2 it is 1,884 um.
     - minor
     - The specification states the smallest core side that the floorplan
       allows, and the south band and centre channel shrink first.
     - The outline derived from the first synthesis (run r23): a
       1,905.12 um core with a 162 um centre channel, against a smallest
       side of 1,874.88 um
   * - D3
     - A lane holds about 1,031 flip-flops against 837 at six lanes, about
       15,400 um2 more, or 10 points more utilization in a 190 um band.
     - minor
     - The band widens to 210 um and a lane to about 621 um.
     - The first placement (run r24): the four bands hold 51 to 56% cells
       at placement, against 42 to 54% in release 1.0's, and stage 2 of
       lanes 2 and 1 has the worst setup at +0.373 ns
   * - D4
     - With the lanes 20 um from the PLL's keep-out, the test clock mux,
       root buffers and the PLL's control and lock nets shared a 20 um
       column, and the north pads' nets had only the strip above the top
       row.
     - minor
     - A clock-root column of 50 um beside the keep-out and a named north
       strip, with the lane rows moved east. The floorplan rule check
       holds the column.
     - The first placement (run r24) and the clock tree (run r25). The
       placer put the core clock mux below the keep-out, at (316, 1255) um
       from the core's corner, toward the tree's sinks, and the PLL
       control ties in the column. The tree builder reaches clk_core's
       registers at 1.76 to 1.92 ns, 160 ps of skew
   * - D5
     - Two statements were the six-lane figures. The solve overlaps the
       next capture by at least, not up to, about 544 us, and the
       three-row bound at four lanes rests on N - COLS - 12 cycles
       between the two flow SRAM ports on one address, 12 at three rows
       and none at two.
     - minor
     - The plan's wording. The measurement showed that the write comes
       COLS + 10 cycles after its read, so at four lanes the ports are
       N - COLS - 10 cycles apart, 14 at three rows and 2 at two. The
       ring's clamp at three rows stays, since the RTL is release 1.3's.
     - The pll run of the four-lane bench, which solves at three rows
       (the sign-off's bench and gatesim checks, run r25), and ``make
       lane4-port-distance``, which measures 22 and 14 cycles and fails on
       the review's figure (``make lane4-port-distance-bad``)
   * - T2
     - The derivative's testbench patch (eco/lane4/tb.patch) adds LANES = 4
       and COLS = 48 / LANES to the package. The SRAM clock check's bound
       becomes COLS + 9 (17 edges at six lanes, 21 at four), the wait of a
       solve in the run's time budget and the ring run's expected
       solve_cycles use iterations x rows x COLS in place of x 8. Each is
       the rule that the plan gives for the lane count. The patch loosens
       nothing.
     - none
     - None.
     - ``make lane4-bench-sim`` and ``make lane4-bench-bad-input``, which
       puts the bound back at 17 and sees the pll run fail
   * - Q1
     - The six-lane specification gave the flow SRAM's write COLS + 8
       cycles after its read, 8 cycles ahead of the next read at three
       rows, and the interface said that both ports would meet in one
       cycle at two rows.
     - minor
     - The write comes COLS + 10 cycles after its read, 6 cycles ahead at
       three rows, and at two rows the read would come 2 cycles before the
       write. The documents now say so. The clamp at three rows was right.
     - ``make port-distance`` on release 1.3's sources, with a bad input
       that moves the write late (``make port-distance-hazard-bad``)
   * - F1
     - The region table put the framer and the flow_clk divider in the
       east strip by the output pads, and the core clock mux with the
       root buffers in the clock-root column. The routed die of r25 had
       the mux 476 um below the PLL's CLK pin, with the tree's root
       buffer beside it, the divider 650 um from its pad, and flow_clk
       leaving the core over 941 um of wire against 149 to 163 um for the
       flow outputs.
     - minor
     - The flow places the mux in the column level with the PLL's pin, and
       the divider's registers with the gates and buffer on their data
       input and output by their pad, after global placement and before
       stitching (flow/guide_cells.tcl). The table now follows the
       report where the placer's choice is the better one: the framer's
       read side, which reads the flow SRAMs of all four lanes, in the
       centre channel, the FIFO whole in the west strip, and the ring in
       the west strip beside the units it shares nets with.
     - ``make lane4-unit-placement`` and ``make lane4-clock-outputs`` on
       r25's die (run r28), on the die with the divider's registers alone
       by the pad (run r29), whose pad buffer stayed behind with 891 um of
       flow_clk wire, and on the released die (run r31): the mux at
       (364, 1,733) um with the root buffer beside it, 103 um of wire into
       the flow_clk pad against 840 um, and clk_core reaching its pins at
       1.61 to 2.04 ns at slow against 1.49 to 1.84, inside the hold margin
   * - F2
     - The kit's densities passed with little to spare on the four-lane die
       (r25): Activ 35.40% of the die against 35%, and the window
       (400,800)-(1200,1600) around lane 3's flow SRAM at 25.38% of Metal2
       and 25.47% of Metal3 against 25%. A metal-only ECO would fail them.
     - minor
     - Activ and GatPoly tiles fill the band between the pads and the seal
       ring as well, fill bars keep their clearances from themselves
       rather than from their footprints, and Metal3 takes short bars as
       Metal2 does; four-lane options only, the six-lane fill unchanged.
       Every minimum-density rule keeps at least 3.5 points (Activ 40.97%,
       thinnest Metal2 window 28.59% in r31), and the nearest maximum is 55.38%
       of Metal3 against 75%.
     - ``make lane4-density-margins``, which fails where a minimum keeps
       less than a point, and its bad input ``make
       lane4-density-margins-bad`` (runs r30 and r31); the whole sign-off
       DRC of the refilled die (r30, r31)
   * - F3
     - The floorplan rule check accepted a utilization within 4 points of
       52%, so a core a whole step of 30.24 um too large or too small
       passed it.
     - minor
     - The check derives the core side from the cell area after synthesis
       and the scan swap, the 15% growth allowance and the macros at 52%,
       and holds the die's side to within half a step of it (15.12 um),
       and its utilization to between that side's figure less the growth
       allowance and half a step and the same figure plus half a step.
     - ``make check-floorplan-bad`` and ``make lane4-check-floorplan-bad``
       on 1.0's and 3.0's placed dies with the core one step larger and
       one step smaller, which fail on the side; 1.0, 2.0 and 3.0 pass
       placed and routed (r29, and the make signoff of r31)
   * - F4
     - The hand-off check wrote its own copy of the model's constraints,
       so a change of the hand-off recipe beyond the create_clock line of
       clk_core would not be seen.
     - minor
     - The set holds the constraints that the models were written with
       (model/), and the check times the flat netlist with them and holds
       each against the release's file, allowing only the two documented
       changes.
     - ``make handoff-check-bad-input``: a model constraint file with one
       input delay changed fails and is named, and the moved arc still
       fails; ``make handoff-check`` for 2.0 and 3.0 (run r31)

The review also worked through these and found them to hold: the solve of
110,592 cycles (959.9 us) and a latency of about 1,146 us against 1,250 us,
the 17-bit solve_cycles field, flow SRAM addresses 0 to 431 and gradient
addresses 0 to 215 a region with record pairs inside a row, the lane ring
from lane 3 to lane 0 and back and the row-below bypass at 12 cycles, the
FIFO's rates, two settings copies with no overrun at 300 frames/s, the
area sum to a core of about 1,918 um and a die of about 2,670 um, the pad
pitch with the sensor pads below the keep-out, an idle-power ratio of about
9.5% by flip-flop edges, four chains of about 1,500 flip-flops, and a
static IR drop below the six-lane figures with the same supply pads.

The workload of the four-lane bench sends its frames at 300 frames/s with
one pix_clk edge of line blanking, which leaves 446 us of vertical
blanking. The sensor's 453 us would need lines with no blanking, which the
interface does not allow, so the workload runs as close to it as the
interface lets.

Release 1.4
-----------

The power recovery of release 1.4 was reviewed on its plan (Wewak-OFP
specification, Power recovery of release 1.4) before its RTL, by one
reviewer with no part in the plan, with the requirements, the plan,
release 1.3's RTL and the sign-off's power table of 1.3 (run r31). It found
the cases V1 to V7. Measures P7 and P8, added after that review, went to
a second reviewer, who found V8 onward.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - P1 to P6 bring the figure to about 37.9 mW, 1.8 mW above the goal.
       The clk_core root tree (1.09 mW, about 0.45 mW of it already in P6)
       and the data buffers (0.35 mW) cannot cover the gap; the rest is
       in the lanes, 3.55 mW of flip-flops and about 0.6 mW of clock
       leaves.
     - serious
     - Two more attempts, each judged at placement: P7 in the lanes and
       P8 in the clock trees. The plan states that the three are not
       expected to reach 36.1 mW, and that the goal then stays open with
       its best figure.
     - The placement figures of the three attempts and the routed figure
       (runs r33 onward)
   * - V2
     - P4 counted 71 flip-flops, but only 66 load at a frame start or a
       settings arrival. Gating ``end_rows`` (loaded at a frame end) with
       them would mark every frame of other than 36 rows incomplete and
       drop it, which the 36-row workload would not show.
     - serious
     - P4 gates the settings copy (33) and the frame's settings (32) by
       name; ``end_rows`` stays on every edge.
     - The gate checks in the runs settings and sizes (other row counts),
       and the bad inputs frame and settings of ``make
       lp-bench-bad-inputs``
   * - V3
     - A pass lasts an odd number of cycles, so the odd slot flag is 1
       when a pass ends, and 1.3 clears it an edge later. An enable of
       "pass starting or running, or a tap set" holds it at 1.
     - minor
     - The flag joins the pass counters' enable. The checks compare next
       and held values, and the write data check counts the loads that a
       write needs.
     - The gate checks in every run; the bad input pass (the enable
       without the flag) fails on the workload
   * - V4
     - The plan said that the gradient SRAM is never written during a
       solve, but capture writes take its odd slots then.
     - minor
     - The sentence is corrected; the enable already takes capture
       writes.
     - The bad input write_data (the enable without capture writes) fails
       on the workload
   * - V5
     - Figures of the breakdown: 21.13 mW, not 20.9, for the open pads and
       the PLL's second count; 138 flip-flops are sg13g2_sdfrbpq_2; a
       holding flip-flop takes about 3.7 uW; the 0.93 mW above the gates
       is every clock's non-leaf buffers, the clk_core root tree being
       1.09 mW; the run r32 had no record.
     - minor
     - The plan's figures are corrected, and r32 records the breakdown.
     - runs/r32
   * - V6
     - The PLL's second count is the project's setting, not a fixed cost.
       Taking it out of 1.4's configuration alone would meet the goal with
       no power saved.
     - minor
     - 1.4's configuration keeps 1.3's accounting, and says so; the
       second count is listed open for every level.
     - signoff/wewak_lp.toml; the README's open items
   * - V7
     - The figure weighs SRAM access energies by the product of the
       enables' duty cycles, about 0.46 mW against about 6 mW from r11's
       windows, so no measure can be judged by the SRAM part of the
       figure.
     - minor
     - The plan says so, and r32 gives each SRAM's power from its access
       counts and the Liberty's energies.
     - runs/r32
   * - V8
     - The plan did not say whether P7's turn has a reset. Without one the
       turn stays unknown in four-state simulation, and the tap with it.
       With a reset on the lane's reset, a core reset between passes
       reorders the store against a shift register, so a check of the
       taps against a shift register on every edge fails for up to seven
       edges that no pass uses.
     - serious as written
     - The turn is reset with the lane. The check compares the taps from
       the COLS-th datapath edge after a reset on.
     - The delay store check in every bench run, the reset runs
       included; the bad input delay_store (a turn that skips a word)
       fails on the workload
   * - V9
     - P7 was written for six lanes: six words, two registers and eight
       taps. At four lanes (COLS 12) the same words would give the lane's
       own value four points early, and a check of eight taps would pass
       it.
     - minor
     - The store holds COLS - 2 words and the check takes COLS taps, both
       from the lane's parameter. Release 3.0 does not take these
       patches.
     - The RTL's parameters and the check's binding
   * - V10
     - P8 named no change of the flow. The tree builder's log showed its
       leaves aiming at a slew of 185 ps, and the reviewer estimated at
       most 0.26 mW from filling every leaf to the fanout limit of 8.
     - minor
     - Measured on the second attempt's placement: with the leaves aiming
       at 350 ps the clk_core tree grew from 2,016 to 2,131 buffers, so
       the slew did not bind. With a cluster span of 100 um instead of 50
       it fell to 1,194 buffers (936 leaves against 1,538) and clk_pix's
       from 743 to 478, at the same skew. P8 is that span.
     - The clock tree figures and the power of the third attempt (run
       r35)
   * - V11
     - The first RTL of P7 kept the turn as a one-hot ring that the reset
       set to the first word. In the sign-off's two-state simulator the
       reset is low from time zero, so the register on the stopped
       datapath clock saw no reset edge and no clock edge, kept 0, and
       the ring stayed empty. The store then held nothing and 8 of the
       17 bench runs failed on the flow bytes, while the four-state
       simulator, which sees the reset's first edge, passed all 13 of its
       runs.
     - serious
     - The turn is a count whose reset value is 0, so it starts right
       whatever the simulator does with a reset that never changes.
     - The sign-off's bench (``make lp-signoff-ci``, in CI): 17 of 17,
       with the delay store check, which had named the empty store
