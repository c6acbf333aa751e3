r26: the hand-off timing model's flow outputs
=============================================

On release 2.0's hand-off set, ``make handoff-check`` missed 20 items in
r22: each flow output after flow_clk in the slow model lay 15.6 to 17.7 ps
from flat timing, against the check's 15 ps. Release 1.3's lay 8.5 to
12.3 ps apart. The sets were built again from the release databases
(``make handoff-views RELEASE=2.0`` and ``RELEASE=1.3``) and the models
written again with one change at a time.

Cause. The model is written with clk_core generated from ref_clk through
the PLL's REF to CLK arc, so a flow output's arc and flow_clk's arc both
start at ref_clk and both carry ref_clk's tree and the PLL arc. That
shared stretch has an early and a late delay even without derates (PLL
CLK at 1.43529 and 1.44363 ns on 2.0 at slow). The check takes the late
data arc less the early clock arc, which keeps that spread, but its flat
timing read the release's func constraints, where clk_core starts at the
PLL's output and has no such spread. That accounts for 8.3 ps of the gap on
2.0 and 10.1 ps on 1.3. The rest is a margin that the model writer adds to
every late arc, about 4 to 6.5 ps on 2.0 and 6.6 to 8.4 ps on 1.3, also
seen on pll_lock and ring_out. On 1.3 the flat timer also reads the core
clock root's first buffer 7.2 ps later than the router's timer does, which
widened 1.3's flat figure and hid the same gap there.

Ruled out, each by writing the model again: several corners in one
session (the session holds one), the board's driving cell and input
transition (identical arcs), the divider (6 and 7 swapped between the
releases give identical arcs), timing derates and source latency, and
useful skew (no delay cell lies on these paths).

Fix. The check's flat timing now reads the model's own constraints, with
clk_core generated from ref_clk at pll_divider as the hand-off recipe
writes it (scripts/handoff_check.py), and stops when that line is not
found exactly once. The three constraint files it writes are byte-equal to
those the models were written from. The models, the tolerance and the
comparison are unchanged.

=======  ======  ===============  ===============  ===============  ===============
release  corner  late, before     late, after      early, before    early, after
=======  ======  ===============  ===============  ===============  ===============
2.0      slow    15.6 to 16.7 ps  7.3 to 8.4 ps    17.0 to 17.7 ps  8.7 to 9.4 ps
2.0      typ     6.7 to 9.2 ps    0.5 to 3.0 ps    7.3 to 8.2 ps    1.2 to 2.0 ps
2.0      fast    4.4 to 5.4 ps    0.0 to 0.8 ps    5.8 to 7.0 ps    1.3 to 2.4 ps
1.3      slow    8.4 to 10.9 ps   0.5 to 1.6 ps    11.6 to 12.3 ps  1.6 to 2.2 ps
1.3      typ     3.1 to 5.4 ps    2.1 to 4.4 ps    5.2 to 6.6 ps    0.9 to 2.2 ps
1.3      fast    3.5 to 5.0 ps    0.7 to 2.2 ps    5.1 to 6.4 ps    0.1 to 0.7 ps
=======  ======  ===============  ===============  ===============  ===============

After the change ``make handoff-check`` passes all 167 items on 2.0 and on
1.3, with the spare list and, for 1.3, the changed masks.
``make handoff-check-bad-input`` still fails on a moved arc and names
``liberty/slow/pix_data[3]/setup`` on both.

Left open: the model itself keeps the shared spread, so a timer that reads
it sees a flow output about 8 ps later after flow_clk than the flat die
gives, which the integration notes state. The constraint rewrite now lives
both in the hand-off recipe and in the check, and a change of the recipe
other than the create_clock line would not be seen by the check. The sensor
inputs' hold in 1.3's model reads 7.4 ps better than flat timing, within
the tolerance, and was not looked into. The hand-off sets of r22 were not
rebuilt, since their views do not change.
