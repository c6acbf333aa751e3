r10: checks for the surviving mutants
=====================================

Run r07 left seven of the sign-off's mutants alive, none of which any test
at the pins can show. Each now has a check at a point where it differs,
taken from the specification, which gained the sentences these checks need
(the SRAM read cycle, T in the lane pipeline, the first flag, the rising
clock edge of every flip-flop, the clock gating section and the settings
requests). The RTL is unchanged at commit 0d1368c and so is the draw.

The checks are bound into cells, macros and RTL modules from
tb/wewak_checks.sv. With that file in the main bench (commit c967cf8) the
sign-off's design check failed, because the main bench may not reach
inside the design::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 8 places where the bench reaches inside the design: tb/wewak_checks.sv:154 bind wewak_chip, ...

The checks therefore run as an extra bench of the same top, in the ring and
pll runs, which the mutant and coverage checks count and a release does not.
The sign-off runs below used the files of commit e504487, the simulator runs
those of commit b9c1053. The mutant check simulates each mutant in a netlist
flattened into one module, where only the kit's cells and pads, the SRAM
macros and the PLL remain instances. The checks on those catch four
survivors in the sign-off. The checks inside RTL modules act only on the
hierarchical RTL, so the other three are caught only where the RTL is
patched by hand (``make bench-checks-bad-inputs``, one patch each in
tests/cases).

=========================================  ==================================================  ===========  ==========
survivor                                   check                                               sign-off     by hand
=========================================  ==================================================  ===========  ==========
lane 3 gradient write enable stuck at 1    SRAM read with its write enable low                 caught       caught
lane 3 gradient read-done flag inverted    lane SRAM clock stops within 17 edges of the        caught       caught
                                           lane's last access (COLS + 9)
core chip reset, second stage on the       each synchronizer flip-flop clocked on a rising     caught       caught
inverted clock                             edge of the PLL, pix_clk or ring_clk
ref_clk inverted into the pixel test       the same, with ref_clk alone in test mode           caught       caught
clock mux
lane 5 bit 8 of P x Q stuck at 1           T of stage 5 against the specification's formula    survived     caught
capture frame-valid edge register          settings requests only at reset and frame ends,     survived     caught
without reset                              with a 5 ns reset in test mode in the pll run
FIFO write of a frame start taken as done  first flag of each frame start entry, with a        survived     caught
                                           frame start against a full FIFO at divider 1
=========================================  ==================================================  ===========  ==========

==============  ========  ========  =================  ===
draw            r07       r10       r10, main bench    bar
==============  ========  ========  =================  ===
all modules     27 of 30  29 of 30  27 of 30 (90.0%)   26
control logic   16 of 20  18 of 20  16 of 20 (80.0%)   14
==============  ========  ========  =================  ===

The last column is what binds at a release, which counts the main bench
alone::

    PASS  mutants      2 of 2 items passed, 194 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 20 (all): rtl/wewak_lane.sv:387: u_core.u_solver.lanes[5].lane_unit.product[8] stuck at 1 (Yosys's $mul, pin Y, bit 8 of 29)
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/wewak_capture.sv:27: u_core.u_capture.fval_last is never reset
            note: survivor 110 (control): rtl/wewak_capture.sv:326: u_core.u_capture.fire stuck at 1 in 'send_start && fire', in the logic of u_core.u_capture.restart

Three remain in the sign-off, each a weakness of the testbench:

- rtl/wewak_lane.sv:387, bit 8 of the P x Q product in lane 5. It changes
  T only at k = 0, where Ix = Iy = 0 multiply T by zero in the solve, so u
  and v stay the same. In the gradient pass it can change only flow data
  bits that the write mask leaves out.
- rtl/wewak_capture.sv:27, the frame-valid edge register without reset. It
  differs only after a reset that spans no clk_pix edge, which only test
  mode allows, and then asks for one settings copy more. The ring is reset
  by the same rst_n, so both copies carry the same values.
- rtl/wewak_capture.sv:326, the first flag of a frame start cleared while
  the FIFO is full. The FIFO is full only after a frame ahead has lost
  points to it or sent too few rows, and that frame is incomplete, so the
  sequencer makes the next frame a first frame whatever the flag says.

======================================================  =====  ======
run (build/mut)                                         time   result
======================================================  =====  ======
sign-off, design and bench                              24 s   pass
sign-off, mutants                                       195 s  pass
sign-off, lock, design, bench, coverage, mutants (CI)   271 s  pass
``make bench-sim``, 13 runs in the simulator            40 s   pass
``make bench-checks-bad-inputs``, seven patches         24 s   pass
======================================================  =====  ======

The CI run also gave line and branch coverage of 99.7% and 99.6%. The
simulator runs are four-state, with the kit's cell and SRAM models. The
sign-off counts the extra bench for coverage and mutants alone, so the new
checks have not been run on a netlist, and no run of the sign-off's bench
check has them.
