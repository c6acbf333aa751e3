r30: fill-density margins on the four-lane die
===============================================

r25 passed the kit's density rules with little to spare: Activ at 35.40%
of the die against at least 35%, and the thinnest 800 um window of Metal2
at 25.38% against 25%. A fill on the bound fails after the smallest change
of the routes, such as a metal-only ECO. ``make lane4-density-margins``
(scripts/density_margins.py, commit 2562ea9) reports every density rule of
the kit's deck with its figure and margin: it runs the kit's density deck
with the sign-off's options and a copy of the kit's rule table in which
the window minimums of Activ and Metal1 to Metal5 are raised to 100%, so
that the deck reports every one of the 36 windows with its ratio, and it
fails where a minimum keeps less than one point or a maximum is exceeded.
On r25's GDS its global figures equal the sign-off's density report, and
it fails on AFil.g (0.40 points), M2Fil.h (0.38) and M3Fil.h (0.47), the
last two in the window (400,800)-(1200,1600) around lane 3's flow SRAM.

Causes. Activ fill went only inside the pad ring, while the pad ring and
the band outside it are 42% of the die, and the core's rows are full of
filler cells without Activ. In the thin window the router leaves only
narrow gaps between routes, and the fill bars kept their clearance twice
(the rule and the bar's footprint), 0.72 um from metal where 0.42 is the
rule, so gaps under 2.44 um stayed empty. Metal3 was as thin there as
Metal2.

Fix (commit b92f49a, four-lane options only): bars keep their clearances
from themselves (``clearance=bar``), so a bar fits a gap of 1.84 um; Metal3
takes short bars as Metal2 does; and Activ and GatPoly tiles also fill the
band between the pads and the seal ring, 5 um from the seal ring and
1.1 um or more from every cell outline (``front_area=seal``). The
six-lane fill takes no new option, and its output on release 2.0's die is
equal to the old one apart from the dates the GDS writer stamps
(scripts/gds_compare.py).

Figures in %, with the margin in points, from the kit's density deck
(4 threads, 21 to 25 minutes a run):

=========  ========  =============  ==============  ==============
rule       bound     r25's fill     new fill, r25   new fill, r29
                                    layout          layout
=========  ========  =============  ==============  ==============
AFil.g     min 35    35.40 (0.40)   40.96 (5.96)    40.97 (5.97)
AFil.g1    max 55    35.40          40.96           40.97
AFil.g2    min 25    28.52 (3.52)   31.09 (6.09)    31.10 (6.10)
AFil.g3    max 65    39.19          45.15           45.15
GFil.g     min 15    16.61 (1.61)   21.07 (6.07)    21.07 (6.07)
M1.j       min 35    43.49 (8.49)   43.84 (8.84)    43.85 (8.85)
M2.j       min 35    40.35 (5.35)   41.31 (6.31)    41.30 (6.30)
M3.j       min 35    46.79 (11.79)  48.65 (13.65)   48.68 (13.68)
M4.j       min 35    48.25 (13.25)  48.90 (13.90)   48.94 (13.94)
M5.j       min 35    47.73 (12.73)  48.84 (13.84)   48.89 (13.89)
Mx.k       max 60    48.25 (M4)     48.90 (M4)      48.94 (M4)
M1Fil.h    min 25    31.52 (6.52)   32.11 (7.11)    32.10 (7.10)
M2Fil.h    min 25    25.38 (0.38)   28.60 (3.60)    28.63 (3.63)
M3Fil.h    min 25    25.47 (0.47)   31.37 (6.37)    31.66 (6.66)
M4Fil.h    min 25    29.74 (4.74)   32.06 (7.06)    31.96 (6.96)
M5Fil.h    min 25    30.86 (5.86)   34.31 (9.31)    34.99 (9.99)
MxFil.k    max 75    55.02 (M4)     55.34 (M3)      55.38 (M3)
TM1.c      min 25    47.28 (22.28)  47.28           47.28
TM2.c      min 25    39.26 (14.26)  39.26           39.26
=========  ========  =============  ==============  ==============

No minimum-density rule needed a reason against more fill: the nearest
maximum is Metal3's largest window at 55.38% against 75%. No slit rule
gave a marker. The kit's main deck restricted to its fill and seal-ring
rules found no marker on r25's layout with the new fill (35 rules, 6
minutes), and a whole sign-off DRC and LVS of r29's die with the new fill
passed (``signoff run signoff/wewak_4lane.toml --only drc,lvs``: drc 3 of
3 items, lvs 26 of 26). The fill adds 2.6 MB to the GDS and 3 minutes to
its step.

Bad input (``make lane4-density-margins-bad``, tests/cases/density_thin_window.py):
the Metal2 fill taken out of the central window (800,800)-(1600,1600)
makes the check exit 1::

    thin_window.gds: 18795 Metal2 fill shapes (57954 um2) taken out of (800,800)-(1600,1600)
    FAIL: M2Fil.h window (400,800)-(1200,1600) at 23.953%, -1.047 points from its minimum of 25.00% (at least 1 needed)
    FAIL: M2Fil.h window (800,800)-(1600,1600) at 24.218%, -0.782 points from its minimum of 25.00% (at least 1 needed)

The kit's deck unchanged flags the same two windows at the same ratios.
``make signoff`` runs both targets on release 3.0's GDS (r31).
