==========================================
Run 27: the kit's density rules, release 1.4
==========================================

Run 27 ran sign-off's ``drc`` with the kit's density rules on release 1.4's
final GDS, the file of run 24 (MD5 5bc3a8bdd8d6c3e03bf74a2b5fee6943), whose
base layers are the released 1.1 layout's. The configuration is
``signoff/zaratite_metal_density.toml`` at commit e0350f4, run by ``signoff
run ... --only drc`` with an output folder of its own (``make
metal-drc-density``). It took 58 min beside the release run 28. The density
rules had run on no level before.

The block carries no fill: the integration notes (section 9) leave fill and
the density checks to the chip. The run therefore measures what the chip's
fill must bring, and is no bar of any release. Its result, as sign-off gave
it::

   FAIL  drc          3 of 16 items passed, 3463 s
   SIGNOFF FAIL zaratite_metal_density (not signed off): 0 passed; failed: drc

The three items that passed are the GDS against the database (no shape or
cell differs) and the deck itself (862 rules and the density run). The
extra rules ran in the same run and left no marker, as in run 24's extra
rules run.

Global density
==============

The density deck's report for the whole die of 2266.11 x 1510.74 um, with
the SRAM macros' own layout counted:

==========  ========  ===========  ===========  ==========
Layer       Density   Minimum      Maximum      Rule
==========  ========  ===========  ===========  ==========
Activ       33.96%    35%          55%          AFil.g
GatPoly     24.76%    15%          none         met
Metal1      26.32%    35%          60%          M1.j
Metal2      16.31%    35%          60%          M2.j
Metal3      19.09%    35%          60%          M3.j
Metal4      18.56%    35%          60%          M4.j
Metal5      10.00%    35%          60%          M5.j
TopMetal1   6.35%     25%          70%          TM1.c
TopMetal2   0.00%     25%          70%          TM2.c
==========  ========  ===========  ===========  ==========

Every layer lies under its minimum, except GatPoly, and none over its
maximum. TopMetal2 is left free for the chip by the specification's layer
plan, and TopMetal1 holds the grid alone.

Local coverage
==============

The rules xFil.h ask for 25% of each layer in any window of 800 x 800 um.
The deck steps the window by 400 um, which gives 15 windows on this die
(x from 0, 400, 800, 1200 and 1466.11 um; y from 0, 400 and 710.74 um).

=========  =====================  ====================================================
Rule       Windows under 25%      Where
=========  =====================  ====================================================
M1Fil.h    2 of 15                the east column (x 1466.11 to 2266.11 um), lower and
                                  upper windows
M2Fil.h    13 of 15               all but the west column's two upper windows
M3Fil.h    12 of 15               all windows from x 400 um east
M4Fil.h    12 of 15               the same windows as Metal3
M5Fil.h    15 of 15               every window
=========  =====================  ====================================================

The markers are in the run's ``drc/density.lyrdb``, not committed.

What it means
=============

The chip's fill must raise Activ by at least 1.1 points over the die,
Metal1 by 8.7, Metal2 to Metal5 by 16 to 25, TopMetal1 by 18.7 and
TopMetal2 by 25, and bring each window's Metal1 to Metal5 to 25%. The
margins under the maxima are wide: the densest layer, Activ, has 21 points
to its maximum. Fill inside the block would change its GDS and its
parasitics, so it is a change of the hand-off and is not made in release
1.4; the integration notes, section 9, give it to the chip.
