r38: fill-density margins of release 1.4
=========================================

Cause. Release 1.4 took the six-lane fill of 1.3 and 2.0. Its GDS kept
0.73 points over the global Activ minimum (AFil.g) and 0.46 over the
global GatPoly minimum (GFil.g) against the one point that ``make
lp-density-margins`` asks (r36). As on the four-lane die before r30, Activ
and GatPoly fill went only inside the pad ring, and the core's rows are
full of filler cells without Activ.

Fix (commit 7aad2d5, 1.4's GDS step only). ``LP_FILL_OPTIONS`` in
flow/lp.mk takes the options of the four-lane die (r30): wide tiles, short
bars on Metal2 and Metal3, bar clearances from the bar itself, and Activ and
GatPoly tiles in the band between the pads and the seal ring. The fill is
a step of the GDS after the final DEF, so 1.4's final DEF keeps its sum
(844ef72b). The GDS steps of 1.3 and 2.0 take no option and are unchanged;
the make signoff of r40 compares their GDS with r36's.

Runs, on the clean build of r36 with the GDS rebuilt from its final DEF
(16 minutes, 3 more than without the options), 4 threads a deck:

- ``make lp-density-margins``: PASS, every minimum at 5.87 points or more,
  no maximum exceeded, no slit marker (34 minutes).
- ``make lp-density-margins-bad``, with the Metal2 fill taken out of the
  window (800,800)-(1600,1600), fails as it must::

      FAIL: M2Fil.h window (800,800)-(1600,1600) at 21.184%, -3.816 points from its minimum of 25.00% (at least 1 needed)
      FAIL: M2Fil.h window (800,1200)-(1600,2000) at 23.525%, -1.475 points from its minimum of 25.00% (at least 1 needed)

- ``signoff run signoff/wewak_lp.toml --only drc,lvs --out
  build/signoff/fill14_decks``: PASS drc, 3 of 3 items (2374 s); PASS
  lvs, 28 of 28 items (1484 s).
- ``make lp-antenna-strict`` (35 minutes, 3.1 GB)::

      antenna markers: PASS, 0 markers, 0 above a metal ratio of 220 or of another rule

The same script on r36's GDS (kept aside) gave the figures before.

=========  ========  ==================  ==================
rule       bound     r36's fill          new fill
=========  ========  ==================  ==================
AFil.g     min 35    35.73 (0.73)        41.04 (6.04)
AFil.g2    min 25    28.68 (3.68)        32.45 (7.45)
AFil.g3    max 65    39.82               47.58
GFil.g     min 15    15.46 (0.46)        22.03 (7.03)
M1.j       min 35    43.12 (8.12)        43.50 (8.50)
M2.j       min 35    39.55 (4.55)        40.87 (5.87)
M3.j       min 35    45.71 (10.71)       47.68 (12.68)
M4.j       min 35    47.29 (12.29)       48.12 (13.12)
M5.j       min 35    45.93 (10.93)       47.32 (12.32)
Mx.k       max 60    47.29 (M4)          48.12 (M4)
M1Fil.h    min 25    33.83 (8.83)        34.24 (9.24)
M2Fil.h    min 25    27.59 (2.59)        31.03 (6.03)
M3Fil.h    min 25    29.22 (4.22)        33.85 (8.85)
M4Fil.h    min 25    34.01 (9.01)        35.76 (10.76)
M5Fil.h    min 25    27.32 (2.32)        31.75 (6.75)
MxFil.k    max 75    53.93 (M5)          54.92 (M3)
TM1.c      min 25    45.71 (20.71)       45.71 (20.71)
TM2.c      min 25    38.30 (13.30)       38.30 (13.30)
=========  ========  ==================  ==================

Figures in %, margins in points. The nearest maximum is Metal3's fullest
window at 54.92% against 75%. The lp-density-margins row leaves
signoff/pending.

Not run here: a whole sign-off of 1.4 with the new fill
(that is r40), and the fill on any other level.
